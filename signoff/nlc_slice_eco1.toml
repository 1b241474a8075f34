# ------------------------------------------------------------------
# nlc_slice_eco1.toml
# Sign-off of the slice after the warm-up ECO
# ------------------------------------------------------------------

include = "signoff/nlc_slice.limits.toml"
design  = "designs/nlc_slice_eco1.json"

[files]
synth = "build/nlc_slice/synth/nlc_slice.v"
def   = "build/eco1/nlc_slice/final/nlc_slice.def"
gds   = "build/eco1/nlc_slice/final/nlc_slice.gds"

# The slice takes the ECO'd window's views and layout. Its own layout
# is that of release 1.0: the start is the slice's released routed
# database, from which the 1.0 final stage writes the final DEF; the
# ECO leaves that DEF unchanged and takes it as the slice's final layout.
[frozen]
start = "build/nlc_slice/6_final.odb"
keep  = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]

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
model = ["build/eco1/src/rtl/sim/fakeram7_128x64.sv"]

[[macro]]
name = "nlc_lane"
lef  = "build/nlc_lane/views/nlc_lane.lef"
gds  = "build/nlc_lane/final/nlc_lane.gds"
lib  = { slow = "build/nlc_lane/views/nlc_lane_ss.lib", typical = "build/nlc_lane/views/nlc_lane_tt.lib", fast = "build/nlc_lane/views/nlc_lane_ff.lib" }

[[macro]]
name = "nlc_window"
lef  = "build/eco1/nlc_window/views/nlc_window.lef"
gds  = "build/eco1/nlc_window/final/nlc_window.gds"
lib  = { slow = "build/eco1/nlc_window/views/nlc_window_ss.lib", typical = "build/eco1/nlc_window/views/nlc_window_tt.lib", fast = "build/eco1/nlc_window/views/nlc_window_ff.lib" }

[power]
# Each partition draws the power of its own sign-off run (run ir-1).
# Both are named here, since the slice's ir check took no power for a
# partition whose run it could not use.
macro_mw.nlc_lane   = 35.37
macro_mw.nlc_window = 6.92

