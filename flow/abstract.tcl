# ----------------------------------------------------------------
# abstract.tcl
# Placed partition views for the slice floorplan
# ----------------------------------------------------------------

source flow/stage.tcl
open_stage 3_place

# These views stand in for the routed ones until the partitions are
# routed: the LEF blocks every layer up to M6 over the whole die, and
# the Liberty times the placed netlist with ideal clocks, at the one
# corner that this session has read.
set views $build_dir/views
file mkdir $views

estimate_parasitics -placement

set suffix [string tolower $corner]
write_abstract_lef -bloat_occupied_layers $views/$level.lef
write_timing_model -library_name ${level}_$suffix $views/${level}_$suffix.lib
