# ----------------------------------------------------------------
# eco1_timing.tcl
# Timing of the paths that the warm-up tail changed
# ----------------------------------------------------------------

source flow/stage.tcl
set ::clock_tree_built 1
open_stage 5_6_eco1_route

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Shift paths through the new scan links are judged too, so scan_en
# is free, as in the repairs of the released stages.
unset_case_analysis [get_ports scan_en]

# ================================================================
# Changed paths
# ================================================================

# A changed path runs through a net that gained, lost or changed a
# pin: every net on a new cell, the clock leaf among them.
set touched {}
foreach inst [$block getInsts] {
  if {![string match eco1_* [$inst getName]] && ![string match {u_lms.warm_tail*} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[lsearch -exact $touched [$net getName]] < 0} {
      lappend touched [$net getName]
    }
  }
}
set pins [get_pins -of_objects [get_nets $touched]]
puts "eco1: [llength $touched] nets, [llength $pins] pins on changed paths"

# ================================================================
# Slack
# ================================================================

# Setup at the slow corner and hold at both must keep the margins that
# the released routing stage repaired to. Paths that miss are written
# out and stop the stage: the fix is then made here on those paths
# alone, never by a repair of the whole partition.
set misses 0
set out [open $reports/5_7_eco1_timing.txt w]
foreach {scene check margin} [list ss max $setup_margin ss min $hold_margin ff min $hold_margin] {
  set worst [find_timing_paths -through $pins -path_delay $check -corner $scene -group_path_count 1]
  if {[llength $worst] == 0} {
    error "eco1: no $check path through the changed pins at $scene"
  }
  set slack [expr {[get_property [lindex $worst 0] slack] * 1.0}]
  set endpoint [get_full_name [get_property [lindex $worst 0] endpoint]]
  puts $out [format "%-3s %-5s worst_slack_ps %8.2f  margin_ps %5.1f  endpoint %s" \
    [string toupper $scene] [expr {$check eq "max" ? "setup" : "hold"}] $slack $margin $endpoint]
  if {$slack < $margin} {
    incr misses
  }
  report_checks -through $pins -path_delay $check -corner $scene -group_path_count 5 \
    -fields {capacitance slew fanout} > $reports/5_7_eco1_[expr {$check eq "max" ? "setup" : "hold"}]_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_7_eco1_electrical.rpt
close $out
puts [exec cat $reports/5_7_eco1_timing.txt]

if {$misses} {
  error "eco1: $misses changed-path checks below their margins, see $reports/5_7_eco1_timing.txt"
}

set_case_analysis 0 [get_ports scan_en]
save_stage 5_7_eco1_timing

# The final stage of the released flow reads the routed database
# under its usual name.
write_db $build_dir/5_route.odb
