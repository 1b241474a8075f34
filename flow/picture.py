# ----------------------------------------------------------------
# picture.py
# Placement picture from a DEF, cells coloured by module
# ----------------------------------------------------------------

import os
import re

import pya

LEF_DIR = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
LEF_FILES = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_128x64.lef",
]
EXTRA_LEF = [path for path in os.environ.get("PICTURE_LEF", "").split() if path]

COLOURS = [
    0x1F77B4, 0xFF7F0E, 0x2CA02C, 0xD62728, 0x9467BD, 0x8C564B,
    0xE377C2, 0x17BECF, 0xBCBD22, 0x7F7F7F, 0x393B79, 0xAD494A,
    0x637939, 0x8C6D31, 0x843C39, 0x7B4173, 0xAEC7E8, 0xFFBB78,
    0x98DF8A, 0xFF9896, 0xC5B0D5, 0xC49C94, 0xF7B6D2, 0x9EDAE5,
    0xDBDB8D, 0x5254A3, 0x8CA252, 0xBD9E39, 0xD6616B, 0xA55194,
    0x6B6ECF, 0xB5CF6B, 0xE7BA52, 0xE7969C, 0xCE6DBD, 0x9C9EDE,
]
GLUE = 0xB0B0B0
MACRO = 0x202020

# ================================================================
# Views
# ================================================================

sizes = {}
for path in [LEF_DIR + name for name in LEF_FILES] + EXTRA_LEF:
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1].startswith("BLOCK"):
            sizes.setdefault("blocks", set()).add(macro)

# ================================================================
# Placement
# ================================================================

PATTERN = re.compile(r"- (\S+) (\S+)(?:[^;]*?)\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
SKIPPED = ("FILLER", "DECAP", "TAPCELL")

# DEF orientation as a KLayout rotation and mirror. A rotated
# partition would turn its rows upright, which the floorplan never
# asks for, so E, W, FE and FW stop the picture.
ORIENTS = {
    "N": pya.DTrans.R0,
    "S": pya.DTrans.R180,
    "FN": pya.DTrans.M90,
    "FS": pya.DTrans.M0,
}


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = [(name, master, float(x) / units, float(y) / units, orient)
              for name, master, x, y, orient in PATTERN.findall(components)]
    return [float(value) / units for value in corners], places


def group_of(name, master):
    if master in blocks:
        return "macros"
    path = name.replace("\\", "").split(".")[:-1]
    modules = []
    for part in path[:2]:
        if not part.startswith(("u_", "g_")):
            break
        modules.append(re.sub(r"\[\d+\]$", "", part) if part.startswith("g_") and len(modules) == 0 else part)
    return ".".join(modules) if modules else "buffers and glue"


def cell_box(master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
legend = []


def layer_for(group):
    if group not in layers:
        if group == "macros":
            colour = MACRO
        elif group == "buffers and glue":
            colour = GLUE
        else:
            modules = [other for other in legend if other not in ("macros", "buffers and glue")]
            colour = COLOURS[len(modules) % len(COLOURS)]
        number = len(layers) + 1
        layers[group] = (layout.layer(number, 0), colour, number)
        legend.append(group)
    return layers[group][0]


# Partitions drawn with their own cells, as "master=def ..."
contents = {}
for entry in globals().get("partitions", "").split():
    master, path = entry.split("=", 1)
    contents[master] = path
views = {}

blocks = sizes.get("blocks", set())
outline = layout.layer(100, 0)

# defpath and out are given by klayout's -rd options, as are the
# optional partitions and width.
die, places = read_def(defpath)
for name, master, x, y, orient in places:
    if master in contents:
        if master not in views:
            views[master] = read_def(contents[master])
        area, cells = views[master]
        if orient not in ORIENTS:
            raise RuntimeError(f"picture: {name} ({master}) placed {orient}, only N, S, FN and FS are drawn")

        # Rotate or mirror the partition, then move its outline's lower
        # left corner to the placed point.
        turn = pya.DTrans(ORIENTS[orient], 0, 0)
        turned = turn * pya.DBox(*area)
        place = pya.DTrans(x - turned.left, y - turned.bottom) * turn
        top.shapes(outline).insert(place * pya.DBox(*area))

        # Fillers and taps inside a partition are left out, since they
        # would cover its logic in one grey.
        for inner, cell, left, bottom, direction in cells:
            if cell not in sizes or cell.startswith(SKIPPED):
                continue
            box = place * cell_box(cell, left, bottom, direction)
            top.shapes(layer_for(group_of(name + "." + inner, cell))).insert(box)
        continue

    if master not in sizes:
        continue
    top.shapes(layer_for(group_of(name, master))).insert(cell_box(master, x, y, orient))

top.shapes(outline).insert(pya.DBox(*die))

# ================================================================
# Drawing
# ================================================================

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.select_cell(top.cell_index(), index)

for group, (layer, colour, number) in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = group
    view.insert_layer(view.end_layers(), properties)

frame = pya.LayerPropertiesNode()
frame.source = "100/0"
frame.frame_color = 0x000000
frame.dither_pattern = 1
frame.name = "outline"
view.insert_layer(view.end_layers(), frame)

view.max_hier()
view.zoom_fit()
scale = int(globals().get("width", 1200)) / max(die[2] - die[0], die[3] - die[1])
view.save_image(out, int((die[2] - die[0]) * scale) + 40, int((die[3] - die[1]) * scale) + 40)

with open(os.path.splitext(out)[0] + ".legend.txt", "w") as handle:
    for group in legend:
        handle.write(f"{group:24s} #{layers[group][1]:06x}\n")
