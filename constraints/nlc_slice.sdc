# ----------------------------------------------------------------
# nlc_slice.sdc
# Slice constraints, modes func and shift
# ----------------------------------------------------------------

# Times in ps, capacitance in fF. The mode comes from SIGNOFF_MODE.

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "nlc_slice.sdc: unknown mode '$mode'"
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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ================================================================
# Symbol input, west edge
# ================================================================

set symbol_inputs [get_ports {sym_*}]
set symbol_share  [dict get {func 390.0 shift 4000.0} $mode]

set_input_delay  {*}$outside -max $symbol_share $symbol_inputs
set_input_delay  {*}$outside -min 0.0           $symbol_inputs

# ================================================================
# LLR output, east edge
# ================================================================

set llr_outputs [get_ports {llr_*}]
set llr_share   [dict get {func 440.0 shift 4000.0} $mode]

set_output_delay {*}$outside -max $llr_share $llr_outputs
set_output_delay {*}$outside -min 0.0        $llr_outputs

# ================================================================
# Decision and configuration link, east edge
# ================================================================

set link_inputs  [get_ports {dec_valid dec_data*}]
set link_outputs [get_ports {dec_ready}]
set link_share   [dict get {func 490.0 shift 4000.0} $mode]

set_input_delay  {*}$outside -max $link_share $link_inputs
set_input_delay  {*}$outside -min 0.0         $link_inputs
set_output_delay {*}$outside -max $link_share $link_outputs
set_output_delay {*}$outside -min 0.0         $link_outputs

# ================================================================
# Scan, east edge
# ================================================================

# In functional mode scan_in and scan_out carry no traffic. They
# get 250 ps here, which leaves the top 350 ps to reach the farthest
# partition within that partition's own 600 ps scan budget.
set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set scan_share   [dict get {func 250.0 shift 4000.0} $mode]

set_input_delay  {*}$outside -max $scan_share $scan_inputs
set_input_delay  {*}$outside -min 0.0         $scan_inputs
set_output_delay {*}$outside -max $scan_share $scan_outputs
set_output_delay {*}$outside -min 0.0         $scan_outputs

# ================================================================
# Asynchronous reset
# ================================================================

set_input_delay {*}$outside 0.0 [get_ports rst_n]

# rst_n is asynchronous and is sampled only by the first stage of
# the reset synchronizer. Its wire keeps a bound of one period with
# no clock latency, and it has no hold check because the
# synchronizer resolves an edge that lands in any phase.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
set_false_path -hold -from [get_ports rst_n]
