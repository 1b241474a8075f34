# ------------------------------------------------------------------
# nlc_window.limits.toml
# Window partition limits from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.5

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

# Outline at RTL freeze: 30.144 x 112.320 um, 3,385.77 um2
[[goal]]
figure = "die_area_um2"
max    = 3386
