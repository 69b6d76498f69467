// Header rewrite: DA and SA, one 802.1Q tag inserted or stripped, IPv4 TTL and checksum, padding to 60 bytes.
// Stage 1 takes a reader beat with the DA and SA of a first beat in place, and stage 2 forms each outgoing beat
// as a byte window over the stage 1 beat and its neighbour. An insert takes the four bytes it pushes out from a
// pending register and may end with a flush beat, while a strip looks ahead, so that a stage 1 beat leaves with
// the reader beat after it, whose first four bytes it needs.
module egr_rewrite
  import egr_crc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  // reader stream
  input  logic              rd_valid,
  input  logic [255:0]      rd_data,
  input  logic              rd_first,
  input  logic              rd_last,
  input  logic [4:0]        rd_bytes,
  input  logic              rd_err,
  input  logic [22:0]       rd_meta,
  output logic              rd_ready,

  // configuration
  input  logic              cfg_addr_en,
  input  logic              cfg_ttl_en,
  input  logic [47:0]       cfg_sa,
  input  logic [15:0][47:0] cfg_da,

  // rewritten beats to the FCS unit
  output logic              rw_valid,
  output logic [255:0]      rw_data,
  output logic [5:0]        rw_count,
  output logic [4:0]        rw_align,
  output logic              rw_absorb,
  output logic              rw_first,
  output logic              rw_last,
  output logic              rw_err,
  output logic [31:0]       rw_dterm,
  output logic [7:0]        rw_delta_ttl,
  output logic [15:0]       rw_delta_sum,
  output logic              rw_delta_tagged,
  input  logic              rw_ready
);

  localparam logic [1:0] OP_INSERT = 2'd1;
  localparam logic [1:0] OP_STRIP  = 2'd2;

  function automatic logic is_tpid(input logic [7:0] high, input logic [7:0] low);
    return ({high, low} == 16'h8100) || ({high, low} == 16'h88A8);
  endfunction

  function automatic logic [15:0] checksum_update(input logic [15:0] sum);
    logic [16:0] total;
    total = {1'b0, ~sum} + 17'h0FEFF;
    return ~(total[15:0] + {15'h0, total[16]});
  endfunction

  // stage 1 registers
  logic         r1_valid;
  logic [255:0] r1_data;
  logic         r1_first;
  logic         r1_second;
  logic         r1_last;
  logic [5:0]   r1_bytes;
  logic         r1_err;
  logic         after_first;

  // frame registers, taken with the first beat
  logic         frame_insert;
  logic         frame_strip;
  logic         frame_ttl;
  logic [15:0]  frame_tci;

  // last four bytes of the previous beat of an insert
  logic [31:0]  pend_data;
  logic         flush_pending;
  logic [5:0]   flush_count;
  logic         flush_err;

  // stage 2 registers
  logic         r2_valid;

  // out of reset, so that no beat is taken while the pipe is held
  logic         running;

  // handshake
  logic r2_ready;
  logic r1_go;
  logic lookahead;
  logic fold;
  logic emit_flush;
  logic emit_beat;
  logic rd_take;
  logic r2_load;

  // A stripped beat that is not the last waits for the next reader beat and leaves with it. rd_ready does not
  // wait for rd_valid, because it only says that the beat in stage 1 may leave.
  assign r2_ready   = !r2_valid || rw_ready;
  assign r1_go      = r2_ready && !flush_pending;
  assign lookahead  = frame_strip && !r1_last;
  assign emit_flush = flush_pending && r2_ready;
  assign emit_beat  = r1_valid && r1_go && (!lookahead || rd_valid);
  assign rd_ready   = running && (!r1_valid || r1_go);
  assign rd_take    = rd_valid && rd_ready;
  assign r2_load    = emit_beat || emit_flush;

  // A last beat of four bytes or fewer fits into the stripped beat before it and is not kept.
  assign fold = r1_valid && lookahead && rd_last && (rd_bytes != 5'd0) && (rd_bytes <= 5'd4);

  // stage 1: addresses of the first beat
  logic [47:0]  next_hop_da;
  logic [255:0] rd_header;
  logic         rd_tagged;

  assign next_hop_da = cfg_da[rd_meta[3:0]];
  assign rd_tagged   = is_tpid(rd_data[103:96], rd_data[111:104]);

  always_comb begin
    rd_header = rd_data;
    if (rd_first && cfg_addr_en) begin
      for (int i = 0; i < 6; i++) begin
        rd_header[8*i +: 8]       = next_hop_da[8*(5-i) +: 8];
        rd_header[8*(i+6) +: 8]   = cfg_sa[8*(5-i) +: 8];
      end
    end
  end

  logic r1_clk;

  egr_clock_gate u_r1_gate (
    .clk         (clk),
    .enable      (rd_take),
    .test_enable (test_enable),
    .gated_clk   (r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_data   <= rd_header;
    r1_first  <= rd_first;
    r1_second <= after_first && !rd_first;
    r1_last   <= rd_last;
    r1_bytes  <= {rd_bytes == 5'd0, rd_bytes};
    r1_err    <= rd_err;
    if (rd_first) begin
      frame_insert <= rd_meta[21:20] == OP_INSERT;
      frame_strip  <= (rd_meta[21:20] == OP_STRIP) && rd_tagged;
      frame_ttl    <= rd_meta[22] && cfg_ttl_en;
      frame_tci    <= rd_meta[19:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid    <= 1'b0;
      after_first <= 1'b0;
      running     <= 1'b0;
    end else begin
      running <= 1'b1;
      if (rd_take) begin
        r1_valid    <= !fold;
        after_first <= rd_first;
      end else if (emit_beat) begin
        r1_valid <= 1'b0;
      end
    end
  end

  // stage 2: window over the pending bytes and the stage 1 beat
  logic         frame_keep;
  logic [255:0] window;

  assign frame_keep = !frame_insert && !frame_strip;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic       use_same;
      logic       use_back4;
      logic       use_ahead4;
      logic       use_next;
      logic       use_pend;
      logic       use_tag;
      logic [7:0] tag_byte;
      logic [7:0] byte_value;

      use_same   = frame_keep || ((frame_insert || frame_strip) && r1_first && i < 12);
      use_back4  = frame_insert && (r1_first ? i >= 16 : i >= 4);
      use_ahead4 = frame_strip && (r1_first ? i >= 12 : 1'b1) && i < 28;
      use_next   = frame_strip && !r1_last && i >= 28;
      use_tag    = frame_insert && r1_first && i >= 12 && i < 16;
      use_pend   = frame_insert && !r1_first && i < 4;

      case (i)
        12:      tag_byte = 8'h81;
        13:      tag_byte = 8'h00;
        14:      tag_byte = frame_tci[15:8];
        default: tag_byte = frame_tci[7:0];
      endcase

      byte_value = 8'h00;
      if (use_same) begin
        byte_value = byte_value | r1_data[8*i +: 8];
      end
      if (use_back4 && i >= 4) begin
        byte_value = byte_value | r1_data[8*(i-4) +: 8];
      end
      if (use_ahead4 && i < 28) begin
        byte_value = byte_value | r1_data[8*(i+4) +: 8];
      end
      if (use_next && i >= 28) begin
        byte_value = byte_value | rd_data[8*(i-28) +: 8];
      end
      if (use_pend && i < 4) begin
        byte_value = byte_value | pend_data[8*i +: 8];
      end
      if (use_tag) begin
        byte_value = byte_value | tag_byte;
      end
      window[8*i +: 8] = byte_value;
    end
  end

  // stage 2: length of the outgoing beat
  logic       out_first;
  logic       out_last;
  logic       out_err;
  logic [5:0] out_count;
  logic       start_flush;
  logic [5:0] rd_count;

  assign rd_count = {rd_bytes == 5'd0, rd_bytes};

  // A stripped frame of 60 to 63 bytes ends in its second beat, which is padded to 28 bytes.
  always_comb begin
    out_first      = r1_first && !flush_pending;
    out_last       = 1'b0;
    out_err        = r1_err;
    out_count      = 6'd32;
    start_flush    = 1'b0;
    if (flush_pending) begin
      out_last       = 1'b1;
      out_err        = flush_err;
      out_count      = flush_count;
    end else if (frame_insert) begin
      if (r1_last && r1_bytes <= 6'd28) begin
        out_last       = 1'b1;
        out_count      = r1_bytes + 6'd4;
      end else if (r1_last) begin
        start_flush = 1'b1;
      end
    end else if (frame_strip) begin
      if (fold) begin
        out_last       = 1'b1;
        out_err        = rd_err;
        out_count      = rd_count + 6'd28;
      end else if (r1_last) begin
        out_last       = 1'b1;
        out_count      = r1_second ? 6'd28 : r1_bytes - 6'd4;
      end
    end else if (r1_last) begin
      out_last       = 1'b1;
      out_count      = r1_bytes;
    end
  end

  // stage 2: IPv4 TTL and checksum of the first outgoing beat
  logic        out_tag12;
  logic        out_tag16;
  logic        ipv4_untagged;
  logic        ipv4_tagged;
  logic        decrement_untagged;
  logic        decrement_tagged;
  logic [7:0]  ttl_untagged;
  logic [7:0]  ttl_tagged;
  logic [15:0] sum_untagged;
  logic [15:0] sum_tagged;
  logic [15:0] new_sum_untagged;
  logic [15:0] new_sum_tagged;

  assign out_tag12 = is_tpid(window[103:96], window[111:104]);
  assign out_tag16 = is_tpid(window[135:128], window[143:136]);

  assign ipv4_untagged = !out_tag12 && {window[103:96], window[111:104]} == 16'h0800
                         && window[119:116] == 4'h4;
  assign ipv4_tagged   = out_tag12 && !out_tag16 && {window[135:128], window[143:136]} == 16'h0800
                         && window[151:148] == 4'h4;

  assign ttl_untagged = window[183:176];
  assign ttl_tagged   = window[215:208];
  assign sum_untagged = {window[199:192], window[207:200]};
  assign sum_tagged   = {window[231:224], window[239:232]};

  assign decrement_untagged = out_first && frame_ttl && ipv4_untagged && ttl_untagged != 8'h00;
  assign decrement_tagged   = out_first && frame_ttl && ipv4_tagged && ttl_tagged != 8'h00;

  assign new_sum_untagged = checksum_update(sum_untagged);
  assign new_sum_tagged   = checksum_update(sum_tagged);

  // stage 2: final bytes and the data term of the running CRC
  logic [255:0] edited;
  logic [7:0]   delta_ttl;
  logic [15:0]  delta_sum;

  always_comb begin
    edited    = window;
    delta_ttl = 8'h00;
    delta_sum = 16'h0000;
    if (decrement_untagged) begin
      edited[183:176] = ttl_untagged - 8'd1;
      edited[199:192] = new_sum_untagged[15:8];
      edited[207:200] = new_sum_untagged[7:0];
      delta_ttl       = ttl_untagged ^ (ttl_untagged - 8'd1);
      delta_sum       = sum_untagged ^ new_sum_untagged;
    end
    if (decrement_tagged) begin
      edited[215:208] = ttl_tagged - 8'd1;
      edited[231:224] = new_sum_tagged[15:8];
      edited[239:232] = new_sum_tagged[7:0];
      delta_ttl       = ttl_tagged ^ (ttl_tagged - 8'd1);
      delta_sum       = sum_tagged ^ new_sum_tagged;
    end
  end

  // The data term is taken before the TTL edit, which keeps the CRC tree off the checksum adder, and the FCS
  // unit adds the edit's share from rw_delta_*. The data term of a last beat is never used.
  logic r2_clk;

  egr_clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (r2_load),
    .test_enable (test_enable),
    .gated_clk   (r2_clk)
  );

  // The flush beat joins at the register, so its select stays off the window.
  logic [255:0] flush_beat;

  assign flush_beat = {224'h0, pend_data};

  // Bytes past a frame's end are left as they came, since the FCS unit neither adds them into the CRC nor
  // sends them. Only the pads of a short stripped frame lie inside the count, so we zero those.
  logic [255:0] pad_mask;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      pad_mask[8*i +: 8] = {8{!(frame_strip && r1_last && i + 4 >= int'(r1_bytes))}};
    end
  end

  always_ff @(posedge r2_clk) begin
    rw_data         <= flush_pending ? flush_beat : (edited & pad_mask);
    rw_count        <= out_count;
    rw_align        <= 5'(6'd32 - out_count);
    rw_absorb       <= out_count >= 6'd4;
    rw_first        <= out_first;
    rw_last         <= out_last;
    rw_err          <= out_err;
    rw_dterm        <= crc_data(window);
    rw_delta_ttl    <= delta_ttl;
    rw_delta_sum    <= delta_sum;
    rw_delta_tagged <= decrement_tagged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else if (r2_ready) begin
      r2_valid <= r2_load;
    end
  end

  assign rw_valid = r2_valid;

  // pending bytes and the flush beat of an insert
  logic pend_load;
  logic pend_clk;

  assign pend_load = emit_beat && frame_insert;

  egr_clock_gate u_pend_gate (
    .clk         (clk),
    .enable      (pend_load),
    .test_enable (test_enable),
    .gated_clk   (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    pend_data <= r1_data[255:224];
  end

  always_ff @(posedge clk) begin
    if (emit_beat && start_flush) begin
      flush_count <= r1_bytes - 6'd28;
      flush_err   <= r1_err;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end else if (emit_beat && start_flush) begin
      flush_pending <= 1'b1;
    end else if (emit_flush) begin
      flush_pending <= 1'b0;
    end
  end

endmodule
