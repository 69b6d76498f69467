# Synthesis of egr_top with the partition as a hardened block (gatesyn)
#
# gatesyn tools/top_synth.tcl NETLIST SDC PORT_LIB RTL_FILES..

set netlist [lindex $argv 0]
set sdc [lindex $argv 1]
set port_lib [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries at the slow corner, LVT first so that flops and clock buffers are LVT
foreach vt {LVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $port_lib

# DFFHQx4 has no scan twin, and the layout swaps DFFHQN for SDFH. Scan flops
# and clock gates come only where the RTL instantiates them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDF*_ASAP7* ICG*_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7*}

set_thread_count 4
set_register_policy keep
set_keep_registers
read_rtl -top egr_top -blackbox egr_port $rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium
report_results
write_netlist $netlist
