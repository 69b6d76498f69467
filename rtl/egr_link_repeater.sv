// Repeater registers on the long cell links to ports 4 to 7 and their credit returns
module egr_link_repeater #(
  parameter int BEAT_BITS = 287
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 in_valid,
  input  logic [BEAT_BITS-1:0] in_beat,
  output logic                 out_valid,
  output logic [BEAT_BITS-1:0] out_beat,
  input  logic                 credit_in,
  output logic                 credit_out
);

  logic beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      credit_out <= 1'b0;
    end else begin
      out_valid <= in_valid;
      credit_out <= credit_in;
    end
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
