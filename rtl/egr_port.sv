// Port partition: one cell link in, one MAC port out, and the port registers
module egr_port #(
  parameter int BEAT_FIFO_DEPTH = 3,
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

  // Partition reset, registered once at the edge and shared by every unit
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // Link receiver
  logic         free_valid;
  logic [5:0]   free_cell;
  logic         alloc;
  logic         alloc_first;
  logic [22:0]  alloc_meta;
  logic         tail_push;
  logic [8:0]   tail_position;
  logic [4:0]   tail_bytes;
  logic         tail_err;
  logic [1:0]   header_landed;
  logic         write_busy;
  logic [1:0]   written_beats;
  logic         wr_en0;
  logic         wr_en1;
  logic [7:0]   wr_addr0;
  logic [7:0]   wr_addr1;
  logic [255:0] wr_data0;
  logic [255:0] wr_data1;

  egr_link_rx u_link_rx (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .test_enable   (test_enable),
    .link_valid    (link_valid),
    .link_data     (link_data),
    .link_first    (link_first),
    .link_last     (link_last),
    .link_bytes    (link_bytes),
    .link_err      (link_err),
    .link_meta     (link_meta),
    .free_valid    (free_valid),
    .free_cell     (free_cell),
    .alloc         (alloc),
    .alloc_first   (alloc_first),
    .alloc_meta    (alloc_meta),
    .tail_push     (tail_push),
    .tail_position (tail_position),
    .tail_bytes    (tail_bytes),
    .tail_err      (tail_err),
    .header_landed (header_landed),
    .write_busy    (write_busy),
    .written_beats (written_beats),
    .wr_en0        (wr_en0),
    .wr_en1        (wr_en1),
    .wr_addr0      (wr_addr0),
    .wr_addr1      (wr_addr1),
    .wr_data0      (wr_data0),
    .wr_data1      (wr_data1)
  );

  // Buffer manager
  logic          frame_start;
  logic          tail_pop;
  logic          free0_valid;
  logic [5:0]    free0_cell;
  logic          free1_valid;
  logic [5:0]    free1_cell;
  logic [5:0]    last_alloc;
  logic [383:0]  next_table;
  logic [1471:0] meta_table;
  logic          frame_ready;
  logic          tail0_valid;
  logic [8:0]    tail0_position;
  logic [4:0]    tail0_bytes;
  logic          tail0_err;
  logic          tail1_valid;
  logic [8:0]    tail1_position;
  logic [4:0]    tail1_bytes;
  logic          tail1_err;

  egr_bufmgr u_bufmgr (
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .test_enable    (test_enable),
    .alloc          (alloc),
    .alloc_first    (alloc_first),
    .alloc_meta     (alloc_meta),
    .tail_push      (tail_push),
    .tail_position  (tail_position),
    .tail_bytes     (tail_bytes),
    .tail_err       (tail_err),
    .header_landed  (header_landed),
    .free_valid     (free_valid),
    .free_cell      (free_cell),
    .frame_start    (frame_start),
    .tail_pop       (tail_pop),
    .free0_valid    (free0_valid),
    .free0_cell     (free0_cell),
    .free1_valid    (free1_valid),
    .free1_cell     (free1_cell),
    .last_alloc     (last_alloc),
    .next_table     (next_table),
    .meta_table     (meta_table),
    .frame_ready    (frame_ready),
    .tail0_valid    (tail0_valid),
    .tail0_position (tail0_position),
    .tail0_bytes    (tail0_bytes),
    .tail0_err      (tail0_err),
    .tail1_valid    (tail1_valid),
    .tail1_position (tail1_position),
    .tail1_bytes    (tail1_bytes),
    .tail1_err      (tail1_err),
    .link_credit    (link_credit)
  );

  // Cell buffer
  logic         rd_en0;
  logic         rd_en1;
  logic [7:0]   rd_addr0;
  logic [7:0]   rd_addr1;
  logic [255:0] rd_data0;
  logic [255:0] rd_data1;

  egr_cellbuf u_cellbuf (
    .clk      (clk),
    .wr_en0   (wr_en0),
    .wr_en1   (wr_en1),
    .wr_addr0 (wr_addr0),
    .wr_addr1 (wr_addr1),
    .wr_data0 (wr_data0),
    .wr_data1 (wr_data1),
    .rd_en0   (rd_en0),
    .rd_en1   (rd_en1),
    .rd_addr0 (rd_addr0),
    .rd_addr1 (rd_addr1),
    .rd_data0 (rd_data0),
    .rd_data1 (rd_data1)
  );

  // Reader
  logic         rd_valid;
  logic [255:0] rd_data;
  logic         rd_first;
  logic         rd_last;
  logic [4:0]   rd_bytes;
  logic         rd_err;
  logic [22:0]  rd_meta;
  logic         rd_ready;

  egr_reader u_reader (
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .test_enable    (test_enable),
    .write_busy     (write_busy),
    .written_beats  (written_beats),
    .alloc          (alloc),
    .alloc_cell     (free_cell),
    .last_alloc     (last_alloc),
    .next_table     (next_table),
    .meta_table     (meta_table),
    .frame_ready    (frame_ready),
    .tail0_valid    (tail0_valid),
    .tail0_position (tail0_position),
    .tail0_bytes    (tail0_bytes),
    .tail0_err      (tail0_err),
    .tail1_valid    (tail1_valid),
    .tail1_position (tail1_position),
    .tail1_bytes    (tail1_bytes),
    .tail1_err      (tail1_err),
    .frame_start    (frame_start),
    .tail_pop       (tail_pop),
    .free0_valid    (free0_valid),
    .free0_cell     (free0_cell),
    .free1_valid    (free1_valid),
    .free1_cell     (free1_cell),
    .rd_en0         (rd_en0),
    .rd_en1         (rd_en1),
    .rd_addr0       (rd_addr0),
    .rd_addr1       (rd_addr1),
    .rd_data0       (rd_data0),
    .rd_data1       (rd_data1),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_first       (rd_first),
    .rd_last        (rd_last),
    .rd_bytes       (rd_bytes),
    .rd_err         (rd_err),
    .rd_meta        (rd_meta),
    .rd_ready       (rd_ready)
  );

  // Port registers
  logic              cfg_addr_en;
  logic              cfg_ttl_en;
  logic [47:0]       cfg_sa;
  logic [15:0][47:0] cfg_da;
  logic              ev_good;
  logic [13:0]       ev_good_bytes;
  logic              ev_underrun;
  logic              ev_error;

  egr_port_regs u_port_regs (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .test_enable   (test_enable),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .cfg_ack       (cfg_ack),
    .ev_good       (ev_good),
    .ev_good_bytes (ev_good_bytes),
    .ev_underrun   (ev_underrun),
    .ev_error      (ev_error),
    .cfg_addr_en   (cfg_addr_en),
    .cfg_ttl_en    (cfg_ttl_en),
    .cfg_sa        (cfg_sa),
    .cfg_da        (cfg_da)
  );

  // Rewrite
  logic         rw_valid;
  logic [255:0] rw_data;
  logic [5:0]   rw_count;
  logic [4:0]   rw_align;
  logic         rw_absorb;
  logic         rw_first;
  logic         rw_last;
  logic         rw_err;
  logic [31:0]  rw_dterm;
  logic [7:0]   rw_delta_ttl;
  logic [15:0]  rw_delta_sum;
  logic         rw_delta_tagged;
  logic         rw_ready;

  egr_rewrite u_rewrite (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .test_enable     (test_enable),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_first        (rd_first),
    .rd_last         (rd_last),
    .rd_bytes        (rd_bytes),
    .rd_err          (rd_err),
    .rd_meta         (rd_meta),
    .rd_ready        (rd_ready),
    .cfg_addr_en     (cfg_addr_en),
    .cfg_ttl_en      (cfg_ttl_en),
    .cfg_sa          (cfg_sa),
    .cfg_da          (cfg_da),
    .rw_valid        (rw_valid),
    .rw_data         (rw_data),
    .rw_count        (rw_count),
    .rw_align        (rw_align),
    .rw_absorb       (rw_absorb),
    .rw_first        (rw_first),
    .rw_last         (rw_last),
    .rw_err          (rw_err),
    .rw_dterm        (rw_dterm),
    .rw_delta_ttl    (rw_delta_ttl),
    .rw_delta_sum    (rw_delta_sum),
    .rw_delta_tagged (rw_delta_tagged),
    .rw_ready        (rw_ready)
  );

  // FCS
  logic         fc_valid;
  logic [255:0] fc_data;
  logic [5:0]   fc_count;
  logic         fc_last;
  logic         fc_err;
  logic [31:0]  fc_fcs;
  logic         fc_stall;

  egr_fcs u_fcs (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .test_enable     (test_enable),
    .rw_valid        (rw_valid),
    .rw_data         (rw_data),
    .rw_count        (rw_count),
    .rw_align        (rw_align),
    .rw_absorb       (rw_absorb),
    .rw_first        (rw_first),
    .rw_last         (rw_last),
    .rw_err          (rw_err),
    .rw_dterm        (rw_dterm),
    .rw_delta_ttl    (rw_delta_ttl),
    .rw_delta_sum    (rw_delta_sum),
    .rw_delta_tagged (rw_delta_tagged),
    .rw_ready        (rw_ready),
    .fc_valid        (fc_valid),
    .fc_data         (fc_data),
    .fc_count        (fc_count),
    .fc_last         (fc_last),
    .fc_err          (fc_err),
    .fc_fcs          (fc_fcs),
    .fc_stall        (fc_stall)
  );

  // Beat FIFO
  logic         head_valid;
  logic [255:0] head_data;
  logic [5:0]   head_count;
  logic         head_last;
  logic         head_err;
  logic [31:0]  head_fcs;
  logic         head_pop;

  egr_beat_fifo #(
    .DEPTH (BEAT_FIFO_DEPTH)
  ) u_beat_fifo (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .test_enable (test_enable),
    .in_valid    (fc_valid),
    .in_data     (fc_data),
    .in_count    (fc_count),
    .in_last     (fc_last),
    .in_err      (fc_err),
    .in_fcs      (fc_fcs),
    .in_stall    (fc_stall),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_count  (head_count),
    .head_last   (head_last),
    .head_err    (head_err),
    .head_fcs    (head_fcs),
    .head_pop    (head_pop)
  );

  // MAC transmitter
  egr_mac_tx u_mac_tx (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .test_enable   (test_enable),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_count    (head_count),
    .head_last     (head_last),
    .head_err      (head_err),
    .head_fcs      (head_fcs),
    .head_pop      (head_pop),
    .mac_tdata     (mac_tdata),
    .mac_tkeep     (mac_tkeep),
    .mac_tlast     (mac_tlast),
    .mac_tvalid    (mac_tvalid),
    .mac_tready    (mac_tready),
    .ev_good       (ev_good),
    .ev_good_bytes (ev_good_bytes),
    .ev_underrun   (ev_underrun),
    .ev_error      (ev_error)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

endmodule
