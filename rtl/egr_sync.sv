// Two-stage synchronizer for a level signal from another clock domain
module egr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // The first stage stays a plain flop in the layout (no scan swap), so that
  // no chain ends on it.
  logic [WIDTH-1:0] meta_stage;

  always_ff @(posedge clk) begin
    meta_stage <= async_in;
    sync_out <= meta_stage;
  end

endmodule
