// Reader of a port partition.
// We walk the stored beats in link order, one read of up to two consecutive beats a cycle,
// using the link list for the cell of each beat and the tail queue for frame ends. A read
// covers only written beats, and a frame's first beat waits until its header cell has landed.
// The SRAM data register and its skid form a two-pair queue, and a read is issued whenever an
// entry will be free when its data returns.
module egr_reader (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,

  // write side
  input  logic           write_busy,
  input  logic [1:0]     written_beats,
  input  logic           alloc,
  input  logic [5:0]     alloc_cell,

  // buffer manager state
  input  logic [5:0]     last_alloc,
  input  logic [383:0]   next_table,
  input  logic [1471:0]  meta_table,
  input  logic           frame_ready,
  input  logic           tail0_valid,
  input  logic [8:0]     tail0_position,
  input  logic [4:0]     tail0_bytes,
  input  logic           tail0_err,
  input  logic           tail1_valid,
  input  logic [8:0]     tail1_position,
  input  logic [4:0]     tail1_bytes,
  input  logic           tail1_err,

  // buffer manager updates
  output logic           frame_start,
  output logic           tail_pop,
  output logic           free0_valid,
  output logic [5:0]     free0_cell,
  output logic           free1_valid,
  output logic [5:0]     free1_cell,

  // cell buffer reads
  output logic           rd_en0,
  output logic           rd_en1,
  output logic [7:0]     rd_addr0,
  output logic [7:0]     rd_addr1,
  input  logic [255:0]   rd_data0,
  input  logic [255:0]   rd_data1,

  // reader stream
  output logic           rd_valid,
  output logic [255:0]   rd_data,
  output logic           rd_first,
  output logic           rd_last,
  output logic [4:0]     rd_bytes,
  output logic           rd_err,
  output logic [22:0]    rd_meta,
  input  logic           rd_ready
);

  // Position of the next beat (P)
  // With exhausted set, P is beat 0 of the cell after cur, held in nxt once it is known.
  logic [5:0] cur;
  logic [5:0] nxt;
  logic       nxt_valid;
  logic [2:0] beat;
  logic       exhausted;
  logic       at_first;
  logic [8:0] position;
  logic [8:0] position1;
  logic [9:0] avail;

  // Beats P and Q = P + 1
  logic [5:0] p_cell;
  logic [2:0] p_beat;
  logic       p_last;
  logic       p_cell_end;
  logic [5:0] q_cell;
  logic [2:0] q_beat;
  logic       q_last;
  logic       q_cell_end;
  logic       q_uses_nxt;
  logic       q_skips;
  logic [5:0] nxt2;
  logic       nxt2_ok;

  assign p_cell     = exhausted ? nxt : cur;
  assign p_beat     = exhausted ? 3'd0 : beat;
  assign p_last     = tail0_valid & (tail0_position == position);
  assign p_cell_end = p_last | (p_beat == 3'd7);
  assign q_uses_nxt = exhausted | p_cell_end;
  assign q_skips    = exhausted & p_cell_end;
  assign q_cell     = q_skips ? nxt2 : q_uses_nxt ? nxt : cur;
  assign q_beat     = p_cell_end ? 3'd0 : p_beat + 3'd1;
  assign q_last     = p_last ? tail1_valid & (tail1_position == position1)
                             : tail0_valid & (tail0_position == position1);
  assign q_cell_end = q_last | (q_beat == 3'd7);

  // Frame start decision
  // A queued frame starts at once. Its start condition is set where the frame is queued.
  logic frame_go;

  assign frame_go = frame_ready;

  // Read decision
  // A pair never holds two frame starts or two frame ends.
  logic single_ok;
  logic pair_ok;
  logic room;
  logic issue;
  logic issue_pair;
  logic [1:0] queue_count;
  logic       in_flight;
  logic       pop;

  assign single_ok = (avail != 10'd0)
                   & (~at_first | frame_go)
                   & (~exhausted | nxt_valid);
  assign pair_ok   = (avail[9:1] != 9'd0)
                   & (~at_first | frame_go)
                   & (~p_last | frame_go)
                   & (~q_uses_nxt | nxt_valid)
                   & (~q_skips | nxt2_ok)
                   & ~(at_first & p_last)
                   & ~(p_last & q_last);

  // rd_ready comes late in the cycle, so it enters only through pop, and the pair choice, made
  // from registers, never waits for it.
  logic room_free;
  logic room_at_pop;
  logic ready_to_issue;

  assign room_free      = {1'b0, queue_count} + {2'b00, in_flight} <= 3'd1;
  assign room_at_pop    = {1'b0, queue_count} + {2'b00, in_flight} == 3'd2;
  assign ready_to_issue = ~write_busy & single_ok;
  assign room           = room_free | (room_at_pop & pop);
  assign issue          = ready_to_issue & room;
  assign issue_pair     = issue & pair_ok;

  // Bank of P is its stream parity
  logic [7:0] p_addr;
  logic [7:0] q_addr;

  assign p_addr   = {p_cell, p_beat[2:1]};
  assign q_addr   = {q_cell, q_beat[2:1]};
  assign rd_en0   = position[0] ? issue_pair : issue;
  assign rd_en1   = position[0] ? issue : issue_pair;
  assign rd_addr0 = position[0] ? q_addr : p_addr;
  assign rd_addr1 = position[0] ? p_addr : q_addr;

  // Buffer manager updates
  assign frame_start = issue & (at_first | (pair_ok & p_last));
  assign tail_pop    = issue & (p_last | (pair_ok & q_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free0_valid <= 1'b0;
      free1_valid <= 1'b0;
    end else begin
      free0_valid <= issue & p_cell_end;
      free1_valid <= issue & pair_ok & q_cell_end;
    end
  end

  always_ff @(posedge clk) begin
    free0_cell <= p_cell;
    free1_cell <= q_cell;
  end

  // Position update
  logic [5:0] end_cell;
  logic [2:0] end_beat;
  logic       end_cell_end;
  logic       end_last;
  logic       move_on;
  logic       skip_on;

  assign end_cell     = pair_ok ? q_cell : p_cell;
  assign end_beat     = pair_ok ? q_beat : p_beat;
  assign end_cell_end = pair_ok ? q_cell_end : p_cell_end;
  assign end_last     = pair_ok ? q_last : p_last;
  assign skip_on      = issue & pair_ok & q_skips;
  assign move_on      = issue & (pair_ok ? q_uses_nxt & ~q_skips : exhausted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur       <= 6'd0;
      beat      <= 3'd0;
      exhausted <= 1'b1;
      at_first  <= 1'b1;
      position  <= 9'd0;
      position1 <= 9'd1;
    end else if (issue) begin
      cur       <= end_cell;
      beat      <= end_beat + 3'd1;
      exhausted <= end_cell_end;
      at_first  <= end_last;
      position  <= pair_ok ? position + 9'd2 : position + 9'd1;
      position1 <= pair_ok ? position1 + 9'd2 : position1 + 9'd1;
    end
  end

  // Cells after cur
  // nxt and nxt2 are the next two cells in link order. The successor of a cell is in the link
  // list once a later cell has been allocated, else it is the cell allocated in this cycle. A
  // move shifts the chain and looks up the cell after nxt2 from registers only. We never look
  // up the successor of a cell the reader has passed, because a freed cell can be allocated
  // again and relinked.
  logic       nxt_linked;
  logic       nxt2_linked;
  logic [5:0] nxt_lookup;
  logic [5:0] nxt2_lookup;

  assign nxt_linked  = nxt != last_alloc;
  assign nxt2_linked = nxt2 != last_alloc;
  assign nxt_lookup  = next_table[nxt*6 +: 6];
  assign nxt2_lookup = next_table[nxt2*6 +: 6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nxt_valid <= 1'b0;
      nxt2_ok   <= 1'b0;
    end else if (move_on) begin
      nxt_valid <= nxt2_ok | nxt_linked | alloc;
      nxt2_ok   <= nxt2_ok & (nxt2_linked | alloc);
    end else if (skip_on) begin
      nxt_valid <= nxt2_linked | alloc;
      nxt2_ok   <= 1'b0;
    end else begin
      nxt_valid <= nxt_valid | alloc;
      nxt2_ok   <= nxt2_ok | (nxt_valid & (nxt_linked | alloc));
    end
  end

  always_ff @(posedge clk) begin
    if (move_on) begin
      nxt  <= nxt2_ok ? nxt2 : nxt_linked ? nxt_lookup : alloc_cell;
      nxt2 <= nxt2_linked ? nxt2_lookup : alloc_cell;
    end else if (skip_on) begin
      nxt  <= nxt2_linked ? nxt2_lookup : alloc_cell;
    end else begin
      if (~nxt_valid)
        nxt <= alloc_cell;
      if (~nxt2_ok)
        nxt2 <= nxt_linked ? nxt_lookup : alloc_cell;
    end
  end

  // Written beats not yet read
  // Both the writes and the reads of a cycle arrive late, the reads later, so every sum is
  // prepared and the read count selects last.
  logic [9:0] avail_sum [5];
  logic [9:0] avail_read [3];

  for (genvar d = 0; d < 5; d++) begin : g_avail
    assign avail_sum[d] = avail + 10'(d) - 10'd2;
  end

  for (genvar r = 0; r < 3; r++) begin : g_read
    assign avail_read[r] = written_beats[1] ? avail_sum[4 - r] : written_beats[0] ? avail_sum[3 - r] : avail_sum[2 - r];
  end

  logic [9:0] avail_issued;

  assign avail_issued = pair_ok ? avail_read[2] : avail_read[1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      avail <= 10'd0;
    else if (issue)
      avail <= avail_issued;
    else
      avail <= avail_read[0];
  end

  // Read in flight
  logic       flight_pair;
  logic       flight_bank;
  logic       flight_a_first;
  logic       flight_a_last;
  logic [4:0] flight_a_bytes;
  logic       flight_a_err;
  logic       flight_b_first;
  logic       flight_b_last;
  logic [4:0] flight_b_bytes;
  logic       flight_b_err;
  logic [5:0] flight_meta_cell;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_flight <= 1'b0;
    else
      in_flight <= issue;
  end

  always_ff @(posedge clk) begin
    flight_pair      <= pair_ok;
    flight_bank      <= position[0];
    flight_a_first   <= at_first;
    flight_a_last    <= p_last;
    flight_a_bytes   <= tail0_bytes;
    flight_a_err     <= tail0_err;
    flight_b_first   <= p_last;
    flight_b_last    <= q_last;
    flight_b_bytes   <= p_last ? tail1_bytes : tail0_bytes;
    flight_b_err     <= p_last ? tail1_err : tail0_err;
    flight_meta_cell <= at_first ? p_cell : q_cell;
  end

  // Pair queue
  typedef struct packed {
    logic [255:0] data1;
    logic [255:0] data0;
    logic         pair;
    logic         a_first;
    logic         a_last;
    logic [4:0]   a_bytes;
    logic         a_err;
    logic         b_first;
    logic         b_last;
    logic [4:0]   b_bytes;
    logic         b_err;
    logic [22:0]  meta;
  } entry_t;

  entry_t      head;
  entry_t      skid;
  entry_t      arriving;
  logic        head_valid;
  logic        skid_valid;
  logic        head_load;
  logic        skid_load;
  logic        head_select;
  logic        offset;
  logic        head_done;
  logic        transfer;
  logic        head_clk;
  logic        skid_clk;

  assign arriving.data0   = rd_data0;
  assign arriving.data1   = rd_data1;
  assign arriving.pair    = flight_pair;
  assign arriving.a_first = flight_a_first;
  assign arriving.a_last  = flight_a_last;
  assign arriving.a_bytes = flight_a_bytes;
  assign arriving.a_err   = flight_a_err;
  assign arriving.b_first = flight_b_first;
  assign arriving.b_last  = flight_b_last;
  assign arriving.b_bytes = flight_b_bytes;
  assign arriving.b_err   = flight_b_err;
  assign arriving.meta    = meta_table[flight_meta_cell*23 +: 23];

  assign head_done   = ~head.pair | offset;
  assign transfer    = rd_valid & rd_ready;
  assign pop         = transfer & head_done;
  assign queue_count = {1'b0, head_valid} + {1'b0, skid_valid};
  assign head_load   = (~head_valid | pop) & (skid_valid | in_flight);
  assign skid_load   = in_flight & ((head_valid & ~pop) | skid_valid);

  egr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  egr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk)
    head <= skid_valid ? skid : arriving;

  logic skid_bank;

  always_ff @(posedge skid_clk) begin
    skid      <= arriving;
    skid_bank <= flight_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      skid_valid  <= 1'b0;
      offset      <= 1'b0;
      head_select <= 1'b0;
    end else begin
      if (~head_valid | pop)
        head_valid <= skid_valid | in_flight;
      skid_valid <= skid_load | (skid_valid & head_valid & ~pop);
      if (head_load) begin
        offset      <= 1'b0;
        head_select <= skid_valid ? skid_bank : flight_bank;
      end else if (transfer) begin
        offset      <= 1'b1;
        head_select <= ~head_select;
      end
    end
  end

  // Reader stream
  assign rd_valid = head_valid;
  assign rd_data  = head_select ? head.data1 : head.data0;
  assign rd_first = rd_valid & (offset ? head.b_first : head.a_first);
  assign rd_last  = rd_valid & (offset ? head.b_last : head.a_last);
  assign rd_bytes = offset ? head.b_bytes : head.a_bytes;
  assign rd_err   = offset ? head.b_err : head.a_err;
  assign rd_meta  = head.meta;

endmodule
