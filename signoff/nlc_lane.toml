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
