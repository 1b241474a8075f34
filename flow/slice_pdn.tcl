# ----------------------------------------------------------------
# slice_pdn.tcl
# Slice power grid, channels to M9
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

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width spacing pitch offset} $grid_straps {
  add_pdn_stripe -grid core -layer $layer \
    -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -extend_to_boundary
}

# The M6 to M7 and M8 to M9 vias are spaced apart further than the
# grid builder's default arrays, which break the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ================================================================
# Partition grid
# ================================================================

# A partition's supply pins are its M6 straps, which the slice's M7
# straps cross.
define_pdn_grid -name partitions -macro -cells {nlc_lane nlc_window} -voltage_domains CORE \
  -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

save_stage 2_5_pdn
