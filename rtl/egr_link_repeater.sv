// Repeater register on the long cell links to ports 4 to 7
module egr_link_repeater #(
  parameter int BEAT_BITS = 287
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 in_valid,
  input  logic [BEAT_BITS-1:0] in_beat,
  output logic                 out_valid,
  output logic [BEAT_BITS-1:0] out_beat
);

  logic beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  egr_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    out_beat <= in_beat;
  end

endmodule
