# ----------------------------------------------------------------
# handoff_flat.tcl
# Routed slice read flat across both levels
# ----------------------------------------------------------------

# ================================================================
# Liberty
# ================================================================

# The platform file's list for this corner, read without its other
# commands
set views [interp create]
$views eval {
  proc read_liberty {file} {lappend ::libs $file}
  proc unknown      {args} {}
  source flow/platform.tcl
}
set libs [$views eval {set ::libs}]
interp delete $views

foreach file $libs {
  read_liberty $file
}

# ================================================================
# Netlists and parasitics
# ================================================================

# The three levels come from LEVEL_ROOT.
set level_root $::env(LEVEL_ROOT)
set partitions {
  u_window  nlc_window
  u_lane0   nlc_lane
  u_lane1   nlc_lane
  u_lane2   nlc_lane
  u_lane3   nlc_lane
}

read_verilog $level_root/nlc_lane/final/nlc_lane.v
read_verilog $level_root/nlc_window/final/nlc_window.v
read_verilog $level_root/nlc_slice/final/nlc_slice.v
link_design nlc_slice

# The top's SPEF comes first, as in the flat timing check, so that a
# partition's part of a net across its pin is added to the top's.
read_spef $level_root/nlc_slice/final/nlc_slice.spef
dict for {instance level} $partitions {
  read_spef -path $instance $level_root/$level/final/$level.spef
}
