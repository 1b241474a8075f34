# ----------------------------------------------------------------
# platform.tcl
# ASAP7 views and parasitics read by every stage
# ----------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ================================================================
# Physical views
# ================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_128x64.lef

# ================================================================
# Timing views
# ================================================================

# One corner a session: SS unless CORNER names TT or FF. The clock
# tree and routing stages repair setup and hold together, so they
# name SS and FF in CORNERS, and the first corner named leads.
set corners SS
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}
set corner [lindex $corners 0]

# A file for each corner loaded, whose name holds %C for the corner
# or %c for it in lower case
proc read_liberty_corner {pattern} {
  foreach name $::corners {
    set file [string map [list %C $name %c [string tolower $name]] $pattern]
    if {[llength $::corners] > 1} {
      read_liberty -corner [string tolower $name] $file
    } else {
      read_liberty $file
    }
  }
}

if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
}
foreach vt {LVT SLVT} {
  read_liberty_corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_%C_nldm_220122.lib.gz
  read_liberty_corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_%C_nldm_211120.lib.gz
  read_liberty_corner $lib_dir/asap7sc7p5t_AO_${vt}_%C_nldm_211120.lib.gz
  read_liberty_corner $lib_dir/asap7sc7p5t_OA_${vt}_%C_nldm_211120.lib.gz
  read_liberty_corner $lib_dir/asap7sc7p5t_SEQ_${vt}_%C_nldm_220123.lib
}

# The SRAM has a typical view only, which serves every corner.
read_liberty_corner $lib_dir/fakeram7_128x64.lib

# ================================================================
# Cells kept out of repair
# ================================================================

# As in synthesis: no flop without a scan twin, and the small drive
# strengths stay out to ease routing.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQ*
  DFFASRHQN*
  DHLx*
  DLLx*
}

set tap_master      TAPCELL_ASAP7_75t_L
set filler_cells    {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set site_name       asap7sc7p5t
set slvt_limit_pct  35.0

source $platform/setRC.tcl

# The platform gives M8 and M9, which carry only the slice's supply
# straps, no resistance. These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
