// West-edge register of one cell link and of its credit return
module egr_link_edge #(
  parameter int BEAT_BITS = 287
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // from the link ports
  input  logic                 in_valid,
  input  logic [BEAT_BITS-1:0] in_beat,
  output logic                 credit_out,

  // towards the partition
  output logic                 out_valid,
  output logic [BEAT_BITS-1:0] out_beat,
  input  logic                 credit_in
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
