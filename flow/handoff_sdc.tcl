# ----------------------------------------------------------------
# handoff_sdc.tcl
# Slice constraints resolved on the flat routed slice
# ----------------------------------------------------------------

# One mode (SIGNOFF_MODE) a session at SS, in sta. The port budgets
# count from the mean clock arrival, which the constraints resolve
# to a reference pin inside the slice. LEVEL_ROOT names the folder
# of the routed levels, HANDOFF_OUT the file.

source flow/handoff_flat.tcl

set ::clock_tree_built 1
read_sdc constraints/nlc_slice.sdc

set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

write_sdc -no_timestamp $::env(HANDOFF_OUT)
