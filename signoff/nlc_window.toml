# ------------------------------------------------------------------
# nlc_window.toml
# Sign-off configuration of nlc_window
# ------------------------------------------------------------------

include = "signoff/nlc_window.limits.toml"
design  = "designs/nlc_window.json"

[files]
synth = "build/nlc_window/synth/nlc_window.v"
def   = "build/nlc_window/final/nlc_window.def"
gds   = "build/nlc_window/final/nlc_window.gds"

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
model = ["rtl/sim/fakeram7_128x64.sv"]
