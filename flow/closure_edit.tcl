# ----------------------------------------------------------------
# closure_edit.tcl
# Targeted edits on the routed database, and their routing
# ----------------------------------------------------------------

# Reads the endpoints that the timing sessions of the closure stage
# found below the margins, and mends each without moving a placed
# cell: a hold endpoint gets buffers in front of its pin, in free
# sites beside it; a setup endpoint gets the LVT cells of its worst
# path swapped for their SLVT twins, which have the same footprint.
# Only the touched nets are routed again. With nothing to mend, the
# routed database passes through unchanged.

source flow/stage.tcl
set ::clock_tree_built 1
open_stage 5_route

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set out_dir $build_dir/closure
set reports $build_dir/reports
file mkdir $reports
file delete $reports/5_1_closure_drc.rpt

# A hold buffer adds about 9 ps at FF and up to 20 ps at SS; an
# endpoint takes one for each 9 ps that it lacks, and only where the
# slow corner's setup slack keeps the margin after 20 ps a buffer.
set hold_buffer_cell  BUFx2_ASAP7_75t_L
set hold_step_ps      9.0
set hold_setup_cost   20.0
set hold_buffers_max  3

# ================================================================
# Endpoints
# ================================================================

proc read_table {file} {
  if {![file exists $file]} {
    error "closure: no table $file from the timing sessions"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne "corner\tcheck\tendpoint\tslack_ps\tsetup_slack_ps"} {
    error "closure: $file has no header"
  }
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]]} {
      error "closure: unparsed line in $file: $line"
    }
    lappend rows $fields
  }
  return $rows
}

# Worst hold slack and the setup slack of each hold endpoint over both
# corners, and the worst setup slack of each setup endpoint
set hold_slack  [dict create]
set hold_setup  [dict create]
set setup_slack [dict create]
foreach scene {ff ss} {
  foreach row [read_table $out_dir/check_$scene.tsv] {
    lassign $row corner check pin slack setup
    if {$check eq "hold"} {
      if {![dict exists $hold_slack $pin] || $slack < [dict get $hold_slack $pin]} {
        dict set hold_slack $pin $slack
      }
      if {$setup ne "-"} {
        dict set hold_setup $pin $setup
      }
    } else {
      dict set setup_slack $pin $slack
    }
  }
}

set log [open $out_dir/edits.txt w]
puts $log "# Edits of the closure stage: kind, endpoint, slack before, what was done"

# ================================================================
# Setup: LVT cells of the worst path to SLVT
# ================================================================

# The SLVT share must stay under the specification's limit, less a
# point held back for the repairs of later stages.
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / max($cells, 1)}]
}

set swapped 0
dict for {pin slack} $setup_slack {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay max -group_path_count 1]
  set done 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst_name [get_full_name [get_property [get_property $point pin] instance]]
      if {$inst_name eq ""} continue
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} continue
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      set name [$master getName]
      if {![string match *_ASAP7_75t_L $name]} continue
      set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
      if {$twin eq "NULL"} continue
      if {[$twin getWidth] != [$master getWidth]} continue
      if {[slvt_share] >= $slvt_limit_pct - 1.0} {
        puts $log "setup\t$pin\t$slack\tnot mended: the SLVT share is at its limit"
        break
      }
      $inst swapMaster $twin
      incr swapped
      incr done
    }
  }
  puts $log "setup\t$pin\t$slack\t$done cells to SLVT"
}

# ================================================================
# Hold: buffers in front of the endpoint
# ================================================================

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "closure: cannot create net $name"
  }
  return $net
}

