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
  logic [5:0] nxt_lookup;
  logic       nxt_linked;

  // The cell after nxt is in the link list unless nxt is still the newest cell, in which case
  // it is the cell allocated in this cycle. We never look up the successor of a freed cell,
  // because a freed cell can be allocated again and relinked.
  assign nxt_lookup = next_table[nxt*6 +: 6];
  assign nxt_linked = nxt != last_alloc;

  assign p_cell     = exhausted ? nxt : cur;
  assign p_beat     = exhausted ? 3'd0 : beat;
  assign p_last     = tail0_valid & (tail0_position == position);
  assign p_cell_end = p_last | (p_beat == 3'd7);
  assign q_uses_nxt = exhausted | p_cell_end;
  assign q_skips    = exhausted & p_cell_end;
  assign q_cell     = q_skips ? nxt_lookup : q_uses_nxt ? nxt : cur;
  assign q_beat     = p_cell_end ? 3'd0 : p_beat + 3'd1;
  assign q_last     = p_last ? tail1_valid & (tail1_position == position1)
                             : tail0_valid & (tail0_position == position1);
  assign q_cell_end = q_last | (q_beat == 3'd7);

  // Frame start decision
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
                   & ~(at_first & p_last)
                   & ~(p_last & q_last);

  assign room       = ({1'b0, queue_count} + {2'b00, in_flight} <= 3'd1)
                    | (({1'b0, queue_count} + {2'b00, in_flight} == 3'd2) & pop);
  assign issue      = room & ~write_busy & single_ok;
  assign issue_pair = issue & pair_ok;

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
  assign frame_start = issue & (at_first | (issue_pair & p_last));
  assign tail_pop    = issue & (p_last | (issue_pair & q_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free0_valid <= 1'b0;
      free1_valid <= 1'b0;
    end else begin
      free0_valid <= issue & p_cell_end;
      free1_valid <= issue_pair & q_cell_end;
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
  logic       relink;
  logic [5:0] cur_lookup;
  logic       cur_linked;

  assign end_cell     = issue_pair ? q_cell : p_cell;
  assign end_beat     = issue_pair ? q_beat : p_beat;
  assign end_cell_end = issue_pair ? q_cell_end : p_cell_end;
  assign end_last     = issue_pair ? q_last : p_last;
  assign skip_on      = issue_pair & q_skips;
  assign move_on      = issue & (issue_pair ? q_uses_nxt : exhausted) & ~skip_on;

  // After a pair that skips over a one-beat tail cell, nxt is looked up again from cur. That
  // cell holds the next frame's first beat, so it is not freed before the lookup is done.
  assign cur_lookup = next_table[cur*6 +: 6];
  assign cur_linked = cur != last_alloc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur       <= 6'd0;
      nxt       <= 6'd0;
      nxt_valid <= 1'b0;
      relink    <= 1'b0;
      beat      <= 3'd0;
      exhausted <= 1'b1;
      at_first  <= 1'b1;
      position  <= 9'd0;
      position1 <= 9'd1;
    end else begin
      if (issue) begin
        cur       <= end_cell;
        beat      <= end_beat + 3'd1;
        exhausted <= end_cell_end;
        at_first  <= end_last;
        position  <= position + (issue_pair ? 9'd2 : 9'd1);
        position1 <= position1 + (issue_pair ? 9'd2 : 9'd1);
      end
      if (move_on) begin
        nxt       <= nxt_linked ? nxt_lookup : alloc_cell;
        nxt_valid <= nxt_linked | alloc;
      end else if (skip_on) begin
        nxt_valid <= 1'b0;
      end else if (~nxt_valid) begin
        nxt       <= (relink & cur_linked) ? cur_lookup : alloc_cell;
        nxt_valid <= (relink & cur_linked) | alloc;
      end
      relink <= skip_on | (relink & ~nxt_valid & ~cur_linked & ~alloc);
    end
  end

  // Written beats not yet read
  logic [9:0] avail_in;
  logic [9:0] read_beats;

  assign avail_in   = avail + {8'd0, written_beats};
  assign read_beats = {8'd0, issue_pair, issue & ~issue_pair};

  always_ff @(posedge clk) begin
    if (!rst_n)
      avail <= 10'd0;
    else
      avail <= avail_in - read_beats;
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
    flight_pair      <= issue_pair;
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
    logic         bank;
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

  entry_t      entry [2];
  entry_t      head;
  logic        write_ptr;
  logic        read_ptr;
  logic        offset;
  logic [22:0] flight_meta;
  logic        head_done;
  logic        transfer;

  assign flight_meta = meta_table[flight_meta_cell*23 +: 23];

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic   entry_clk;
    entry_t entry_q;

    egr_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_flight & (write_ptr == 1'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q.data0   <= rd_data0;
      entry_q.data1   <= rd_data1;
      entry_q.pair    <= flight_pair;
      entry_q.bank    <= flight_bank;
      entry_q.a_first <= flight_a_first;
      entry_q.a_last  <= flight_a_last;
      entry_q.a_bytes <= flight_a_bytes;
      entry_q.a_err   <= flight_a_err;
      entry_q.b_first <= flight_b_first;
      entry_q.b_last  <= flight_b_last;
      entry_q.b_bytes <= flight_b_bytes;
      entry_q.b_err   <= flight_b_err;
      entry_q.meta    <= flight_meta;
    end

    assign entry[i] = entry_q;
  end

  assign head = entry[read_ptr];

  assign head_done = ~head.pair | offset;
  assign transfer  = rd_valid & rd_ready;
  assign pop       = transfer & head_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      write_ptr   <= 1'b0;
      read_ptr    <= 1'b0;
      offset      <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, in_flight} - {1'b0, pop};
      if (in_flight)
        write_ptr <= ~write_ptr;
      if (pop)
        read_ptr <= ~read_ptr;
      if (transfer)
        offset <= ~head_done;
    end
  end

  // Reader stream
  logic head_bank;

  assign head_bank = head.bank ^ offset;
  assign rd_valid  = queue_count != 2'd0;
  assign rd_data   = head_bank ? head.data1 : head.data0;
  assign rd_first  = rd_valid & (offset ? head.b_first : head.a_first);
  assign rd_last   = rd_valid & (offset ? head.b_last : head.a_last);
  assign rd_bytes  = offset ? head.b_bytes : head.a_bytes;
  assign rd_err    = offset ? head.b_err : head.a_err;
  assign rd_meta   = head.meta;

endmodule