# Bump feed points on M9, written by scripts/bump_sources.py from the final DEF
sources.VDD = [
  ["M9", 8.400, 29.295], ["M9", 8.400, 31.295], ["M9", 8.400, 33.295], ["M9", 8.400, 35.295],
  ["M9", 8.400, 37.295], ["M9", 8.400, 39.295], ["M9", 8.400, 41.295], ["M9", 8.400, 43.295],
  ["M9", 8.400, 45.295], ["M9", 8.400, 79.295], ["M9", 8.400, 81.295], ["M9", 8.400, 83.295],
  ["M9", 8.400, 85.295], ["M9", 8.400, 87.295], ["M9", 8.400, 89.295], ["M9", 8.400, 91.295],
  ["M9", 8.400, 93.295], ["M9", 8.400, 95.295], ["M9", 18.400, 29.295], ["M9", 18.400, 31.295],
  ["M9", 18.400, 33.295], ["M9", 18.400, 35.295], ["M9", 18.400, 37.295], ["M9", 18.400, 39.295],
  ["M9", 18.400, 41.295], ["M9", 18.400, 43.295], ["M9", 18.400, 45.295], ["M9", 18.400, 79.295],
  ["M9", 18.400, 81.295], ["M9", 18.400, 83.295], ["M9", 18.400, 85.295], ["M9", 18.400, 87.295],
  ["M9", 18.400, 89.295], ["M9", 18.400, 91.295], ["M9", 18.400, 93.295], ["M9", 18.400, 95.295],
  ["M9", 58.400, 29.295], ["M9", 58.400, 31.295], ["M9", 58.400, 33.295], ["M9", 58.400, 35.295],
  ["M9", 58.400, 37.295], ["M9", 58.400, 39.295], ["M9", 58.400, 41.295], ["M9", 58.400, 43.295],
  ["M9", 58.400, 45.295], ["M9", 58.400, 79.295], ["M9", 58.400, 81.295], ["M9", 58.400, 83.295],
  ["M9", 58.400, 85.295], ["M9", 58.400, 87.295], ["M9", 58.400, 89.295], ["M9", 58.400, 91.295],
  ["M9", 58.400, 93.295], ["M9", 58.400, 95.295], ["M9", 68.400, 29.295], ["M9", 68.400, 31.295],
  ["M9", 68.400, 33.295], ["M9", 68.400, 35.295], ["M9", 68.400, 37.295], ["M9", 68.400, 39.295],
  ["M9", 68.400, 41.295], ["M9", 68.400, 43.295], ["M9", 68.400, 45.295], ["M9", 68.400, 79.295],
  ["M9", 68.400, 81.295], ["M9", 68.400, 83.295], ["M9", 68.400, 85.295], ["M9", 68.400, 87.295],
  ["M9", 68.400, 89.295], ["M9", 68.400, 91.295], ["M9", 68.400, 93.295], ["M9", 68.400, 95.295],
  ["M9", 108.400, 29.295], ["M9", 108.400, 31.295], ["M9", 108.400, 33.295], ["M9", 108.400, 35.295],
  ["M9", 108.400, 37.295], ["M9", 108.400, 39.295], ["M9", 108.400, 41.295], ["M9", 108.400, 43.295],
  ["M9", 108.400, 45.295], ["M9", 108.400, 79.295], ["M9", 108.400, 81.295], ["M9", 108.400, 83.295],
  ["M9", 108.400, 85.295], ["M9", 108.400, 87.295], ["M9", 108.400, 89.295], ["M9", 108.400, 91.295],
  ["M9", 108.400, 93.295], ["M9", 108.400, 95.295], ["M9", 118.400, 29.295], ["M9", 118.400, 31.295],
  ["M9", 118.400, 33.295], ["M9", 118.400, 35.295], ["M9", 118.400, 37.295], ["M9", 118.400, 39.295],
  ["M9", 118.400, 41.295], ["M9", 118.400, 43.295], ["M9", 118.400, 45.295], ["M9", 118.400, 79.295],
  ["M9", 118.400, 81.295], ["M9", 118.400, 83.295], ["M9", 118.400, 85.295], ["M9", 118.400, 87.295],
  ["M9", 118.400, 89.295], ["M9", 118.400, 91.295], ["M9", 118.400, 93.295], ["M9", 118.400, 95.295],
  ["M9", 158.400, 29.295], ["M9", 158.400, 31.295], ["M9", 158.400, 33.295], ["M9", 158.400, 35.295],
  ["M9", 158.400, 37.295], ["M9", 158.400, 39.295], ["M9", 158.400, 41.295], ["M9", 158.400, 43.295],
  ["M9", 158.400, 45.295], ["M9", 158.400, 79.295], ["M9", 158.400, 81.295], ["M9", 158.400, 83.295],
  ["M9", 158.400, 85.295], ["M9", 158.400, 87.295], ["M9", 158.400, 89.295], ["M9", 158.400, 91.295],
  ["M9", 158.400, 93.295], ["M9", 158.400, 95.295], ["M9", 168.400, 29.295], ["M9", 168.400, 31.295],
  ["M9", 168.400, 33.295], ["M9", 168.400, 35.295], ["M9", 168.400, 37.295], ["M9", 168.400, 39.295],
  ["M9", 168.400, 41.295], ["M9", 168.400, 43.295], ["M9", 168.400, 45.295], ["M9", 168.400, 79.295],
  ["M9", 168.400, 81.295], ["M9", 168.400, 83.295], ["M9", 168.400, 85.295], ["M9", 168.400, 87.295],
  ["M9", 168.400, 89.295], ["M9", 168.400, 91.295], ["M9", 168.400, 93.295], ["M9", 168.400, 95.295],
  ["M9", 208.400, 29.295], ["M9", 208.400, 31.295], ["M9", 208.400, 33.295], ["M9", 208.400, 35.295],
  ["M9", 208.400, 37.295], ["M9", 208.400, 39.295], ["M9", 208.400, 41.295], ["M9", 208.400, 43.295],
  ["M9", 208.400, 45.295], ["M9", 208.400, 79.295], ["M9", 208.400, 81.295], ["M9", 208.400, 83.295],
  ["M9", 208.400, 85.295], ["M9", 208.400, 87.295], ["M9", 208.400, 89.295], ["M9", 208.400, 91.295],
  ["M9", 208.400, 93.295], ["M9", 208.400, 95.295], ["M9", 218.400, 29.295], ["M9", 218.400, 31.295],
  ["M9", 218.400, 33.295], ["M9", 218.400, 35.295], ["M9", 218.400, 37.295], ["M9", 218.400, 39.295],
  ["M9", 218.400, 41.295], ["M9", 218.400, 43.295], ["M9", 218.400, 45.295], ["M9", 218.400, 79.295],
  ["M9", 218.400, 81.295], ["M9", 218.400, 83.295], ["M9", 218.400, 85.295], ["M9", 218.400, 87.295],
  ["M9", 218.400, 89.295], ["M9", 218.400, 91.295], ["M9", 218.400, 93.295], ["M9", 218.400, 95.295],
  ["M9", 258.400, 29.295], ["M9", 258.400, 31.295], ["M9", 258.400, 33.295], ["M9", 258.400, 35.295],
  ["M9", 258.400, 37.295], ["M9", 258.400, 39.295], ["M9", 258.400, 41.295], ["M9", 258.400, 43.295],
  ["M9", 258.400, 45.295], ["M9", 258.400, 79.295], ["M9", 258.400, 81.295], ["M9", 258.400, 83.295],
  ["M9", 258.400, 85.295], ["M9", 258.400, 87.295], ["M9", 258.400, 89.295], ["M9", 258.400, 91.295],
  ["M9", 258.400, 93.295], ["M9", 258.400, 95.295], ["M9", 268.400, 29.295], ["M9", 268.400, 31.295],
  ["M9", 268.400, 33.295], ["M9", 268.400, 35.295], ["M9", 268.400, 37.295], ["M9", 268.400, 39.295],
  ["M9", 268.400, 41.295], ["M9", 268.400, 43.295], ["M9", 268.400, 45.295], ["M9", 268.400, 79.295],
  ["M9", 268.400, 81.295], ["M9", 268.400, 83.295], ["M9", 268.400, 85.295], ["M9", 268.400, 87.295],
  ["M9", 268.400, 89.295], ["M9", 268.400, 91.295], ["M9", 268.400, 93.295], ["M9", 268.400, 95.295],
  ["M9", 308.400, 29.295], ["M9", 308.400, 31.295], ["M9", 308.400, 33.295], ["M9", 308.400, 35.295],
  ["M9", 308.400, 37.295], ["M9", 308.400, 39.295], ["M9", 308.400, 41.295], ["M9", 308.400, 43.295],
  ["M9", 308.400, 45.295], ["M9", 308.400, 79.295], ["M9", 308.400, 81.295], ["M9", 308.400, 83.295],
  ["M9", 308.400, 85.295], ["M9", 308.400, 87.295], ["M9", 308.400, 89.295], ["M9", 308.400, 91.295],
  ["M9", 308.400, 93.295], ["M9", 308.400, 95.295], ["M9", 318.400, 29.295], ["M9", 318.400, 31.295],
  ["M9", 318.400, 33.295], ["M9", 318.400, 35.295], ["M9", 318.400, 37.295], ["M9", 318.400, 39.295],
  ["M9", 318.400, 41.295], ["M9", 318.400, 43.295], ["M9", 318.400, 45.295], ["M9", 318.400, 79.295],
  ["M9", 318.400, 81.295], ["M9", 318.400, 83.295], ["M9", 318.400, 85.295], ["M9", 318.400, 87.295],
  ["M9", 318.400, 89.295], ["M9", 318.400, 91.295], ["M9", 318.400, 93.295], ["M9", 318.400, 95.295],
  ["M9", 358.400, 29.295], ["M9", 358.400, 31.295], ["M9", 358.400, 33.295], ["M9", 358.400, 35.295],
  ["M9", 358.400, 37.295], ["M9", 358.400, 39.295], ["M9", 358.400, 41.295], ["M9", 358.400, 43.295],
  ["M9", 358.400, 45.295], ["M9", 358.400, 79.295], ["M9", 358.400, 81.295], ["M9", 358.400, 83.295],
  ["M9", 358.400, 85.295], ["M9", 358.400, 87.295], ["M9", 358.400, 89.295], ["M9", 358.400, 91.295],
  ["M9", 358.400, 93.295], ["M9", 358.400, 95.295], ["M9", 368.400, 29.295], ["M9", 368.400, 31.295],
  ["M9", 368.400, 33.295], ["M9", 368.400, 35.295], ["M9", 368.400, 37.295], ["M9", 368.400, 39.295],
  ["M9", 368.400, 41.295], ["M9", 368.400, 43.295], ["M9", 368.400, 45.295], ["M9", 368.400, 79.295],
  ["M9", 368.400, 81.295], ["M9", 368.400, 83.295], ["M9", 368.400, 85.295], ["M9", 368.400, 87.295],
  ["M9", 368.400, 89.295], ["M9", 368.400, 91.295], ["M9", 368.400, 93.295], ["M9", 368.400, 95.295],
]
sources.VSS = [
  ["M9", 35.000, 4.295], ["M9", 35.000, 6.295], ["M9", 35.000, 8.295], ["M9", 35.000, 10.295],
  ["M9", 35.000, 12.295], ["M9", 35.000, 14.295], ["M9", 35.000, 16.295], ["M9", 35.000, 18.295],
  ["M9", 35.000, 20.295], ["M9", 35.000, 54.295], ["M9", 35.000, 56.295], ["M9", 35.000, 58.295],
  ["M9", 35.000, 60.295], ["M9", 35.000, 62.295], ["M9", 35.000, 64.295], ["M9", 35.000, 66.295],
  ["M9", 35.000, 68.295], ["M9", 35.000, 70.295], ["M9", 35.000, 104.295], ["M9", 35.000, 106.295],
  ["M9", 35.000, 108.295], ["M9", 35.000, 110.295], ["M9", 35.000, 112.295], ["M9", 35.000, 114.295],
  ["M9", 35.000, 116.295], ["M9", 35.000, 118.295], ["M9", 35.000, 120.295], ["M9", 45.000, 4.295],
  ["M9", 45.000, 6.295], ["M9", 45.000, 8.295], ["M9", 45.000, 10.295], ["M9", 45.000, 12.295],
  ["M9", 45.000, 14.295], ["M9", 45.000, 16.295], ["M9", 45.000, 18.295], ["M9", 45.000, 20.295],
  ["M9", 45.000, 54.295], ["M9", 45.000, 56.295], ["M9", 45.000, 58.295], ["M9", 45.000, 60.295],
  ["M9", 45.000, 62.295], ["M9", 45.000, 64.295], ["M9", 45.000, 66.295], ["M9", 45.000, 68.295],
  ["M9", 45.000, 70.295], ["M9", 45.000, 104.295], ["M9", 45.000, 106.295], ["M9", 45.000, 108.295],
  ["M9", 45.000, 110.295], ["M9", 45.000, 112.295], ["M9", 45.000, 114.295], ["M9", 45.000, 116.295],
  ["M9", 45.000, 118.295], ["M9", 45.000, 120.295], ["M9", 85.000, 4.295], ["M9", 85.000, 6.295],
  ["M9", 85.000, 8.295], ["M9", 85.000, 10.295], ["M9", 85.000, 12.295], ["M9", 85.000, 14.295],
  ["M9", 85.000, 16.295], ["M9", 85.000, 18.295], ["M9", 85.000, 20.295], ["M9", 85.000, 54.295],
  ["M9", 85.000, 56.295], ["M9", 85.000, 58.295], ["M9", 85.000, 60.295], ["M9", 85.000, 62.295],
  ["M9", 85.000, 64.295], ["M9", 85.000, 66.295], ["M9", 85.000, 68.295], ["M9", 85.000, 70.295],
  ["M9", 85.000, 104.295], ["M9", 85.000, 106.295], ["M9", 85.000, 108.295], ["M9", 85.000, 110.295],
  ["M9", 85.000, 112.295], ["M9", 85.000, 114.295], ["M9", 85.000, 116.295], ["M9", 85.000, 118.295],
  ["M9", 85.000, 120.295], ["M9", 95.000, 4.295], ["M9", 95.000, 6.295], ["M9", 95.000, 8.295],
  ["M9", 95.000, 10.295], ["M9", 95.000, 12.295], ["M9", 95.000, 14.295], ["M9", 95.000, 16.295],
  ["M9", 95.000, 18.295], ["M9", 95.000, 20.295], ["M9", 95.000, 54.295], ["M9", 95.000, 56.295],
  ["M9", 95.000, 58.295], ["M9", 95.000, 60.295], ["M9", 95.000, 62.295], ["M9", 95.000, 64.295],
  ["M9", 95.000, 66.295], ["M9", 95.000, 68.295], ["M9", 95.000, 70.295], ["M9", 95.000, 104.295],
  ["M9", 95.000, 106.295], ["M9", 95.000, 108.295], ["M9", 95.000, 110.295], ["M9", 95.000, 112.295],
  ["M9", 95.000, 114.295], ["M9", 95.000, 116.295], ["M9", 95.000, 118.295], ["M9", 95.000, 120.295],
  ["M9", 135.000, 4.295], ["M9", 135.000, 6.295], ["M9", 135.000, 8.295], ["M9", 135.000, 10.295],
  ["M9", 135.000, 12.295], ["M9", 135.000, 14.295], ["M9", 135.000, 16.295], ["M9", 135.000, 18.295],
  ["M9", 135.000, 20.295], ["M9", 135.000, 54.295], ["M9", 135.000, 56.295], ["M9", 135.000, 58.295],
  ["M9", 135.000, 60.295], ["M9", 135.000, 62.295], ["M9", 135.000, 64.295], ["M9", 135.000, 66.295],
  ["M9", 135.000, 68.295], ["M9", 135.000, 70.295], ["M9", 135.000, 104.295], ["M9", 135.000, 106.295],
  ["M9", 135.000, 108.295], ["M9", 135.000, 110.295], ["M9", 135.000, 112.295], ["M9", 135.000, 114.295],
  ["M9", 135.000, 116.295], ["M9", 135.000, 118.295], ["M9", 135.000, 120.295], ["M9", 145.000, 4.295],
  ["M9", 145.000, 6.295], ["M9", 145.000, 8.295], ["M9", 145.000, 10.295], ["M9", 145.000, 12.295],
  ["M9", 145.000, 14.295], ["M9", 145.000, 16.295], ["M9", 145.000, 18.295], ["M9", 145.000, 20.295],
  ["M9", 145.000, 54.295], ["M9", 145.000, 56.295], ["M9", 145.000, 58.295], ["M9", 145.000, 60.295],
  ["M9", 145.000, 62.295], ["M9", 145.000, 64.295], ["M9", 145.000, 66.295], ["M9", 145.000, 68.295],
  ["M9", 145.000, 70.295], ["M9", 145.000, 104.295], ["M9", 145.000, 106.295], ["M9", 145.000, 108.295],
  ["M9", 145.000, 110.295], ["M9", 145.000, 112.295], ["M9", 145.000, 114.295], ["M9", 145.000, 116.295],
  ["M9", 145.000, 118.295], ["M9", 145.000, 120.295], ["M9", 185.000, 4.295], ["M9", 185.000, 6.295],
  ["M9", 185.000, 8.295], ["M9", 185.000, 10.295], ["M9", 185.000, 12.295], ["M9", 185.000, 14.295],
  ["M9", 185.000, 16.295], ["M9", 185.000, 18.295], ["M9", 185.000, 20.295], ["M9", 185.000, 54.295],
  ["M9", 185.000, 56.295], ["M9", 185.000, 58.295], ["M9", 185.000, 60.295], ["M9", 185.000, 62.295],
  ["M9", 185.000, 64.295], ["M9", 185.000, 66.295], ["M9", 185.000, 68.295], ["M9", 185.000, 70.295],
  ["M9", 185.000, 104.295], ["M9", 185.000, 106.295], ["M9", 185.000, 108.295], ["M9", 185.000, 110.295],
  ["M9", 185.000, 112.295], ["M9", 185.000, 114.295], ["M9", 185.000, 116.295], ["M9", 185.000, 118.295],
  ["M9", 185.000, 120.295], ["M9", 195.000, 4.295], ["M9", 195.000, 6.295], ["M9", 195.000, 8.295],
  ["M9", 195.000, 10.295], ["M9", 195.000, 12.295], ["M9", 195.000, 14.295], ["M9", 195.000, 16.295],
  ["M9", 195.000, 18.295], ["M9", 195.000, 20.295], ["M9", 195.000, 54.295], ["M9", 195.000, 56.295],
  ["M9", 195.000, 58.295], ["M9", 195.000, 60.295], ["M9", 195.000, 62.295], ["M9", 195.000, 64.295],
  ["M9", 195.000, 66.295], ["M9", 195.000, 68.295], ["M9", 195.000, 70.295], ["M9", 195.000, 104.295],
  ["M9", 195.000, 106.295], ["M9", 195.000, 108.295], ["M9", 195.000, 110.295], ["M9", 195.000, 112.295],
  ["M9", 195.000, 114.295], ["M9", 195.000, 116.295], ["M9", 195.000, 118.295], ["M9", 195.000, 120.295],
  ["M9", 235.000, 4.295], ["M9", 235.000, 6.295], ["M9", 235.000, 8.295], ["M9", 235.000, 10.295],
  ["M9", 235.000, 12.295], ["M9", 235.000, 14.295], ["M9", 235.000, 16.295], ["M9", 235.000, 18.295],
  ["M9", 235.000, 20.295], ["M9", 235.000, 54.295], ["M9", 235.000, 56.295], ["M9", 235.000, 58.295],
  ["M9", 235.000, 60.295], ["M9", 235.000, 62.295], ["M9", 235.000, 64.295], ["M9", 235.000, 66.295],
  ["M9", 235.000, 68.295], ["M9", 235.000, 70.295], ["M9", 235.000, 104.295], ["M9", 235.000, 106.295],
  ["M9", 235.000, 108.295], ["M9", 235.000, 110.295], ["M9", 235.000, 112.295], ["M9", 235.000, 114.295],
  ["M9", 235.000, 116.295], ["M9", 235.000, 118.295], ["M9", 235.000, 120.295], ["M9", 245.000, 4.295],
  ["M9", 245.000, 6.295], ["M9", 245.000, 8.295], ["M9", 245.000, 10.295], ["M9", 245.000, 12.295],
  ["M9", 245.000, 14.295], ["M9", 245.000, 16.295], ["M9", 245.000, 18.295], ["M9", 245.000, 20.295],
  ["M9", 245.000, 54.295], ["M9", 245.000, 56.295], ["M9", 245.000, 58.295], ["M9", 245.000, 60.295],
  ["M9", 245.000, 62.295], ["M9", 245.000, 64.295], ["M9", 245.000, 66.295], ["M9", 245.000, 68.295],
  ["M9", 245.000, 70.295], ["M9", 245.000, 104.295], ["M9", 245.000, 106.295], ["M9", 245.000, 108.295],
  ["M9", 245.000, 110.295], ["M9", 245.000, 112.295], ["M9", 245.000, 114.295], ["M9", 245.000, 116.295],
  ["M9", 245.000, 118.295], ["M9", 245.000, 120.295], ["M9", 285.000, 4.295], ["M9", 285.000, 6.295],
  ["M9", 285.000, 8.295], ["M9", 285.000, 10.295], ["M9", 285.000, 12.295], ["M9", 285.000, 14.295],
  ["M9", 285.000, 16.295], ["M9", 285.000, 18.295], ["M9", 285.000, 20.295], ["M9", 285.000, 54.295],
  ["M9", 285.000, 56.295], ["M9", 285.000, 58.295], ["M9", 285.000, 60.295], ["M9", 285.000, 62.295],
  ["M9", 285.000, 64.295], ["M9", 285.000, 66.295], ["M9", 285.000, 68.295], ["M9", 285.000, 70.295],
  ["M9", 285.000, 104.295], ["M9", 285.000, 106.295], ["M9", 285.000, 108.295], ["M9", 285.000, 110.295],
  ["M9", 285.000, 112.295], ["M9", 285.000, 114.295], ["M9", 285.000, 116.295], ["M9", 285.000, 118.295],
  ["M9", 285.000, 120.295], ["M9", 295.000, 4.295], ["M9", 295.000, 6.295], ["M9", 295.000, 8.295],
  ["M9", 295.000, 10.295], ["M9", 295.000, 12.295], ["M9", 295.000, 14.295], ["M9", 295.000, 16.295],
  ["M9", 295.000, 18.295], ["M9", 295.000, 20.295], ["M9", 295.000, 54.295], ["M9", 295.000, 56.295],
  ["M9", 295.000, 58.295], ["M9", 295.000, 60.295], ["M9", 295.000, 62.295], ["M9", 295.000, 64.295],
  ["M9", 295.000, 66.295], ["M9", 295.000, 68.295], ["M9", 295.000, 70.295], ["M9", 295.000, 104.295],
  ["M9", 295.000, 106.295], ["M9", 295.000, 108.295], ["M9", 295.000, 110.295], ["M9", 295.000, 112.295],
  ["M9", 295.000, 114.295], ["M9", 295.000, 116.295], ["M9", 295.000, 118.295], ["M9", 295.000, 120.295],
  ["M9", 335.000, 4.295], ["M9", 335.000, 6.295], ["M9", 335.000, 8.295], ["M9", 335.000, 10.295],
  ["M9", 335.000, 12.295], ["M9", 335.000, 14.295], ["M9", 335.000, 16.295], ["M9", 335.000, 18.295],
  ["M9", 335.000, 20.295], ["M9", 335.000, 54.295], ["M9", 335.000, 56.295], ["M9", 335.000, 58.295],
  ["M9", 335.000, 60.295], ["M9", 335.000, 62.295], ["M9", 335.000, 64.295], ["M9", 335.000, 66.295],
  ["M9", 335.000, 68.295], ["M9", 335.000, 70.295], ["M9", 335.000, 104.295], ["M9", 335.000, 106.295],
  ["M9", 335.000, 108.295], ["M9", 335.000, 110.295], ["M9", 335.000, 112.295], ["M9", 335.000, 114.295],
  ["M9", 335.000, 116.295], ["M9", 335.000, 118.295], ["M9", 335.000, 120.295], ["M9", 345.000, 4.295],
  ["M9", 345.000, 6.295], ["M9", 345.000, 8.295], ["M9", 345.000, 10.295], ["M9", 345.000, 12.295],
  ["M9", 345.000, 14.295], ["M9", 345.000, 16.295], ["M9", 345.000, 18.295], ["M9", 345.000, 20.295],
  ["M9", 345.000, 54.295], ["M9", 345.000, 56.295], ["M9", 345.000, 58.295], ["M9", 345.000, 60.295],
  ["M9", 345.000, 62.295], ["M9", 345.000, 64.295], ["M9", 345.000, 66.295], ["M9", 345.000, 68.295],
  ["M9", 345.000, 70.295], ["M9", 345.000, 104.295], ["M9", 345.000, 106.295], ["M9", 345.000, 108.295],
  ["M9", 345.000, 110.295], ["M9", 345.000, 112.295], ["M9", 345.000, 114.295], ["M9", 345.000, 116.295],
  ["M9", 345.000, 118.295], ["M9", 345.000, 120.295], ["M9", 385.000, 4.295], ["M9", 385.000, 6.295],
  ["M9", 385.000, 8.295], ["M9", 385.000, 10.295], ["M9", 385.000, 12.295], ["M9", 385.000, 14.295],
  ["M9", 385.000, 16.295], ["M9", 385.000, 18.295], ["M9", 385.000, 20.295], ["M9", 385.000, 54.295],
  ["M9", 385.000, 56.295], ["M9", 385.000, 58.295], ["M9", 385.000, 60.295], ["M9", 385.000, 62.295],
  ["M9", 385.000, 64.295], ["M9", 385.000, 66.295], ["M9", 385.000, 68.295], ["M9", 385.000, 70.295],
  ["M9", 385.000, 104.295], ["M9", 385.000, 106.295], ["M9", 385.000, 108.295], ["M9", 385.000, 110.295],
  ["M9", 385.000, 112.295], ["M9", 385.000, 114.295], ["M9", 385.000, 116.295], ["M9", 385.000, 118.295],
  ["M9", 385.000, 120.295], ["M9", 395.000, 4.295], ["M9", 395.000, 6.295], ["M9", 395.000, 8.295],
  ["M9", 395.000, 10.295], ["M9", 395.000, 12.295], ["M9", 395.000, 14.295], ["M9", 395.000, 16.295],
  ["M9", 395.000, 18.295], ["M9", 395.000, 20.295], ["M9", 395.000, 54.295], ["M9", 395.000, 56.295],
  ["M9", 395.000, 58.295], ["M9", 395.000, 60.295], ["M9", 395.000, 62.295], ["M9", 395.000, 64.295],
  ["M9", 395.000, 66.295], ["M9", 395.000, 68.295], ["M9", 395.000, 70.295], ["M9", 395.000, 104.295],
  ["M9", 395.000, 106.295], ["M9", 395.000, 108.295], ["M9", 395.000, 110.295], ["M9", 395.000, 112.295],
  ["M9", 395.000, 114.295], ["M9", 395.000, 116.295], ["M9", 395.000, 118.295], ["M9", 395.000, 120.295],
]

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
stages = 3
reason = "asynchronous reset pin, sampled by three flops in the east strip"

