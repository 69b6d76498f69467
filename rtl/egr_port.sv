module egr_port #(
  parameter int BEAT_FIFO_DEPTH = 4,
  parameter int SCAN_CHAINS = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // cell link from the traffic manager
  input  logic                   link_valid,
  input  logic [255:0]           link_data,
  input  logic                   link_first,
  input  logic                   link_last,
  input  logic [4:0]             link_bytes,
  input  logic                   link_err,
  input  logic [22:0]            link_meta,
  output logic                   link_credit,

  // AXI4-Stream to the MAC
  output logic [255:0]           mac_tdata,
  output logic [31:0]            mac_tkeep,
  output logic                   mac_tlast,
  output logic                   mac_tvalid,
  input  logic                   mac_tready,

  // configuration bus from the top
  input  logic                   cfg_req,
  input  logic                   cfg_we,
  input  logic [7:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic [31:0]            cfg_rdata,
  output logic                   cfg_ack
);

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

endmodule
