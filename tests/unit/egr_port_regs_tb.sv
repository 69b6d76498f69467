// Unit testbench of egr_port_regs: bus timing, 48-bit staging, counter capture
`timescale 1ns/1ps

module egr_port_regs_tb;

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

  always #0.5 clk = ~clk;

  int errors = 0;
  int checks = 0;
  longint unsigned cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // Bus timing: one ack, exactly three cycles after each request
  longint unsigned req_cycle [$];

  always @(posedge clk) begin
    if (cfg_req)
      req_cycle.push_back(cycle);
    if (cfg_ack) begin
      if (req_cycle.size() == 0) begin
        errors++;
        $error("cfg_ack without a request");
      end else begin
        longint unsigned issued;
        issued = req_cycle.pop_front();
        if (cycle - issued != 3) begin
          errors++;
          $error("cfg_ack %0d cycles after cfg_req", cycle - issued);
        end
      end
    end
  end

  task automatic access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    @(negedge clk);
    cfg_req = 1'b0;
    cfg_we = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    while (!cfg_ack) @(negedge clk);
    rdata = cfg_rdata;
    @(negedge clk);
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    access(1'b1, addr, wdata, rdata);
    check(rdata == 0, $sformatf("write to 0x%02x answered 0x%08x", addr, rdata));
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] rdata);
    access(1'b0, addr, 'x, rdata);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    read(addr, rdata);
    check(rdata === value, $sformatf("read 0x%02x gave 0x%08x, expected 0x%08x", addr, rdata, value));
  endtask

  // Reference register state
  logic [47:0] model_sa;
  logic [47:0] model_da [16];
  logic [1:0]  model_ctrl;

  task automatic model_reset();
    model_sa = '0;
    model_ctrl = 2'b11;
    for (int i = 0; i < 16; i++)
      model_da[i] = '0;
  endtask

  task automatic check_outputs(input string where);
    check(cfg_sa === model_sa, $sformatf("%s: cfg_sa 0x%012x, expected 0x%012x", where, cfg_sa, model_sa));
    check(cfg_addr_en === model_ctrl[0] && cfg_ttl_en === model_ctrl[1],
          $sformatf("%s: control outputs %b%b", where, cfg_ttl_en, cfg_addr_en));
    for (int i = 0; i < 16; i++)
      check(cfg_da[i] === model_da[i],
            $sformatf("%s: cfg_da[%0d] 0x%012x, expected 0x%012x", where, i, cfg_da[i], model_da[i]));
  endtask

  task automatic check_all_reads(input string where);
    expect_read(8'h00, {30'd0, model_ctrl});
    expect_read(8'h08, model_sa[31:0]);
    expect_read(8'h0C, {16'd0, model_sa[47:32]});
    for (int i = 0; i < 16; i++) begin
      expect_read(8'h40 + 8 * i, model_da[i][31:0]);
      expect_read(8'h44 + 8 * i, {16'd0, model_da[i][47:32]});
    end
    check_outputs(where);
  endtask

  // Committed values may change only on the _HI write, and only to the model
  logic [47:0] sa_seen;
  logic [47:0] da_seen [16];
  bit          monitor_on = 1'b0;

  always @(negedge clk) begin
    if (monitor_on) begin
      if (cfg_sa !== sa_seen)
        check(cfg_sa === model_sa, $sformatf("cfg_sa took 0x%012x", cfg_sa));
      for (int i = 0; i < 16; i++)
        if (cfg_da[i] !== da_seen[i])
          check(cfg_da[i] === model_da[i], $sformatf("cfg_da[%0d] took 0x%012x", i, cfg_da[i]));
    end
    sa_seen = cfg_sa;
    for (int i = 0; i < 16; i++)
      da_seen[i] = cfg_da[i];
  end

  // Event source and counter reference: value after each cycle's events
  bit              stream_good = 1'b0;
  int              stream_bytes = 0;
  longint unsigned model_count [4];
  longint unsigned history [4][$];

  always @(posedge clk) begin
    #0.25;
    ev_good = stream_good;
    ev_good_bytes = stream_bytes;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++)
        model_count[k] = 0;
    end else begin
      if (ev_good) begin
        model_count[0] += 1;
        model_count[1] += ev_good_bytes;
      end
      if (ev_underrun)
        model_count[2] += 1;
      if (ev_error)
        model_count[3] += 1;
    end
    for (int k = 0; k < 4; k++) begin
      history[k].push_back(model_count[k]);
      if (history[k].size() > 16)
        void'(history[k].pop_front());
    end
  end

  // A 64-bit read is good if it equals one recent reference value
  task automatic read_counter(input int k, output longint unsigned value);
    logic [31:0] low;
    logic [31:0] high;
    bit          found = 1'b0;
    read(8'hC0 + 8 * k, low);
    read(8'hC4 + 8 * k, high);
    value = {high, low};
    for (int n = 0; n < history[k].size(); n++)
      if (history[k][n] == value)
        found = 1'b1;
    check(found, $sformatf("counter %0d read as 0x%016x, near 0x%016x", k, value, model_count[k]));
  endtask

  task automatic pulse(input int k, input int count);
    repeat (count) begin
      @(negedge clk);
      if (k == 2)
        ev_underrun = 1'b1;
      else
        ev_error = 1'b1;
      @(negedge clk);
      ev_underrun = 1'b0;
      ev_error = 1'b0;
    end
  endtask

  initial begin : main
    logic [31:0]     rdata;
    longint unsigned value;
    longint unsigned previous;
    static logic [7:0] holes [5] = '{8'h04, 8'h10, 8'h3C, 8'hE0, 8'hFC};

    model_reset();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Reset values
    check_all_reads("after reset");
    for (int k = 0; k < 4; k++) begin
      expect_read(8'hC0 + 8 * k, 32'd0);
      expect_read(8'hC4 + 8 * k, 32'd0);
    end
    monitor_on = 1'b1;

    // Control bits
    write(8'h00, 32'hFFFF_FFFC);
    model_ctrl = 2'b00;
    check_all_reads("control cleared");
    write(8'h03, 32'h0000_0001);
    model_ctrl = 2'b01;
    expect_read(8'h00, 32'h1);
    write(8'h00, 32'hFFFF_FFFF);
    model_ctrl = 2'b11;
    expect_read(8'h02, 32'h3);

    // Staging: a _LO write changes nothing that the pipe uses
    write(8'h08, 32'h0000_0001);
    check_all_reads("SA_LO staged");
    model_sa = 48'h0200_0000_0001;
    write(8'h0C, 32'hFFFF_0200);
    check_all_reads("SA committed");

    for (int i = 0; i < 16; i++) begin
      logic [47:0] address;
      address = {16'h0600 + 16'(i), 32'h1122_3344 + 32'(i * 32'h0101_0101)};
      write(8'h40 + 8 * i, address[31:0]);
      check_outputs("DA_LO staged");
      model_da[i] = address;
      write(8'h44 + 8 * i, {16'hABCD, address[47:32]});
    end
    check_all_reads("DA table written");

    // The last _LO write wins the staging register
    write(8'h48, 32'hAAAA_AAAA);
    write(8'h40, 32'h5555_5555);
    model_da[1] = {16'h0E0E, 32'h5555_5555};
    write(8'h4C, 32'h0000_0E0E);
    check_all_reads("staging overwritten");

    // Unmapped offsets read zero and ignore writes; counters ignore writes
    foreach (holes[n]) begin
      write(holes[n], 32'hDEAD_BEEF);
      expect_read(holes[n], 32'd0);
    end
    write(8'hC0, 32'h1234_5678);
    write(8'hC4, 32'h1234_5678);
    check_all_reads("holes written");
    expect_read(8'hC0, 32'd0);

    // Underrun and error counters
    pulse(2, 5);
    pulse(3, 9);
    repeat (4) @(negedge clk);
    read_counter(2, value);
    check(value == 5, "underrun count");
    read_counter(3, value);
    check(value == 9, "error count");

    // Byte counter up to and across its low-word carry, read while counting
    stream_bytes = 16383;
    stream_good = 1'b1;
    while (model_count[1] < 64'hFFFF_FFFF - 64'd3_000_000)
      @(negedge clk);
    previous = 0;
    while (model_count[1] < 64'h1_0000_0000 + 64'd3_000_000) begin
      read_counter(1, value);
      check(value >= previous, "byte counter went back");
      previous = value;
    end
    check(previous > 64'hFFFF_FFFF, "byte counter did not pass its carry");

    // Low-word read in each cycle around the carry into the high word
    for (int offset = -4; offset <= 4; offset++) begin
      int remaining;
      stream_good = 1'b1;
      while (model_count[1][31:0] < 32'hFFFF_FFFF - 32'd400_000)
        @(negedge clk);
      stream_good = 1'b0;
      repeat (4) @(negedge clk);
      remaining = int'((64'h1_0000_0000 - model_count[1][31:0] + 16382) / 16383);
      fork
        begin
          stream_good = 1'b1;
          repeat (remaining) @(negedge clk);
          stream_good = 1'b0;
        end
        begin
          repeat (remaining + offset) @(negedge clk);
          read_counter(1, value);
        end
      join
      check(value[31:0] < 32'd400_000 || value[31:0] > 32'hFFF0_0000, "carry read window");
      $display("%0t: carry read at offset %0d: 0x%016x, %0d events before the carry", $realtime, offset, value, remaining);
    end

    // Interleaved counters: another counter's _LO read replaces the capture
    stream_good = 1'b0;
    repeat (4) @(negedge clk);
    read(8'hC0, rdata);
    check(rdata == model_count[0][31:0], "FRAMES_LO");
    read(8'hC8, rdata);
    check(rdata == model_count[1][31:0], "BYTES_LO");
    expect_read(8'hC4, model_count[1][63:32]);
    expect_read(8'hC4, model_count[1][63:32]);
    read(8'hC0, rdata);
    expect_read(8'h44, {16'd0, model_da[0][47:32]});
    expect_read(8'hCC, model_count[0][63:32]);
    read(8'hD0, rdata);
    check(rdata == 5, "UNDERRUN_LO");
    expect_read(8'hCC, 32'd0);

    // Two counters read in turn while both count
    stream_good = 1'b1;
    fork
      pulse(3, 40);
      repeat (20) begin
        read_counter(3, value);
        read_counter(1, value);
        read_counter(0, value);
      end
    join

    // Reset clears everything
    stream_good = 1'b0;
    monitor_on = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    model_reset();
    repeat (2) @(negedge clk);
    check_all_reads("second reset");
    for (int k = 0; k < 4; k++) begin
      read_counter(k, value);
      check(value == 0, "counter after reset");
    end

    if (errors == 0)
      $display("TEST PASS egr_port_regs_tb: %0d checks", checks);
    else
      $display("TEST FAIL egr_port_regs_tb: %0d of %0d checks failed", errors, checks);
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog");
    $finish;
  end

endmodule
