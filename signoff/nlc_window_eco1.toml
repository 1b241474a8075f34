# ------------------------------------------------------------------
# nlc_window_eco1.toml
# Sign-off of the window after the warm-up ECO
# ------------------------------------------------------------------

include = "signoff/nlc_window.limits.toml"
design  = "designs/nlc_window_eco1.json"

[files]
synth = "build/eco1/nlc_window/synth/nlc_window.v"
def   = "build/eco1/nlc_window/final/nlc_window.def"
gds   = "build/eco1/nlc_window/final/nlc_window.gds"

# The ECO edits the routed database of release 1.0, read here from
# its final DEF. Clock tree and placement are kept too: the new cells
# take free sites that fill gave up, and the tail flops hang on an
# existing leaf of the tree.
[frozen]
start  = "build/nlc_window/final/nlc_window.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_lms.warm_tail*"]
reason = "the five flops of the warm-up tail are the ECO's new sinks, on the released clock leaf of the count that they extend"

# Partition port budgets, from the bus plan (derived in the specification)
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["sym_*"]
input_ns  = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[mode]]
name = "func"
sdc  = ["constraints/nlc_window.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nlc_window.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[[allow]]
what   = "unread_input"
names  = ["dl_data[20]", "dl_data[21]", "dl_data[22]", "dl_data[23]"]
reason = "no configuration register is wider than 20 bits, so data bits 23 to 20 are ignored (Interfaces, section 3)"

# The slice's bench tests the window where it stands, beside the lanes'
# SRAMs, which need their model.
[[macro]]
name  = "fakeram7_128x64"
model = ["build/eco1/src/rtl/sim/fakeram7_128x64.sv"]

# Size of the change, from the ECO's netlist and placement scripts:
# 19 gates, 5 scan flops and 3 hold buffers, 7 fill cells added and
# 137 removed or 8 resized where the new cells stand, and 35 nets
# routed again, with room for one neighbour that the router moves.
[[goal]]
figure = "cells_added"
max    = 34

[[goal]]
figure = "cells_removed"
max    = 137

[[goal]]
figure = "cells_resized"
max    = 8

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 36
