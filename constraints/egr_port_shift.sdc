# egr_port scan shift mode (ps, fF)

# clock
create_clock -name clk -period 10000 [get_ports clk]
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

# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Clock gates pass the clock and resets come straight from their pins while shifting.
set_case_analysis 1 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The top gives its own scan ports 40% of the period each way and spends up to
# 300 ps more on its wires to the partition, so every partition port gets 4300 ps.
set_input_delay {*}$outside -max 4300 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4300 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
