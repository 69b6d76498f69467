// Reset synchronizer: asynchronous assertion, release on the second edge
module egr_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic meta_stage;
  logic release_stage;

  // Both stages stay non-scan flops because no ASAP7 scan flop has an
  // asynchronous reset pin. In test mode the reset pin is used directly.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta_stage <= 1'b0;
      release_stage <= 1'b0;
    end else begin
      meta_stage <= 1'b1;
      release_stage <= meta_stage;
    end
  end

  assign sync_rst_n = test_mode ? async_rst_n : release_stage;

endmodule
