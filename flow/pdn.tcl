# ----------------------------------------------------------------
# pdn.tcl
# Partition power grid up to the M6 supply pins
# ----------------------------------------------------------------

source flow/stage.tcl
open_stage 2_4_taps

# ================================================================
# Supply nets
# ================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ================================================================
# Core grid
# ================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width spacing pitch offset} $grid_straps {
  add_pdn_stripe -grid core -layer $layer \
    -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -extend_to_boundary
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ================================================================
# SRAM grid
# ================================================================

# The SRAM supply pins are M4 rails across the macro, which the M5
# straps pass over. The grid takes no halo round the SRAMs: with the
# placement halo there, the rail on the top edge of the last row below
# the SRAM row lay on the halo's edge and lost its vias to M5, so it
# was fed along 18 um of M1 and M2 from the nearest channel.
if {[llength $sram_row]} {
  define_pdn_grid -name sram -macro -cells {fakeram7_128x64} -voltage_domains CORE \
    -halo {0 0 0 0}
  add_pdn_connect -grid sram -layers {M4 M5}
}

pdngen

save_stage 2_5_pdn
