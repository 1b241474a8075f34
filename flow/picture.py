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
    0x637939, 0x8C6D31, 0x843C39, 0x7B4173,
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

# defpath and out are given by klayout's -rd options.
text = open(defpath).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"- (\S+) (\S+)(?:[^;]*?)\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")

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


blocks = sizes.get("blocks", set())
for name, master, x, y, orient in pattern.findall(components):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = float(x) / units
    y = float(y) / units
    if master in blocks:
        group = "macros"
    else:
        path = name.replace("\\", "").split(".")[:-1]
        modules = []
        for part in path[:2]:
            if not part.startswith(("u_", "g_")):
                break
            modules.append(re.sub(r"\[\d+\]$", "", part) if part.startswith("g_") and len(modules) == 0 else part)
        group = ".".join(modules) if modules else "buffers and glue"
    top.shapes(layer_for(group)).insert(pya.DBox(x, y, x + width, y + height))

outline = layout.layer(100, 0)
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
scale = 1200 / max(die[2] - die[0], die[3] - die[1])
view.save_image(out, int((die[2] - die[0]) * scale) + 40, int((die[3] - die[1]) * scale) + 40)

with open(os.path.splitext(out)[0] + ".legend.txt", "w") as handle:
    for group in legend:
        handle.write(f"{group:24s} #{layers[group][1]:06x}\n")
