# ------------------------------------------------------------------
# nlc_slice.toml
# Sign-off configuration of nlc_slice
# ------------------------------------------------------------------

include = "signoff/nlc_slice.limits.toml"
design  = "design.json"

[files]
synth = "build/nlc_slice/synth/nlc_slice.v"
def   = "build/nlc_slice/final/nlc_slice.def"
gds   = "build/nlc_slice/final/nlc_slice.gds"

# Scan ports carry no traffic in functional mode; the specification
# budgets them for shift only.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[mode]]
name = "func"
sdc  = ["constraints/nlc_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nlc_slice.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

[[macro]]
name = "nlc_lane"
lef  = "build/nlc_lane/views/nlc_lane.lef"
gds  = "build/nlc_lane/final/nlc_lane.gds"
lib  = { slow = "build/nlc_lane/views/nlc_lane_ss.lib", typical = "build/nlc_lane/views/nlc_lane_tt.lib", fast = "build/nlc_lane/views/nlc_lane_ff.lib" }

[[macro]]
name = "nlc_window"
lef  = "build/nlc_window/views/nlc_window.lef"
gds  = "build/nlc_window/final/nlc_window.gds"
lib  = { slow = "build/nlc_window/views/nlc_window_ss.lib", typical = "build/nlc_window/views/nlc_window_tt.lib", fast = "build/nlc_window/views/nlc_window_ff.lib" }

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
stages = 3
reason = "asynchronous reset pin, sampled by three flops in the east strip"

[[fault]]
name    = "xcheck_flag_reset"
patch   = "tests/faults/xcheck_flag_reset.patch"
command = "sh tools/xcheck.sh build/xcheck_fault"
says    = "XCHECK FAIL"

[[fault]]
name    = "floorplan_column_shift"
patch   = "tests/faults/floorplan_column_shift.patch"
command = "make check-floorplan-nlc_slice THREADS=2"
says    = "FAIL channels"
