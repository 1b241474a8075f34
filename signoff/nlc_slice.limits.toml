# ------------------------------------------------------------------
# nlc_slice.limits.toml
# Slice top-level limits from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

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

[[timing.port]]
name     = ["sym_*"]
modes    = ["func"]
input_ns = [0.0, 0.390]
driver   = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = ["llr_*"]
modes     = ["func"]
output_ns = [0.0, 0.440]
load_ff   = 4.0

[[timing.port]]
name      = ["dec_*"]
modes     = ["func"]
input_ns  = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name    = ["*"]
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[goal]]
figure = "bench_gbaud"
min    = 4.06

[[goal]]
figure = "bench_latency_cycles"
max    = 25

[[goal]]
figure = "bench_latency_spread_cycles"
max    = 0

# Outline at RTL freeze: 404.160 x 124.590 um, 50,354.29 um2
[[goal]]
figure = "die_area_um2"
max    = 50355
