# ----------------------------------------------------------------
# flat_timing.tcl
# Routed slice timed flat across both levels
# ----------------------------------------------------------------

# One corner (CORNER: SS or FF) and one mode (SIGNOFF_MODE: func or
# shift) a session. The levels are read from LEVEL_ROOT, and reports
# go to FLAT_DIR.

set corner     $::env(CORNER)
set flat_dir   $::env(FLAT_DIR)
set level_root $::env(LEVEL_ROOT)
set run_dir    $flat_dir/${corner}_$::env(SIGNOFF_MODE)
file mkdir $run_dir

set failures {}

# ================================================================
# Limits
# ================================================================

# Design specification, section 7.1
set insertion_limit 595.0
set skew_limit      100.0
set sram_count      12

# ================================================================
# Liberty
# ================================================================

# The platform file's list for this corner, read without its other
# commands.
set views [interp create]
$views eval {
  proc read_liberty {file} {lappend ::libs $file}
  proc unknown      {args} {}
  source flow/platform.tcl
}
set libs [$views eval {set ::libs}]
interp delete $views

foreach file $libs {
  read_liberty $file
}

# ================================================================
# Netlists
# ================================================================

set partitions {
  u_window  nlc_window
  u_lane0   nlc_lane
  u_lane1   nlc_lane
  u_lane2   nlc_lane
  u_lane3   nlc_lane
}

read_verilog $level_root/nlc_lane/final/nlc_lane.v
read_verilog $level_root/nlc_window/final/nlc_window.v
read_verilog $level_root/nlc_slice/final/nlc_slice.v
link_design nlc_slice

# ================================================================
# Parasitics
# ================================================================

# The extraction rules hold one RC corner, so each level has a single
# SPEF, read at SS and FF alike. The top's comes first: a partition's
# part of a net that crosses its pin is then added to the top's part,
# where read the other way round it is lost.
read_spef $level_root/nlc_slice/final/nlc_slice.spef
dict for {instance level} $partitions {
  read_spef -path $instance $level_root/$level/final/$level.spef
}

# ================================================================
# Constraints
# ================================================================

set ::clock_tree_built 1
read_sdc constraints/nlc_slice.sdc

# As in the lane's own constraints: the SRAM has a typical view only,
# so its delays carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

if {![get_property [get_clocks clk] is_propagated]} {
  lappend failures "clock clk is not propagated"
}

# ================================================================
# Annotation
# ================================================================

# A driver with no load has no wire to annotate. Any other driver
# that the report names fails.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $text -> partial]} {
  error "flat_timing: annotation report not understood"
}

set loadless  0
set unwired   {}
set listing   [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found \d+ partially} $text] 1]
foreach name [split [string trim $listing] "\n"] {
  set net [get_nets -quiet -of_objects [get_pins [string trim $name]]]
  set loads 0
  # An unconnected pin gives NULL
  if {$net ni {"" NULL}} {
    with_output_to_variable net_text [list report_net [get_full_name $net]]
    if {![regexp {Number of loads: (\d+)} $net_text -> loads]} {
      error "flat_timing: no load count for $name"
    }
  }
  if {$loads == 0} {
    incr loadless
  } else {
    lappend unwired $name
  }
}
if {[llength $unwired] != $unannotated - $loadless} {
  error "flat_timing: $unannotated unannotated drivers, [expr {$loadless + [llength $unwired]}] read"
}

if {[llength $unwired] || $partial} {
  lappend failures "unannotated nets: [llength $unwired] loaded drivers, $partial partially annotated"
}
set annotation_file [open $run_dir/unannotated.txt w]
puts $annotation_file $text
close $annotation_file

# ================================================================
# Setup and hold
# ================================================================

# Worst slack, startpoint and endpoint of a check's first path
proc worst_path {file} {
  set channel [open $file]
  set report [read $channel]
  close $channel
  if {![regexp {Startpoint: (\S+)} $report -> start]
      || ![regexp {Endpoint: (\S+)} $report -> end]
      || ![regexp {\n\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]} {
    error "flat_timing: no path in $file"
  }
  list $slack $start $end
}

report_checks -path_delay max -group_path_count 1 -sort_by_slack \
  -fields {capacitance slew fanout} -digits 2 > $run_dir/setup.rpt
report_checks -path_delay min -group_path_count 1 -sort_by_slack \
  -fields {capacitance slew fanout} -digits 2 > $run_dir/hold.rpt
lassign [worst_path $run_dir/setup.rpt] setup_slack setup_start setup_end
lassign [worst_path $run_dir/hold.rpt]  hold_slack  hold_start  hold_end

if {$setup_slack < 0.0} {
  lappend failures "setup slack $setup_slack ps"
}
if {$hold_slack < 0.0} {
  lappend failures "hold slack $hold_slack ps"
}

# ================================================================
# Clock insertion and skew
# ================================================================

# Sinks are every flop and SRAM clock pin at both levels. The count
# expected comes from the cells, the count measured from the pins
# that the rising clock reaches.
set flop_count 0
foreach pattern {DFF* SDF*} {
  incr flop_count [llength [get_cells -hierarchical -quiet -filter "ref_name =~ $pattern" *]]
}
set srams [llength [get_cells -hierarchical -quiet -filter "ref_name == fakeram7_128x64" *]]
if {$srams != $sram_count} {
  lappend failures "$srams SRAMs, not $sram_count"
}
set expected [expr {$flop_count + $srams}]

# Insertion is the latest late arrival and skew the spread of the
# late arrivals. The spread from the latest late to the earliest
# early arrival, which holds the 5% derates as well, is reported.
set sinks    [all_registers -rise_clock clk -edge_triggered -clock_pins]
set measured 0
set latest   -1e9
set earliest 1e9
set lowest   1e9
set sum      0.0
set arrivals [open $run_dir/sinks.txt w]
foreach pin $sinks {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} continue
  incr measured
  set name [get_full_name $pin]
  puts $arrivals [format "%-72s %8.1f %8.1f" $name $late $early]
  set sum [expr {$sum + $late}]
  if {$late > $latest} {
    set latest $late
    set latest_pin $name
  }
  if {$late < $earliest} {
    set earliest $late
    set earliest_pin $name
  }
  set lowest [expr {min($lowest, $early)}]
}
close $arrivals

