# ----------------------------------------------------------------
# slice_macros.tcl
# Partition columns of the slice
# ----------------------------------------------------------------

source flow/stage.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]

foreach {name x} $partition_columns {
  if {[$block findInst $name] eq "NULL"} {
    error "slice_macros: no partition $name in the netlist"
  }
  place_macro -macro_name $name -location [list $x $partition_y] -orientation R0 -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "slice_macros: partition [$inst getName] has no column"
  }
}

save_stage 2_2_macros
