# ----------------------------------------------------------------
# handoff_model.tcl
# Flat slice timing for the slice's Liberty model
# ----------------------------------------------------------------

# One corner (CORNER) and mode (SIGNOFF_MODE) a session, in sta.
# LEVEL_ROOT names the folder of the routed levels, HANDOFF_SDC the
# constraints and HANDOFF_OUT the folder.

set corner  $::env(CORNER)
set mode    $::env(SIGNOFF_MODE)
set out_dir $::env(HANDOFF_OUT)
set suffix  ${mode}_[string tolower $corner]
file mkdir $out_dir

source flow/handoff_flat.tcl

# ================================================================
# Constraints
# ================================================================

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# The SRAM has a typical view only, so its delays carry 10% either
# way, as in the flat timing check.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ================================================================
# Nominal model
# ================================================================

# write_timing_model gives the pins, their capacitance and the arcs
# that exist, but times every arc without the derates. The arcs'
# values are therefore written again from the derated figures below.
report_checks -path_delay max > /dev/null
write_timing_model -library_name nlc_slice_$suffix -cell_name nlc_slice \
  $out_dir/nlc_slice_${suffix}_nominal.lib

# ================================================================
# Derated figures
# ================================================================

write_sdc -no_timestamp $out_dir/constraints_$suffix.sdc
set channel [open $out_dir/constraints_$suffix.sdc]
set sdc_text [read $channel]
close $channel
if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) clk$} $sdc_text -> setup_uncertainty]
    || ![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) clk$} $sdc_text -> hold_uncertainty]} {
  error "handoff_model: no setup and hold uncertainty on clk"
}

set matches [regexp -all -inline -line {^set_load -pin_load ([0-9.]+) } $sdc_text]
set loads [lsort -unique [lmap {line value} $matches {set value}]]
if {[llength $loads] != 1} {
  error "handoff_model: output loads '$loads', not one value"
}
set reference_load [lindex $loads 0]

# value PIN PROPERTY: a figure, or none where no path is timed
proc value {pin property} {
  set number [get_property $pin $property]
  if {![string is double -strict $number] || abs($number) > 1e9} {
    return none
  }
  format %.4f $number
}

set figures [open $out_dir/nlc_slice_${suffix}_figures.txt w]
puts $figures [format "period %.4f" [get_property [get_clocks clk] period]]
puts $figures "setup_uncertainty $setup_uncertainty"
puts $figures "hold_uncertainty $hold_uncertainty"
puts $figures "reference_load $reference_load"

# Inputs: latest and earliest arrival at the port that meet setup
# and hold, against an ideal edge at clk. A port held by case
# analysis is not timed.
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  set pin [sta::get_port_pin $port]
  foreach edge {rise fall} {
    set latest   none
    set earliest none
    if {[sta::pin_case_logic_value $pin] ni {0 1}} {
      set slack [value $pin slack_max_$edge]
      if {$slack ne "none"} {
        set latest [format %.4f [expr {[value $pin arrival_max_$edge] + $slack}]]
      }
      set slack [value $pin slack_min_$edge]
      if {$slack ne "none"} {
        set earliest [format %.4f [expr {[value $pin arrival_min_$edge] - $slack}]]
      }
    }
    puts $figures "input $name $edge $latest $earliest"
  }
}

# output_figures LABEL: late and early arrival and slew at each output
proc output_figures {figures label} {
  foreach port [get_ports -filter "direction == output" *] {
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      puts $figures [join [list output [get_full_name $port] $edge $label \
        [value $pin arrival_max_$edge] [value $pin arrival_min_$edge] \
        [value $pin slew_max_$edge] [value $pin slew_min_$edge]]]
    }
  }
}

# Outputs at the constraints' load, with the delay calculator of the
# flat timing check
output_figures $figures reference

# The default delay calculator keeps the first load's effective
# capacitance when a smaller load is set later, so the model's load
# tables are swept with Arnoldi reduction instead. The tables take
# its change from the reference load and the value above.
sta::set_delay_calculator arnoldi
set outputs [get_ports -filter "direction == output" *]
foreach load [lsort -real -unique [list $reference_load 1.44 2.88 5.76 11.52 23.04 46.08 92.16 184.32]] {
  set_load $load $outputs
  report_checks -path_delay max > /dev/null
  output_figures $figures $load
}
close $figures