# Size of the change at this level: none. The slice's own netlist and
# layout are those of release 1.0.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0

[[fault]]
name    = "xcheck_flag_reset"
patch   = "tests/faults/xcheck_flag_reset.patch"
build   = "make eco1-sources"
command = "sh tools/xcheck.sh build/xcheck_fault designs/nlc_slice_eco1.json build/eco1/src/rtl/sim"
says    = "XCHECK FAIL"

[[fault]]
name    = "floorplan_column_shift"
patch   = "tests/faults/floorplan_column_shift.patch"
command = "make check-floorplan-nlc_slice THREADS=2"
says    = "FAIL channels"

[[fault]]
name    = "ir_sum_window_over"
patch   = "tests/faults/ir_sum_window_over.patch"
command = "python3 scripts/ir_sum.py --lane tests/cases/ir_sum/nlc_lane --window tests/cases/ir_sum/nlc_window --slice tests/cases/ir_sum/nlc_slice --config tests/cases/ir_sum/nlc_slice.toml"
says    = "IR SUM FAIL"

[[fault]]
name    = "ir_sum_between_levels"
patch   = "tests/faults/ir_sum_between_levels.patch"
command = "python3 scripts/ir_sum.py --lane tests/cases/ir_sum/nlc_lane --window tests/cases/ir_sum/nlc_window --slice tests/cases/ir_sum/nlc_slice --config tests/cases/ir_sum/nlc_slice.toml"
says    = "IR SUM FAIL"

