# egr_port functional mode (ps, fF)

# clock
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has one typical view for every corner, so its arcs take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Scan is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset and clock-gate test bypasses are off in the functional mode.
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads. The timing views are written without the drivers
# (egr_port_views.sdc), since the model writer counts the clock port's driver
# into every arc.
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Pin budgets against the partition's mean clock arrival, derived from the
# block-edge budgets and the top's own paths in the plan's partition budgets.

# cell link and credit
set link_inputs [get_ports {link_valid link_data[*] link_first link_last link_bytes[*] link_err link_meta[*]}]
set_input_delay {*}$outside -max 330 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 300 [get_ports link_credit]
set_output_delay {*}$outside -min 0 [get_ports link_credit]

# MAC transmit
set mac_outputs [get_ports {mac_tdata[*] mac_tkeep[*] mac_tlast mac_tvalid}]
set_output_delay {*}$outside -max 410 $mac_outputs
set_output_delay {*}$outside -min 0 $mac_outputs
# mac_tready's budget counts the measured skew between the levels: the
# partition's registers clock up to about 45 ps before the top's mean at SS
# and up to about 60 ps after it at FF, so its hold is kept here, inside the
# partition, where its shortest paths are (plan, partition pin budgets).
set_input_delay {*}$outside -max 500 [get_ports mac_tready]
set_input_delay {*}$outside -min -60 [get_ports mac_tready]

# configuration bus
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_rdata[*] cfg_ack}]
set_input_delay {*}$outside -max 330 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 300 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# reset and test
set test_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 330 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