# The ITerm of a pin given by its full name
proc find_iterm {pin} {
  set slash [string last / $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
}

set new_cells {}
set touched   {}
set target    [dict create]
set index     0
set skipped   0
set buffers   0
dict for {pin slack} $hold_slack {
  set iterm [find_iterm $pin]
  if {$iterm eq "NULL"} {
    puts $log "hold\t$pin\t$slack\tnot mended: a port, or no cell pin of that name"
    incr skipped
    continue
  }
  set lack  [expr {$hold_margin - $slack}]
  set count [expr {min(int(ceil($lack / $hold_step_ps)), $hold_buffers_max)}]
  set setup [expr {[dict exists $hold_setup $pin] ? [dict get $hold_setup $pin] : "-"}]
  if {$setup eq "-" || $setup - $count * $hold_setup_cost < $setup_margin} {
    puts $log "hold\t$pin\t$slack\tnot mended: setup slack at SS is '$setup'"
    incr skipped
    continue
  }

  set driven [$iterm getNet]
  if {[lsearch -exact $touched $driven] < 0} {
    lappend touched $driven
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # The chain runs from the endpoint's net to the pin.
  set from $driven
  for {set step 0} {$step < $count} {incr step} {
    set net [add_net closure_hold_${index}_$step]
    set name closure_hold_${index}_${step}_buf
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $hold_buffer_cell] $name]
    if {$inst eq "NULL"} {
      error "closure: cannot create $name"
    }
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $net
    lappend new_cells $inst
    lappend touched $net
    dict set target $inst [list $x $y]
    set from $net
  }
  $iterm disconnect
  $iterm connect $from
  incr buffers $count
  puts $log [format "hold\t%s\t%.2f\t%d buffers, setup slack at SS %.2f" $pin $slack $count $setup]
  incr index
}

puts [format "closure: %d hold endpoints, %d setup endpoints below the margins; %d buffers before %d endpoints, %d cells to SLVT, %d not mended" \
  [dict size $hold_slack] [dict size $setup_slack] $buffers $index $swapped $skipped]
puts $log [format "# %d buffers before %d hold endpoints, %d cells to SLVT, %d endpoints not mended" \
  $buffers $index $swapped $skipped]
close $log

# ================================================================
# Placement of the new cells
# ================================================================

if {[llength $new_cells]} {
  # The fillers go, so that the placer sees every free site, and
  # return after legalization.
  remove_fillers

  # Placed cells are held firm, so the placer moves new cells only.
  set kept {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    lappend kept [list $inst [$inst getPlacementStatus] [$inst getOrigin]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
  foreach inst $new_cells {
    lassign [dict get $target $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  detailed_placement

  set moved 0
  foreach entry $kept {
    lassign $entry inst status origin
    $inst setPlacementStatus $status
    if {[$inst getOrigin] ne $origin} {
      incr moved
      puts "closure: placed cell [$inst getName] moved"
    }
  }
  if {$moved} {
    error "closure: $moved placed cells moved"
  }
  set distance 0.0
  foreach inst $new_cells {
    lassign [dict get $target $inst] x y
    lassign [$inst getOrigin] placed_x placed_y
    set distance [expr {max($distance, (abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu))}]
  }
  puts [format "closure: %d cells placed, at most %.2f um from their pins" [llength $new_cells] $distance]

  filler_placement $filler_cells
  global_connect
  check_placement
}

# ================================================================
# Routing of the touched nets
# ================================================================

if {[llength $touched]} {
  set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
  unset_case_analysis [get_ports scan_en]
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/5_1_closure_congestion.rpt
  detailed_route \
    -output_drc     $reports/5_1_closure_drc.rpt \
    -droute_end_iter 64 \
    -verbose        1
  set_case_analysis 0 [get_ports scan_en]

  if {![file exists $reports/5_1_closure_drc.rpt]} {
    error "closure: no report of the router's violations"
  }
  set channel [open $reports/5_1_closure_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  puts "closure: [llength $touched] nets routed again, $violations router violations"
  if {$violations} {
    error "closure: $violations router violations after the edits, see $reports/5_1_closure_drc.rpt"
  }
} elseif {$swapped} {
  puts "closure: $swapped cells swapped in place, no net routed again"
} else {
  puts "closure: nothing to mend at SS or FF; the routed database passes through unchanged"
}

set channel [open $out_dir/edits_summary.txt w]
puts $channel [format "buffers_added        %d" $buffers]
puts $channel [format "hold_endpoints       %d" $index]
puts $channel [format "cells_to_slvt        %d" $swapped]
puts $channel [format "not_mended           %d" $skipped]
puts $channel [format "nets_rerouted        %d" [llength $touched]]
close $channel

save_stage 5_1_closure
