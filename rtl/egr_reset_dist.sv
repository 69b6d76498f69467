// Reset distribution for both clock domains and the eight partitions
//
// rst_n and presetn are each synchronized into clk and into pclk. Each
// partition gets a registered copy of the core reset through as many stages
// as its cell link passes at the top (one for ports 0 to 3, two for ports 4
// to 7), so beats captured in the first cycles after release still reach a
// partition that is in reset.
module egr_reset_dist #(
  parameter int PORTS = 8,
  parameter int FIRST_REPEATED_PORT = 4
) (
  input  logic             clk,
  input  logic             pclk,
  input  logic             rst_n,
  input  logic             presetn,
  input  logic             test_mode,

  // clk domain
  output logic             core_rst_n,
  output logic             handshake_rst_n,
  output logic [PORTS-1:0] port_rst_n,

  // pclk domain
  output logic             apb_rst_n,
  output logic             core_ready
);

  // Synchronizers
  logic apb_clk_rst_n;

  egr_reset_sync u_core_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  egr_reset_sync u_apb_clk_sync (
    .clk         (clk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_clk_rst_n)
  );

  egr_reset_sync u_apb_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_rst_n)
  );

  egr_reset_sync u_core_pclk_sync (
    .clk         (pclk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_ready)
  );

  // The clk half of the APB handshake is cleared by either reset.
  assign handshake_rst_n = core_rst_n & apb_clk_rst_n;

  // Partition resets
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic first_stage;

    always_ff @(posedge clk) begin
      first_stage <= core_rst_n;
    end

    if (p < FIRST_REPEATED_PORT) begin : g_direct
      assign port_rst_n[p] = first_stage;
    end else begin : g_repeated
      logic second_stage;

      always_ff @(posedge clk) begin
        second_stage <= first_stage;
      end

      assign port_rst_n[p] = second_stage;
    end
  end

endmodule