[[fault]]
name    = "hold_buffers_log_short"
patch   = "tests/faults/hold_buffers_log_short.patch"
command = "python3 scripts/hold_buffers.py build/hold_buffers_case.txt --build tests/cases/hold_buffers"
says    = "HOLD BUFFERS FAIL"

[[fault]]
name  = "tb_class1_stored_bit3"
patch = "tests/faults/tb_class1_stored_bit3.patch"
build = "make eco1-sources"
fails = "bench:run/test=gradient,seed=10"

[[fault]]
name  = "tb_class1_limit_phase"
patch = "tests/faults/tb_class1_limit_phase.patch"
build = "make eco1-sources"
fails = "bench:run/test=config,seed=7"

[[fault]]
name    = "bus_plan_station_width"
patch   = "tests/faults/bus_plan_station_width.patch"
command = "python3 scripts/bus_check.py --build build/eco1 --plan doc/bus_plan.rst"
says    = "FAIL station c2 Window"
needs   = ["build/nlc_lane/final/nlc_lane.def", "build/nlc_lane/final/nlc_lane.v",
           "build/eco1/nlc_window/final/nlc_window.def", "build/eco1/nlc_window/final/nlc_window.v",
           "build/eco1/nlc_slice/final/nlc_slice.def", "build/eco1/nlc_slice/final/nlc_slice.v"]

