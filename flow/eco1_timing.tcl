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

# The extraction is handed to the timer at once, so that the slack
# below is that of the routed wires, as the sign-off's. The
# constraints are read again after it: their port budgets stand on the
# register whose clock arrival is nearest the mean, which depends on
# the wires, and the sign-off picks it from its own extracted layout.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $sdc_file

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

# A path whose data nets are all released still changes where its
# launch or capture clock runs through a touched clock net: the new
# sinks load the leaf and delay every register on it. Such paths are
# found by their registers, since a clock pin is on no data path.
set sinks {}
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isSequential]} {
      lappend sinks [[$iterm getInst] getName]
    }
  }
}
set sinks [get_cells $sinks]
puts "eco1: [llength $sinks] registers on touched clock nets"

# The worst path of one check among the three groups
proc worst_changed {check} {
  set paths {}
  foreach selection [list [list -through $::pins] [list -to $::sinks] [list -from $::sinks]] {
    lappend paths {*}[find_timing_paths {*}$selection -path_delay $check -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    error "eco1: no $check path through the changed pins or registers at $::corner"
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# ================================================================
# Slack
# ================================================================

# Setup at the slow corner and hold at both must keep the margins that
# the released routing stage repaired to. Each corner is timed in a
# session of its own, as the sign-off does, since the register that
# the port budgets stand on is picked at each corner alone. Paths that
# miss are written out and stop the stage: the fix is then made in the
# ECO's netlist on those paths alone, never by a repair of the whole
# partition.
set checks [dict get [list SS [list max $setup_margin min $hold_margin] FF [list min $hold_margin]] $corner]
set scene [string tolower $corner]
set misses 0
set out [open $reports/5_7_eco1_timing_$scene.txt w]
foreach {check margin} $checks {
  set worst [worst_changed $check]
  set slack [expr {[get_property $worst slack] * 1.0}]
  set endpoint [get_full_name [get_property $worst endpoint]]
  puts $out [format "%-3s %-5s worst_slack_ps %8.2f  margin_ps %5.1f  endpoint %s" \
    $corner [expr {$check eq "max" ? "setup" : "hold"}] $slack $margin $endpoint]
  if {$slack < $margin} {
    incr misses
  }
  set report $reports/5_7_eco1_[expr {$check eq "max" ? "setup" : "hold"}]_$scene.rpt
  file delete $report
  foreach selection [list [list -through $pins] [list -to $sinks] [list -from $sinks]] {
    report_checks {*}$selection -path_delay $check -group_path_count 5 \
      -format full_clock_expanded -fields {capacitance slew fanout} >> $report
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_7_eco1_electrical_$scene.rpt
close $out
puts [exec cat $reports/5_7_eco1_timing_$scene.txt]

if {$misses} {
  error "eco1: $misses changed-path checks below their margins, see $reports/5_7_eco1_timing_$scene.txt"
}

# The database is saved by the session of the slow corner, which runs
# last. The final stage of the released flow reads the routed
# database under its usual name.
if {$corner eq "SS"} {
  set_case_analysis 0 [get_ports scan_en]
  save_stage 5_7_eco1_timing
  write_db $build_dir/5_route.odb
}
