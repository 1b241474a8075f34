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
