# ----------------------------------------------------------------
# nlc_window.tcl
# Window partition floorplan and placement settings
# ----------------------------------------------------------------

source flow/partition.tcl

# ================================================================
# Floorplan
# ================================================================

set die_width  30.576
set die_height $partition_height

# ================================================================
# Macros
# ================================================================

set sram_row {}

# ================================================================
# Pins
# ================================================================

# Symbols come in on the west edge, the buses leave on the east.
#
#   edge  groups
set edge_plan {
  west  {sym}
  east  {win par soft rb}
}

# The symbol group lines up with the slice's own west pins.
lappend edge_groups sym M4 20.000 88.000 {sym_valid sym_data}

set field_offsets {}

# ================================================================
# Taps and placement
# ================================================================

set tap_distance      25.0
set macro_halo        {1.0 1.08}
set place_density     0.62
set async_inputs      {}
set scan_cuts         {}
