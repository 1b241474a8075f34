# ----------------------------------------------------------------
# nlc_lane.tcl
# Lane partition floorplan and placement settings
# ----------------------------------------------------------------

source flow/partition.tcl

# ================================================================
# Floorplan
# ================================================================

set die_width  78.0
set die_height $partition_height

# ================================================================
# Macros
# ================================================================

# Three SRAMs in one row, flush with the north edge of the core.
# Their pins all lie on one M4 edge (west in R0). The west SRAM faces
# east and the middle one west, so that they share the wider channel
# between them; the east SRAM faces west into the narrow one and
# stands flush with the east edge. The shared channel gets about two
# thirds of the spare width, 77.986 - 3 x 16.72 = 27.83 um: 16.98
# and 10.85 um.
#
#   edge  offset  orientation
set sram_row {
  west   0.000  MY
  west  33.696  R0
  east   0.000  R0
}

# ================================================================
# Pins
# ================================================================

#   edge  groups
set edge_plan {
  west  {win llr par soft rb}
  east  {win llr par soft rb}
}

# llr_out is {own LLRs, llr_in}, and the next lane takes
# llr_out[191:48] as its llr_in, so llr_in[k] sits on slot k + 48.
set field_offsets {llr_in 48}

# ================================================================
# Taps and placement
# ================================================================

set tap_distance      25.0
set macro_halo        {1.0 1.08}
set place_density     0.66
set async_inputs      {}
set scan_cuts         {}

# ================================================================
# Repair
# ================================================================

# The lane's worst setup paths, in the class sums and the correction,
# come out of the routing stage near the repair's aim, so the lane aims
# 15 ps further than the other levels. The SLVT cells that this costs
# on paths with slack to spare go back to LVT after each setup repair.
set setup_margin 25.0
