# ----------------------------------------------------------------
# place.tcl
# Global placement, scan stitching and placed timing
# ----------------------------------------------------------------

source flow/stage.tcl
open_stage 2_5_pdn

set block [ord::get_db_block]
set_routing_layers -signal M2-$max_layer

# ================================================================
# First placement
# ================================================================

# A quick placement without timing only serves to order the chains.
global_placement -density $place_density

# ================================================================
# Scan chains
# ================================================================

# The level's own chains start at the scan_in ports that reach no
# cell yet; a partition's chains come stitched in its own netlist.
# The scan flops are cut into as many strips from west to east as
# there are chains, with equal counts, or at the centres of the
# instances that the level names in scan_cuts. A chain runs north
# through the west half of its strip and back south through the east
# half. SDFH has only QN, so every flop inverts the shifted data.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}

set chain_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend chain_ports $index
  }
}
set chain_ports [lsort -integer $chain_ports]
set chains [llength $chain_ports]
if {$chains == 0} {
  error "scan: no free scan_in port for [llength $flops] flops"
}
set flops  [lsort -integer -index 1 $flops]
set length [expr {int(ceil(double([llength $flops]) / $chains))}]
set strips {}
for {set strip_index 0} {$strip_index < $chains} {incr strip_index} {
  lappend strips [lrange $flops [expr {$strip_index * $length}] [expr {($strip_index + 1) * $length - 1}]]
}

# At the slice, a chain that crossed a partition would pull station
# flops into the next channel and route over the partition.
if {[llength $scan_cuts]} {
  if {[llength $scan_cuts] != $chains - 1} {
    error "scan: [llength $scan_cuts] cuts for $chains chains"
  }
  set edges {}
  foreach name $scan_cuts {
    set box [[$block findInst $name] getBBox]
    lappend edges [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set edges  [lsort -integer $edges]
  set strips [lrepeat $chains {}]
  foreach flop $flops {
    set strip_index 0
    while {$strip_index < $chains - 1 && [lindex $flop 1] >= [lindex $edges $strip_index]} {
      incr strip_index
    }
    # A station flop joins the chain of its own channel, wherever the
    # quick placement left it.
    if {[info exists station_channels] && [regexp {^u_c(\d+)\.} [[lindex $flop 0] getName] -> channel]} {
      set strip_index $channel
    }
    lset strips $strip_index [concat [lindex $strips $strip_index] [list $flop]]
  }
}

foreach strip $strips {
  if {[llength $strip] > 1000} {
    error "scan: a chain of [llength $strip] flops, over 1000"
  }
}

for {set strip_index 0} {$strip_index < $chains} {incr strip_index} {
  set k      [lindex $chain_ports $strip_index]
  set strip  [lindex $strips $strip_index]
  set half   [expr {[llength $strip] / 2}]
  set north  [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south  [lsort -integer -decreasing -index 2 [lrange $strip $half end]]

  set scan_in [$block findBTerm scan_in\[$k\]]
  set shift   [$scan_in getNet]
  if {$shift eq "NULL"} {
    set shift [odb::dbNet_create $block scan_in\[$k\]]
    $scan_in connect $shift
  }
  # The reset synchronizer's second stage may feed only its third
  # stage, so the chain goes straight from one to the other.
  set order {}
  set third ""
  foreach flop [concat $north $south] {
    if {[string match *u_reset_sync.third_stage* [[lindex $flop 0] getName]]} {
      set third $flop
    } else {
      lappend order $flop
    }
  }
  set second -1
  for {set index 0} {$index < [llength $order]} {incr index} {
    if {[string match *u_reset_sync.second_stage* [[lindex $order $index 0] getName]]} {
      set second $index
    }
  }
  if {$second >= 0 && $third eq ""} {
    error "scan: chain $k holds the reset synchronizer's second stage but not its third"
  }
  if {$third ne ""} {
    if {$second < 0} {
      set order [linsert $order 0 $third]
    } else {
      set order [linsert $order [expr {$second + 1}] $third]
    }
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $shift
    set shift [[$inst findITerm QN] getNet]
  }

  # scan_out is tied low in the netlist, through a buffer or not.
  # The chain's last net takes the place of the tie.
  set scan_out [$block findBTerm scan_out\[$k\]]
  set tied     [$scan_out getNet]
  set driver   ""
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
    [[$driver getInst] findITerm A] connect $shift
  } else {
    $scan_out connect $shift
  }
  puts "scan chain $k: [llength $strip] flops"
}

# Tie cells that drove only the scan outputs
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      set used 1
    }
  }
  if {!$used} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

