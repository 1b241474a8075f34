# ----------------------------------------------------------------
# macros.tcl
# SRAM row along the north edge
# ----------------------------------------------------------------

source flow/stage.tcl
open_stage 2_1_floorplan

# ================================================================
# SRAM row
# ================================================================

# The SRAMs are taken in name order, which is their bank order, and
# stand flush with the north edge of the core.
set block  [ord::get_db_block]
set srams  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lsort -index 0 $srams]

if {[llength $srams] != [llength $sram_row] / 3} {
  error "macros: [llength $srams] SRAMs in the netlist, [expr {[llength $sram_row] / 3}] places in the row"
}

set core     [$block getCoreArea]
set core_top [ord::dbu_to_microns [$core yMax]]
foreach sram $srams {edge offset orientation} $sram_row {
  lassign $sram name inst
  set width  [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  if {$edge eq "west"} {
    set x [expr {[ord::dbu_to_microns [$core xMin]] + $offset}]
  } else {
    set x [expr {[ord::dbu_to_microns [$core xMax]] - $width - $offset}]
  }
  place_macro -macro_name $name \
    -location    [list $x [expr {$core_top - $height}]] \
    -orientation $orientation \
    -exact
  puts "macro $name at $x [expr {$core_top - $height}] $orientation"
}

save_stage 2_2_macros
