// Request and acknowledge handshake between pclk and clk for register access
//
// The request and the acknowledge are levels, each through a two-stage
// synchronizer. The clk side takes the held address and data when it sees
// the request, starts one register access, and raises the acknowledge with
// the read data held until the request falls. Address, data and read data
// are only taken while the synchronized level that qualifies them is high.
module egr_apb_cross (
  input  logic        pclk,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // pclk side
  input  logic        req,
  input  logic [15:2] req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack_seen,
  output logic [31:0] ack_rdata,

  // clk side, to the register block
  output logic        start,
  output logic [15:2] addr,
  output logic        write,
  output logic [31:0] wdata,
  input  logic        busy,
  input  logic        done,
  input  logic [31:0] rdata
);

  // Level synchronizers
  logic req_seen;
  logic ack;

  egr_sync #(.WIDTH(1)) u_req_sync (
    .clk      (clk),
    .async_in (req),
    .sync_out (req_seen)
  );

  egr_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (pclk),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  // Handshake on clk
  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ANSWER
  } state_t;

  state_t state;
  logic   take;
  logic   answer;

  assign take = (state == IDLE) & req_seen & ~busy;
  assign answer = (state == BUSY) & done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      start <= 1'b0;
      ack <= 1'b0;
    end else begin
      start <= take;
      case (state)
        IDLE: begin
          if (take)
            state <= BUSY;
        end
        BUSY: begin
          if (done) begin
            ack <= 1'b1;
            state <= ANSWER;
          end
        end
        default: begin
          if (!req_seen) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Held request taken into clk
  logic take_clk;

  egr_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    addr <= req_addr;
    write <= req_write;
    wdata <= req_wdata;
  end

  // Read data held for pclk
  logic answer_clk;

  egr_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    ack_rdata <= rdata;
  end

endmodule
