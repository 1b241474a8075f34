# ----------------------------------------------------------------
# stage.tcl
# Opening and saving of a layout stage
# ----------------------------------------------------------------

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set sdc_file  constraints/$level.sdc

source flow/platform.tcl
source flow/tracks.tcl
source flow/$level.tcl

# Options that only the layout tool in use takes, set by its hooks
set tree_options {}
set hold_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

set_thread_count $::env(THREADS)

# Reads the database of the stage before, and the constraints.
proc open_stage {previous} {
  read_db $::build_dir/$previous.odb
  read_sdc $::sdc_file
}

# Writes the database and a DEF of the stage.
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# Writes the clock latency and slack at each corner loaded, with the
# cell count, SLVT share and utilization, and stops on an SLVT share
# over the specification's limit.
proc write_summary {file} {
  set block  [ord::get_db_block]
  set cells  0
  set slvt   0
  set area   0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $size}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + $size}]
  }
  set core [$block getCoreArea]
  set free [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] - $macros}]
  set slvt_pct [expr {100.0 * $slvt / $cells}]

  set out [open $file w]
  foreach name $::corners {
    set scene [string tolower $name]
    puts $out [format "%-3s latency_ps       %.1f" $name [mean_clock_arrival clk $scene]]
    puts $out [format "%-3s worst_slack_ps   %.1f" $name [worst_slack -max -corner $scene]]
    puts $out [format "%-3s tns_ps           %.1f" $name [total_negative_slack -max -corner $scene]]
    puts $out [format "%-3s hold_slack_ps    %.1f" $name [worst_slack -min -corner $scene]]
  }
  puts $out [format "cells                %d" $cells]
  puts $out [format "slvt_pct             %.1f" $slvt_pct]
  puts $out [format "cell_area_um2        %.1f" $area]
  puts $out [format "utilization_pct      %.1f" [expr {100.0 * $area / $free}]]
  close $out

  if {$slvt_pct > $::slvt_limit_pct} {
    error [format "SLVT in %.1f%% of the cells, over %.0f%%" $slvt_pct $::slvt_limit_pct]
  }
}

# Adds one buffer after the clock port, just inside the core beside
# the clock pin, kept out of repairs, and returns it.
proc add_clock_pad {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set box   [[lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0] getBox]
  set inset [$block getDbUnitsPerMicron]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]

  set count 1
  foreach inst [$block getInsts] {
    if {[string match clock_pad* [$inst getName]]} {
      incr count
    }
  }
  set buffer [insert_buffer -buffer_cell $::clock_pad_cell -net clk \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_pad_$count -net_name clock_pad_net_$count]
  set_dont_touch $buffer
  return $buffer
}

# Swaps each combinational SLVT cell whose output pins' worst setup
# slack exceeds the given slack to its LVT twin, and returns the count.
proc slvt_recovery {slack} {
  set db [ord::get_db]
  set swapped 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_SL [$master getName]] || [$master isSequential] || [$inst isDoNotTouch]} continue
    set twin [$db findMaster [regsub {_SL$} [$master getName] {_L}]]
    if {$twin eq "NULL"} continue
    set worst ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/[[$iterm getMTerm] getName]"]
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && ($worst eq "" || $pin_slack < $worst)} {
        set worst $pin_slack
      }
    }
    if {$worst ne "" && $worst > $slack} {
      $inst swapMaster $twin
      incr swapped
    } else {
      incr kept
    }
  }
  puts [format "slvt recovery: %d cells back to LVT over %.0f ps of slack, %d kept" $swapped $slack $kept]
  return $swapped
}

# Mean register latency at the leading corner, in ps
proc clock_latency {} {
  return [mean_clock_arrival clk [string tolower $::corner]]
}

# Whether the tree comes in early enough to want another root buffer.
# A BUFx4 there adds about 23 ps at SS, so a tree less than 15 ps
# below the target is closer without it.
proc clock_early {} {
  return [expr {[clock_latency] < $::clock_latency_target - 15.0}]
}
