# ----------------------------------------------------------------
# cts.tcl
# Clock tree, port budgets on it, and repair
# ----------------------------------------------------------------

source flow/stage.tcl
open_stage 3_place

set block [ord::get_db_block]
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# The tree's upper nets run on M4 to M6, whose resistance is a third
# of the platform's clock wire figure, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# scan_en stays free while the tree and repairs are built, so that
# shift paths get hold repair; the SDC holds it low again for reports.
unset_case_analysis [get_ports scan_en]

# ================================================================
# Port buffers
# ================================================================

# Sign-off asks for a buffer between each switching port and its logic.
buffer_ports -inputs -outputs
detailed_placement

# ================================================================
# SRAM clock gates off the tree
# ================================================================

# Instance that drives a net, or none for a port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Each SRAM clock comes from a clock gate of its own. The tree builder
# would put the gates on a branch that is clocked with or after the
# flops, and the SRAM's 50 ps hold time then costs buffers on every
# address and data pin. The gates are cut off here and hung on the
# register tree below at a chosen depth.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set gate [driver_of [[$inst findITerm clk] getNet]]
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: the clock of [$inst getName] comes from no clock gate"
  }
  lappend sram_gates [list $gate $inst]
  [$gate findITerm CLK] disconnect
}

# ================================================================
# Register tree
# ================================================================

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list $clock_buffers \
  {*}$tree_options

# ================================================================
# SRAM clock gates onto the tree
# ================================================================

# Leaf buffers of the ungated tree: buffers that drive flop clock
# pins with no clock gate between them and the clock port
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [dict exists $leaves $driver]} continue
  set gated 0
  set stage $driver
  while {$stage ne ""} {
    set master [[$stage getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      break
    }
    set stage [driver_of [[$stage findITerm A] getNet]]
  }
  if {!$gated} {
    dict set leaves $driver [[$driver findITerm A] getNet]
  }
}

# Late arrival of a rising clock edge at a pin, in ps
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "cts: no clock arrival at [get_full_name $pin]"
  }
  return $late
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# The SRAM clock is planned to arrive sram_clock_lead ahead of the
# mean register arrival at SS, so that its address, data and enable
# registers, which launch near the mean, meet the 50 ps hold time with
# little or no padding. Each gate is moved beside its SRAM's clock pin
# and tried on the input net of the nearest leaf buffer and of the
# buffers above it, and it keeps the net whose arrival at the pin
# comes nearest the target. The gate drives the SRAM's 25 fF clock
# pin, where the library's smallest gate adds about 160 ps at SS, so
# it is sized up first.
set scene [string tolower $corner]
foreach entry $sram_gates {
  lassign $entry gate sram
  set target [expr {[clock_latency] - $sram_clock_lead}]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] - x y
  $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  set best ""
  set best_distance 0
  dict for {driver net} $leaves {
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no ungated leaf for [$sram getName]"
  }

  set candidates {}
  set stage $best
  while {$stage ne "" && [llength $candidates] < 4} {
    set net [[$stage findITerm A] getNet]
    lappend candidates $net
    set stage [driver_of $net]
    if {$stage ne "" && ![string match BUF* [[$stage getMaster] getName]]} break
  }

  set sram_pin [get_pins "[string map {[ \\[ ] \\]} [$sram getName]]/clk"]
  set chosen ""
  foreach net $candidates {
    [$gate findITerm CLK] connect $net
    estimate_parasitics -placement
    set arrival [clock_arrival $sram_pin $scene]
    [$gate findITerm CLK] disconnect
    puts [format "cts: %s on %s arrives at %.1f ps, target %.1f" [$sram getName] [$net getName] $arrival $target]
    if {$chosen eq "" || abs($arrival - $target) < abs($chosen_arrival - $target)} {
      set chosen $net
      set chosen_arrival $arrival
    }
  }
  [$gate findITerm CLK] connect $chosen
  puts [format "cts: %s clocked from %s at %.1f ps" [$sram getName] [$chosen getName] $chosen_arrival]
}
detailed_placement

# ================================================================
# Scan chains by clock leaf
# ================================================================

# A shift link between two leaves sees their skew as hold time to
# repair, so each chain is stitched again, leaf by leaf.
source flow/scan_order.tcl

estimate_parasitics -placement

# ================================================================
# Latency to the plan
# ================================================================

# The plan's latency from the clock pin at SS is 200 ps inside a
# partition and 500 ps to the slice's own flops. A tree that comes
# in early gets buffers at its root, which the routing stage checks
# again on the routed wires.
set ::clock_tree_built 1
puts [format "cts: mean register latency %.1f ps at %s" [clock_latency] $corner]
while {[clock_early]} {
  add_clock_pad
  estimate_parasitics -placement
  puts [format "cts: mean register latency %.1f ps after a root buffer" [clock_latency]]
}

# ================================================================
# Port budgets on the built tree
# ================================================================

# The SDC read again sets the port delays from the mean arrival of
# the registers, which only now exists.
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]

# ================================================================
# Repair at SS and FF
# ================================================================

set reports $build_dir/reports
file mkdir $reports

# Setup is repaired with scan_en held low, since shift runs at
# 10 ns and scan_en at the clock gates' SE pins would otherwise read
# as the worst setup paths at the functional period. Hold is repaired
# with scan_en free, so that shift paths get it too. Between them,
# combinational SLVT cells whose worst path keeps ample setup slack go
# back to LVT, which keeps the SLVT share under its limit and saves
# leakage.
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
slvt_recovery $slvt_recovery_slack
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -group_path_count 5 \
  -fields {capacitance slew fanout}                      > $reports/4_cts_hold_before.rpt
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
check_placement

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

save_stage 4_cts

# ================================================================
# Reports
# ================================================================

report_cts                                                -out_file $reports/4_cts_tree.rpt
report_clock_latency                                      > $reports/4_cts_latency.rpt
report_clock_skew                                         > $reports/4_cts_skew.rpt
report_clock_skew -hold                                  >> $reports/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 20 \
  -fields {capacitance slew fanout}                      > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 \
  -fields {capacitance slew fanout}                      > $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                         > $reports/4_cts_electrical.rpt

write_summary $reports/4_cts_summary.txt
