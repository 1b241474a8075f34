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
