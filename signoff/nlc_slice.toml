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

[power]
# Each partition draws the power of its own sign-off run (run r13-a:
# 27.337 and 6.705 mW at TT on the bench workload, the lane's with its
# SRAMs), rounded up. Both are named here, since the slice's ir check
# took no power for a partition whose run it could not use.
macro_mw.nlc_lane   = 27.34
macro_mw.nlc_window = 6.71

# Bump feed points on M9, written by scripts/bump_sources.py from the final DEF
sources.VDD = [
  ["M9", 8.400, 28.215], ["M9", 8.400, 30.215], ["M9", 8.400, 32.215], ["M9", 8.400, 34.215],
  ["M9", 8.400, 36.215], ["M9", 8.400, 38.215], ["M9", 8.400, 40.215], ["M9", 8.400, 42.215],
  ["M9", 8.400, 44.215], ["M9", 8.400, 78.215], ["M9", 8.400, 80.215], ["M9", 8.400, 82.215],
  ["M9", 8.400, 84.215], ["M9", 8.400, 86.215], ["M9", 8.400, 88.215], ["M9", 8.400, 90.215],
  ["M9", 8.400, 92.215], ["M9", 8.400, 94.215], ["M9", 18.400, 28.215], ["M9", 18.400, 30.215],
  ["M9", 18.400, 32.215], ["M9", 18.400, 34.215], ["M9", 18.400, 36.215], ["M9", 18.400, 38.215],
  ["M9", 18.400, 40.215], ["M9", 18.400, 42.215], ["M9", 18.400, 44.215], ["M9", 18.400, 78.215],
  ["M9", 18.400, 80.215], ["M9", 18.400, 82.215], ["M9", 18.400, 84.215], ["M9", 18.400, 86.215],
  ["M9", 18.400, 88.215], ["M9", 18.400, 90.215], ["M9", 18.400, 92.215], ["M9", 18.400, 94.215],
  ["M9", 58.400, 28.215], ["M9", 58.400, 30.215], ["M9", 58.400, 32.215], ["M9", 58.400, 34.215],
  ["M9", 58.400, 36.215], ["M9", 58.400, 38.215], ["M9", 58.400, 40.215], ["M9", 58.400, 42.215],
  ["M9", 58.400, 44.215], ["M9", 58.400, 78.215], ["M9", 58.400, 80.215], ["M9", 58.400, 82.215],
  ["M9", 58.400, 84.215], ["M9", 58.400, 86.215], ["M9", 58.400, 88.215], ["M9", 58.400, 90.215],
  ["M9", 58.400, 92.215], ["M9", 58.400, 94.215], ["M9", 68.400, 28.215], ["M9", 68.400, 30.215],
  ["M9", 68.400, 32.215], ["M9", 68.400, 34.215], ["M9", 68.400, 36.215], ["M9", 68.400, 38.215],
  ["M9", 68.400, 40.215], ["M9", 68.400, 42.215], ["M9", 68.400, 44.215], ["M9", 68.400, 78.215],
  ["M9", 68.400, 80.215], ["M9", 68.400, 82.215], ["M9", 68.400, 84.215], ["M9", 68.400, 86.215],
  ["M9", 68.400, 88.215], ["M9", 68.400, 90.215], ["M9", 68.400, 92.215], ["M9", 68.400, 94.215],
  ["M9", 108.400, 28.215], ["M9", 108.400, 30.215], ["M9", 108.400, 32.215], ["M9", 108.400, 34.215],
  ["M9", 108.400, 36.215], ["M9", 108.400, 38.215], ["M9", 108.400, 40.215], ["M9", 108.400, 42.215],
  ["M9", 108.400, 44.215], ["M9", 108.400, 78.215], ["M9", 108.400, 80.215], ["M9", 108.400, 82.215],
  ["M9", 108.400, 84.215], ["M9", 108.400, 86.215], ["M9", 108.400, 88.215], ["M9", 108.400, 90.215],
  ["M9", 108.400, 92.215], ["M9", 108.400, 94.215], ["M9", 118.400, 28.215], ["M9", 118.400, 30.215],
  ["M9", 118.400, 32.215], ["M9", 118.400, 34.215], ["M9", 118.400, 36.215], ["M9", 118.400, 38.215],
  ["M9", 118.400, 40.215], ["M9", 118.400, 42.215], ["M9", 118.400, 44.215], ["M9", 118.400, 78.215],
  ["M9", 118.400, 80.215], ["M9", 118.400, 82.215], ["M9", 118.400, 84.215], ["M9", 118.400, 86.215],
  ["M9", 118.400, 88.215], ["M9", 118.400, 90.215], ["M9", 118.400, 92.215], ["M9", 118.400, 94.215],
  ["M9", 158.400, 28.215], ["M9", 158.400, 30.215], ["M9", 158.400, 32.215], ["M9", 158.400, 34.215],
  ["M9", 158.400, 36.215], ["M9", 158.400, 38.215], ["M9", 158.400, 40.215], ["M9", 158.400, 42.215],
  ["M9", 158.400, 44.215], ["M9", 158.400, 78.215], ["M9", 158.400, 80.215], ["M9", 158.400, 82.215],
  ["M9", 158.400, 84.215], ["M9", 158.400, 86.215], ["M9", 158.400, 88.215], ["M9", 158.400, 90.215],
  ["M9", 158.400, 92.215], ["M9", 158.400, 94.215], ["M9", 168.400, 28.215], ["M9", 168.400, 30.215],
  ["M9", 168.400, 32.215], ["M9", 168.400, 34.215], ["M9", 168.400, 36.215], ["M9", 168.400, 38.215],
  ["M9", 168.400, 40.215], ["M9", 168.400, 42.215], ["M9", 168.400, 44.215], ["M9", 168.400, 78.215],
  ["M9", 168.400, 80.215], ["M9", 168.400, 82.215], ["M9", 168.400, 84.215], ["M9", 168.400, 86.215],
  ["M9", 168.400, 88.215], ["M9", 168.400, 90.215], ["M9", 168.400, 92.215], ["M9", 168.400, 94.215],
  ["M9", 208.400, 28.215], ["M9", 208.400, 30.215], ["M9", 208.400, 32.215], ["M9", 208.400, 34.215],
  ["M9", 208.400, 36.215], ["M9", 208.400, 38.215], ["M9", 208.400, 40.215], ["M9", 208.400, 42.215],
  ["M9", 208.400, 44.215], ["M9", 208.400, 78.215], ["M9", 208.400, 80.215], ["M9", 208.400, 82.215],
  ["M9", 208.400, 84.215], ["M9", 208.400, 86.215], ["M9", 208.400, 88.215], ["M9", 208.400, 90.215],
  ["M9", 208.400, 92.215], ["M9", 208.400, 94.215], ["M9", 218.400, 28.215], ["M9", 218.400, 30.215],
  ["M9", 218.400, 32.215], ["M9", 218.400, 34.215], ["M9", 218.400, 36.215], ["M9", 218.400, 38.215],
  ["M9", 218.400, 40.215], ["M9", 218.400, 42.215], ["M9", 218.400, 44.215], ["M9", 218.400, 78.215],
  ["M9", 218.400, 80.215], ["M9", 218.400, 82.215], ["M9", 218.400, 84.215], ["M9", 218.400, 86.215],
  ["M9", 218.400, 88.215], ["M9", 218.400, 90.215], ["M9", 218.400, 92.215], ["M9", 218.400, 94.215],
  ["M9", 258.400, 28.215], ["M9", 258.400, 30.215], ["M9", 258.400, 32.215], ["M9", 258.400, 34.215],
  ["M9", 258.400, 36.215], ["M9", 258.400, 38.215], ["M9", 258.400, 40.215], ["M9", 258.400, 42.215],
  ["M9", 258.400, 44.215], ["M9", 258.400, 78.215], ["M9", 258.400, 80.215], ["M9", 258.400, 82.215],
  ["M9", 258.400, 84.215], ["M9", 258.400, 86.215], ["M9", 258.400, 88.215], ["M9", 258.400, 90.215],
  ["M9", 258.400, 92.215], ["M9", 258.400, 94.215], ["M9", 268.400, 28.215], ["M9", 268.400, 30.215],
  ["M9", 268.400, 32.215], ["M9", 268.400, 34.215], ["M9", 268.400, 36.215], ["M9", 268.400, 38.215],
  ["M9", 268.400, 40.215], ["M9", 268.400, 42.215], ["M9", 268.400, 44.215], ["M9", 268.400, 78.215],
  ["M9", 268.400, 80.215], ["M9", 268.400, 82.215], ["M9", 268.400, 84.215], ["M9", 268.400, 86.215],
  ["M9", 268.400, 88.215], ["M9", 268.400, 90.215], ["M9", 268.400, 92.215], ["M9", 268.400, 94.215],
  ["M9", 308.400, 28.215], ["M9", 308.400, 30.215], ["M9", 308.400, 32.215], ["M9", 308.400, 34.215],
  ["M9", 308.400, 36.215], ["M9", 308.400, 38.215], ["M9", 308.400, 40.215], ["M9", 308.400, 42.215],
  ["M9", 308.400, 44.215], ["M9", 308.400, 78.215], ["M9", 308.400, 80.215], ["M9", 308.400, 82.215],
  ["M9", 308.400, 84.215], ["M9", 308.400, 86.215], ["M9", 308.400, 88.215], ["M9", 308.400, 90.215],
  ["M9", 308.400, 92.215], ["M9", 308.400, 94.215], ["M9", 318.400, 28.215], ["M9", 318.400, 30.215],
  ["M9", 318.400, 32.215], ["M9", 318.400, 34.215], ["M9", 318.400, 36.215], ["M9", 318.400, 38.215],
  ["M9", 318.400, 40.215], ["M9", 318.400, 42.215], ["M9", 318.400, 44.215], ["M9", 318.400, 78.215],
  ["M9", 318.400, 80.215], ["M9", 318.400, 82.215], ["M9", 318.400, 84.215], ["M9", 318.400, 86.215],
  ["M9", 318.400, 88.215], ["M9", 318.400, 90.215], ["M9", 318.400, 92.215], ["M9", 318.400, 94.215],
  ["M9", 358.400, 28.215], ["M9", 358.400, 30.215], ["M9", 358.400, 32.215], ["M9", 358.400, 34.215],
  ["M9", 358.400, 36.215], ["M9", 358.400, 38.215], ["M9", 358.400, 40.215], ["M9", 358.400, 42.215],
  ["M9", 358.400, 44.215], ["M9", 358.400, 78.215], ["M9", 358.400, 80.215], ["M9", 358.400, 82.215],
  ["M9", 358.400, 84.215], ["M9", 358.400, 86.215], ["M9", 358.400, 88.215], ["M9", 358.400, 90.215],
  ["M9", 358.400, 92.215], ["M9", 358.400, 94.215], ["M9", 368.400, 28.215], ["M9", 368.400, 30.215],
  ["M9", 368.400, 32.215], ["M9", 368.400, 34.215], ["M9", 368.400, 36.215], ["M9", 368.400, 38.215],
  ["M9", 368.400, 40.215], ["M9", 368.400, 42.215], ["M9", 368.400, 44.215], ["M9", 368.400, 78.215],
  ["M9", 368.400, 80.215], ["M9", 368.400, 82.215], ["M9", 368.400, 84.215], ["M9", 368.400, 86.215],
  ["M9", 368.400, 88.215], ["M9", 368.400, 90.215], ["M9", 368.400, 92.215], ["M9", 368.400, 94.215],
]
sources.VSS = [
  ["M9", 35.000, 3.215], ["M9", 35.000, 5.215], ["M9", 35.000, 7.215], ["M9", 35.000, 9.215],
  ["M9", 35.000, 11.215], ["M9", 35.000, 13.215], ["M9", 35.000, 15.215], ["M9", 35.000, 17.215],
  ["M9", 35.000, 19.215], ["M9", 35.000, 53.215], ["M9", 35.000, 55.215], ["M9", 35.000, 57.215],
  ["M9", 35.000, 59.215], ["M9", 35.000, 61.215], ["M9", 35.000, 63.215], ["M9", 35.000, 65.215],
  ["M9", 35.000, 67.215], ["M9", 35.000, 69.215], ["M9", 35.000, 103.215], ["M9", 35.000, 105.215],
  ["M9", 35.000, 107.215], ["M9", 35.000, 109.215], ["M9", 35.000, 111.215], ["M9", 35.000, 113.215],
  ["M9", 35.000, 115.215], ["M9", 35.000, 117.215], ["M9", 35.000, 119.215], ["M9", 45.000, 3.215],
  ["M9", 45.000, 5.215], ["M9", 45.000, 7.215], ["M9", 45.000, 9.215], ["M9", 45.000, 11.215],
  ["M9", 45.000, 13.215], ["M9", 45.000, 15.215], ["M9", 45.000, 17.215], ["M9", 45.000, 19.215],
  ["M9", 45.000, 53.215], ["M9", 45.000, 55.215], ["M9", 45.000, 57.215], ["M9", 45.000, 59.215],
  ["M9", 45.000, 61.215], ["M9", 45.000, 63.215], ["M9", 45.000, 65.215], ["M9", 45.000, 67.215],
  ["M9", 45.000, 69.215], ["M9", 45.000, 103.215], ["M9", 45.000, 105.215], ["M9", 45.000, 107.215],
  ["M9", 45.000, 109.215], ["M9", 45.000, 111.215], ["M9", 45.000, 113.215], ["M9", 45.000, 115.215],
  ["M9", 45.000, 117.215], ["M9", 45.000, 119.215], ["M9", 85.000, 3.215], ["M9", 85.000, 5.215],
  ["M9", 85.000, 7.215], ["M9", 85.000, 9.215], ["M9", 85.000, 11.215], ["M9", 85.000, 13.215],
  ["M9", 85.000, 15.215], ["M9", 85.000, 17.215], ["M9", 85.000, 19.215], ["M9", 85.000, 53.215],
  ["M9", 85.000, 55.215], ["M9", 85.000, 57.215], ["M9", 85.000, 59.215], ["M9", 85.000, 61.215],
  ["M9", 85.000, 63.215], ["M9", 85.000, 65.215], ["M9", 85.000, 67.215], ["M9", 85.000, 69.215],
  ["M9", 85.000, 103.215], ["M9", 85.000, 105.215], ["M9", 85.000, 107.215], ["M9", 85.000, 109.215],
  ["M9", 85.000, 111.215], ["M9", 85.000, 113.215], ["M9", 85.000, 115.215], ["M9", 85.000, 117.215],
  ["M9", 85.000, 119.215], ["M9", 95.000, 3.215], ["M9", 95.000, 5.215], ["M9", 95.000, 7.215],
  ["M9", 95.000, 9.215], ["M9", 95.000, 11.215], ["M9", 95.000, 13.215], ["M9", 95.000, 15.215],
  ["M9", 95.000, 17.215], ["M9", 95.000, 19.215], ["M9", 95.000, 53.215], ["M9", 95.000, 55.215],
  ["M9", 95.000, 57.215], ["M9", 95.000, 59.215], ["M9", 95.000, 61.215], ["M9", 95.000, 63.215],
  ["M9", 95.000, 65.215], ["M9", 95.000, 67.215], ["M9", 95.000, 69.215], ["M9", 95.000, 103.215],
  ["M9", 95.000, 105.215], ["M9", 95.000, 107.215], ["M9", 95.000, 109.215], ["M9", 95.000, 111.215],
  ["M9", 95.000, 113.215], ["M9", 95.000, 115.215], ["M9", 95.000, 117.215], ["M9", 95.000, 119.215],
  ["M9", 135.000, 3.215], ["M9", 135.000, 5.215], ["M9", 135.000, 7.215], ["M9", 135.000, 9.215],
  ["M9", 135.000, 11.215], ["M9", 135.000, 13.215], ["M9", 135.000, 15.215], ["M9", 135.000, 17.215],
  ["M9", 135.000, 19.215], ["M9", 135.000, 53.215], ["M9", 135.000, 55.215], ["M9", 135.000, 57.215],
  ["M9", 135.000, 59.215], ["M9", 135.000, 61.215], ["M9", 135.000, 63.215], ["M9", 135.000, 65.215],
  ["M9", 135.000, 67.215], ["M9", 135.000, 69.215], ["M9", 135.000, 103.215], ["M9", 135.000, 105.215],
  ["M9", 135.000, 107.215], ["M9", 135.000, 109.215], ["M9", 135.000, 111.215], ["M9", 135.000, 113.215],
  ["M9", 135.000, 115.215], ["M9", 135.000, 117.215], ["M9", 135.000, 119.215], ["M9", 145.000, 3.215],
  ["M9", 145.000, 5.215], ["M9", 145.000, 7.215], ["M9", 145.000, 9.215], ["M9", 145.000, 11.215],
  ["M9", 145.000, 13.215], ["M9", 145.000, 15.215], ["M9", 145.000, 17.215], ["M9", 145.000, 19.215],
  ["M9", 145.000, 53.215], ["M9", 145.000, 55.215], ["M9", 145.000, 57.215], ["M9", 145.000, 59.215],
  ["M9", 145.000, 61.215], ["M9", 145.000, 63.215], ["M9", 145.000, 65.215], ["M9", 145.000, 67.215],
  ["M9", 145.000, 69.215], ["M9", 145.000, 103.215], ["M9", 145.000, 105.215], ["M9", 145.000, 107.215],
  ["M9", 145.000, 109.215], ["M9", 145.000, 111.215], ["M9", 145.000, 113.215], ["M9", 145.000, 115.215],
  ["M9", 145.000, 117.215], ["M9", 145.000, 119.215], ["M9", 185.000, 3.215], ["M9", 185.000, 5.215],
  ["M9", 185.000, 7.215], ["M9", 185.000, 9.215], ["M9", 185.000, 11.215], ["M9", 185.000, 13.215],
  ["M9", 185.000, 15.215], ["M9", 185.000, 17.215], ["M9", 185.000, 19.215], ["M9", 185.000, 53.215],
  ["M9", 185.000, 55.215], ["M9", 185.000, 57.215], ["M9", 185.000, 59.215], ["M9", 185.000, 61.215],
  ["M9", 185.000, 63.215], ["M9", 185.000, 65.215], ["M9", 185.000, 67.215], ["M9", 185.000, 69.215],
  ["M9", 185.000, 103.215], ["M9", 185.000, 105.215], ["M9", 185.000, 107.215], ["M9", 185.000, 109.215],
  ["M9", 185.000, 111.215], ["M9", 185.000, 113.215], ["M9", 185.000, 115.215], ["M9", 185.000, 117.215],
  ["M9", 185.000, 119.215], ["M9", 195.000, 3.215], ["M9", 195.000, 5.215], ["M9", 195.000, 7.215],
  ["M9", 195.000, 9.215], ["M9", 195.000, 11.215], ["M9", 195.000, 13.215], ["M9", 195.000, 15.215],
  ["M9", 195.000, 17.215], ["M9", 195.000, 19.215], ["M9", 195.000, 53.215], ["M9", 195.000, 55.215],
  ["M9", 195.000, 57.215], ["M9", 195.000, 59.215], ["M9", 195.000, 61.215], ["M9", 195.000, 63.215],
  ["M9", 195.000, 65.215], ["M9", 195.000, 67.215], ["M9", 195.000, 69.215], ["M9", 195.000, 103.215],
  ["M9", 195.000, 105.215], ["M9", 195.000, 107.215], ["M9", 195.000, 109.215], ["M9", 195.000, 111.215],
  ["M9", 195.000, 113.215], ["M9", 195.000, 115.215], ["M9", 195.000, 117.215], ["M9", 195.000, 119.215],
  ["M9", 235.000, 3.215], ["M9", 235.000, 5.215], ["M9", 235.000, 7.215], ["M9", 235.000, 9.215],
  ["M9", 235.000, 11.215], ["M9", 235.000, 13.215], ["M9", 235.000, 15.215], ["M9", 235.000, 17.215],
  ["M9", 235.000, 19.215], ["M9", 235.000, 53.215], ["M9", 235.000, 55.215], ["M9", 235.000, 57.215],
  ["M9", 235.000, 59.215], ["M9", 235.000, 61.215], ["M9", 235.000, 63.215], ["M9", 235.000, 65.215],
  ["M9", 235.000, 67.215], ["M9", 235.000, 69.215], ["M9", 235.000, 103.215], ["M9", 235.000, 105.215],
  ["M9", 235.000, 107.215], ["M9", 235.000, 109.215], ["M9", 235.000, 111.215], ["M9", 235.000, 113.215],
  ["M9", 235.000, 115.215], ["M9", 235.000, 117.215], ["M9", 235.000, 119.215], ["M9", 245.000, 3.215],
  ["M9", 245.000, 5.215], ["M9", 245.000, 7.215], ["M9", 245.000, 9.215], ["M9", 245.000, 11.215],
  ["M9", 245.000, 13.215], ["M9", 245.000, 15.215], ["M9", 245.000, 17.215], ["M9", 245.000, 19.215],
  ["M9", 245.000, 53.215], ["M9", 245.000, 55.215], ["M9", 245.000, 57.215], ["M9", 245.000, 59.215],
  ["M9", 245.000, 61.215], ["M9", 245.000, 63.215], ["M9", 245.000, 65.215], ["M9", 245.000, 67.215],
  ["M9", 245.000, 69.215], ["M9", 245.000, 103.215], ["M9", 245.000, 105.215], ["M9", 245.000, 107.215],
  ["M9", 245.000, 109.215], ["M9", 245.000, 111.215], ["M9", 245.000, 113.215], ["M9", 245.000, 115.215],
  ["M9", 245.000, 117.215], ["M9", 245.000, 119.215], ["M9", 285.000, 3.215], ["M9", 285.000, 5.215],
  ["M9", 285.000, 7.215], ["M9", 285.000, 9.215], ["M9", 285.000, 11.215], ["M9", 285.000, 13.215],
  ["M9", 285.000, 15.215], ["M9", 285.000, 17.215], ["M9", 285.000, 19.215], ["M9", 285.000, 53.215],
  ["M9", 285.000, 55.215], ["M9", 285.000, 57.215], ["M9", 285.000, 59.215], ["M9", 285.000, 61.215],
  ["M9", 285.000, 63.215], ["M9", 285.000, 65.215], ["M9", 285.000, 67.215], ["M9", 285.000, 69.215],
  ["M9", 285.000, 103.215], ["M9", 285.000, 105.215], ["M9", 285.000, 107.215], ["M9", 285.000, 109.215],
  ["M9", 285.000, 111.215], ["M9", 285.000, 113.215], ["M9", 285.000, 115.215], ["M9", 285.000, 117.215],
  ["M9", 285.000, 119.215], ["M9", 295.000, 3.215], ["M9", 295.000, 5.215], ["M9", 295.000, 7.215],
  ["M9", 295.000, 9.215], ["M9", 295.000, 11.215], ["M9", 295.000, 13.215], ["M9", 295.000, 15.215],
  ["M9", 295.000, 17.215], ["M9", 295.000, 19.215], ["M9", 295.000, 53.215], ["M9", 295.000, 55.215],
  ["M9", 295.000, 57.215], ["M9", 295.000, 59.215], ["M9", 295.000, 61.215], ["M9", 295.000, 63.215],
  ["M9", 295.000, 65.215], ["M9", 295.000, 67.215], ["M9", 295.000, 69.215], ["M9", 295.000, 103.215],
  ["M9", 295.000, 105.215], ["M9", 295.000, 107.215], ["M9", 295.000, 109.215], ["M9", 295.000, 111.215],
  ["M9", 295.000, 113.215], ["M9", 295.000, 115.215], ["M9", 295.000, 117.215], ["M9", 295.000, 119.215],
  ["M9", 335.000, 3.215], ["M9", 335.000, 5.215], ["M9", 335.000, 7.215], ["M9", 335.000, 9.215],
  ["M9", 335.000, 11.215], ["M9", 335.000, 13.215], ["M9", 335.000, 15.215], ["M9", 335.000, 17.215],
  ["M9", 335.000, 19.215], ["M9", 335.000, 53.215], ["M9", 335.000, 55.215], ["M9", 335.000, 57.215],
  ["M9", 335.000, 59.215], ["M9", 335.000, 61.215], ["M9", 335.000, 63.215], ["M9", 335.000, 65.215],
  ["M9", 335.000, 67.215], ["M9", 335.000, 69.215], ["M9", 335.000, 103.215], ["M9", 335.000, 105.215],
  ["M9", 335.000, 107.215], ["M9", 335.000, 109.215], ["M9", 335.000, 111.215], ["M9", 335.000, 113.215],
  ["M9", 335.000, 115.215], ["M9", 335.000, 117.215], ["M9", 335.000, 119.215], ["M9", 345.000, 3.215],
  ["M9", 345.000, 5.215], ["M9", 345.000, 7.215], ["M9", 345.000, 9.215], ["M9", 345.000, 11.215],
  ["M9", 345.000, 13.215], ["M9", 345.000, 15.215], ["M9", 345.000, 17.215], ["M9", 345.000, 19.215],
  ["M9", 345.000, 53.215], ["M9", 345.000, 55.215], ["M9", 345.000, 57.215], ["M9", 345.000, 59.215],
  ["M9", 345.000, 61.215], ["M9", 345.000, 63.215], ["M9", 345.000, 65.215], ["M9", 345.000, 67.215],
  ["M9", 345.000, 69.215], ["M9", 345.000, 103.215], ["M9", 345.000, 105.215], ["M9", 345.000, 107.215],
  ["M9", 345.000, 109.215], ["M9", 345.000, 111.215], ["M9", 345.000, 113.215], ["M9", 345.000, 115.215],
  ["M9", 345.000, 117.215], ["M9", 345.000, 119.215], ["M9", 385.000, 3.215], ["M9", 385.000, 5.215],
  ["M9", 385.000, 7.215], ["M9", 385.000, 9.215], ["M9", 385.000, 11.215], ["M9", 385.000, 13.215],
  ["M9", 385.000, 15.215], ["M9", 385.000, 17.215], ["M9", 385.000, 19.215], ["M9", 385.000, 53.215],
  ["M9", 385.000, 55.215], ["M9", 385.000, 57.215], ["M9", 385.000, 59.215], ["M9", 385.000, 61.215],
  ["M9", 385.000, 63.215], ["M9", 385.000, 65.215], ["M9", 385.000, 67.215], ["M9", 385.000, 69.215],
  ["M9", 385.000, 103.215], ["M9", 385.000, 105.215], ["M9", 385.000, 107.215], ["M9", 385.000, 109.215],
  ["M9", 385.000, 111.215], ["M9", 385.000, 113.215], ["M9", 385.000, 115.215], ["M9", 385.000, 117.215],
  ["M9", 385.000, 119.215], ["M9", 395.000, 3.215], ["M9", 395.000, 5.215], ["M9", 395.000, 7.215],
  ["M9", 395.000, 9.215], ["M9", 395.000, 11.215], ["M9", 395.000, 13.215], ["M9", 395.000, 15.215],
  ["M9", 395.000, 17.215], ["M9", 395.000, 19.215], ["M9", 395.000, 53.215], ["M9", 395.000, 55.215],
  ["M9", 395.000, 57.215], ["M9", 395.000, 59.215], ["M9", 395.000, 61.215], ["M9", 395.000, 63.215],
  ["M9", 395.000, 65.215], ["M9", 395.000, 67.215], ["M9", 395.000, 69.215], ["M9", 395.000, 103.215],
  ["M9", 395.000, 105.215], ["M9", 395.000, 107.215], ["M9", 395.000, 109.215], ["M9", 395.000, 111.215],
  ["M9", 395.000, 113.215], ["M9", 395.000, 115.215], ["M9", 395.000, 117.215], ["M9", 395.000, 119.215],
]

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
fails = "bench:run/test=gradient,seed=10"

