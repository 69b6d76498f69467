// FIFO whose two oldest entries are held in output registers.
// We write into the output registers directly while the store behind them is empty, and refill
// the second output from the store on each pop, so a pop never waits on the store's read mux.
module egr_prefetch_fifo #(
  parameter int WIDTH = 15,
  parameter int DEPTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             head0_valid,
  output logic [WIDTH-1:0] head0_data,
  output logic             head1_valid,
  output logic [WIDTH-1:0] head1_data
);

  localparam int PW = $clog2(DEPTH);

  logic [WIDTH-1:0] store [DEPTH];
  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    read_ptr;
  logic [PW:0]      count;
  logic             store_empty;
  logic             kept_full;
  logic             refill;
  logic             to_store;
  logic             to_head;
  logic [WIDTH-1:0] store_head;

  // Routing of the push
  // The store is filled only while both outputs are held, so refill happens only on a pop.
  assign store_empty = count == '0;
  assign kept_full   = head0_valid & head1_valid & ~pop;
  assign refill      = pop & ~store_empty;
  assign to_store    = push & (~store_empty | kept_full);
  assign to_head     = push & store_empty & ~kept_full;
  assign store_head  = store[read_ptr];

  // The pop comes late in the cycle, so both counts are prepared.
  logic [PW:0] count_hold;
  logic [PW:0] count_pop;

  assign count_hold = count + {{PW{1'b0}}, push & (~store_empty | (head0_valid & head1_valid))};
  assign count_pop  = count + {{PW{1'b0}}, push & ~store_empty} - {{PW{1'b0}}, ~store_empty};

  // Store
  for (genvar i = 0; i < DEPTH; i++) begin : g_store
    logic entry_clk;

    egr_clock_gate u_gate (
      .clk         (clk),
      .enable      (to_store & (write_ptr == PW'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] entry_q;

    always_ff @(posedge entry_clk)
      entry_q <= push_data;

    assign store[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (to_store)
        write_ptr <= write_ptr + 1'b1;
      if (refill)
        read_ptr <= read_ptr + 1'b1;
      count <= pop ? count_pop : count_hold;
    end
  end

  // Output registers
  logic load0;
  logic load1;
  logic [WIDTH-1:0] next0;
  logic [WIDTH-1:0] next1;

  assign load0 = pop | ~head0_valid;
  assign next0 = (pop & head1_valid) ? head1_data : push_data;
  assign load1 = pop | (head0_valid & ~head1_valid);
  assign next1 = refill ? store_head : push_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head0_valid <= 1'b0;
      head1_valid <= 1'b0;
    end else begin
      if (load0)
        head0_valid <= (pop & head1_valid) | to_head;
      if (load1)
        head1_valid <= refill | (to_head & head0_valid & (head1_valid | ~pop));
    end
  end

  always_ff @(posedge clk) begin
    if (load0)
      head0_data <= next0;
    if (load1)
      head1_data <= next1;
  end

endmodule
