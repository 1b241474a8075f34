# ----------------------------------------------------------------
# hold_paths.tcl
# Hold paths of a level before its hold repair
# ----------------------------------------------------------------

source flow/stage.tcl
set ::clock_tree_built 1
open_stage 4_cts

set block [ord::get_db_block]
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
unset_case_analysis [get_ports scan_en]

set stage $::env(HOLD_STAGE)
set out_dir $build_dir/hold_paths
file mkdir $out_dir

# ================================================================
# Database as the repair found it
# ================================================================

# The tree stage saves no database between its setup and hold
# repairs, so its hold buffers are taken out of the saved one. The
# routing stage is run again from the saved tree up to its hold
# repair, which times the extracted wires after the root buffers.
if {$stage eq "cts"} {
  set buffers [get_cells hold*]
  puts "hold_paths: [llength $buffers] hold buffers taken out"
  remove_buffers $buffers
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$stage eq "route"} {
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # As in the routing stage, the global route is timed with scan_en
  # held, as is the setup repair, and the hold report runs on the
  # detailed routes with scan_en free.
  set_case_analysis 0 [get_ports scan_en]
  global_route -congestion_report_file $out_dir/route_congestion.rpt -verbose
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -global_routing
  report_checks -path_delay min -group_path_count 5 > $out_dir/route_grt_hold.rpt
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
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 0
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  while {[clock_early]} {
    global_route -start_incremental
    add_clock_pad
    detailed_placement
    global_route -end_incremental
    detailed_route -droute_end_iter 64 -verbose 0
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  }
} else {
  error "hold_paths: HOLD_STAGE is '$stage', not cts or route"
}

# ================================================================
# Endpoints near the repair margin
# ================================================================

foreach scene {ss ff} {
  report_checks -path_delay min -corner $scene -format end \
    -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {4 * $hold_margin}] > $out_dir/${stage}_${scene}_endpoints.rpt
}

# ================================================================
# Worst paths by endpoint group
# ================================================================

set flops [get_cells -filter "ref_name=~SDFH*" *]
set groups [dict create \
  D      [get_pins -of_objects $flops -filter "lib_pin_name==D"] \
  SI     [get_pins -of_objects $flops -filter "lib_pin_name==SI"] \
  port   [all_outputs]]

set srams [get_cells -quiet -filter "ref_name==fakeram7_128x64" *]
if {[llength $srams]} {
  dict set groups SRAM [get_pins -of_objects $srams -filter "direction==input"]
}

set partitions [get_cells -quiet -filter "ref_name=~nlc_*" *]
if {[llength $partitions]} {
  dict set groups partition \
    [get_pins -of_objects $partitions -filter "direction==input&&lib_pin_name!=clk"]
  foreach {name pattern} {station_D {u_c* u_s*} east_D u_east* c0_D u_c0*} {
    set cells [get_cells -filter "ref_name=~SDFH*" $pattern]
    dict set groups $name [get_pins -of_objects $cells -filter "lib_pin_name==D"]
    dict set groups [string map {_D _SI} $name] [get_pins -of_objects $cells -filter "lib_pin_name==SI"]
  }
}

foreach {name pins} $groups {
  puts "hold_paths: group $name, [llength $pins] pins"
  foreach scene {ss ff} {
    report_checks -path_delay min -corner $scene -format full_clock \
      -group_path_count 5 -endpoint_path_count 1 -to $pins \
      > $out_dir/${stage}_${scene}_${name}.rpt
  }
}
