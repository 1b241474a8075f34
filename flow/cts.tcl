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
# SRAM clock pins off the tree
# ================================================================

# The tree builder would put the SRAMs on a macro tree of their own
# that is clocked well ahead of the flops. Their clock pins are cut
# off here and get buffers of their own on the register tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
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
# SRAM clock pins onto the tree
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

# Each SRAM gets a buffer of its own beside its clock pin, on the
# net that feeds the nearest ungated leaf buffer, so that it sits at
# the depth of the flops. Hung on a leaf net directly, its 25 fF pin
# pushed the leaf's flops over the clock slew limit.
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] - x y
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
    error "cts: no ungated leaf for [[$pin getInst] getName]"
  }
  set sram [[$pin getInst] getName]
  $pin connect [dict get $leaves $best]
  insert_buffer -buffer_cell [[$best getMaster] getName] \
    -load_pins [get_pins "[string map {[ \\[ ] \\]} $sram]/clk"] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name sram_clock -net_name sram_clock_net
  puts "cts: $sram/clk beside [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away"
}
detailed_placement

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

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
report_checks -path_delay min -group_path_count 5 \
  -fields {capacitance slew fanout}                      > $reports/4_cts_hold_before.rpt
repair_timing -hold -hold_margin $hold_margin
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
