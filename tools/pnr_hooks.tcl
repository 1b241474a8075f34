# ----------------------------------------------------------------
# pnr_hooks.tcl
# laypnr options that the layout stages take
# ----------------------------------------------------------------

# stage.tcl sources this file, which tools.mk names in LAYOUT_HOOKS,
# after the level's settings.

# ================================================================
# Clock tree
# ================================================================

# laypnr's tree builder spends skew on setup slack unless -max_skew
# bounds it, and -max_sink_slew sets the slew that it aims at the
# register clock pins. OpenROAD's builder takes neither.
set tree_options [list \
  -max_skew      $clock_max_skew \
  -max_sink_slew $clock_sink_slew]

# ================================================================
# Hold repair
# ================================================================

# laypnr's hold repair also pads endpoints that meet the margin
# narrowly where their slack depends on wires, and at the slice it
# put most of its buffers there. -hold_missed_only keeps the tree and
# routing stages' repairs to the endpoints under the margin.
set hold_options [list -hold_missed_only]
