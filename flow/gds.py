# ----------------------------------------------------------------
# gds.py
# Final DEF merged with cell and partition layouts
# ----------------------------------------------------------------

# KLayout batch script. Variables (-rd): defpath, out, tech (the
# platform's .lyt), lefs and layouts (space-separated paths).

import pya

# ================================================================
# DEF with the platform's layer map
# ================================================================

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths are given in full, since the technology file counts its
# own from the DEF's folder, and a GDS streamed from elsewhere then
# loses its vias with only a warning.
config.lef_files = lefs.split()
config.read_lef_with_def = False

# Every macro is first drawn from its LEF, the SRAM's FOREIGN name
# notwithstanding, since the SRAM has no layout of its own.
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(defpath, options)
top = layout.top_cell()

# ================================================================
# Cell and partition layouts
# ================================================================

# Each cell that the DEF reader drew from its LEF is emptied and
# drawn again from its own layout. The SRAM has no layout in the kit,
# so its cell is left empty for the memory's own layout to be merged
# at the chip. Its LEF pins are 24 nm squares 24 nm from its supply
# rails, and drawn as metal they would break the M4 width and end
# spacing rules where no real metal stands.
drawn = set()
for path in layouts.split():
    source = pya.Layout()
    source.read(path)
    drawn.update(cell.name for cell in source.each_cell())

for name in sorted(drawn):
    if layout.has_cell(name) and name != top.name:
        layout.cell(name).clear()

for cell in layout.each_cell():
    if cell.name.startswith("fakeram7_"):
        cell.clear()
        drawn.add(cell.name)

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in layouts.split():
    layout.read(path, merge)

# Library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# ================================================================
# Pins
# ================================================================

# Pin shapes stand on the pin datatype only. They are copied to the
# drawn metal, so that wires of the level above join them in the
# layout and the rule checks see them.
pin_datatype = 251
for info in list(layout.layer_infos()):
    if info.datatype != pin_datatype or info.layer == 0:
        continue
    pin_layer = layout.layer(info)
    drawn_layer = layout.layer(info.layer, 0)
    top.shapes(drawn_layer).insert(top.shapes(pin_layer))

# ================================================================
# Check and write
# ================================================================

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and cell.name not in drawn:
        missing.append(cell.name)
if missing:
    raise RuntimeError("gds: cells without any layout: " + " ".join(sorted(missing)))

layout.write(out)
print("gds: wrote %s, top cell %s, %d cells" % (out, top.name, layout.cells()))
