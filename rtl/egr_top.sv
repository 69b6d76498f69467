// Egress pipe top: eight port partitions under the shared spine
//
// The top registers the cell links at the west edge, repeats the links to
// ports 4 to 7 once more, and distributes a registered reset to each
// partition through as many stages as its link. APB4 accesses cross from
// pclk on a level handshake and reach the partitions over the configuration
// bus.
module egr_top #(
  parameter int SCAN_CHAINS = 52
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // port 0
  input  logic                   link0_valid,
  input  logic [255:0]           link0_data,
  input  logic                   link0_first,
  input  logic                   link0_last,
  input  logic [4:0]             link0_bytes,
  input  logic                   link0_err,
  input  logic [22:0]            link0_meta,
  output logic                   link0_credit,
  output logic [255:0]           mac0_tdata,
  output logic [31:0]            mac0_tkeep,
  output logic                   mac0_tlast,
  output logic                   mac0_tvalid,
  input  logic                   mac0_tready,

  // port 1
  input  logic                   link1_valid,
  input  logic [255:0]           link1_data,
  input  logic                   link1_first,
  input  logic                   link1_last,
  input  logic [4:0]             link1_bytes,
  input  logic                   link1_err,
  input  logic [22:0]            link1_meta,
  output logic                   link1_credit,
  output logic [255:0]           mac1_tdata,
  output logic [31:0]            mac1_tkeep,
  output logic                   mac1_tlast,
  output logic                   mac1_tvalid,
  input  logic                   mac1_tready,

  // port 2
  input  logic                   link2_valid,
  input  logic [255:0]           link2_data,
  input  logic                   link2_first,
  input  logic                   link2_last,
  input  logic [4:0]             link2_bytes,
  input  logic                   link2_err,
  input  logic [22:0]            link2_meta,
  output logic                   link2_credit,
  output logic [255:0]           mac2_tdata,
  output logic [31:0]            mac2_tkeep,
  output logic                   mac2_tlast,
  output logic                   mac2_tvalid,
  input  logic                   mac2_tready,

  // port 3
  input  logic                   link3_valid,
  input  logic [255:0]           link3_data,
  input  logic                   link3_first,
  input  logic                   link3_last,
  input  logic [4:0]             link3_bytes,
  input  logic                   link3_err,
  input  logic [22:0]            link3_meta,
  output logic                   link3_credit,
  output logic [255:0]           mac3_tdata,
  output logic [31:0]            mac3_tkeep,
  output logic                   mac3_tlast,
  output logic                   mac3_tvalid,
  input  logic                   mac3_tready,

  // port 4
  input  logic                   link4_valid,
  input  logic [255:0]           link4_data,
  input  logic                   link4_first,
  input  logic                   link4_last,
  input  logic [4:0]             link4_bytes,
  input  logic                   link4_err,
  input  logic [22:0]            link4_meta,
  output logic                   link4_credit,
  output logic [255:0]           mac4_tdata,
  output logic [31:0]            mac4_tkeep,
  output logic                   mac4_tlast,
  output logic                   mac4_tvalid,
  input  logic                   mac4_tready,

  // port 5
  input  logic                   link5_valid,
  input  logic [255:0]           link5_data,
  input  logic                   link5_first,
  input  logic                   link5_last,
  input  logic [4:0]             link5_bytes,
  input  logic                   link5_err,
  input  logic [22:0]            link5_meta,
  output logic                   link5_credit,
  output logic [255:0]           mac5_tdata,
  output logic [31:0]            mac5_tkeep,
  output logic                   mac5_tlast,
  output logic                   mac5_tvalid,
  input  logic                   mac5_tready,

  // port 6
  input  logic                   link6_valid,
  input  logic [255:0]           link6_data,
  input  logic                   link6_first,
  input  logic                   link6_last,
  input  logic [4:0]             link6_bytes,
  input  logic                   link6_err,
  input  logic [22:0]            link6_meta,
  output logic                   link6_credit,
  output logic [255:0]           mac6_tdata,
  output logic [31:0]            mac6_tkeep,
  output logic                   mac6_tlast,
  output logic                   mac6_tvalid,
  input  logic                   mac6_tready,

  // port 7
  input  logic                   link7_valid,
  input  logic [255:0]           link7_data,
  input  logic                   link7_first,
  input  logic                   link7_last,
  input  logic [4:0]             link7_bytes,
  input  logic                   link7_err,
  input  logic [22:0]            link7_meta,
  output logic                   link7_credit,
  output logic [255:0]           mac7_tdata,
  output logic [31:0]            mac7_tkeep,
  output logic                   mac7_tlast,
  output logic                   mac7_tvalid,
  input  logic                   mac7_tready,

  // APB4 register interface
  input  logic [15:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  input  logic [2:0]             apb_pprot,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr
);

  localparam int PORTS = 8;
  localparam int PORT_CHAINS = 6;
  localparam int BEAT_BITS = 287;

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // Resets
  logic             core_rst_n;
  logic             handshake_rst_n;
  logic [PORTS-1:0] port_rst_n;
  logic             apb_rst_n;
  logic             core_ready;

  egr_reset_dist #(
    .PORTS               (PORTS),
    .FIRST_REPEATED_PORT (4)
  ) u_reset (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .handshake_rst_n (handshake_rst_n),
    .port_rst_n      (port_rst_n),
    .apb_rst_n       (apb_rst_n),
    .core_ready      (core_ready)
  );

  // APB slave on pclk
  logic        req;
  logic [15:2] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack_seen;
  logic [31:0] ack_rdata;

  egr_apb_slave u_apb (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .core_ready  (core_ready),
    .test_enable (test_enable),
    .paddr       (apb_paddr),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .pwdata      (apb_pwdata),
    .pstrb       (apb_pstrb),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .req         (req),
    .req_addr    (req_addr),
    .req_write   (req_write),
    .req_wdata   (req_wdata),
    .ack         (ack_seen),
    .ack_rdata   (ack_rdata)
  );

  // Crossing into clk
  logic        access_start;
  logic [15:2] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_busy;
  logic        access_done;
  logic [31:0] access_rdata;

  egr_apb_cross u_cross (
    .pclk        (pclk),
    .clk         (clk),
    .rst_n       (handshake_rst_n),
    .test_enable (test_enable),
    .req         (req),
    .req_addr    (req_addr),
    .req_write   (req_write),
    .req_wdata   (req_wdata),
    .ack_seen    (ack_seen),
    .ack_rdata   (ack_rdata),
    .start       (access_start),
    .addr        (access_addr),
    .write       (access_write),
    .wdata       (access_wdata),
    .busy        (access_busy),
    .done        (access_done),
    .rdata       (access_rdata)
  );

  // Register block and configuration bus
  logic [PORTS-1:0]       cfg_req;
  logic                   cfg_we;
  logic [7:0]             cfg_addr;
  logic [31:0]            cfg_wdata;
  logic [PORTS-1:0]       cfg_ack;
  logic [PORTS-1:0][31:0] cfg_rdata;
  logic [PORTS-1:0]       port_cfg_req;
  logic [PORTS-1:0]       port_cfg_we;
  logic [PORTS-1:0][7:0]  port_cfg_addr;
  logic [PORTS-1:0][31:0] port_cfg_wdata;
  logic [PORTS-1:0]       port_cfg_ack;
  logic [PORTS-1:0][31:0] port_cfg_rdata;

  egr_reg_block #(
    .PORTS (PORTS)
  ) u_regs (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .start       (access_start),
    .addr        (access_addr),
    .write       (access_write),
    .wdata       (access_wdata),
    .busy        (access_busy),
    .done        (access_done),
    .rdata       (access_rdata),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata)
  );

  // The outer partitions lie up to 470 um from the register block, so each
  // partition gets a register stage on its configuration bus in both directions.
  for (genvar p = 0; p < PORTS; p++) begin : g_cfg
    egr_cfg_stage u_stage (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .test_enable (test_enable),
      .in_req      (cfg_req[p]),
      .in_we       (cfg_we),
      .in_addr     (cfg_addr),
      .in_wdata    (cfg_wdata),
      .in_ack      (cfg_ack[p]),
      .in_rdata    (cfg_rdata[p]),
      .out_req     (port_cfg_req[p]),
      .out_we      (port_cfg_we[p]),
      .out_addr    (port_cfg_addr[p]),
      .out_wdata   (port_cfg_wdata[p]),
      .out_ack     (port_cfg_ack[p]),
      .out_rdata   (port_cfg_rdata[p])
    );
  end

  // Cell link ports as bundles: {meta, err, bytes, last, first, data}
  logic [PORTS-1:0]                link_valid;
  logic [PORTS-1:0][BEAT_BITS-1:0] link_beat;
  logic [PORTS-1:0]                link_credit;

  assign link_valid[0] = link0_valid;
  assign link_beat[0] = {link0_meta, link0_err, link0_bytes, link0_last, link0_first, link0_data};
  assign link0_credit = link_credit[0];

  assign link_valid[1] = link1_valid;
  assign link_beat[1] = {link1_meta, link1_err, link1_bytes, link1_last, link1_first, link1_data};
  assign link1_credit = link_credit[1];

  assign link_valid[2] = link2_valid;
  assign link_beat[2] = {link2_meta, link2_err, link2_bytes, link2_last, link2_first, link2_data};
  assign link2_credit = link_credit[2];

  assign link_valid[3] = link3_valid;
  assign link_beat[3] = {link3_meta, link3_err, link3_bytes, link3_last, link3_first, link3_data};
  assign link3_credit = link_credit[3];

  assign link_valid[4] = link4_valid;
  assign link_beat[4] = {link4_meta, link4_err, link4_bytes, link4_last, link4_first, link4_data};
  assign link4_credit = link_credit[4];

  assign link_valid[5] = link5_valid;
  assign link_beat[5] = {link5_meta, link5_err, link5_bytes, link5_last, link5_first, link5_data};
  assign link5_credit = link_credit[5];

  assign link_valid[6] = link6_valid;
  assign link_beat[6] = {link6_meta, link6_err, link6_bytes, link6_last, link6_first, link6_data};
  assign link6_credit = link_credit[6];

  assign link_valid[7] = link7_valid;
  assign link_beat[7] = {link7_meta, link7_err, link7_bytes, link7_last, link7_first, link7_data};
  assign link7_credit = link_credit[7];

  // West-edge link and credit registers
  logic [PORTS-1:0]                edge_valid;
  logic [PORTS-1:0][BEAT_BITS-1:0] edge_beat;
  logic [PORTS-1:0]                port_valid;
  logic [PORTS-1:0][BEAT_BITS-1:0] port_beat;
  logic [PORTS-1:0]                edge_credit;
  logic [PORTS-1:0]                port_credit;

  for (genvar p = 0; p < PORTS; p++) begin : g_link
    egr_link_edge #(
      .BEAT_BITS (BEAT_BITS)
    ) u_edge (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .test_enable (test_enable),
      .in_valid    (link_valid[p]),
      .in_beat     (link_beat[p]),
      .credit_out  (link_credit[p]),
      .out_valid   (edge_valid[p]),
      .out_beat    (edge_beat[p]),
      .credit_in   (edge_credit[p])
    );
  end

  // Repeaters on the links to ports 4 to 7
  for (genvar p = 0; p < PORTS; p++) begin : g_repeat
    if (p < 4) begin : g_direct
      assign port_valid[p] = edge_valid[p];
      assign port_beat[p] = edge_beat[p];
      assign edge_credit[p] = port_credit[p];
    end else begin : g_repeater
      egr_link_repeater #(
        .BEAT_BITS (BEAT_BITS)
      ) u_repeater (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (test_enable),
        .in_valid    (edge_valid[p]),
        .in_beat     (edge_beat[p]),
        .out_valid   (port_valid[p]),
        .out_beat    (port_beat[p]),
        .credit_in   (port_credit[p]),
        .credit_out  (edge_credit[p])
      );
    end
  end

  // Port partitions, west to east

  egr_port u_port0 (
    .clk         (clk),
    .rst_n       (port_rst_n[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:0]),
    .scan_out    (scan_out[5:0]),
    .link_valid  (port_valid[0]),
    .link_data   (port_beat[0][255:0]),
    .link_first  (port_beat[0][256]),
    .link_last   (port_beat[0][257]),
    .link_bytes  (port_beat[0][262:258]),
    .link_err    (port_beat[0][263]),
    .link_meta   (port_beat[0][286:264]),
    .link_credit (port_credit[0]),
    .mac_tdata   (mac0_tdata),
    .mac_tkeep   (mac0_tkeep),
    .mac_tlast   (mac0_tlast),
    .mac_tvalid  (mac0_tvalid),
    .mac_tready  (mac0_tready),
    .cfg_req     (port_cfg_req[0]),
    .cfg_we      (port_cfg_we[0]),
    .cfg_addr    (port_cfg_addr[0]),
    .cfg_wdata   (port_cfg_wdata[0]),
    .cfg_rdata   (port_cfg_rdata[0]),
    .cfg_ack     (port_cfg_ack[0])
  );

  egr_port u_port1 (
    .clk         (clk),
    .rst_n       (port_rst_n[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:6]),
    .scan_out    (scan_out[11:6]),
    .link_valid  (port_valid[1]),
    .link_data   (port_beat[1][255:0]),
    .link_first  (port_beat[1][256]),
    .link_last   (port_beat[1][257]),
    .link_bytes  (port_beat[1][262:258]),
    .link_err    (port_beat[1][263]),
    .link_meta   (port_beat[1][286:264]),
    .link_credit (port_credit[1]),
    .mac_tdata   (mac1_tdata),
    .mac_tkeep   (mac1_tkeep),
    .mac_tlast   (mac1_tlast),
    .mac_tvalid  (mac1_tvalid),
    .mac_tready  (mac1_tready),
    .cfg_req     (port_cfg_req[1]),
    .cfg_we      (port_cfg_we[1]),
    .cfg_addr    (port_cfg_addr[1]),
    .cfg_wdata   (port_cfg_wdata[1]),
    .cfg_rdata   (port_cfg_rdata[1]),
    .cfg_ack     (port_cfg_ack[1])
  );

  egr_port u_port2 (
    .clk         (clk),
    .rst_n       (port_rst_n[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[17:12]),
    .scan_out    (scan_out[17:12]),
    .link_valid  (port_valid[2]),
    .link_data   (port_beat[2][255:0]),
    .link_first  (port_beat[2][256]),
    .link_last   (port_beat[2][257]),
    .link_bytes  (port_beat[2][262:258]),
    .link_err    (port_beat[2][263]),
    .link_meta   (port_beat[2][286:264]),
    .link_credit (port_credit[2]),
    .mac_tdata   (mac2_tdata),
    .mac_tkeep   (mac2_tkeep),
    .mac_tlast   (mac2_tlast),
    .mac_tvalid  (mac2_tvalid),
    .mac_tready  (mac2_tready),
    .cfg_req     (port_cfg_req[2]),
    .cfg_we      (port_cfg_we[2]),
    .cfg_addr    (port_cfg_addr[2]),
    .cfg_wdata   (port_cfg_wdata[2]),
    .cfg_rdata   (port_cfg_rdata[2]),
    .cfg_ack     (port_cfg_ack[2])
  );

  egr_port u_port3 (
    .clk         (clk),
    .rst_n       (port_rst_n[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[23:18]),
    .scan_out    (scan_out[23:18]),
    .link_valid  (port_valid[3]),
    .link_data   (port_beat[3][255:0]),
    .link_first  (port_beat[3][256]),
    .link_last   (port_beat[3][257]),
    .link_bytes  (port_beat[3][262:258]),
    .link_err    (port_beat[3][263]),
    .link_meta   (port_beat[3][286:264]),
    .link_credit (port_credit[3]),
    .mac_tdata   (mac3_tdata),
    .mac_tkeep   (mac3_tkeep),
    .mac_tlast   (mac3_tlast),
    .mac_tvalid  (mac3_tvalid),
    .mac_tready  (mac3_tready),
    .cfg_req     (port_cfg_req[3]),
    .cfg_we      (port_cfg_we[3]),
    .cfg_addr    (port_cfg_addr[3]),
    .cfg_wdata   (port_cfg_wdata[3]),
    .cfg_rdata   (port_cfg_rdata[3]),
    .cfg_ack     (port_cfg_ack[3])
  );

  egr_port u_port4 (
    .clk         (clk),
    .rst_n       (port_rst_n[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[29:24]),
    .scan_out    (scan_out[29:24]),
    .link_valid  (port_valid[4]),
    .link_data   (port_beat[4][255:0]),
    .link_first  (port_beat[4][256]),
    .link_last   (port_beat[4][257]),
    .link_bytes  (port_beat[4][262:258]),
    .link_err    (port_beat[4][263]),
    .link_meta   (port_beat[4][286:264]),
    .link_credit (port_credit[4]),
    .mac_tdata   (mac4_tdata),
    .mac_tkeep   (mac4_tkeep),
    .mac_tlast   (mac4_tlast),
    .mac_tvalid  (mac4_tvalid),
    .mac_tready  (mac4_tready),
    .cfg_req     (port_cfg_req[4]),
    .cfg_we      (port_cfg_we[4]),
    .cfg_addr    (port_cfg_addr[4]),
    .cfg_wdata   (port_cfg_wdata[4]),
    .cfg_rdata   (port_cfg_rdata[4]),
    .cfg_ack     (port_cfg_ack[4])
  );

  egr_port u_port5 (
    .clk         (clk),
    .rst_n       (port_rst_n[5]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[35:30]),
    .scan_out    (scan_out[35:30]),
    .link_valid  (port_valid[5]),
    .link_data   (port_beat[5][255:0]),
    .link_first  (port_beat[5][256]),
    .link_last   (port_beat[5][257]),
    .link_bytes  (port_beat[5][262:258]),
    .link_err    (port_beat[5][263]),
    .link_meta   (port_beat[5][286:264]),
    .link_credit (port_credit[5]),
    .mac_tdata   (mac5_tdata),
    .mac_tkeep   (mac5_tkeep),
    .mac_tlast   (mac5_tlast),
    .mac_tvalid  (mac5_tvalid),
    .mac_tready  (mac5_tready),
    .cfg_req     (port_cfg_req[5]),
    .cfg_we      (port_cfg_we[5]),
    .cfg_addr    (port_cfg_addr[5]),
    .cfg_wdata   (port_cfg_wdata[5]),
    .cfg_rdata   (port_cfg_rdata[5]),
    .cfg_ack     (port_cfg_ack[5])
  );

  egr_port u_port6 (
    .clk         (clk),
    .rst_n       (port_rst_n[6]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[41:36]),
    .scan_out    (scan_out[41:36]),
    .link_valid  (port_valid[6]),
    .link_data   (port_beat[6][255:0]),
    .link_first  (port_beat[6][256]),
    .link_last   (port_beat[6][257]),
    .link_bytes  (port_beat[6][262:258]),
    .link_err    (port_beat[6][263]),
    .link_meta   (port_beat[6][286:264]),
    .link_credit (port_credit[6]),
    .mac_tdata   (mac6_tdata),
    .mac_tkeep   (mac6_tkeep),
    .mac_tlast   (mac6_tlast),
    .mac_tvalid  (mac6_tvalid),
    .mac_tready  (mac6_tready),
    .cfg_req     (port_cfg_req[6]),
    .cfg_we      (port_cfg_we[6]),
    .cfg_addr    (port_cfg_addr[6]),
    .cfg_wdata   (port_cfg_wdata[6]),
    .cfg_rdata   (port_cfg_rdata[6]),
    .cfg_ack     (port_cfg_ack[6])
  );

  egr_port u_port7 (
    .clk         (clk),
    .rst_n       (port_rst_n[7]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[47:42]),
    .scan_out    (scan_out[47:42]),
    .link_valid  (port_valid[7]),
    .link_data   (port_beat[7][255:0]),
    .link_first  (port_beat[7][256]),
    .link_last   (port_beat[7][257]),
    .link_bytes  (port_beat[7][262:258]),
    .link_err    (port_beat[7][263]),
    .link_meta   (port_beat[7][286:264]),
    .link_credit (port_credit[7]),
    .mac_tdata   (mac7_tdata),
    .mac_tkeep   (mac7_tkeep),
    .mac_tlast   (mac7_tlast),
    .mac_tvalid  (mac7_tvalid),
    .mac_tready  (mac7_tready),
    .cfg_req     (port_cfg_req[7]),
    .cfg_we      (port_cfg_we[7]),
    .cfg_addr    (port_cfg_addr[7]),
    .cfg_wdata   (port_cfg_wdata[7]),
    .cfg_rdata   (port_cfg_rdata[7]),
    .cfg_ack     (port_cfg_ack[7])
  );

  // The top's own chains (48 to 51) are stitched in the layout.
  assign scan_out[SCAN_CHAINS-1:PORTS*PORT_CHAINS] = '0;

endmodule
