# ----------------------------------------------------------------
# nlc_slice.tcl
# Slice floorplan and placement settings
# ----------------------------------------------------------------

source flow/partition.tcl

# ================================================================
# Partition views
# ================================================================

# The views stand beside the slice's own folder in the build tree.
set views_root [file dirname $build_dir]
foreach partition {nlc_lane nlc_window} {
  read_lef            $views_root/$partition/views/$partition.lef
  read_liberty_corner $views_root/$partition/views/${partition}_%c.lib
}

# ================================================================
# Floorplan
# ================================================================

# Partitions stand as full-height columns on a 12 um south channel,
# west to east in data-flow order, with 12 um channels c0 to c3
# between them and the 12 um east strip c4. As in the partitions,
# the core leaves one row at the south edge.
set die_width   404.592
set die_height  122.430
set core_bottom   0.270
set core_top    122.310
set max_layer   M7

# ================================================================
# Partitions
# ================================================================

# Each partition's origin lies on the 48 nm M4 and M5 pitch and the
# 64 nm M6 pitch, so that its pins fall on the slice's tracks: x is
# a multiple of 48 nm, and y is the highest multiple
# of 192 nm that keeps the partition inside the core, 11.712 um. No
# copy is mirrored.
#
#   instance  x
set partition_columns {
  u_window    2.016
  u_lane0    44.592
  u_lane1   134.592
  u_lane2   224.592
  u_lane3   314.592
}
set partition_y 11.712

# ================================================================
# Pins
# ================================================================

# The symbol inputs line up with the window's own pins across the
# 2 um west margin, and llr_data with lane 3's llr_out across the
# east strip. The link sits above the LLR band, and the clock, reset
# and scan ports in the rows of the south channel.
#
#   group  layer  low      high
set east_bands {
  link   M4    52.000   60.000
  test   M4     0.500   11.400
}

# ================================================================
# Power grid
# ================================================================

# The slice's own rails and M5 and M6 straps serve the channels; M7
# straps cross everything and land on the partitions' M6 pins; M8
# and M9 carry power to the bumps, 50 um apart for each rail.
#
# About 160 mW enters at 16 VDD or 24 VSS bumps, and most of the drop
# lies in spreading out from them over M8 and M9, whose sheet is
# 0.4 ohm a square. Straps of 1.8 um every 10 um cover 36% of each
# layer and put one or two straps of a rail under each pad. Width
# stays under 1.805 um, above which a via to M8 needs two cuts, and
# under M8's maximum of 2 um. M7 has its pairs every 5.4 um, which
# takes a quarter of its tracks where global routing uses under 1%,
# and the channels' M5 and M6 straps have the partitions' pitches.
#
#   layer  width  spacing  pitch   offset
set grid_straps {
  M5     0.120  0.072     2.700   1.350
  M6     0.288  0.096     5.400   2.700
  M7     0.544  0.224     5.400   2.700
  M8     1.800  1.600    10.000   5.000
  M9     1.800  1.600    10.000   5.000
}

# ================================================================
# Taps and placement
# ================================================================

set tap_distance      25.0
set macro_halo        {0.5 0.5}
set place_density     0.60
set async_inputs      {rst_n}
set sram_row          {}

# One scan chain for each channel c0 to c3 and one for the east strip,
# cut at the lanes' centres, so that no chain crosses a partition. The
# south channel's flops join the chain of the nearest channel.
set scan_cuts         {u_lane0 u_lane1 u_lane2 u_lane3}

# Every cell of a station must lie in its channel after placement.
#
#   station  west      east
set station_channels {
  u_c0      u_window  u_lane0
  u_c1      u_lane0   u_lane1
  u_c2      u_lane1   u_lane2
  u_c3      u_lane2   u_lane3
}

# ================================================================
# Clock tree and repair
# ================================================================

# Station and east-strip flops sit at 480 ps from the slice's clock
# pin at SS, midway between early and late arrival. The tree builder
# balances the partitions' clock pins by the 200 ps of their own trees,
# which their timing models state, so the partition pins come in near
# 280 ps. The late arrival, which the plan's 500 ps mean insertion
# counts, is about 5% above the midway figure.
set clock_latency_target 480.0
set clock_max_skew        40.0
set clock_sink_slew       60.0
set clock_pad_cell       BUFx4_ASAP7_75t_L
set setup_margin          10.0
set slvt_recovery_slack   80.0
set hold_margin            7.0

# ================================================================
# Routing
# ================================================================

# The slice routes in its channels and across the partitions on M7
# alone, which runs north to south. M2 keeps room for the pins of
# the dense station rows.
#
#   layer  adjustment
set route_adjustments {
  M2     0.40
  M3     0.25
  M4     0.25
  M5     0.25
  M6     0.25
  M7     0.25
}
