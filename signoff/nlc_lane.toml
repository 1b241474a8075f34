# ------------------------------------------------------------------
# nlc_lane.toml
# Sign-off configuration of nlc_lane
# ------------------------------------------------------------------

include = "signoff/nlc_lane.limits.toml"
design  = "designs/nlc_lane.json"

[files]
synth = "build/nlc_lane/synth/nlc_lane.v"
def   = "build/nlc_lane/final/nlc_lane.def"
gds   = "build/nlc_lane/final/nlc_lane.gds"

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

# Every other input is driven by a register of the slice, whose
# earliest arrival is the 7 ps minimum of the specification's port
# budgets (a station's clock-to-output at FF less the planned skew).
[[timing.port]]
name      = ["*"]
input_ns  = [0.007, 0.25]
output_ns = [0.0, 0.25]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[mode]]
name = "func"
sdc  = ["constraints/nlc_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nlc_lane.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

[[allow]]
what   = "unread_input"
names  = ["dl_data[8]", "dl_data[9]", "dl_data[10]", "dl_data[11]"]
reason = "bits 11 to 8 of a decision word carry nothing and are ignored (Interfaces, section 2)"

[[fault]]
name    = "class_search_wide_window"
patch   = "tests/faults/class_search_wide_window.patch"
command = "python3 scripts/class_search.py"
says    = "FAIL class 3 rounded sums above the mutated negative clamp"

[[fault]]
name    = "floorplan_lane_column_1_0"
patch   = "tests/faults/floorplan_lane_column_1_0.patch"
command = "make check-floorplan-nlc_lane THREADS=2"
says    = "FAIL utilization"
