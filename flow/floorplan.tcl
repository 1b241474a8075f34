# ----------------------------------------------------------------
# floorplan.tcl
# Outline, rows, tracks and scan flop swap
# ----------------------------------------------------------------

source flow/stage.tcl

read_verilog $build_dir/synth/$level.v
link_design $level
read_sdc $sdc_file

# ================================================================
# Outline and rows
# ================================================================

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_bottom $die_width $core_top] \
  -site      $site_name

source $platform/openRoad/make_tracks.tcl

# ================================================================
# Scan flop swap
# ================================================================

# Synthesis maps every register to DFFHQNx1 to x3. Each becomes the
# SDFH of the same drive and threshold, with SE on scan_en and SI
# left open until the chains are stitched after placement. A flop
# that samples an asynchronous input is the first stage of a
# synchronizer and stays a plain flop.
set block    [ord::get_db_block]
set scan_en  [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}
set swapped  0
set kept     {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master -> drive vt]} continue

  set data [[$inst findITerm D] getNet]
  set first_stage 0
  foreach bterm [$data getBTerms] {
    if {[$bterm getName] in $async_inputs} {
      set first_stage 1
    }
  }
  if {$first_stage} {
    lappend kept [$inst getName]
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_plain
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${vt}] $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $kept] kept plain: $kept"

save_stage 2_1_floorplan
