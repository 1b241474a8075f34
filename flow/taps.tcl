# ----------------------------------------------------------------
# taps.tcl
# Rows cut round the macros, well taps and end caps
# ----------------------------------------------------------------

source flow/stage.tcl
open_stage 2_3_pins

# The tap cell also ends every row, so the short rows in the SRAM
# channels are tapped at both ends and stay available for the hold
# buffers that the SRAM inputs need.
lassign $macro_halo halo_x halo_y
tapcell \
  -distance        $tap_distance \
  -tapcell_master  $tap_master \
  -endcap_master   $tap_master \
  -halo_width_x    $halo_x \
  -halo_width_y    $halo_y

save_stage 2_4_taps
