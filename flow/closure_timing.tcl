# ----------------------------------------------------------------
# closure_timing.tcl
# Timing of a routed level as the sign-off sees it, one corner
# ----------------------------------------------------------------

# The closure stage times the routed database once before its edits
# (CLOSURE_PHASE=check, on 5_route) and once after them
# (CLOSURE_PHASE=after, on 5_1_closure), each corner in a session of
# its own. The check writes every endpoint below the flow's margins
# to closure/check_CORNER.tsv, which the edit session reads. The
# after phase fails on any negative slack.

source flow/stage.tcl
set ::clock_tree_built 1

set phase    $::env(CLOSURE_PHASE)
set database $::env(CLOSURE_IN)
if {$phase ni {check after}} {
  error "closure: CLOSURE_PHASE is $phase, not check or after"
}
if {[llength $corners] != 1} {
  error "closure: one corner a session, not $corners"
}
open_stage $database

set block [ord::get_db_block]
set out_dir $build_dir/closure
file mkdir $out_dir

# The extraction is handed to the timer at once, so that the slack is
# that of the routed wires, as the sign-off's. The constraints are
# read again after it: their port budgets stand on the register whose
# clock arrival is nearest the mean, which depends on the wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $sdc_file

# Hold of the shift paths is judged with the functional ones, since
# scan_en is free in the hold repairs of the tree and routing stages.
# Setup is judged with scan_en low, as those stages repair it.
unset_case_analysis [get_ports scan_en]

# ================================================================
# Endpoints below the margins
# ================================================================

# Setup at the slow corner and hold at both, against the margins that
# the routing stage repaired to
set checks [dict get [list SS [list max $setup_margin min $hold_margin] \
                           FF [list min $hold_margin]] $corner]
set scene [string tolower $corner]

# Every endpoint whose worst path of one check lies below the margin,
# as {pin slack}
proc below_margin {check margin} {
  set found {}
  foreach path [find_timing_paths -path_delay $check -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $found
}

# Worst slack of one check at a pin, or - where no path ends there
proc pin_slack {pin check} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $check -group_path_count 1]
  if {[llength $paths] == 0} {
    return -
  }
  return [get_property [lindex $paths 0] slack]
}

set table [open $out_dir/${phase}_$scene.tsv w]
puts $table "corner\tcheck\tendpoint\tslack_ps\tsetup_slack_ps"
set summary {}
set negative 0
foreach {check margin} $checks {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  if {$kind eq "setup"} {
    set_case_analysis 0 [get_ports scan_en]
  } else {
    unset_case_analysis [get_ports scan_en]
  }
  set endpoints [below_margin $check $margin]
  set worst [worst_slack -$check]
  foreach entry $endpoints {
    lassign $entry pin slack
    # A hold fix adds delay to the path, so the session of the slow
    # corner gives each hold endpoint its setup slack there.
    set setup_slack -
    if {$kind eq "hold" && $corner eq "SS"} {
      set setup_slack [pin_slack $pin max]
    }
    puts $table [format "%s\t%s\t%s\t%.2f\t%s" $corner $kind $pin $slack $setup_slack]
    if {$slack < 0} {
      incr negative
    }
  }
  lappend summary [format "%-3s %-5s worst_slack_ps %8.2f  margin_ps %5.1f  below_margin %d" \
    $corner $kind $worst $margin [llength $endpoints]]
}
close $table

# In the check phase the hold endpoints of the fast corner get their
# setup slack from the slow corner's session, which runs after it.
if {$phase eq "check" && $corner eq "SS" && [file exists $out_dir/check_ff.tsv]} {
  set channel [open $out_dir/check_ff.tsv]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set rewritten [list [lindex $lines 0]]
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      error "closure: unparsed line in $out_dir/check_ff.tsv: $line"
    }
    lset fields 4 [pin_slack [lindex $fields 2] max]
    lappend rewritten [join $fields \t]
  }
  set channel [open $out_dir/check_ff.tsv w]
  puts $channel [join $rewritten \n]
  close $channel
}

set report [open $out_dir/${phase}_$scene.txt w]
puts $report [join $summary \n]
close $report
puts "closure: $phase of $database at $corner"
puts [join $summary \n]

unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {capacitance slew fanout} > $out_dir/${phase}_hold_$scene.rpt
if {$corner eq "SS"} {
  set_case_analysis 0 [get_ports scan_en]
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {capacitance slew fanout} > $out_dir/${phase}_setup_$scene.rpt
}

if {$phase eq "after" && $negative} {
  error "closure: $negative endpoints with negative slack at $corner after the edits, see $out_dir/after_$scene.tsv"
}
