# ----------------------------------------------------------------
# handoff_netlist.tcl
# Flat netlist of the routed slice, in yosys
# ----------------------------------------------------------------

# yosys -c flow/handoff_netlist.tcl; HANDOFF_OUT names the netlist,
# LEVEL_ROOT the folder of the routed levels.
# The cells' Liberty gives their ports; the fillers and taps, which
# have none, stay as empty instances.

yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_*.lib* \
                   $platform/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_*.lib*] {
  if {[string match *FAKE* $file]} continue
  read_liberty -lib $file
}
read_liberty -lib $platform/lib/NLDM/fakeram7_128x64.lib

set level_root $::env(LEVEL_ROOT)
read_verilog $level_root/nlc_lane/final/nlc_lane.v
read_verilog $level_root/nlc_window/final/nlc_window.v
read_verilog $level_root/nlc_slice/final/nlc_slice.v

hierarchy -top nlc_slice
flatten
write_verilog -noattr $::env(HANDOFF_OUT)
