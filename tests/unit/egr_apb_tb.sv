// Unit testbench of the APB slave, the clock crossing and the register block
//
// The register path of the top is built from its own units, with
// egr_port_regs standing for the partitions. pclk runs with a random phase
// and jitter against clk. Resets of either domain alone, and both together,
// are applied at the specified minimum lengths at random moments of transfers,
// and transfers are aimed at the first pclk edges after each reset ends.
`timescale 1ns/1ps

module egr_apb_tb_partition (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack
);

  // Registered once more, as in the partition
  logic port_rst_n;

  always_ff @(posedge clk) port_rst_n <= rst_n;

  logic              cfg_addr_en;
  logic              cfg_ttl_en;
  logic [47:0]       cfg_sa;
  logic [15:0][47:0] cfg_da;

  egr_port_regs u_regs (
    .clk           (clk),
    .rst_n         (port_rst_n),
    .test_enable   (1'b0),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .cfg_ack       (cfg_ack),
    .ev_good       (1'b0),
    .ev_good_bytes (14'd0),
    .ev_underrun   (1'b0),
    .ev_error      (1'b0),
    .cfg_addr_en   (cfg_addr_en),
    .cfg_ttl_en    (cfg_ttl_en),
    .cfg_sa        (cfg_sa),
    .cfg_da        (cfg_da)
  );

endmodule

module egr_apb_tb;

  localparam int PORTS = 8;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic [15:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // Design under test
  logic             core_rst_n;
  logic             handshake_rst_n;
  logic [PORTS-1:0] port_rst_n;
  logic             apb_rst_n;
  logic             core_ready;

  egr_reset_dist u_reset (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .test_mode       (1'b0),
    .core_rst_n      (core_rst_n),
    .handshake_rst_n (handshake_rst_n),
    .port_rst_n      (port_rst_n),
    .apb_rst_n       (apb_rst_n),
    .core_ready      (core_ready)
  );

  logic        req;
  logic [15:2] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack_seen;
  logic [31:0] ack_rdata;

  egr_apb_slave u_apb (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .core_ready  (core_ready),
    .test_enable (1'b0),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .pstrb       (pstrb),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .req         (req),
    .req_addr    (req_addr),
    .req_write   (req_write),
    .req_wdata   (req_wdata),
    .ack         (ack_seen),
    .ack_rdata   (ack_rdata)
  );

  logic        access_start;
  logic [15:2] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_busy;
  logic        access_done;
  logic [31:0] access_rdata;

  egr_apb_cross u_cross (
    .pclk        (pclk),
    .clk         (clk),
    .rst_n       (handshake_rst_n),
    .test_enable (1'b0),
    .req         (req),
    .req_addr    (req_addr),
    .req_write   (req_write),
    .req_wdata   (req_wdata),
    .ack_seen    (ack_seen),
    .ack_rdata   (ack_rdata),
    .start       (access_start),
    .addr        (access_addr),
    .write       (access_write),
    .wdata       (access_wdata),
    .busy        (access_busy),
    .done        (access_done),
    .rdata       (access_rdata)
  );

  logic [PORTS-1:0]       cfg_req;
  logic                   cfg_we;
  logic [7:0]             cfg_addr;
  logic [31:0]            cfg_wdata;
  logic [PORTS-1:0]       cfg_ack;
  logic [PORTS-1:0][31:0] cfg_rdata;

  egr_reg_block u_regs (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (1'b0),
    .start       (access_start),
    .addr        (access_addr),
    .write       (access_write),
    .wdata       (access_wdata),
    .busy        (access_busy),
    .done        (access_done),
    .rdata       (access_rdata),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    egr_apb_tb_partition u_port (
      .clk       (clk),
      .rst_n     (port_rst_n[p]),
      .cfg_req   (cfg_req[p]),
      .cfg_we    (cfg_we),
      .cfg_addr  (cfg_addr),
      .cfg_wdata (cfg_wdata),
      .cfg_rdata (cfg_rdata[p]),
      .cfg_ack   (cfg_ack[p])
    );
  end

  // Clocks: clk at 1.125 GHz, pclk near 100 MHz with a random phase and jitter
  int unsigned seed = 1;
  bit          trace = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
  end

  always #0.4444 clk = ~clk;

  realtime pclk_edge = 0;
  realtime pclk_previous_edge = 0;
  int      pclk_jitter_ps = 300;

  initial begin
    #(($urandom % 10000) * 1ps);
    forever begin
      pclk = 1'b1;
      pclk_previous_edge = pclk_edge;
      pclk_edge = $realtime;
      #((5000 + ($urandom % (2 * pclk_jitter_ps + 1)) - pclk_jitter_ps) * 1ps);
      pclk = 1'b0;
      #((5000 + ($urandom % (2 * pclk_jitter_ps + 1)) - pclk_jitter_ps) * 1ps);
    end
  end

  // Checks
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // Reset history
  realtime rst_fall = -1s;
  realtime rst_rise = -1s;
  realtime preset_fall = -1s;
  realtime preset_rise = -1s;
  int      rst_falls = 0;
  int      preset_falls = 0;

  always @(negedge rst_n) begin
    if (trace)
      $display("%0t: rst_n falls", $realtime);
    rst_fall = $realtime;
    rst_falls++;
    model_reset();
  end
  always @(posedge rst_n) begin
    if (trace)
      $display("%0t: rst_n rises", $realtime);
    rst_rise = $realtime;
  end
  always @(negedge presetn) begin
    if (trace)
      $display("%0t: presetn falls", $realtime);
    preset_fall = $realtime;
    preset_falls++;
  end
  always @(posedge presetn) begin
    if (trace)
      $display("%0t: presetn rises", $realtime);
    preset_rise = $realtime;
  end

  // From the first pclk edge after presetn falls the slave must not answer.
  always @(posedge pclk) begin
    if (!presetn) begin
      #5ps;
      if (!presetn && $realtime - 5ps > preset_fall && (pready !== 1'b0 || pslverr !== 1'b0)) begin
        errors++;
        $error("pready %b pslverr %b during presetn", pready, pslverr);
      end
    end
  end

  // Reference register state; a word marked unknown takes the next value read
  logic [31:0] scratch;
  logic [1:0]  ctrl [PORTS];
  logic [47:0] sa [PORTS];
  logic [47:0] da [PORTS][16];
  logic [31:0] stage [PORTS];
  bit          stage_known [PORTS];
  bit          unknown [logic [15:0]];

  function automatic void model_reset();
    scratch = '0;
    for (int p = 0; p < PORTS; p++) begin
      ctrl[p] = 2'b11;
      sa[p] = '0;
      stage_known[p] = 1'b0;
      for (int i = 0; i < 16; i++)
        da[p][i] = '0;
    end
    unknown.delete();
  endfunction

  function automatic bit port_hit(input logic [15:0] addr, output int p, output logic [7:0] offset);
    p = addr[10:8];
    offset = {addr[7:2], 2'b00};
    return addr[15:11] == 5'b00010;
  endfunction

  function automatic logic [31:0] model_read(input logic [15:0] addr);
    int         p;
    logic [7:0] offset;
    if ({addr[15:2], 2'b00} == 16'h0000)
      return 32'h4547_5250;
    if ({addr[15:2], 2'b00} == 16'h0004)
      return scratch;
    if (!port_hit(addr, p, offset))
      return 0;
    if (offset == 8'h00)
      return {30'd0, ctrl[p]};
    if (offset == 8'h08)
      return sa[p][31:0];
    if (offset == 8'h0C)
      return {16'd0, sa[p][47:32]};
    if (offset >= 8'h40 && offset < 8'hC0)
      return offset[2] ? {16'd0, da[p][(offset - 8'h40) >> 3][47:32]} : da[p][(offset - 8'h40) >> 3][31:0];
    return 0;
  endfunction

  // Apply a completed write, or a write that may have taken effect.
  function automatic void model_write(input logic [15:0] addr, input logic [31:0] data, input bit maybe);
    int         p;
    logic [7:0] offset;
    logic [15:0] word;
    word = {addr[15:2], 2'b00};
    if (word == 16'h0004) begin
      if (maybe)
        unknown[word] = 1'b1;
      else
        scratch = data;
      return;
    end
    if (!port_hit(addr, p, offset))
      return;
    if (offset == 8'h00) begin
      if (maybe)
        unknown[word] = 1'b1;
      else
        ctrl[p] = data[1:0];
    end else if (offset == 8'h08 || (offset >= 8'h40 && offset < 8'hC0 && !offset[2])) begin
      stage[p] = data;
      stage_known[p] = !maybe;
    end else if (offset == 8'h0C || (offset >= 8'h44 && offset < 8'hC0 && offset[2])) begin
      if (maybe || !stage_known[p]) begin
        unknown[word] = 1'b1;
        unknown[word - 4] = 1'b1;
      end
      if (!maybe) begin
        if (offset == 8'h0C)
          sa[p] = {data[15:0], stage[p]};
        else
          da[p][(offset - 8'h44) >> 3] = {data[15:0], stage[p]};
      end
    end
  endfunction

  function automatic void model_adopt(input logic [15:0] addr, input logic [31:0] data);
    int          p;
    logic [7:0]  offset;
    logic [15:0] word;
    word = {addr[15:2], 2'b00};
    unknown.delete(word);
    if (word == 16'h0004)
      scratch = data;
    else if (port_hit(addr, p, offset)) begin
      if (offset == 8'h00)
        ctrl[p] = data[1:0];
      else if (offset == 8'h08)
        sa[p][31:0] = data;
      else if (offset == 8'h0C)
        sa[p][47:32] = data[15:0];
      else if (offset >= 8'h40 && offset < 8'hC0 && !offset[2])
        da[p][(offset - 8'h40) >> 3][31:0] = data;
      else if (offset >= 8'h44 && offset < 8'hC0)
        da[p][(offset - 8'h44) >> 3][47:32] = data[15:0];
    end
  endfunction

  // APB master
  typedef enum {SERVED, ERROR, ABANDONED} outcome_t;

  int served = 0;
  int back_to_back = 0;
  realtime last_end = -1s;
  realtime last_end_edge = -1s;
  int cut_by_rst = 0;
  int during_rst = 0;
  int refused = 0;
  int abandoned = 0;
  int max_access_cycles = 0;
  int min_access_cycles = 99;
  int hist_access [int];

  task automatic transfer(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                          input logic [3:0] strb, output outcome_t outcome, output logic [31:0] rdata);
    realtime setup_begin;
    realtime sample_edge;
    realtime sample_previous;
    int      rst_falls_before;
    int      preset_falls_before;
    int      cycles;
    bit      in_reset_known;
    bit      must_serve;
    bit      may_error;
    logic [31:0] expected;

    // Setup phase, right after the previous transfer when called at once
    if ($realtime == last_end) begin
      setup_begin = last_end_edge;
      back_to_back++;
    end else begin
      @(posedge pclk);
      setup_begin = $realtime;
      #100ps;
    end
    if (!presetn) begin
      outcome = ABANDONED;
      return;
    end
    rst_falls_before = rst_falls;
    preset_falls_before = preset_falls;
    psel = 1'b1;
    penable = 1'b0;
    paddr = addr;
    pwrite = write;
    pwdata = write ? wdata : 'x;
    pstrb = strb;
    expected = model_read(addr);

    // Access phase
    @(posedge pclk);
    sample_edge = $realtime;
    sample_previous = pclk_previous_edge;
    #100ps;
    penable = 1'b1;

    // What the reset history allows: the clk side is known to be in reset if
    // rst_n was low on the edge before the sampling edge; it must serve if
    // the setup began four cycles after rst_n rose.
    in_reset_known = !rst_n && rst_fall < sample_previous - 50ps && rst_falls == rst_falls_before
                     && preset_rise + 25ns < sample_edge;
    must_serve = rst_n && rst_rise + 40ns <= setup_begin && rst_fall < rst_rise;
    may_error = !must_serve;

    cycles = 0;
    forever begin
      @(posedge pclk);
      cycles++;
      if (preset_falls != preset_falls_before || !presetn) begin
        outcome = ABANDONED;
        break;
      end
      if (pready) begin
        outcome = pslverr ? ERROR : SERVED;
        rdata = prdata;
        last_end_edge = $realtime;
        break;
      end
      if (cycles > 40) begin
        errors++;
        $error("transfer to 0x%04x hangs", addr);
        outcome = ABANDONED;
        break;
      end
    end
    #100ps;
    last_end = $realtime;
    psel = 1'b0;
    penable = 1'b0;
    paddr = 'x;
    pwdata = 'x;
    pwrite = 1'bx;
    pstrb = 'x;

    if (trace)
      $display("%0t: 0x%04x %s 0x%08x strobe %h: %s after %0d cycles, setup %0t, rdata 0x%08x",
               $realtime, addr, write ? "write" : "read", wdata, strb, outcome.name(), cycles, setup_begin, rdata);

    if (outcome == ABANDONED) begin
      abandoned++;
      if (write)
        model_write(addr, wdata, 1'b1);
      return;
    end

    // A reset that fell during the transfer
    if (rst_falls != rst_falls_before) begin
      cut_by_rst++;
      check(outcome == ERROR || $realtime - rst_fall < 20ns + 4 * pclk_jitter_ps * 1ps,
            $sformatf("transfer to 0x%04x served after rst_n fell", addr));
      check(outcome == SERVED || $realtime - 100ps - rst_fall <= 30ns + 6 * pclk_jitter_ps * 1ps,
            $sformatf("waiting transfer ended %0t after rst_n fell", $realtime - 100ps - rst_fall));
    end else if (in_reset_known) begin
      during_rst++;
      check(outcome == ERROR && cycles == 1,
            $sformatf("transfer during rst_n: outcome %s after %0d cycles", outcome.name(), cycles));
    end else if (must_serve && !(write && strb != 4'hF)) begin
      check(outcome == SERVED, $sformatf("transfer to 0x%04x refused %0t after rst_n rose", addr,
                                         setup_begin - rst_rise));
    end

    if (outcome == SERVED || (write && strb != 4'hF && outcome == ERROR && must_serve && rst_falls == rst_falls_before)) begin
      if (cycles > max_access_cycles)
        max_access_cycles = cycles;
      if (cycles < min_access_cycles)
        min_access_cycles = cycles;
      hist_access[cycles]++;
      if (cycles > 6)
        $display("%0t: %0d access cycles, 0x%04x write %0b strobe %h outcome %s, rst_n rose %0t fell %0t, presetn rose %0t",
                 $realtime, cycles, addr, write, strb, outcome.name(), rst_rise, rst_fall, preset_rise);
      check(cycles >= 2 && cycles <= 12, $sformatf("transfer took %0d access cycles", cycles));
    end

    if (outcome == ERROR) begin
      refused++;
      check(rdata === 32'd0, "prdata not zero with pslverr");
      return;
    end
    served++;
    check(!(write && strb != 4'hF), "write with a partial pstrb served");

    if (write) begin
      if (rst_falls == rst_falls_before)
        model_write(addr, wdata, 1'b0);
    end else begin
      logic [15:0] word;
      word = {addr[15:2], 2'b00};
      // A read served after rst_n fell returns the value from before the reset.
      if (rst_falls != rst_falls_before)
        ;
      else if (unknown.exists(word))
        model_adopt(addr, rdata);
      else
        check(rdata === expected, $sformatf("read 0x%04x gave 0x%08x, expected 0x%08x", addr, rdata, expected));
    end
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    outcome_t    outcome;
    logic [31:0] rdata;
    transfer(addr, 1'b1, data, 4'hF, outcome, rdata);
    check(outcome == SERVED, $sformatf("write to 0x%04x not served", addr));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value);
    outcome_t    outcome;
    logic [31:0] rdata;
    transfer(addr, 1'b0, 'x, 4'h0, outcome, rdata);
    check(outcome == SERVED && rdata === value,
          $sformatf("read 0x%04x: %s 0x%08x, expected 0x%08x", addr, outcome.name(), rdata, value));
  endtask

  // Random traffic
  function automatic logic [15:0] random_address();
    int choice;
    int p;
    choice = $urandom % 16;
    p = $urandom % PORTS;
    case (choice)
      0: return 16'h0000;
      1, 2: return 16'h0004 | 16'($urandom % 4);
      3: return 16'h1000 + 16'(p * 256);
      4: return 16'h1008 + 16'(p * 256);
      5: return 16'h100C + 16'(p * 256);
      6, 7, 8: return 16'h1040 + 16'(p * 256) + 16'(($urandom % 32) * 4);
      9: return 16'h10C0 + 16'(p * 256) + 16'(($urandom % 8) * 4);
      10: return 16'h0008 + 16'(($urandom % 'h3FE) * 4);
      11: return 16'h1800 + 16'(($urandom % 'h1FFF) * 4);
      12: return 16'h1010 + 16'(p * 256) + 16'(($urandom % 12) * 4);
      13: return 16'h10E0 + 16'(p * 256) + 16'(($urandom % 8) * 4);
      default: return 16'($urandom);
    endcase
  endfunction

  task automatic random_transfer();
    logic [15:0] addr;
    bit          write;
    logic [3:0]  strb;
    logic [31:0] data;
    outcome_t    outcome;
    logic [31:0] rdata;
    addr = random_address();
    write = $urandom % 2;
    strb = ($urandom % 8 == 0) ? 4'($urandom) : 4'hF;
    data = $urandom;
    transfer(addr, write, data, strb, outcome, rdata);
  endtask

  // Resets at their minimum lengths, at any moment
  task automatic pulse_rst(input realtime length);
    rst_n = 1'b0;
    #length;
    rst_n = 1'b1;
  endtask

  task automatic pulse_preset(input realtime length);
    presetn = 1'b0;
    #length;
    presetn = 1'b1;
  endtask

  bit injecting = 1'b0;
  int injected_rst = 0;
  int injected_preset = 0;
  int injected_both = 0;

  initial begin
    wait (injecting);
    while (injecting) begin
      int kind;
      #(($urandom % 300000) * 1ps + 20ns);
      if (!injecting)
        break;
      kind = $urandom % 3;
      if (kind == 0) begin
        injected_rst++;
        pulse_rst(40ns + ($urandom % 3) * ($urandom % 20000) * 1ps);
      end else if (kind == 1) begin
        injected_preset++;
        pulse_preset(20ns + ($urandom % 3) * ($urandom % 20000) * 1ps);
      end else begin
        injected_both++;
        fork
          pulse_rst(40ns + ($urandom % 10000) * 1ps);
          begin
            #(($urandom % 30000) * 1ps);
            pulse_preset(20ns + ($urandom % 10000) * 1ps);
          end
        join
      end
    end
  end

  // Transfers aimed at the first edges after a reset ends
  int first_served [2][8];
  int first_refused [2][8];

  task automatic first_access_after(input bit core, input int edge_index, input bit write);
    outcome_t    outcome;
    logic [31:0] rdata;
    logic [15:0] addr;
    logic [31:0] data;
    #(($urandom % 20000) * 1ps);
    if (core)
      pulse_rst(40ns);
    else
      pulse_preset(20ns);
    // The setup phase begins on pclk edge edge_index after the release.
    repeat (edge_index - 1) @(posedge pclk);
    addr = write ? 16'h0004 : 16'h1000 + 16'(($urandom % PORTS) * 256);
    data = $urandom;
    transfer(addr, write, data, 4'hF, outcome, rdata);
    if (outcome == SERVED)
      first_served[core][edge_index]++;
    else
      first_refused[core][edge_index]++;
    if (core) begin
      // Access beginning on edge 1 or 2 after the release is refused.
      if (edge_index <= 1)
        check(outcome == ERROR, $sformatf("access on edge %0d after rst_n served", edge_index + 1));
    end else begin
      check(outcome == SERVED, $sformatf("setup on edge %0d after presetn: %s", edge_index, outcome.name()));
    end
    if (outcome == SERVED && write)
      expect_read(addr, data);
  endtask

  initial begin : main
    outcome_t    outcome;
    logic [31:0] rdata;

    model_reset();
    #1ps;
    rst_n = 1'b0;
    presetn = 1'b0;
    #25ns;
    presetn = 1'b1;
    #20ns;
    rst_n = 1'b1;
    #60ns;

    // Reset values and plain accesses
    expect_read(16'h0000, 32'h4547_5250);
    expect_read(16'h0004, 32'h0);
    write(16'h0004, 32'hCAFE_F00D);
    expect_read(16'h0007, 32'hCAFE_F00D);
    for (int p = 0; p < PORTS; p++) begin
      expect_read(16'h1000 + 16'(p * 256), 32'h3);
      write(16'h1008 + 16'(p * 256), 32'h0000_0001 + 32'(p));
      write(16'h100C + 16'(p * 256), 32'h0000_0200);
      write(16'h1040 + 16'(p * 256) + 16'(8 * p), 32'h3344_5566 + 32'(p));
      write(16'h1044 + 16'(p * 256) + 16'(8 * p), 32'h0000_0611);
      write(16'h1000 + 16'(p * 256), 32'h0);
    end
    for (int p = 0; p < PORTS; p++) begin
      expect_read(16'h1008 + 16'(p * 256), 32'h0000_0001 + 32'(p));
      expect_read(16'h100C + 16'(p * 256), 32'h0000_0200);
      expect_read(16'h1040 + 16'(p * 256) + 16'(8 * p), 32'h3344_5566 + 32'(p));
      expect_read(16'h1044 + 16'(p * 256) + 16'(8 * p), 32'h0000_0611);
      expect_read(16'h1000 + 16'(p * 256), 32'h0);
    end

    // Partial strobes, holes, ignored pprot and address bits
    transfer(16'h0004, 1'b1, 32'h1111_1111, 4'h7, outcome, rdata);
    check(outcome == ERROR, "write with pstrb 0x7 not refused");
    transfer(16'h1008, 1'b1, 32'h1111_1111, 4'h0, outcome, rdata);
    check(outcome == ERROR, "write with pstrb 0x0 not refused");
    expect_read(16'h0004, 32'hCAFE_F00D);
    expect_read(16'h1008, 32'h0000_0001);
    write(16'h0008, 32'hFFFF_FFFF);
    expect_read(16'h0008, 32'h0);
    write(16'h1800, 32'hFFFF_FFFF);
    expect_read(16'h1800, 32'h0);
    expect_read(16'hFFFC, 32'h0);
    write(16'h10C0, 32'hFFFF_FFFF);
    expect_read(16'h10C0, 32'h0);

    // A core reset alone clears the registers and keeps the APB side
    pulse_rst(40ns);
    #60ns;
    expect_read(16'h0004, 32'h0);
    expect_read(16'h1000, 32'h3);
    expect_read(16'h1008, 32'h0);

    // A presetn alone keeps the registers
    write(16'h0004, 32'h600D_600D);
    pulse_preset(20ns);
    expect_read(16'h0004, 32'h600D_600D);

    // Transfers aimed at the first pclk edges after each reset
    for (int round = 0; round < 12; round++)
      for (int edge_index = 1; edge_index <= 6; edge_index++) begin
        first_access_after(1'b1, edge_index, round % 2);
        first_access_after(1'b0, edge_index, round % 2);
      end

    // Random traffic with resets of either domain at random moments
    injecting = 1'b1;
    for (int n = 0; n < 6000; n++) begin
      if ($urandom % 4 == 0)
        repeat ($urandom % 3) @(posedge pclk);
      random_transfer();
    end
    injecting = 1'b0;
    #500ns;

    // Registers still agree with the model after the traffic
    for (int p = 0; p < PORTS; p++)
      for (int offset = 0; offset < 8'hC0; offset += 4) begin
        logic [15:0] addr;
        addr = 16'h1000 + 16'(p * 256 + offset);
        transfer(addr, 1'b0, 'x, 4'h0, outcome, rdata);
        check(outcome == SERVED, $sformatf("final read of 0x%04x: %s", addr, outcome.name()));
      end

    $display("served %0d, refused %0d, abandoned %0d; resets: rst_n %0d, presetn %0d, both %0d",
             served, refused, abandoned, injected_rst, injected_preset, injected_both);
    $display("transfers cut by rst_n %0d, started during rst_n %0d, back to back %0d", cut_by_rst, during_rst,
             back_to_back);
    $display("access cycles of served transfers: min %0d, max %0d", min_access_cycles, max_access_cycles);
    foreach (hist_access[c])
      $display("  %0d access cycles: %0d transfers", c, hist_access[c]);
    for (int edge_index = 1; edge_index <= 6; edge_index++)
      $display("setup on edge %0d after release: rst_n served %0d refused %0d, presetn served %0d refused %0d",
               edge_index, first_served[1][edge_index], first_refused[1][edge_index],
               first_served[0][edge_index], first_refused[0][edge_index]);
    if (errors == 0)
      $display("TEST PASS egr_apb_tb seed %0d: %0d checks", seed, checks);
    else
      $display("TEST FAIL egr_apb_tb seed %0d: %0d of %0d checks failed", seed, errors, checks);
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog");
    $finish;
  end

endmodule
