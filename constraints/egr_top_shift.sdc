# egr_top scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Sign-off holds the shift state. The flow leaves both free, so that one
# placement is timed for capture and shift together.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # every scan flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # reset synchronizers are bypassed and clock gates are open
  set_case_analysis 1 [get_ports test_mode]
  # The tester holds both resets released while it shifts and changes them
  # only with the clocks stopped, so they carry no timed edge in this mode.
  set_case_analysis 1 [get_ports {rst_n presetn}]
} else {
  # Both are static while the chip runs, so their own paths are not timed in
  # the flow, where they would otherwise meet the APB side as false crossings.
  set_false_path -from [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Ports on clk
# The tester drives every port but the APB group, the pclk chain and presetn
# from the clk side, 40% of the shift period each way. In test mode the reset
# synchronizers pass their pins straight through, so the resets are ordinary
# inputs here.
set core_in [get_ports {link*_valid link*_data[*] link*_first link*_last link*_bytes[*] link*_err link*_meta[*] mac*_tready rst_n scan_en test_mode}]
set core_out [get_ports {link*_credit mac*_tdata[*] mac*_tkeep[*] mac*_tlast mac*_tvalid}]
for {set chain 0} {$chain < 51} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Ports on pclk
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*] presetn scan_in[51]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[51]}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Clock crossing
# The two shift clocks come from separate tester channels with no fixed phase.
# Chains stay within one clock, and the functional paths between the clocks'
# registers pass the handshake or a synchronizer, so each direction keeps the
# functional bound of one core clock period. The resets are held static in
# this mode (above).
# pclk to clk: request, held address and write data
set_max_delay 888.8 -ignore_clock_latency -from [all_registers -clock pclk] -to [all_registers -clock clk]
# pclk to clk: no hold check between unrelated edges
set_false_path -hold -from [all_registers -clock pclk] -to [all_registers -clock clk]
# clk to pclk: acknowledge, held read data and the synchronized reset state
set_max_delay 888.8 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock pclk]
# clk to pclk: no hold check between unrelated edges
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock pclk]
