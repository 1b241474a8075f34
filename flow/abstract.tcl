# ----------------------------------------------------------------
# abstract.tcl
# Routed partition views for the slice
# ----------------------------------------------------------------

source flow/stage.tcl

# The views come from the routed database and its parasitics, at the
# one corner that this session has read. Their constraints are the
# level's own less the driving cells, which the timing model would
# otherwise count into every arc from an input.
set views $build_dir/views
set ::clock_tree_built 1

read_db   $build_dir/6_final.odb
read_sdc  $views/$level.sdc
read_spef $build_dir/final/$level.spef

# The LEF blocks every layer up to M6 over the whole die and keeps
# the M6 supply straps as pins.
set suffix [string tolower $corner]
write_abstract_lef -bloat_occupied_layers $views/$level.lef
write_timing_model -library_name ${level}_$suffix $views/${level}_$suffix.lib
