// Port registers with the counter carry testbench, from the repository root
rtl/egr_clock_gate.sv
rtl/egr_port_regs.sv
tests/unit/counter_carry_tb.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
