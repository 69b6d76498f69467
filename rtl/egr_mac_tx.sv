// MAC transmitter: the output register of the AXI4-Stream port, the underrun ending and the frame events.
// mac_tready only enables the output register. What it loads is chosen from registered state: the FIFO head,
// or, when the beat on the port is mid-frame and nothing is queued, a four-byte ending that holds the stomped
// FCS over the bytes sent. After an underrun ending we drop the rest of that frame from the FIFO, up to and
// including its last beat, and go on with the next frame.
module egr_mac_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // FIFO head
  input  logic         head_valid,
  input  logic [255:0] head_data,
  input  logic [5:0]   head_count,
  input  logic         head_last,
  input  logic         head_err,
  input  logic [31:0]  head_fcs,
  output logic         head_pop,

  // AXI4-Stream to the MAC
  output logic [255:0] mac_tdata,
  output logic [31:0]  mac_tkeep,
  output logic         mac_tlast,
  output logic         mac_tvalid,
  input  logic         mac_tready,

  // frame events to the counters
  output logic         ev_good,
  output logic [13:0]  ev_good_bytes,
  output logic         ev_underrun,
  output logic         ev_error
);

  // output register
  logic         out_valid;
  logic         out_last;
  logic         out_err;
  logic         out_underrun;
  logic [5:0]   out_count;
  logic [31:0]  out_keep;
  logic [255:0] out_data;
  logic [31:0]  stomp;
  logic         discard;

  // load decision from registered state
  logic advance;
  logic take_head;
  logic starve;
  logic load_beat;
  logic taken;

  assign advance   = mac_tready || !out_valid;
  assign take_head = head_valid && !discard;
  assign starve    = out_valid && !out_last && !head_valid;
  assign load_beat = advance && take_head;
  assign taken     = out_valid && mac_tready;
  assign head_pop  = load_beat || (discard && head_valid);

  logic [255:0] next_data;
  logic [31:0]  next_keep;
  logic [31:0]  head_stomp;

  always_comb begin
    next_data = 256'h0;
    next_keep = 32'h0;
    if (starve) begin
      next_data[31:0] = stomp;
      next_keep       = 32'h0000_000F;
    end else if (take_head) begin
      next_data = head_data;
      for (int i = 0; i < 32; i++) begin
        next_keep[i] = i < int'(head_count);
      end
    end
  end

  egr_stomp_mask u_stomp_mask (
    .fcs     (head_fcs),
    .stomped (head_stomp)
  );

  logic data_clk;
  logic stomp_clk;

  egr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  egr_clock_gate u_stomp_gate (
    .clk         (clk),
    .enable      (load_beat),
    .test_enable (test_enable),
    .gated_clk   (stomp_clk)
  );

  // The beat's flags load with its data and have no reset: the bank loads on every cycle while the port is
  // idle, in reset too, so they are defined one cycle into reset.
  always_ff @(posedge data_clk) begin
    out_data     <= next_data;
    out_keep     <= next_keep;
    out_count    <= starve ? 6'd4 : head_count;
    out_last     <= starve || (take_head && head_last);
    out_err      <= !starve && take_head && head_err;
    out_underrun <= starve;
  end

  // stomp register of the underrun ending
  always_ff @(posedge stomp_clk) begin
    stomp <= head_stomp;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      discard   <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= starve || take_head;
      end
      if (advance && starve) begin
        discard <= 1'b1;
      end else if (discard && head_valid && head_last) begin
        discard <= 1'b0;
      end
    end
  end

  assign mac_tdata  = out_data;
  assign mac_tkeep  = out_keep;
  assign mac_tlast  = out_last;
  assign mac_tvalid = out_valid;

  // frame events
  logic [13:0] frame_bytes;
  logic [13:0] frame_total;

  assign frame_total = frame_bytes + {8'h00, out_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_bytes <= 14'd0;
      ev_good     <= 1'b0;
      ev_underrun <= 1'b0;
      ev_error    <= 1'b0;
    end else begin
      if (taken) begin
        frame_bytes <= out_last ? 14'd0 : frame_total;
      end
      ev_good     <= taken && out_last && !out_err && !out_underrun;
      ev_underrun <= taken && out_underrun;
      ev_error    <= taken && out_last && out_err;
    end
  end

  always_ff @(posedge clk) begin
    if (taken && out_last) begin
      ev_good_bytes <= frame_total;
    end
  end

endmodule