[[fault]]
name  = "tb_class1_limit_phase"
patch = "tests/faults/tb_class1_limit_phase.patch"
fails = "bench:run/test=config,seed=7"

[[fault]]
name    = "bus_plan_station_width"
patch   = "tests/faults/bus_plan_station_width.patch"
command = "python3 scripts/bus_check.py --build build --plan doc/bus_plan.rst"
says    = "FAIL station c2 Window"
needs   = ["build/nlc_lane/final/nlc_lane.def", "build/nlc_lane/final/nlc_lane.v",
           "build/nlc_window/final/nlc_window.def", "build/nlc_window/final/nlc_window.v",
           "build/nlc_slice/final/nlc_slice.def", "build/nlc_slice/final/nlc_slice.v"]

[[fault]]
name    = "model_check_early_from_late"
patch   = "tests/faults/model_check_early_from_late.patch"
command = "make model-check-rewrite THREADS=4 CHECK_JOBS=3"
says    = "MODEL CHECK FAIL"
needs   = ["build/nlc_lane/final/nlc_lane.v", "build/nlc_lane/final/nlc_lane.spef",
           "build/nlc_window/final/nlc_window.v", "build/nlc_window/final/nlc_window.spef",
           "build/nlc_slice/final/nlc_slice.v", "build/nlc_slice/final/nlc_slice.spef",
           "build/handoff/work/func_ss/nlc_slice_func_ss_nominal.lib", "build/handoff/work/func_ss/nlc_slice_func_ss_figures.txt",
           "build/handoff/work/func_tt/nlc_slice_func_tt_nominal.lib", "build/handoff/work/func_tt/nlc_slice_func_tt_figures.txt",
           "build/handoff/work/func_ff/nlc_slice_func_ff_nominal.lib", "build/handoff/work/func_ff/nlc_slice_func_ff_figures.txt",
           "build/handoff/work/shift_ss/nlc_slice_shift_ss_nominal.lib", "build/handoff/work/shift_ss/nlc_slice_shift_ss_figures.txt",
           "build/handoff/work/shift_tt/nlc_slice_shift_tt_nominal.lib", "build/handoff/work/shift_tt/nlc_slice_shift_tt_figures.txt",
           "build/handoff/work/shift_ff/nlc_slice_shift_ff_nominal.lib", "build/handoff/work/shift_ff/nlc_slice_shift_ff_figures.txt"]

