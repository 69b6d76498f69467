// Unit testbench of the port counters across the carry out of their low words
//
// No run of the top-level bench gets a counter past 2^32, so this bench forces
// each counter's low and high words to a value just short of a carry, then
// counts across it. The forced words are the only place where it reaches into
// egr_port_regs. Everything else goes through the configuration bus and the
// event inputs.
`timescale 1ns/1ps

module counter_carry_tb;

  localparam int COUNTERS = 4;
  localparam logic [7:0] COUNTER_BASE = 8'hC0;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              cfg_req = 1'b0;
  logic              cfg_we = 1'b0;
  logic [7:0]        cfg_addr = '0;
  logic [31:0]       cfg_wdata = '0;
  logic [31:0]       cfg_rdata;
  logic              cfg_ack;
  logic              ev_good = 1'b0;
  logic [13:0]       ev_good_bytes = '0;
  logic              ev_underrun = 1'b0;
  logic              ev_error = 1'b0;
  logic              cfg_addr_en;
  logic              cfg_ttl_en;
  logic [47:0]       cfg_sa;
  logic [15:0][47:0] cfg_da;

  egr_port_regs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .cfg_ack       (cfg_ack),
    .ev_good       (ev_good),
    .ev_good_bytes (ev_good_bytes),
    .ev_underrun   (ev_underrun),
    .ev_error      (ev_error),
    .cfg_addr_en   (cfg_addr_en),
    .cfg_ttl_en    (cfg_ttl_en),
    .cfg_sa        (cfg_sa),
    .cfg_da        (cfg_da)
  );

  // Clock
  realtime half_period = 0.4444;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      half_period = period_ns / 2.0;
  end

  always #(half_period) clk = ~clk;

  // Checks
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("BENCH ERROR %0t: %s", $realtime, what);
    end
  endtask

  // Configuration bus: one request, then wait for its acknowledge
  task automatic access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int wait_cycles = 0;
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    @(negedge clk);
    cfg_req = 1'b0;
    while (!cfg_ack) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 8) begin
        check(1'b0, $sformatf("no cfg_ack for the access to 0x%02x", addr));
        break;
      end
    end
    rdata = cfg_rdata;
    @(negedge clk);
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] rdata);
    access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    access(1'b1, addr, wdata, rdata);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    read(addr, rdata);
    check(rdata === value, $sformatf("%s: 0x%02x read 0x%08x, expected 0x%08x", what, addr, rdata, value));
  endtask

  // Counter reference: the value after each edge, and the last 16 of them
  logic [63:0] model_count [COUNTERS];
  logic [63:0] history [COUNTERS][$];

  task automatic model_clear();
    for (int k = 0; k < COUNTERS; k++) begin
      model_count[k] = '0;
      history[k].delete();
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < COUNTERS; k++)
        model_count[k] = '0;
    end else begin
      if (ev_good) begin
        model_count[0] += 64'd1;
        model_count[1] += 64'(ev_good_bytes);
      end
      if (ev_underrun)
        model_count[2] += 64'd1;
      if (ev_error)
        model_count[3] += 64'd1;
    end
    for (int k = 0; k < COUNTERS; k++) begin
      history[k].push_back(model_count[k]);
      if (history[k].size() > 16)
        void'(history[k].pop_front());
    end
  end

  // Events: one a cycle for a given number of cycles
  task automatic count(input int k, input int events, input logic [13:0] bytes);
    repeat (events) begin
      @(negedge clk);
      ev_good = k < 2;
      ev_good_bytes = bytes;
      ev_underrun = k == 2;
      ev_error = k == 3;
    end
    @(negedge clk);
    ev_good = 1'b0;
    ev_good_bytes = '0;
    ev_underrun = 1'b0;
    ev_error = 1'b0;
  endtask

  task automatic settle();
    repeat (12) @(negedge clk);
  endtask

  // Preload of one counter while no event is pending. A forced register keeps
  // its value after the release until its next clock, which comes only with
  // the counter's next event.
  logic [31:0] preload_low;
  logic [31:0] preload_high;

  task automatic preload(input int k, input logic [63:0] value);
    @(negedge clk);
    preload_low = value[31:0];
    preload_high = value[63:32];
    case (k)
      0: begin
        force dut.g_counter[0].low = preload_low;
        force dut.g_counter[0].high = preload_high;
      end
      1: begin
        force dut.g_counter[1].low = preload_low;
        force dut.g_counter[1].high = preload_high;
      end
      2: begin
        force dut.g_counter[2].low = preload_low;
        force dut.g_counter[2].high = preload_high;
      end
      default: begin
        force dut.g_counter[3].low = preload_low;
        force dut.g_counter[3].high = preload_high;
      end
    endcase
    @(negedge clk);
    case (k)
      0: begin
        release dut.g_counter[0].low;
        release dut.g_counter[0].high;
      end
      1: begin
        release dut.g_counter[1].low;
        release dut.g_counter[1].high;
      end
      2: begin
        release dut.g_counter[2].low;
        release dut.g_counter[2].high;
      end
      default: begin
        release dut.g_counter[3].low;
        release dut.g_counter[3].high;
      end
    endcase
    model_count[k] = value;
    history[k].delete();
  endtask

  // A 64-bit read: low word, then high word
  task automatic read_counter(input int k, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read(COUNTER_BASE + 8'(8 * k), low);
    read(COUNTER_BASE + 8'(8 * k + 4), high);
    value = {high, low};
  endtask

  task automatic expect_counter(input int k, input string what);
    logic [63:0] value;
    read_counter(k, value);
    check(value === model_count[k],
          $sformatf("%s: counter %0d read 0x%016x, expected 0x%016x", what, k, value, model_count[k]));
  endtask

  // A read during counting must give one of the recent values whole
  task automatic expect_recent(input int k, input logic [63:0] value, input string what);
    bit found = 1'b0;
    for (int n = 0; n < history[k].size(); n++)
      if (history[k][n] === value)
        found = 1'b1;
    check(found, $sformatf("%s: counter %0d read 0x%016x, near 0x%016x", what, k, value, model_count[k]));
  endtask

  function automatic logic [13:0] step_of(input int k);
    return k == 1 ? 14'd9216 : 14'd1;
  endfunction

  // Every high word bit is seen at 0 and at 1, and the last one wraps to zero
  localparam int HIGH_WORDS = 4;
  localparam logic [31:0] HIGH_WORD [HIGH_WORDS] = '{32'h0000_0000, 32'h7FFF_FFFF, 32'hA5A5_5A5A, 32'hFFFF_FFFF};

  initial begin : main
    logic [63:0] value;
    logic [63:0] start;
    logic [31:0] rdata;
    logic [31:0] captured;
    static logic [7:0] others [12] = '{8'h00, 8'h08, 8'h0C, 8'h10, 8'h18, 8'h40, 8'h48, 8'h54, 8'h5C,
                                       8'h04, 8'hE0, 8'hF8};

    model_clear();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // A source address, so that its reads return data
    write(8'h08, 32'h0000_0001);
    write(8'h0C, 32'h0000_0200);

    for (int k = 0; k < COUNTERS; k++) begin
      logic [13:0] step;
      step = step_of(k);

      for (int h = 0; h < HIGH_WORDS; h++) begin

        // Carry with the counter idle before and after
        start = {HIGH_WORD[h], 32'hFFFF_FFFF - 32'(3 * step) + 32'd1};
        preload(k, start);
        settle();
        expect_counter(k, "preloaded");
        count(k, 5, step);
        settle();
        expect_counter(k, "after the carry");
        check(model_count[k][63:32] == HIGH_WORD[h] + 32'd1, "reference did not carry");

        // Low word read in each cycle around the carry
        for (int delay = 0; delay < 10; delay++) begin
          preload(k, start);
          fork
            count(k, 8, step);
            begin
              repeat (delay) @(negedge clk);
              read_counter(k, value);
              expect_recent(k, value, $sformatf("read %0d cycles into the events", delay));
            end
          join
          settle();
          expect_counter(k, "after the read at the carry");
        end

        // The capture stays until the next counter low-word read
        preload(k, start);
        settle();
        read(COUNTER_BASE + 8'(8 * k), rdata);
        captured = HIGH_WORD[h];
        count(k, 5, step);
        settle();
        foreach (others[n]) begin
          read(others[n], rdata);
          expect_read(COUNTER_BASE + 8'(8 * k + 4), captured, "capture after other reads");
        end
        for (int j = 0; j < COUNTERS; j++)
          expect_read(COUNTER_BASE + 8'(8 * j + 4), captured, "capture read as another high word");
        expect_read(COUNTER_BASE + 8'(8 * k + 4), captured, "capture read twice");
        expect_counter(k, "read after the capture");
      end
    end

    // Another counter's low-word read replaces the capture
    for (int k = 0; k < COUNTERS; k++)
      preload(k, {32'h1000_0001 * 32'(k + 1), 32'hFFFF_FFF0});
    settle();
    for (int k = 0; k < COUNTERS; k++)
      for (int j = 0; j < COUNTERS; j++) begin
        read(COUNTER_BASE + 8'(8 * k), rdata);
        read(COUNTER_BASE + 8'(8 * j), rdata);
        expect_read(COUNTER_BASE + 8'(8 * k + 4), model_count[j][63:32], "capture replaced");
      end

    // Every counter carries at once while all four are read in turn
    for (int k = 0; k < COUNTERS; k++)
      preload(k, {HIGH_WORD[k], 32'hFFFF_FFFF - 32'(4 * step_of(k)) + 32'd1});
    fork
      repeat (12) begin
        @(negedge clk);
        ev_good = 1'b1;
        ev_good_bytes = step_of(1);
        ev_underrun = 1'b1;
        ev_error = 1'b1;
      end
      for (int round = 0; round < 3; round++)
        for (int k = 0; k < COUNTERS; k++) begin
          read_counter(k, value);
          expect_recent(k, value, "reads in turn");
        end
    join
    @(negedge clk);
    ev_good = 1'b0;
    ev_underrun = 1'b0;
    ev_error = 1'b0;
    settle();
    for (int k = 0; k < COUNTERS; k++)
      expect_counter(k, "after the common carry");

    // rst_n clears both words
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int k = 0; k < COUNTERS; k++)
      expect_counter(k, "after rst_n");

    $display("counter_carry_tb: %0d checks, %0d failed", checks, errors);
    if (errors != 0)
      $fatal(1, "BENCH FAIL");
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
