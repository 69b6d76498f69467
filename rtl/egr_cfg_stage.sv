// Configuration bus register stage beside one partition, both directions
module egr_cfg_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // from the register block
  input  logic        in_req,
  input  logic        in_we,
  input  logic [7:0]  in_addr,
  input  logic [31:0] in_wdata,
  output logic        in_ack,
  output logic [31:0] in_rdata,

  // to the partition
  output logic        out_req,
  output logic        out_we,
  output logic [7:0]  out_addr,
  output logic [31:0] out_wdata,
  input  logic        out_ack,
  input  logic [31:0] out_rdata
);

  // Request
  logic request_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_req <= 1'b0;
    else
      out_req <= in_req;
  end

  egr_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (in_req),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    out_we <= in_we;
    out_addr <= in_addr;
    out_wdata <= in_wdata;
  end

  // Answer
  logic answer_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_ack <= 1'b0;
    else
      in_ack <= out_ack;
  end

  egr_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (out_ack),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    in_rdata <= out_rdata;
  end

endmodule
