`timescale 1ns / 1ps
// Traffic manager model for one cell link
module egr_tm_model #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         link_valid,
  output logic [255:0] link_data,
  output logic         link_first,
  output logic         link_last,
  output logic [4:0]   link_bytes,
  output logic         link_err,
  output logic [22:0]  link_meta,
  input  logic         link_credit
);
  import egr_bench_pkg::*;

  egr_frame frame;
  int beat;
  int gap;
  bit reset_seen;
  bit in_reset;
  int pulses_since_reset;
  bit gap_counted;
  bit remnant;
  int low_cycles;
  bit judged;

  localparam int RESET_GRACE = 4;

  initial begin
    frame = null;
    beat = 0;
    gap = 0;
    reset_seen = 0;
    in_reset = 0;
    pulses_since_reset = 0;
    gap_counted = 0;
    remnant = 0;
    low_cycles = 0;
    judged = 0;
    link_valid = 0;
    link_data = 0;
    link_first = 0;
    link_last = 0;
    link_bytes = 0;
    link_err = 0;
    link_meta = 0;
  end

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = $urandom();
    return value;
  endfunction

  // Idle beats carry random data so that nothing but valid is trusted
  task automatic drive_idle();
    link_valid <= 0;
    link_data <= random_beat();
    link_first <= 1'($urandom());
    link_last <= 1'($urandom());
    link_bytes <= 5'($urandom());
    link_err <= 1'($urandom());
    link_meta <= 23'($urandom());
  endtask

  task automatic drive_beat();
    logic [255:0] value;
    int length;
    bit last;
    length = frame.data.size();
    last = beat == frame.beats() - 1;
    value = random_beat();
    for (int i = 0; i < 32; i++)
      if (32 * beat + i < length)
        value[8 * i +: 8] = frame.data[32 * beat + i];
    link_valid <= 1;
    link_data <= value;
    link_first <= beat == 0;
    link_last <= last;
    link_bytes <= last ? 5'(length % 32) : 5'($urandom());
    link_err <= last ? frame.err : 1'($urandom());
    link_meta <= beat == 0 ? frame.meta : 23'($urandom());
    frame.capture[beat] = cycle + 1;
  endtask

  always @(negedge clk) begin
    bit pulse;
    bit sent;
    pulse = link_credit === 1'b1;
    sent = 0;

    if (rst_n !== 1'b1) begin
      // Credits are cleared and a frame in progress is abandoned. Pulses launched before the reset reached the
      // port may still arrive in the first cycles.
      if (judged && in_reset && low_cycles >= RESET_GRACE && link_credit !== 1'b0)
        fail($sformatf("port %0d: link_credit %b while rst_n has been low for %0d cycles", PORT, link_credit, low_cycles));
      low_cycles = in_reset ? low_cycles + 1 : 1;
      in_reset = 1;
      reset_seen = 1;
      credits_held[PORT] = 0;
      credits_seen[PORT] = 0;
      cells_sent[PORT] = 0;
      pulses_since_reset = 0;
      if (frame != null && beat > 0) begin
        if (finish_cut_cell[PORT] && beat % 8 != 0)
          remnant = 1;
        else
          frame = null;
      end
      drive_idle();
    end else if (!reset_seen) begin
      drive_idle();
    end else begin
      if (in_reset)
        in_reset = 0;
      judged = 1;

      // Credit checks
      if (link_credit !== 1'b0 && link_credit !== 1'b1)
        fail($sformatf("port %0d: link_credit unknown", PORT));
      if (pulse && pulses_since_reset == 0) begin
        longint after;
        after = cycle - reset_rise_edge + 1;
        if (after < 5 || after > 10)
          fail($sformatf("port %0d: first credit pulse %0d cycles after rst_n rose, expected 5 to 10", PORT, after));
      end
      if (!pulse && pulses_since_reset > 0 && pulses_since_reset < CREDITS)
        fail($sformatf("port %0d: initial credits broken off after %0d pulses", PORT, pulses_since_reset));

      // Next beat
      if (frame == null && tx_queue[PORT].size() > 0) begin
        frame = tx_queue[PORT].pop_front();
        beat = 0;
        gap_counted = 0;
      end
      if (frame != null) begin
        if (!gap_counted) begin
          gap = frame.gap_before[beat];
          gap_counted = 1;
        end
        if (gap > 0) begin
          gap--;
        end else if (remnant || frame.ignore_credits || beat % 8 != 0 || credits_held[PORT] > 0) begin
          // The rest of a cell cut by a reset goes out without credits and without first, and the port drops it
          if (!remnant && !frame.ignore_credits && beat % 8 == 0) begin
            credits_held[PORT]--;
            cells_sent[PORT]++;
          end
          drive_beat();
          sent = 1;
          if (beat == 0 && !frame.expect_drop)
            expect_queue[PORT].push_back(frame);
          beat++;
          gap_counted = 0;
          if (beat == frame.beats() || (remnant && beat % 8 == 0)) begin
            frame = null;
            remnant = 0;
          end
        end
      end
      if (!sent)
        drive_idle();

      // A pulse seen now may be used from the next cycle
      if (pulse) begin
        pulses_since_reset++;
        credits_seen[PORT]++;
        credits_held[PORT]++;
        if (credits_seen[PORT] > CREDITS + cells_sent[PORT])
          fail($sformatf("port %0d: credit pulse %0d with only %0d cells sent since reset", PORT,
                         credits_seen[PORT], cells_sent[PORT]));
      end
    end
    link_busy[PORT] = frame != null || tx_queue[PORT].size() > 0;
  end

endmodule
