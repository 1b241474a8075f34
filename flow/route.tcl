# ----------------------------------------------------------------
# route.tcl
# Global route, repair, detailed route and fill
# ----------------------------------------------------------------

source flow/stage.tcl
set ::clock_tree_built 1
open_stage 4_cts

set block [ord::get_db_block]
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

set reports $build_dir/reports
file mkdir $reports
file delete $reports/5_route_congestion.rpt $reports/5_route_congestion_repair.rpt $reports/5_route_drc.rpt

# ================================================================
# Global route
# ================================================================

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route \
  -congestion_report_file $reports/5_route_congestion.rpt \
  -verbose

# ================================================================
# Repair on global routes
# ================================================================

# As in the tree stage, scan_en is held low for the setup repair and
# free for the hold repair after detailed routing.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5         > $reports/5_route_grt_setup.rpt
report_checks -path_delay min -group_path_count 5         > $reports/5_route_grt_hold.rpt

global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
slvt_recovery $slvt_recovery_slack
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
unset_case_analysis [get_ports scan_en]
detailed_placement
global_route -end_incremental \
  -congestion_report_file $reports/5_route_congestion_repair.rpt

# ================================================================
# Antennas
# ================================================================

# The technology LEF states no antenna rule on any layer, so there is
# nothing to repair; the check after detailed routing still counts.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_rules
  }
}
if {$antenna_rules} {
  error "route: the technology has antenna rules on $antenna_rules layers and the library has no diode"
}

# ================================================================
# Detailed route
# ================================================================

detailed_route \
  -output_drc     $reports/5_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose        1

# ================================================================
# Latency to the plan on the routed wires
# ================================================================

# Estimates read the slice's long trunk about 40 ps slower than its
# extracted wires. A tree that comes in early on the routed wires gets
# a root buffer more, and the routes are mended around it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
puts [format "route: mean register latency %.1f ps at %s" [clock_latency] $corner]
while {[clock_early]} {
  global_route -start_incremental
  add_clock_pad
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -output_drc     $reports/5_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose        1
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  puts [format "route: mean register latency %.1f ps after a root buffer" [clock_latency]]
}

# ================================================================
# Hold repair on the routed wires
# ================================================================

# Hold is repaired on the extracted wires. Global-route estimates
# price the slice's clock branches slower than extraction, the long
# capture branches of the stations most, so a station input read up
# to 33 ps short of hold there and was buffered needlessly.
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
global_route -end_incremental \
  -congestion_report_file $reports/5_route_congestion_repair.rpt
detailed_route \
  -output_drc     $reports/5_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose        1

# ================================================================
# Fill
# ================================================================

# Plain fillers only: decap cells added after routing can break
# spacing to the wires.
filler_placement $filler_cells
global_connect
check_placement

set_case_analysis 0 [get_ports scan_en]

save_stage 5_route

# ================================================================
# Reports
# ================================================================

# Markers in a report of the router's, none where it wrote no file
proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# The router writes its report, empty or not, at the end of every run.
if {![file exists $reports/5_route_drc.rpt]} {
  error "route: no report of the router's violations"
}
set antennas   [check_antennas -report_file $reports/5_route_antenna.rpt]
set violations [count_markers $reports/5_route_drc.rpt]
set congested  [count_markers $reports/5_route_congestion_repair.rpt]

# Parasitics of the routed wires, by the platform's extraction rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

report_clock_latency                                      > $reports/5_route_latency.rpt
report_clock_skew                                         > $reports/5_route_skew.rpt
report_clock_skew -hold                                  >> $reports/5_route_skew.rpt
report_checks -path_delay max -group_path_count 20 \
  -fields {capacitance slew fanout}                      > $reports/5_route_setup.rpt
report_checks -path_delay min -group_path_count 20 \
  -fields {capacitance slew fanout}                      > $reports/5_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                         > $reports/5_route_electrical.rpt

write_summary $reports/5_route_summary.txt
set checks [open $reports/5_route_checks.txt w]
puts $checks [format "congested_gcells     %d" $congested]
puts $checks [format "router_violations    %d" $violations]
puts $checks [format "antenna_violations   %d" $antennas]
close $checks