if {$measured == 0} {
  error "flat_timing: no clock sink reached"
}
if {$measured != $expected} {
  lappend failures "$measured clock sinks measured, $expected expected ($flop_count flops, $srams SRAMs)"
}
set mean [expr {$sum / $measured}]
set skew [expr {$latest - $earliest}]
set skew_ocv [expr {$latest - $lowest}]
if {$latest > $insertion_limit} {
  lappend failures [format "insertion delay %.1f ps over %.0f" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps over %.0f" $skew $skew_limit]
}

# ================================================================
# Clock slew
# ================================================================

# A clock-path max transition, if the constraints set one, binds at
# every pin of the tree: ports, buffers, gates and clock pins.
write_sdc -no_timestamp $run_dir/constraints.sdc
set slew_limit ""
set sdc_channel [open $run_dir/constraints.sdc]
foreach line [split [read $sdc_channel] "\n"] {
  if {[string match "set_max_transition *-clock_path*" $line]
      && [regexp {\s([0-9.]+)\s} $line -> value]
      && ($slew_limit eq "" || $value < $slew_limit)} {
    set slew_limit $value
  }
}
close $sdc_channel

set tree_pins {}
foreach pin [get_pins -hierarchical -filter "is_hierarchical == 0" *] {
  if {[get_property $pin clocks] ne ""} {
    lappend tree_pins $pin
  }
}
lappend tree_pins [get_ports clk]
set worst_slew 0.0
set slew_over  0
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    incr slew_over
  }
}
if {$slew_over} {
  lappend failures [format "%d clock-tree pins over the %.1f ps clock-path transition" $slew_over $slew_limit]
}

# ================================================================
# Top figures
# ================================================================

# The top's own final report, which timed the partitions by their
# Liberty views. The flow times functional mode at SS and FF only.
set top_setup  none
set top_hold   none
set setup_diff none
set hold_diff  none
if {$::env(SIGNOFF_MODE) eq "func" && $corner in {SS FF}} {
  set summary_channel [open $level_root/nlc_slice/reports/6_final_summary.txt]
  foreach line [split [read $summary_channel] "\n"] {
    if {[lindex $line 0] ne $corner} continue
    switch [lindex $line 1] {
      worst_slack_ps { set top_setup [lindex $line 2] }
      hold_slack_ps  { set top_hold  [lindex $line 2] }
    }
  }
  close $summary_channel
  if {![string is double -strict $top_setup] || ![string is double -strict $top_hold]} {
    error "flat_timing: no $corner slack in the top's final summary"
  }
  set setup_diff [format %.1f [expr {$setup_slack - $top_setup}]]
  set hold_diff  [format %.1f [expr {$hold_slack - $top_hold}]]
}

# ================================================================
# Results
# ================================================================

set results [open $run_dir/results.txt w]
foreach {key value} [list \
    corner          $corner \
    mode            $::env(SIGNOFF_MODE) \
    setup_ps        $setup_slack \
    setup_start     $setup_start \
    setup_end       $setup_end \
    top_setup_ps    $top_setup \
    setup_diff_ps   $setup_diff \
    hold_ps         $hold_slack \
    hold_start      $hold_start \
    hold_end        $hold_end \
    top_hold_ps     $top_hold \
    hold_diff_ps    $hold_diff \
    insertion_ps    [format %.1f $latest] \
    insertion_pin   $latest_pin \
    earliest_ps     [format %.1f $earliest] \
    earliest_pin    $earliest_pin \
    mean_ps         [format %.1f $mean] \
    skew_ps         [format %.1f $skew] \
    skew_ocv_ps     [format %.1f $skew_ocv] \
    sinks           $measured \
    sinks_expected  $expected \
    tree_pins       [llength $tree_pins] \
    clock_slew_ps   [format %.1f $worst_slew] \
    clock_slew_pin  $worst_slew_pin \
    slew_limit_ps   [expr {$slew_limit eq "" ? "none" : $slew_limit}] \
    loadless        $loadless \
    failures        [llength $failures]] {
  puts $results [format "%-15s %s" $key $value]
  puts [format "%-15s %s" $key $value]
}
close $results

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS flat timing $corner $::env(SIGNOFF_MODE)"
