# egr_top functional mode (ps, fF)

# Clocks
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Sign-off holds scan and test mode off. The flow leaves them free, so that
# shift paths are timed at the core clock and get their hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan flops take their functional input
  set_case_analysis 0 [get_ports scan_en]
  # reset synchronizers and clock gates work as in the chip
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Both are static while the chip runs, so their own paths are not timed in
  # the flow, where they would otherwise meet the APB side as false crossings.
  set_false_path -from [get_ports {scan_en test_mode}]
  # With test_mode free a reset also reaches the APB outputs and the
  # registers through its synchronizer's bypass. That path exists only in
  # test mode, where the tester holds both resets static while it shifts.
  set_false_path -from [get_ports {rst_n presetn}] -to [all_outputs]
  set_false_path -from [get_ports {rst_n presetn}] -to [all_registers -data_pins]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Cell links and credits (clk)
set link_in [get_ports {link*_valid link*_data[*] link*_first link*_last link*_bytes[*] link*_err link*_meta[*]}]
set_input_delay {*}$core -max 480 $link_in
set_input_delay {*}$core -min 0 $link_in
set_output_delay {*}$core -max 445 [get_ports link*_credit]
set_output_delay {*}$core -min 0 [get_ports link*_credit]

# MAC ports (clk)
set mac_out [get_ports {mac*_tdata[*] mac*_tkeep[*] mac*_tlast mac*_tvalid}]
set_output_delay {*}$core -max 355 $mac_out
set_output_delay {*}$core -min 0 $mac_out
set_input_delay {*}$core -max 400 [get_ports mac*_tready]
set_input_delay {*}$core -min 0 [get_ports mac*_tready]

# APB4 (pclk)
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Scan and test ports
# These carry no function in this mode. A zero delay gives each a clock, so
# that it keeps its hold check and the flow still buffers it.
set core_scan_in [get_ports {scan_en test_mode}]
set core_scan_out {}
for {set chain 0} {$chain < 51} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 0 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$apb -max 0 [get_ports {scan_in[51]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[51]}]
set_output_delay {*}$core -max 0 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$apb -max 0 [get_ports {scan_out[51]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[51]}]
# With scan_en low no flop takes its scan input and the scan outputs carry no
# function, but the partitions' timing views cannot see their own scan enable,
# so their scan pins would still be timed at the core clock. Scan data is
# therefore not timed for setup in this mode, and keeps its hold check.
set_false_path -setup -from [get_ports {scan_in[*]}]
# The same holds for the chains' last flops towards the scan outputs.
set_false_path -setup -to [get_ports {scan_out[*]}]

# Clock crossing
# clk and pclk are asynchronous, and every path between them passes the request
# and acknowledge handshake or a synchronizer. The held address and data settle
# long before the synchronized strobe samples them, so the wires are bounded to
# one core clock period rather than timed against an arbitrary phase.
# pclk to clk: request, held address and write data
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# pclk to clk: no hold check between unrelated edges
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# clk to pclk: acknowledge, held read data and the synchronized reset state
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# clk to pclk: no hold check between unrelated edges
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Asynchronous resets
# rst_n and presetn assert asynchronously and release through their own
# synchronizers, so they have no budget. Their wires to the synchronizers
# are bounded to one core clock period to keep assertion prompt.
# A zero input delay only gives each reset a clock to start from, so that no
# endpoint is left unconstrained, and the bound below replaces its budget.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
# every path of both resets, which reach only their synchronizers here
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Release is resampled by the synchronizers, so no hold check applies.
set_false_path -hold -from [get_ports {rst_n presetn}]
