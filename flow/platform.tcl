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

# One corner a session: SS unless CORNER names TT or FF.
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_128x64.lib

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
set site_name       asap7sc7p5t
set slvt_limit_pct  35.0

source $platform/setRC.tcl
