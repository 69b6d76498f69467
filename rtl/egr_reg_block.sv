// Global registers and the steering of register accesses to the partitions
//
// An access starts with a one-cycle pulse. ID and SCRATCH and the holes of
// the address map answer on the next cycle. An access to a port window goes
// out as one configuration bus request to that partition, and its answer is
// taken from the same partition when its cfg_ack returns.
module egr_reg_block #(
  parameter int PORTS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // access from the crossing
  input  logic                  start,
  input  logic [15:2]           addr,
  input  logic                  write,
  input  logic [31:0]           wdata,
  output logic                  busy,
  output logic                  done,
  output logic [31:0]           rdata,

  // configuration bus to the partitions
  output logic [PORTS-1:0]      cfg_req,
  output logic                  cfg_we,
  output logic [7:0]            cfg_addr,
  output logic [31:0]           cfg_wdata,
  input  logic [PORTS-1:0]      cfg_ack,
  input  logic [PORTS-1:0][31:0] cfg_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4547_5250;

  // Address decode
  logic       hit_id;
  logic       hit_scratch;
  logic       hit_port;
  logic [2:0] port;

  assign hit_id = addr[15:2] == 14'h0000;
  assign hit_scratch = addr[15:2] == 14'h0001;
  assign hit_port = addr[15:11] == 5'b00010;
  assign port = addr[10:8];

  // Global registers
  logic [31:0] scratch;

  always_ff @(posedge clk) begin
    if (!rst_n)
      scratch <= '0;
    else if (start && write && hit_scratch)
      scratch <= wdata;
  end

  // Configuration bus request
  logic [2:0] port_q;
  logic       bus_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req <= '0;
      busy <= 1'b0;
    end else begin
      for (int p = 0; p < PORTS; p++)
        cfg_req[p] <= start & hit_port & (port == 3'(p));
      if (start && hit_port)
        busy <= 1'b1;
      else if (cfg_ack[port_q])
        busy <= 1'b0;
    end
  end

  egr_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (start & hit_port),
    .test_enable (test_enable),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    port_q <= port;
    cfg_we <= write;
    cfg_addr <= {addr[7:2], 2'b00};
    cfg_wdata <= wdata;
  end

  // Answer
  logic local_done;
  logic port_done;
  logic answer_clk;

  assign local_done = start & ~hit_port;
  assign port_done = busy & cfg_ack[port_q];

  always_ff @(posedge clk) begin
    if (!rst_n)
      done <= 1'b0;
    else
      done <= local_done | port_done;
  end

  egr_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (local_done | port_done),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  // The answer is selected by busy, so cfg_ack only reaches the clock gate.
  always_ff @(posedge answer_clk) begin
    if (busy)
      rdata <= cfg_rdata[port_q];
    else if (!write && hit_id)
      rdata <= BLOCK_ID;
    else if (!write && hit_scratch)
      rdata <= scratch;
    else
      rdata <= '0;
  end

endmodule
