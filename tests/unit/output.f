// Output side of the port partition with its unit testbench, from the repository root
rtl/egr_crc_pkg.sv
rtl/egr_clock_gate.sv
rtl/egr_stomp_mask.sv
rtl/egr_rewrite.sv
rtl/egr_fcs.sv
rtl/egr_beat_fifo.sv
rtl/egr_mac_tx.sv
tests/unit/output_tb.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
