// Link receiver of a port partition.
// We register the cell link at the north edge and accept beats only from a link_first on, so a
// frame cut by a reset is dropped whole. Each accepted beat gets its stream position (bank =
// parity), its cell and its beat index. A beat waits one cycle in the hold register and is then
// written together with the next link beat, or alone when the link is idle in that cycle.
module egr_link_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // cell link pins
  input  logic         link_valid,
  input  logic [255:0] link_data,
  input  logic         link_first,
  input  logic         link_last,
  input  logic [4:0]   link_bytes,
  input  logic         link_err,
  input  logic [22:0]  link_meta,

  // free list head
  input  logic         free_valid,
  input  logic [5:0]   free_cell,

  // events for the buffer manager
  output logic         alloc,
  output logic         alloc_first,
  output logic [22:0]  alloc_meta,
  output logic         tail_push,
  output logic [8:0]   tail_position,
  output logic [4:0]   tail_bytes,
  output logic         tail_err,
  output logic [1:0]   header_landed,

  // writes to the cell buffer
  output logic         write_busy,
  output logic [1:0]   written_beats,
  output logic         wr_en0,
  output logic         wr_en1,
  output logic [7:0]   wr_addr0,
  output logic [7:0]   wr_addr1,
  output logic [255:0] wr_data0,
  output logic [255:0] wr_data1
);

  // Partition link register
  logic         r_valid;
  logic [255:0] r_data;
  logic         r_first;
  logic         r_last;
  logic [4:0]   r_bytes;
  logic         r_err;
  logic [22:0]  r_meta;
  logic         link_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      r_valid <= 1'b0;
    else
      r_valid <= link_valid;
  end

  egr_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (link_valid),
    .test_enable (test_enable),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    r_data  <= link_data;
    r_first <= link_first;
    r_last  <= link_last;
    r_bytes <= link_bytes;
    r_err   <= link_err;
    r_meta  <= link_meta;
  end

  // Beat tracking
  logic       in_frame;
  logic       in_header;
  logic [2:0] beat_next;
  logic [5:0] cell_q;
  logic [8:0] position;
  logic       cell_start;
  logic       want;
  logic       accept;
  logic [2:0] beat_index;
  logic [5:0] beat_cell;
  logic       header;
  logic       header_end;
  logic [7:0] r_addr;

  assign cell_start = r_first | (beat_next == 3'd0);
  assign want       = r_valid & (in_frame | r_first);
  assign accept     = want & (free_valid | ~cell_start);
  assign beat_index = r_first ? 3'd0 : beat_next;
  assign beat_cell  = cell_start ? free_cell : cell_q;
  assign header     = r_first | (in_header & ~cell_start);

  // Frame start condition
  // The write of this beat queues the frame. The start threshold of revision B changes only
  // this term, to the end of the second cell or of a header cell that is the tail.
  assign header_end = header & (r_last | (beat_index == 3'd7));
  assign r_addr     = {beat_cell, beat_index[2:1]};

  // A cell start without a free cell breaks the credit protocol. We drop that beat alone and go
  // on with the frame, because dropping the rest would leave stored beats with no frame end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame  <= 1'b0;
      in_header <= 1'b0;
      beat_next <= 3'd0;
      cell_q    <= 6'd0;
      position  <= 9'd0;
    end else if (accept) begin
      in_frame  <= ~r_last;
      in_header <= header;
      beat_next <= beat_index + 3'd1;
      cell_q    <= beat_cell;
      position  <= position + 9'd1;
    end
  end

  assign alloc         = accept & cell_start;
  assign alloc_first   = r_first;
  assign alloc_meta    = r_meta;
  assign tail_push     = accept & r_last;
  assign tail_position = position;
  assign tail_bytes    = r_bytes;
  assign tail_err      = r_err;

  // Hold register
  logic         hold_valid;
  logic         hold_bank;
  logic [7:0]   hold_addr;
  logic         hold_header_end;
  logic [255:0] hold_data;
  logic         hold_load;
  logic         pair;
  logic         hold_clk;

  assign hold_load = ~hold_valid & accept;
  assign pair      = hold_valid & accept;

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_valid <= 1'b0;
    else
      hold_valid <= hold_load;
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_bank       <= position[0];
      hold_addr       <= r_addr;
      hold_header_end <= header_end;
    end
  end

  egr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk)
    hold_data <= r_data;

  // Bank writes
  assign write_busy    = hold_valid;
  assign written_beats = {pair, hold_valid & ~accept};
  assign header_landed = {1'b0, hold_valid & hold_header_end} + {1'b0, pair & header_end};

  assign wr_en0   = hold_valid & (~hold_bank | accept);
  assign wr_en1   = hold_valid & (hold_bank | accept);
  assign wr_addr0 = hold_bank ? r_addr : hold_addr;
  assign wr_addr1 = hold_bank ? hold_addr : r_addr;
  assign wr_data0 = hold_bank ? r_data : hold_data;
  assign wr_data1 = hold_bank ? hold_data : r_data;

endmodule
