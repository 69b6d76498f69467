rtl/egr_clock_gate.sv
rtl/egr_sram.sv
rtl/egr_prefetch_fifo.sv
rtl/egr_link_rx.sv
rtl/egr_bufmgr.sv
rtl/egr_cellbuf.sv
rtl/egr_reader.sv
tb/models/fakeram_256x128.sv
tests/unit/storage_tb.sv
