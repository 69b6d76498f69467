// APB4 slave on pclk, the request side of the register crossing
//
// Every transfer is passed to the clk side on a level request, with address,
// write data and direction held in registers until the acknowledge arrives.
// A new request is raised only after the previous acknowledge has fallen, so
// either reset alone leaves the handshake in a state it can leave. While the
// clk logic is in reset a transfer ends in its first access cycle with
// pslverr, and one that is waiting ends as soon as the reset is seen.
module egr_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        test_enable,

  // APB4
  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // request to the clk side
  output logic        req,
  output logic [15:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    FAULT,
    DRAIN,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   pready_q;
  logic   pslverr_q;

  // The core reset is asserted asynchronously, so we sample it once here and
  // let every decision below use that one register.
  logic core_ready_q;

  always_ff @(posedge pclk) begin
    core_ready_q <= core_ready;
  end

  // Held request
  logic start;
  logic hold_clk;

  assign start = (state == IDLE) & psel;

  egr_clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    req_addr <= paddr[15:2];
    req_write <= pwrite;
    req_wdata <= pwdata;
  end

  // Transfer sequence
  logic strobe_fault;
  logic finish;
  logic fail;

  assign strobe_fault = pwrite & (pstrb != 4'hF);

  always_comb begin
    case (state)
      IDLE: finish = psel & ~core_ready_q;
      FAULT: finish = 1'b1;
      DRAIN: finish = ~core_ready_q;
      WAIT: finish = ~core_ready_q | ack;
      default: finish = 1'b0;
    endcase
  end

  assign fail = ~core_ready_q | (state == FAULT);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q <= finish;
      pslverr_q <= finish & fail;
      case (state)
        IDLE: begin
          if (psel) begin
            if (!core_ready_q) begin
              state <= DONE;
            end else if (strobe_fault) begin
              state <= FAULT;
            end else if (ack) begin
              state <= DRAIN;
            end else begin
              req <= 1'b1;
              state <= WAIT;
            end
          end
        end
        FAULT: begin
          state <= DONE;
        end
        DRAIN: begin
          if (!core_ready_q) begin
            state <= DONE;
          end else if (!ack) begin
            req <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (finish) begin
            req <= 1'b0;
            state <= DONE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read data, taken only with the synchronized acknowledge
  logic read_done;
  logic rdata_clk;

  assign read_done = (state == WAIT) & core_ready_q & ack & ~req_write;

  egr_clock_gate u_rdata_gate (
    .clk         (pclk),
    .enable      (finish),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    prdata <= read_done ? ack_rdata : '0;
  end

  assign pready = pready_q;
  assign pslverr = pslverr_q;

endmodule
