# ----------------------------------------------------------------
# partition.tcl
# Grid and edge pin slots shared by both partitions
# ----------------------------------------------------------------

# The window partition and every lane stand side by side at the same
# height, so that a port and the port that feeds it across a channel
# lie on one track. Both partitions therefore take their supply straps
# and east and west pin slots from this file.

set partition_height 110.16
set max_layer        M6

# The core leaves one row free at the south edge and 2.16 um at the
# north, so that the outer rails lie inside the die and get their
# vias. The north edge of the core is then a multiple of 48 nm from
# the origin, as is an SRAM's origin when it stands flush with it, so
# the SRAM's M4 pins fall on the M4 tracks.
set core_bottom      0.270
set core_top       108.000

# ================================================================
# Power grid
# ================================================================

# Rails on M1 and M2 along the rows, M5 straps north-south and M6
# straps east-west, which are the supply pins. Strap pairs (VSS,
# VDD) repeat every 10 rows on M5 and every 20 rows on M6. The M6
# pitch is the wider one because M6 also carries the window bus.
#
# A lane draws about 35 mW from its M6 pins, and most of the drop lies
# along the M5 straps between two M6 straps of a net, which grows with
# the current of each M5 strap and the square of the M6 pitch. Half
# the earlier pitch on both layers (5.4 and 10.8 um) cuts it to about
# a quarter. The pairs take 14% of the M5 and M6 tracks.
#
# The M5 pairs stand clear of the SRAMs' pin edges (lane x of 16.72,
# 33.696 and 61.256 um, 0.52, 1.296 and 1.856 um after each 2.7 um).
# At an offset of 1.35 um a VSS strap crossed the middle SRAM's west
# edge, and its via to the SRAM's M4 rail stood closer than the 40 nm
# end spacing of M4 to the ends of the pin wires.
#
#   layer  width  spacing  pitch   offset
set grid_straps {
  M5     0.120  0.072     2.700   0.850
  M6     0.288  0.096     5.400   2.700
}

# ================================================================
# East and west pin groups
# ================================================================

# Each group owns a band of the edge, from the south. Its slots are
# spread evenly over the free tracks of the band, in the order of
# its fields. A field's width is that of its widest port on the
# level, with the direction suffix dropped, so a lane's west and
# east edges and the window's east edge agree. The M4 bands stay
# below the SRAM row, whose south edge is at 86.40 um in a lane.
#
#   group  layer  low      high     fields
set edge_groups {
  win    M6     1.000  109.000  {win_valid win_mark win_tag win_frame win_notrain win_data}
  llr    M4     1.000   26.000  {llr}
  par    M4    26.600   41.600  {par_coef par_scale par_thresh}
  soft   M4    42.200   58.400  {soft}
  rb     M4    59.000   83.000  {rb}
}

# ================================================================
# Clock tree and repair
# ================================================================

# Each partition adds 200 ps from its clock pin at SS, within 25 ps
# either way, so its own skew stays under 40 ps. Sign-off holds clock
# pins to 60 ps of slew at the typical corner. The hold margin of 7 ps
# keeps 5 ps at sign-off, whose extraction reads up to 1.6 ps less hold
# slack than the flow's on endpoints near the margin (specification,
# section 7.2).
# The SRAM clocks are planned 25 ps ahead of the mean register arrival
# at SS, about 15 ps at FF, so that the SRAM's 50 ps hold time is
# mostly met by the clock rather than by buffers on its inputs.
set clock_latency_target 200.0
set clock_max_skew        40.0
set clock_sink_slew       60.0
set clock_pad_cell       BUFx4_ASAP7_75t_L
set sram_clock_lead       25.0
set sram_gate_cell       ICGx5_ASAP7_75t_L
set setup_margin          10.0
set slvt_recovery_slack   80.0
set hold_margin            7.0

# ================================================================
# Routing
# ================================================================

# Capacity held back from global routing, by layer. M2 keeps room
# for the pins of the cells below it. M4 and M6 carry the bus
# feedthroughs, long straight wires with few vias, so they keep
# little; with the stock 0.25 there, the horizontal layers
# overflowed by 130 tracks beside the SRAM channels. The vertical
# layers M3 and M5 stay under 40% used and keep the stock 0.25.
#
#   layer  adjustment
set route_adjustments {
  M2     0.40
  M3     0.25
  M4     0.05
  M5     0.25
  M6     0.05
}
