# ----------------------------------------------------------------
# eco1_route.tcl
# Routing of the nets that the warm-up tail touched
# ----------------------------------------------------------------

source flow/stage.tcl
set ::clock_tree_built 1
open_stage 5_5_eco1_place

set block [ord::get_db_block]
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
unset_case_analysis [get_ports scan_en]

set reports $build_dir/reports
file mkdir $reports
file delete $reports/5_6_eco1_drc.rpt

# ================================================================
# Touched nets
# ================================================================

# Every signal net on a pin of a new cell: the new nets, and the
# released nets that gained or lost a pin.
set touched {}
foreach inst [$block getInsts] {
  if {![string match eco1_* [$inst getName]] && ![string match {u_lms.warm_tail*} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
set names {}
foreach net $touched {
  lappend names [$net getName]
}
puts "eco1: [llength $touched] nets to route: [lsort $names]"

# ================================================================
# Global route
# ================================================================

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
global_route -end_incremental \
  -congestion_report_file $reports/5_6_eco1_congestion.rpt

# ================================================================
# Detailed route
# ================================================================

detailed_route \
  -output_drc     $reports/5_6_eco1_drc.rpt \
  -droute_end_iter 64 \
  -verbose        1

set_case_analysis 0 [get_ports scan_en]
save_stage 5_6_eco1_route
