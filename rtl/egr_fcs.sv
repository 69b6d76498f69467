// FCS unit: the running CRC-32 over 256-bit beats, the CRC of the last beat, and the FCS appended to the frame.
// The running CRC is a one-cycle loop over full beats, with its data term registered by the rewrite stage.
// The last beat is finished beside the loop in two stages, the second of which registers the FCS and its stomped
// value and places the FCS bytes after the data, in an extra beat when they do not fit. Every beat leaves with
// the FCS over the bytes up to its end, which an underrun ending in the MAC transmitter needs.
module egr_fcs
  import egr_crc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // rewritten beats
  input  logic         rw_valid,
  input  logic [255:0] rw_data,
  input  logic [5:0]   rw_count,
  input  logic [4:0]   rw_align,
  input  logic         rw_absorb,
  input  logic         rw_first,
  input  logic         rw_last,
  input  logic         rw_err,
  input  logic [31:0]  rw_dterm,
  input  logic [7:0]   rw_delta_ttl,
  input  logic [15:0]  rw_delta_sum,
  input  logic         rw_delta_tagged,
  output logic         rw_ready,

  // beats with their FCS to the beat FIFO
  output logic         fc_valid,
  output logic [255:0] fc_data,
  output logic [5:0]   fc_count,
  output logic         fc_last,
  output logic         fc_err,
  output logic [31:0]  fc_fcs,
  input  logic         fc_stall
);

  // stage 1 registers
  logic         f1_valid;
  logic [255:0] f1_data;
  logic [5:0]   f1_count;
  logic         f1_last;
  logic         f1_err;
  logic         f1_spill_done;
  logic [31:0]  f1_tail_low;
  logic [31:0]  f1_tail_high;
  logic [31:0]  crc;

  // stage 2 registers
  logic         f2_valid;
  logic [255:0] f2_data;
  logic [5:0]   f2_count;
  logic [5:0]   f2_fcs_first;
  logic [1:0]   f2_rotate;
  logic         f2_last;
  logic         f2_err;
  logic [31:0]  f2_fcs;
  logic [31:0]  f2_stomp;
  logic         f2_use_stomp;

  // handshake
  logic f2_ready;
  logic f1_spill;
  logic f1_send;
  logic f1_take;
  logic f1_load;

  assign f2_ready = !f2_valid || !fc_stall;
  assign f1_spill = f1_last && f1_count > 6'd28 && !f1_spill_done;
  assign f1_send  = f1_valid && f2_ready;
  assign f1_take  = f1_send && !f1_spill;
  assign rw_ready = !f1_valid || f1_take;
  assign f1_load  = rw_valid && rw_ready;

  // running CRC over full beats
  logic [255:0] delta_beat;
  logic [31:0]  crc_next;

  always_comb begin
    delta_beat = 256'h0;
    if (rw_delta_tagged) begin
      delta_beat[215:208] = rw_delta_ttl;
      delta_beat[231:224] = rw_delta_sum[15:8];
      delta_beat[239:232] = rw_delta_sum[7:0];
    end else begin
      delta_beat[183:176] = rw_delta_ttl;
      delta_beat[199:192] = rw_delta_sum[15:8];
      delta_beat[207:200] = rw_delta_sum[7:0];
    end
  end

  assign crc_next = (rw_first ? CRC_START : crc_advance(crc, ADVANCE_32)) ^ rw_dterm ^ crc_data(delta_beat);

  logic crc_load;
  logic crc_clk;

  assign crc_load = f1_load && !rw_last;

  egr_clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (crc_load),
    .test_enable (test_enable),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc <= crc_next;
  end

  // tail beat beside the loop, as two halves of the CRC tree
  // We XOR the CRC before the beat into its first four bytes and move its bytes to the upper end of the beat, so
  // that the zero-state CRC of those 32 bytes is the frame's CRC. A tail of one to three bytes cannot take the
  // CRC in, so we add the CRC advanced over that many zero bytes instead.
  logic [255:0] lead;
  logic [255:0] aligned;
  logic [31:0]  short_term;
  logic [31:0]  tail_low;
  logic [31:0]  tail_high;

  assign lead    = rw_absorb ? (rw_data ^ {224'h0, crc}) : rw_data;
  assign aligned = lead << {rw_align, 3'b000};

  always_comb begin
    case (rw_count[1:0])
      2'd1:    short_term = crc_advance(crc, ADVANCE_1);
      2'd2:    short_term = crc_advance(crc, ADVANCE_2);
      default: short_term = crc_advance(crc, ADVANCE_3);
    endcase
  end

  assign tail_low  = crc_data({128'h0, aligned[127:0]}) ^ (rw_absorb ? 32'h0 : short_term);
  assign tail_high = crc_data({aligned[255:128], 128'h0});

  logic f1_clk;
  logic tail_load;
  logic tail_clk;

  assign tail_load = f1_load && rw_last;

  egr_clock_gate u_f1_gate (
    .clk         (clk),
    .enable      (f1_load),
    .test_enable (test_enable),
    .gated_clk   (f1_clk)
  );

  egr_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge f1_clk) begin
    f1_data  <= rw_data;
    f1_count <= rw_count;
    f1_last  <= rw_last;
    f1_err   <= rw_err;
  end

  always_ff @(posedge tail_clk) begin
    f1_tail_low  <= tail_low;
    f1_tail_high <= tail_high;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid      <= 1'b0;
      f1_spill_done <= 1'b0;
    end else begin
      if (f1_load) begin
        f1_valid      <= 1'b1;
        f1_spill_done <= 1'b0;
      end else if (f1_take) begin
        f1_valid <= 1'b0;
      end else if (f1_send) begin
        f1_spill_done <= 1'b1;
      end
    end
  end

  // stage 2: the FCS and the stomp register of the ingress-error ending
  logic [31:0] fcs_net;
  logic [31:0] stomped;
  logic        fcs_load;
  logic        fcs_clk;

  assign fcs_net  = ~(f1_tail_low ^ f1_tail_high);
  assign fcs_load = f1_send && f1_last && !f1_spill_done;

  egr_stomp_mask u_stomp_mask (
    .fcs     (fcs_net),
    .stomped (stomped)
  );

  egr_clock_gate u_fcs_gate (
    .clk         (clk),
    .enable      (fcs_load),
    .test_enable (test_enable),
    .gated_clk   (fcs_clk)
  );

  always_ff @(posedge fcs_clk) begin
    f2_fcs        <= fcs_net;
    f2_stomp      <= stomped;
    f2_use_stomp  <= f1_err;
  end

  // stage 2: data and the place of the FCS bytes, which may spill into an extra beat
  logic [255:0] out_data;
  logic [5:0]   out_count;
  logic [5:0]   out_fcs_first;
  logic         out_last;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      out_data[8*i +: 8] = (!f1_spill_done && i < int'(f1_count)) ? f1_data[8*i +: 8] : 8'h00;
    end
  end

  always_comb begin
    out_count     = 6'd32;
    out_fcs_first = f1_last ? f1_count : 6'd32;
    out_last      = 1'b0;
    if (f1_spill_done) begin
      out_count     = f1_count - 6'd28;
      out_fcs_first = 6'd0;
      out_last      = 1'b1;
    end else if (f1_last && !f1_spill) begin
      out_count = f1_count + 6'd4;
      out_last  = 1'b1;
    end
  end

  logic f2_clk;

  egr_clock_gate u_f2_gate (
    .clk         (clk),
    .enable      (f1_send),
    .test_enable (test_enable),
    .gated_clk   (f2_clk)
  );

  always_ff @(posedge f2_clk) begin
    f2_data      <= out_data;
    f2_count     <= out_count;
    f2_fcs_first <= out_fcs_first;
    f2_rotate    <= f1_count[1:0];
    f2_last      <= out_last;
    f2_err       <= f1_err && out_last;
    fc_fcs       <= ~crc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
    end else if (f2_ready) begin
      f2_valid <= f1_send;
    end
  end

  // The FCS bytes join the beat as it leaves, from the registers above. FCS byte k of a frame whose last
  // data beat held c bytes lies at byte (c + k) mod 32 of its beat, so byte i takes FCS byte (i - c) mod 4.
  logic [31:0] fcs_value;

  assign fcs_value = f2_use_stomp ? f2_stomp : f2_fcs;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [1:0] index;
      index = 2'(i) - f2_rotate;
      if (i >= int'(f2_fcs_first) && i < int'(f2_count)) begin
        fc_data[8*i +: 8] = fcs_value[8*index +: 8];
      end else begin
        fc_data[8*i +: 8] = f2_data[8*i +: 8];
      end
    end
  end

  assign fc_valid = f2_valid;
  assign fc_count = f2_count;
  assign fc_last  = f2_last;
  assign fc_err   = f2_err;

endmodule
