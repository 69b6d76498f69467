{
  "top": "egr_top",
  "files": [
    "rtl/egr_crc_pkg.sv",
    "rtl/egr_clock_gate.sv",
    "rtl/egr_sram.sv",
    "rtl/egr_prefetch_fifo.sv",
    "rtl/egr_link_rx.sv",
    "rtl/egr_bufmgr.sv",
    "rtl/egr_cellbuf.sv",
    "rtl/egr_reader.sv",
    "rtl/egr_stomp_mask.sv",
    "rtl/egr_rewrite.sv",
    "rtl/egr_fcs.sv",
    "rtl/egr_beat_fifo.sv",
    "rtl/egr_mac_tx.sv",
    "rtl/egr_port_regs.sv",
    "rtl/egr_port.sv",
    "rtl/egr_sync.sv",
    "rtl/egr_reset_sync.sv",
    "rtl/egr_reset_dist.sv",
    "rtl/egr_apb_slave.sv",
    "rtl/egr_apb_cross.sv",
    "rtl/egr_reg_block.sv",
    "rtl/egr_link_edge.sv",
    "rtl/egr_link_repeater.sv",
    "rtl/egr_cfg_stage.sv",
    "rtl/egr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "egr_tb",
    "files": [
      "tb/egr_ref_model.sv",
      "tb/egr_bench_pkg.sv",
      "tb/egr_tm_model.sv",
      "tb/egr_mac_model.sv",
      "tb/egr_apb_master.sv",
      "tb/egr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=frames",
      "+test=ready_patterns",
      "+test=late_cells",
      "+test=long_frame",
      "+test=registers",
      "+test=live_config",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_sweep",
      "+test=workload",
      "+test=latency",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/egr_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "egr_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/egr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