[[fault]]
name    = "model_check_early_from_late"
patch   = "tests/faults/model_check_early_from_late.patch"
command = "make model-check-rewrite THREADS=4 CHECK_JOBS=3"
says    = "MODEL CHECK FAIL"
needs   = ["build/nlc_lane/final/nlc_lane.v", "build/nlc_lane/final/nlc_lane.spef",
           "build/eco1/nlc_window/final/nlc_window.v", "build/eco1/nlc_window/final/nlc_window.spef",
           "build/eco1/nlc_slice/final/nlc_slice.v", "build/eco1/nlc_slice/final/nlc_slice.spef",
           "build/handoff/work/func_ss/nlc_slice_func_ss_nominal.lib", "build/handoff/work/func_ss/nlc_slice_func_ss_figures.txt",
           "build/handoff/work/func_tt/nlc_slice_func_tt_nominal.lib", "build/handoff/work/func_tt/nlc_slice_func_tt_figures.txt",
           "build/handoff/work/func_ff/nlc_slice_func_ff_nominal.lib", "build/handoff/work/func_ff/nlc_slice_func_ff_figures.txt",
           "build/handoff/work/shift_ss/nlc_slice_shift_ss_nominal.lib", "build/handoff/work/shift_ss/nlc_slice_shift_ss_figures.txt",
           "build/handoff/work/shift_tt/nlc_slice_shift_tt_nominal.lib", "build/handoff/work/shift_tt/nlc_slice_shift_tt_figures.txt",
           "build/handoff/work/shift_ff/nlc_slice_shift_ff_nominal.lib", "build/handoff/work/shift_ff/nlc_slice_shift_ff_figures.txt"]

[[fault]]
name  = "eco1_warmup_restored"
patch = "tests/faults/eco1_warmup_restored.patch"
build = "make eco1-sources"
fails = "bench:run/test=unwritten,seed=12,sram_random"
