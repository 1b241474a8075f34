# ----------------------------------------------------------------
# nlc_window.sdc
# Window partition constraints, modes func and shift
# ----------------------------------------------------------------

# Times in ps, capacitance in fF. The mode comes from SIGNOFF_MODE.

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "nlc_window.sdc: unknown mode '$mode'"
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
# the adjacent channel or margin.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ================================================================
# Port budgets
# ================================================================

# Each east and south data port is registered on the other side by
# a station, c0 for the east edge and the south channel for dl_ and
# rst_n. The station's share covers its clock-to-output or setup
# time, 12 um of channel wire, hold padding and the clock skew
# between the station and window branches of the tree. The symbol
# inputs arrive 390 ps after the clock at the slice's west edge and
# cross the 2 um margin through one input buffer:
#
#   station share          250.0
#   symbol input share     390.0 + 60.0                 = 450.0
#   registered port        984.6 - 30.0 - 250.0         = 704.6
#   symbol input register  984.6 - 30.0 - 450.0         = 504.6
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

set scan_inputs   [get_ports {scan_en scan_in*}]
set scan_outputs  [get_ports {scan_out*}]
set symbol_inputs [get_ports {sym_*}]
set data_inputs   [get_ports {rb_in* dl_* rst_n}]
set data_outputs  [get_ports {win_*_out* soft_out* par_*_out*}]

set station_share 250.0
set station_min   7.0
set symbol_share  450.0
set scan_share    [dict get {func 600.0 shift 5000.0} $mode]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $symbol_share  $symbol_inputs
set_input_delay  {*}$outside -min 0.0            $symbol_inputs

set_input_delay  {*}$outside -max $station_share $data_inputs
set_input_delay  {*}$outside -min $station_min   $data_inputs
set_output_delay {*}$outside -max $station_share $data_outputs
set_output_delay {*}$outside -min 0.0            $data_outputs

set_input_delay  {*}$outside -max $scan_share    $scan_inputs
set_input_delay  {*}$outside -min 0.0            $scan_inputs
set_output_delay {*}$outside -max $scan_share    $scan_outputs
set_output_delay {*}$outside -min 0.0            $scan_outputs
