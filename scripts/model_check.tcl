# ----------------------------------------------------------------
# model_check.tcl
# Slice port timing, flat or by the Liberty model
# ----------------------------------------------------------------

# One side (CHECK_SIDE: flat or model), corner (CORNER) and mode
# (SIGNOFF_MODE) a session. The levels are read from LEVEL_ROOT, and
# the model side reads MODEL_LATE and MODEL_EARLY. Figures go to
# CHECK_OUT.

set side       $::env(CHECK_SIDE)
set corner     $::env(CORNER)
set mode       $::env(SIGNOFF_MODE)
set level_root $::env(LEVEL_ROOT)
set out        $::env(CHECK_OUT)
set run_dir    [file dirname $out]
file mkdir $run_dir

# ================================================================
# Liberty
# ================================================================

# The platform file's list for this corner, read without its other
# commands. The model side needs it for the driving cell.
set views [interp create]
$views eval {
  proc read_liberty {file} {lappend ::libs $file}
  proc unknown      {args} {}
  source flow/platform.tcl
}
set libs [$views eval {set ::libs}]
interp delete $views

foreach file $libs {
  read_liberty $file
}

# ================================================================
# Design
# ================================================================

if {$side eq "flat"} {
  read_verilog $level_root/nlc_lane/final/nlc_lane.v
  read_verilog $level_root/nlc_window/final/nlc_window.v
  read_verilog $level_root/nlc_slice/final/nlc_slice.v
  link_design nlc_slice

  read_spef $level_root/nlc_slice/final/nlc_slice.spef
  foreach {instance level} {u_window nlc_window u_lane0 nlc_lane u_lane1 nlc_lane
                            u_lane2 nlc_lane u_lane3 nlc_lane} {
    read_spef -path $instance $level_root/$level/final/$level.spef
  }
} elseif {$side eq "model"} {
  read_liberty -max $::env(MODEL_LATE)
  read_liberty -min $::env(MODEL_EARLY)

  # One instance of the model, with the slice's ports
  set channel [open $level_root/nlc_slice/final/nlc_slice.v]
  set ports {}
  set declarations {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    } elseif {[llength $ports] && ![regexp {^\s*$} $line]} {
      break
    }
  }
  close $channel
  if {[llength $ports] == 0} {
    error "model_check: no ports in $level_root/nlc_slice/final/nlc_slice.v"
  }
  set wrapper [open $run_dir/wrapper.v w]
  puts $wrapper "module nlc_slice_model ([join $ports {, }]);"
  puts $wrapper [join $declarations "\n"]
  puts $wrapper "  nlc_slice u_slice ("
  puts $wrapper [join [lmap name $ports {format "    .%s(%s)" $name $name}] ",\n"]
  puts $wrapper "  );"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $run_dir/wrapper.v
  link_design nlc_slice_model
} else {
  error "model_check: CHECK_SIDE '$side' is neither flat nor model"
}

# ================================================================
# Constraints
# ================================================================

# The slice's own constraints, less the bound on rst_n that ignores
# clock latency: a cell arc cannot hold it, so the model times rst_n
# as a synchronous input, and both sides do here.
set channel [open constraints/nlc_slice.sdc]
set text [read $channel]
close $channel
set dropped [regsub -all -line {^set_max_delay -ignore_clock_latency -from \[get_ports rst_n\].*$} $text {} text]
if {$dropped != 1} {
  error "model_check: the bound on rst_n not found once in constraints/nlc_slice.sdc"
}
set channel [open $run_dir/nlc_slice.sdc w]
puts -nonewline $channel $text
close $channel

set ::clock_tree_built 1
read_sdc $run_dir/nlc_slice.sdc

if {$side eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
} else {
  # The model's times already hold the slice's derates.
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */nlc_slice]
  set_timing_derate -late  1.0 -cell_delay [get_lib_cells */nlc_slice]
}

# ================================================================
# Figures
# ================================================================

# Latest and earliest input arrival that meet setup and hold, and
# late and early output arrival, each against the clock edge at clk,
# with the slew at the port. A port under case analysis, or with no
# check, has none.
proc figure {pin property} {
  set number [get_property $pin $property]
  if {![string is double -strict $number] || abs($number) > 1e9} {
    return none
  }
  return $number
}

report_checks -path_delay min_max > /dev/null
set figures [open $out w]
puts $figures "clock_slew [figure [sta::get_port_pin [get_ports clk]] slew_max_rise]"
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  set pin [sta::get_port_pin $port]
  set constant [expr {[sta::pin_case_logic_value $pin] in {0 1}}]
  set direction [get_property $port direction]
  foreach edge {rise fall} {
    set late  none
    set early none
    if {!$constant && $direction eq "input"} {
      set slack [figure $pin slack_max_$edge]
      if {$slack ne "none"} {
        set late [format %.3f [expr {[figure $pin arrival_max_$edge] + $slack}]]
      }
      set slack [figure $pin slack_min_$edge]
      if {$slack ne "none"} {
        set early [format %.3f [expr {[figure $pin arrival_min_$edge] - $slack}]]
      }
    } elseif {!$constant} {
      set late  [figure $pin arrival_max_$edge]
      set early [figure $pin arrival_min_$edge]
    }
    puts $figures "$direction $name $edge $late $early [figure $pin slew_max_$edge]"
  }
}
close $figures
puts "model_check: $side $mode $corner, [llength [get_ports *]] ports written to $out"