[[fault]]
name  = "warmup_tail_removed"
patch = "tests/faults/warmup_tail_removed.patch"
fails = "bench:run/test=unwritten,seed=12,sram_random"

[[fault]]
name    = "flat_timing_spef_order"
patch   = "tests/faults/flat_timing_spef_order.patch"
command = "env LEVEL_ROOT=build FLAT_DIR=build/flat_fault THREADS=4 sh scripts/flat_timing.sh SS:func"
says    = "FAIL unannotated nets"
needs   = ["build/nlc_lane/final/nlc_lane.v", "build/nlc_lane/final/nlc_lane.spef",
           "build/nlc_window/final/nlc_window.v", "build/nlc_window/final/nlc_window.spef",
           "build/nlc_slice/final/nlc_slice.v", "build/nlc_slice/final/nlc_slice.spef",
           "build/nlc_slice/reports/6_final_summary.txt"]

[[fault]]
name    = "scan_shift_broken_link"
build   = "python3 tests/faults/scan_shift_broken_link.py build/nlc_lane/final/nlc_lane.v"
command = "make -o layout scan-shift-nlc_lane THREADS=4"
says    = "scan shift nlc_lane: 7 passed, 1 failed"
needs   = ["build/nlc_lane/final/nlc_lane.v"]

[[fault]]
name    = "cell_share_all_slvt"
patch   = "tests/faults/cell_share_all_slvt.patch"
command = "make -o layout cell-share"
says    = "FAIL nlc_lane: SLVT"
needs   = ["build/nlc_lane/final/nlc_lane.v", "build/nlc_window/final/nlc_window.v",
           "build/nlc_slice/final/nlc_slice.v"]
