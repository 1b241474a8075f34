# ----------------------------------------------------------------
# final.tcl
# Final DEF, netlist, parasitics and timing
# ----------------------------------------------------------------

source flow/stage.tcl
set ::clock_tree_built 1
open_stage 5_1_closure

set final_dir $build_dir/final
file mkdir $final_dir

# ================================================================
# Hand-off files
# ================================================================

# The database and the DEF are written before extraction, which
# drops the router's patches.
save_stage 6_final
write_def     $final_dir/$level.def
write_verilog $final_dir/$level.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$level.spef
read_spef  $final_dir/$level.spef

# ================================================================
# Final timing
# ================================================================

set reports $build_dir/reports
file mkdir $reports

report_clock_latency                                      > $reports/6_final_latency.rpt
report_clock_skew                                         > $reports/6_final_skew.rpt
report_clock_skew -hold                                  >> $reports/6_final_skew.rpt
report_checks -path_delay max -group_path_count 20 \
  -fields {capacitance slew fanout}                      > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 \
  -fields {capacitance slew fanout}                      > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                         > $reports/6_final_electrical.rpt

write_summary $reports/6_final_summary.txt
