// Beat FIFO ahead of the MAC transmitter, with a registered stall to the FCS stage and a bypass when empty.
// Entries are written at the tail pointer on every push. When the FIFO is empty its head is the input beat
// itself, which the MAC transmitter may take in the cycle it arrives; both pointers then advance together and
// the written entry is never read.
module egr_beat_fifo #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // beats from the FCS unit
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [5:0]   in_count,
  input  logic         in_last,
  input  logic         in_err,
  input  logic [31:0]  in_fcs,
  output logic         in_stall,

  // head to the MAC transmitter
  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [5:0]   head_count,
  output logic         head_last,
  output logic         head_err,
  output logic [31:0]  head_fcs,
  input  logic         head_pop
);

  // three bits cover DEPTH up to 8
  localparam int POINTER_BITS = 3;
  localparam int WIDTH        = 256 + 6 + 1 + 1 + 32;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  logic [WIDTH-1:0]  entry [DEPTH];
  pointer_t          write_pointer;
  pointer_t          read_pointer;
  logic [3:0]        count;
  logic              stall;

  logic       push;
  logic       empty;
  logic [3:0] count_held;
  logic [3:0] count_popped;

  assign push  = in_valid && !stall;
  assign empty = count == 4'd0;

  // mac_tready reaches the count only as the select between two sums
  assign count_held   = count + {3'b000, push};
  assign count_popped = count_held - 4'd1;

  function automatic pointer_t pointer_next(input pointer_t pointer);
    return (int'(pointer) == DEPTH - 1) ? pointer_t'(0) : pointer + pointer_t'(1);
  endfunction

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    egr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && int'(write_pointer) == e),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {in_data, in_count, in_last, in_err, in_fcs};
    end

    assign entry[e] = stored;
  end

  // head, bypassed when empty
  logic [WIDTH-1:0] stored_head;
  logic [WIDTH-1:0] head_entry;

  always_comb begin
    stored_head = entry[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (int'(read_pointer) == e) begin
        stored_head = entry[e];
      end
    end
  end

  assign head_entry = empty ? {in_data, in_count, in_last, in_err, in_fcs} : stored_head;
  assign head_valid = !empty || push;
  assign {head_data, head_count, head_last, head_err, head_fcs} = head_entry;

  // The stall is registered from the count that the FIFO would reach without this cycle's pop, because the
  // pop follows mac_tready, which must only enable the output register. Stalling at DEPTH never overflows.
  // When mac_tready returns to a full FIFO, the stall stays up for the first two pops and pushes resume with
  // DEPTH - 2 beats queued, so DEPTH must be at least 2 with the bypass (3 if the head came from an entry).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= 4'd0;
      stall         <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= pointer_next(write_pointer);
      end
      if (head_pop) begin
        read_pointer <= pointer_next(read_pointer);
      end
      count <= head_pop ? count_popped : count_held;
      stall <= int'(count_held) >= DEPTH;
    end
  end

  assign in_stall = stall;

endmodule
