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

  // Test-mode bypass
  // The bypass is a cell of its own, so that with test_mode held low its
  // output is a constant and the reset pin reaches no register's data input.
  // Left to synthesis, the bypass merged into the reset logic downstream,
  // where the pin stayed on timing paths to the data inputs.
  logic bypass;

  AND2x2_ASAP7_75t_R u_bypass (
    .A (test_mode),
    .B (async_rst_n),
    .Y (bypass)
  );

  assign sync_rst_n = bypass | (release_stage & !test_mode);

endmodule
