# ----------------------------------------------------------------
# synth.tcl
# Synthesis of one level with gatesyn
# ----------------------------------------------------------------

# Arguments: top, output folder, SDC, threads, black boxes, sources
lassign $argv top out_dir sdc threads blackboxes
set files [lrange $argv 5 end]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set_thread_count $threads

# ================================================================
# Libraries
# ================================================================

# LVT first, so that it sets the units, then SLVT, then the SRAM.
foreach vt {LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeram7_128x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram7_128x64.lef]

# Flops are limited to DFFHQNx1 to x3, which the floorplan swaps for
# SDFHx1 to x3. DFFHQx4 has no scan twin, and no scan flop has an
# asynchronous control or a falling edge. The small drive strengths
# stay out as in the kit's own flow, to ease routing.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQ*
  DFFASRHQN*
  DHLx*
  DLLx*
  SDF*
}

# ================================================================
# Design
# ================================================================

# Registers keep their names, polarity and count, so that the
# equivalence check and the scan swap find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $top $files

read_sdc -read_dir /opt/signoff $sdc

# Build against a late derate 5% above the layout's, as room for
# what placement and the clock tree take.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# Clock gates are kit cells behind a wrapper. Some are always
# enabled in a given level and would otherwise be dropped.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
  set_dont_touch $gates
}

# ================================================================
# Synthesis
# ================================================================

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

report_results                     > $out_dir/results.rpt
report_cell_usage                  > $out_dir/cell_usage.rpt
report_checks -path_count 20       > $out_dir/paths.rpt
report_estimate -path_count 20     > $out_dir/estimate.rpt

# ================================================================
# Cell count and SLVT share
# ================================================================

set cells 0
set slvt  0
set usage [open $out_dir/cell_usage.rpt]
foreach line [split [read $usage] "\n"] {
  if {[regexp {^\s*(\d+)\s+\S+\s+(\S+_ASAP7_75t_(L|SL))$} $line -> count cell vt]} {
    incr cells $count
    if {$vt eq "SL"} { incr slvt $count }
  }
}
close $usage

set share [expr {100.0 * $slvt / max(1, $cells)}]
set summary [open $out_dir/summary.txt w]
puts $summary [format "cells       %d" $cells]
puts $summary [format "slvt_cells  %d" $slvt]
puts $summary [format "slvt_pct    %.1f" $share]
close $summary

# The specification allows SLVT in at most 35% of the cells.
if {$share > 35.0} {
  error [format "SLVT in %.1f%% of the cells, over 35%%" $share]
}
