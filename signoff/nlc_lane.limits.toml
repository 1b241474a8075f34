# ------------------------------------------------------------------
# nlc_lane.limits.toml
# Lane partition limits from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[power]
macro_mw.fakeram7_128x64 = 1.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.9846
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at 54% starting utilization: 3,939.8 um2 of cells over the
# core less 1,083.5 um2 of SRAM, 78.000 um wide; bound at 53.5%
[[goal]]
figure = "die_area_um2"
max    = 8640