# ================================================================
# Timing-driven placement and repair
# ================================================================

# scan_en stays low through the timing-driven placement and is freed
# for the repair below, which gives it a buffer tree. Freed during
# placement, it became the most critical net, and the placer's own
# repair built its tree from a half-spread placement, with trunk
# buffers over a lane that pulled a station register's SE pin out of
# its channel.
set_case_analysis 0 [get_ports scan_en]
global_placement -timing_driven -density $place_density

unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Station registers inside their channels
if {[info exists station_channels]} {
  set strays {}
  foreach {station west east} $station_channels {
    set low  [[[$block findInst $west] getBBox] xMax]
    set high [[[$block findInst $east] getBBox] xMin]
    foreach inst [$block getInsts] {
      if {![string match $station.* [$inst getName]]} continue
      set box [$inst getBBox]
      if {[$box xMin] < $low || [$box xMax] > $high} {
        lappend strays "[$inst getName] at x [ord::dbu_to_microns [$box xMin]]"
      }
    }
  }
  if {[llength $strays]} {
    error "place: [llength $strays] station cells outside their channels: [join [lrange $strays 0 9] {, }]"
  }
}

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

save_stage 3_place
write_verilog $build_dir/3_place.v

# ================================================================
# Reports
# ================================================================

set reports $build_dir/reports
file mkdir $reports

report_design_area                                       > $reports/3_place_area.rpt
report_checks -path_delay max -group_path_count 20 \
  -fields {capacitance slew fanout}                      > $reports/3_place_setup.rpt
report_checks -path_delay max -group_path_count 200 \
  -format end                                            > $reports/3_place_endpoints.rpt
report_wns                                               > $reports/3_place_wns.rpt
report_tns                                               > $reports/3_place_tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                         > $reports/3_place_electrical.rpt

# Feedthroughs and port paths
report_checks -path_delay max -from [all_inputs] -to [all_outputs] \
  -group_path_count 5                                    > $reports/3_place_feedthrough.rpt
report_checks -path_delay max -from [all_inputs] -to [all_registers -data_pins] \
  -group_path_count 5                                    > $reports/3_place_inputs.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_outputs] \
  -group_path_count 5                                    > $reports/3_place_outputs.rpt

# Cells, threshold share and utilization
set cells  0
set slvt   0
set area   0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $size}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + $size}]
}
set core [$block getCoreArea]
set free [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] - $macros}]
set summary [open $reports/3_place_summary.txt w]
puts $summary [format "cells              %d" $cells]
puts $summary [format "slvt_pct           %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell_area_um2      %.1f" $area]
puts $summary [format "utilization_pct    %.1f" [expr {100.0 * $area / $free}]]
puts $summary [format "worst_slack_ps     %.1f" [worst_slack -max]]
puts $summary [format "tns_ps             %.1f" [total_negative_slack -max]]
close $summary

# ================================================================
# Checks
# ================================================================

# The specification allows SLVT in at most 35% of the cells.
if {100.0 * $slvt / $cells > $slvt_limit_pct} {
  error [format "place: SLVT in %.1f%% of the cells, over %.0f%%" [expr {100.0 * $slvt / $cells}] $slvt_limit_pct]
}

# Every endpoint timed
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
  -no_clock                                              > $reports/3_place_constrained.rpt
set constrained [open $reports/3_place_constrained.rpt]
set text [string trim [read $constrained]]
close $constrained
if {$text ne ""} {
  error "place: constraints leave gaps, see $reports/3_place_constrained.rpt"
}

# Macros legal: inside the core, on the manufacturing grid, fixed,
# unmirrored or mirrored about the y axis only, apart, and with every
# signal pin centred on a track of its layer
set grid   [[ord::get_db_tech] getManufacturingGrid]
set core   [$block getCoreArea]
set boxes  {}
set tracks {}
foreach track_grid [$block getTrackGrids] {
  set layer [$track_grid getTechLayer]
  set along [expr {[$layer getDirection] eq "HORIZONTAL" ? [$track_grid getGridY] : [$track_grid getGridX]}]
  foreach position $along {
    dict set tracks [$layer getName] $position 1
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "place: macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "place: macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "place: macro $name has orientation [$inst getOrient]"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "place: macro $name overlaps another"
    }
  }
  lappend boxes $box
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set pin   [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    } else {
      set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    if {![dict exists $tracks [$layer getName] $centre]} {
      error "place: pin [$mterm getName] of macro $name is off the [$layer getName] tracks"
    }
  }
}

# Supplies: every supply pin on its net, and each net one grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS
