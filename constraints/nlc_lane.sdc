# ----------------------------------------------------------------
# nlc_lane.sdc
# Lane partition constraints, modes func and shift
# ----------------------------------------------------------------

# Times in ps, capacitance in fF. The mode comes from SIGNOFF_MODE.

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "nlc_lane.sdc: unknown mode '$mode'"
}

# ================================================================
# Clock clk
# ================================================================

set period [dict get {func 984.6 shift 10000.0} $mode]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM model exists at the typical corner only, so its delays
# carry 10% either way at the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ================================================================
# Scan enable
# ================================================================

# Functional mode holds scan_en low, so only capture paths are
# timed. Shift mode leaves it free with its own budget, because a
# clock gate whose test enable is held high passes no clock edge.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# ================================================================
# Drivers and loads
# ================================================================

# Every port is driven from, or loads, a station flop or buffer in
# the adjacent 12 um channel.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ================================================================
# Port budgets
# ================================================================

# Each data port is registered on the other side by a station in
# the adjacent channel (the south channel for dl_, rst_n and
# lane_id). The station's share covers its clock-to-output or setup
# time, 12 um of channel wire, hold padding and the clock skew
# between the station and lane branches of the tree:
#
#   station share          250.0
#   registered port        984.6 - 30.0 - 250.0         = 704.6
#   feedthrough in to out  984.6 - 30.0 - 250.0 - 250.0 = 454.6
#
# The feedthroughs (win_, soft_, par_, llr_ and rb_ in to out) are
# thus held to 454.6 ps inside the lane by the two port delays.
#
# The earliest a station's data can reach a port at FF is its
# clock-to-output (SDFHx1 CLK to QN, 28.8 ps at the least slew and load,
# 27.4 ps with the early derate) less the planned clock skew, since the
# station may be clocked up to 20 ps ahead of this partition's mean
# register arrival, and the result is rounded down to whole ps. The
# channel wire adds nothing that counts. Outputs keep a minimum of
# zero, and the slice pads the stations' own hold.
#
#   station minimum        27.4 - 20.0 = 7.4, taken as    7.0
#
# Scan ports come from the slice's east edge. In shift mode the
# slice keeps 4.0 ns outside and the top 1.0 ns for its wiring. In
# functional mode scan_in and scan_out carry no traffic and get
# 250 ps at the slice and 350 ps of top wiring.

set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set data_inputs  [get_ports {win_*_in* soft_in* par_*_in* llr_in* rb_in* dl_* lane_id* rst_n}]
set data_outputs [get_ports {win_*_out* soft_out* par_*_out* llr_out* rb_out*}]

set station_share 250.0
set station_min   7.0
set scan_share    [dict get {func 600.0 shift 5000.0} $mode]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $station_share $data_inputs
set_input_delay  {*}$outside -min $station_min   $data_inputs
set_output_delay {*}$outside -max $station_share $data_outputs
set_output_delay {*}$outside -min 0.0            $data_outputs

set_input_delay  {*}$outside -max $scan_share    $scan_inputs
set_input_delay  {*}$outside -min 0.0            $scan_inputs
set_output_delay {*}$outside -max $scan_share    $scan_outputs
set_output_delay {*}$outside -min 0.0            $scan_outputs
