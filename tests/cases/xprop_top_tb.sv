// Four-state reset check of egr_top: idle inputs after both resets, no control output unknown
`timescale 1ns/100fs
module xprop_top_tb;

  localparam int PORTS = 8;
  localparam realtime CHECKED = 3000ns;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic scan_en;
  logic test_mode;
  logic [51:0] scan_in;
  wire  [51:0] scan_out;
  logic [15:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  wire  [31:0] apb_prdata;
  wire  apb_pready;
  wire  apb_pslverr;

  `define PORT_SIGNALS(p) \
    logic link``p``_valid; \
    logic [255:0] link``p``_data; \
    logic link``p``_first; \
    logic link``p``_last; \
    logic [4:0] link``p``_bytes; \
    logic link``p``_err; \
    logic [22:0] link``p``_meta; \
    wire  link``p``_credit; \
    wire  [255:0] mac``p``_tdata; \
    wire  [31:0] mac``p``_tkeep; \
    wire  mac``p``_tlast; \
    wire  mac``p``_tvalid; \
    logic mac``p``_tready;
  `PORT_SIGNALS(0)
  `PORT_SIGNALS(1)
  `PORT_SIGNALS(2)
  `PORT_SIGNALS(3)
  `PORT_SIGNALS(4)
  `PORT_SIGNALS(5)
  `PORT_SIGNALS(6)
  `PORT_SIGNALS(7)

  egr_top dut (.*);

  // Idle: no link beat, MAC ready, no APB transfer. With +x_data the data
  // lines stay unknown behind their valid or select.
  `define PORT_IDLE(p, data) \
    link``p``_valid = 1'b0; \
    link``p``_data = {256{data}}; \
    link``p``_first = data; \
    link``p``_last = data; \
    link``p``_bytes = {5{data}}; \
    link``p``_err = data; \
    link``p``_meta = {23{data}}; \
    mac``p``_tready = 1'b1;

  // clocks from time 0, all else unknown until the resets
  initial begin
    clk = 1'b0;
    forever #0.4444ns clk = ~clk;
  end
  initial begin
    pclk = 1'b0;
    forever #5ns pclk = ~pclk;
  end

  logic [PORTS*3+1:0] controls;
  string names [PORTS*3+2];
  assign controls = {link0_credit, mac0_tvalid, mac0_tlast, link1_credit, mac1_tvalid, mac1_tlast,
                     link2_credit, mac2_tvalid, mac2_tlast, link3_credit, mac3_tvalid, mac3_tlast,
                     link4_credit, mac4_tvalid, mac4_tlast, link5_credit, mac5_tvalid, mac5_tlast,
                     link6_credit, mac6_tvalid, mac6_tlast, link7_credit, mac7_tvalid, mac7_tlast,
                     apb_pready, apb_pslverr};

  // clk outputs are judged from the end of rst_n, the APB ones from the end of presetn
  realtime core_start;
  realtime apb_start;
  realtime first_x [PORTS*3+2];
  realtime last_x [PORTS*3+2];
  int unknown [PORTS*3+2];

  task automatic sample(input bit apb_side, input realtime start);
    for (int i = 0; i < PORTS * 3 + 2; i++) begin
      automatic int bit_index = PORTS * 3 + 1 - i;
      if ((i >= PORTS * 3) != apb_side) continue;
      if ($isunknown(controls[bit_index])) begin
        last_x[i] = $realtime;
        if ($realtime >= start) begin
          if (unknown[i] == 0) first_x[i] = $realtime;
          unknown[i]++;
        end
      end
    end
  endtask

  always @(negedge clk) if (core_start > 0) sample(1'b0, core_start);

  // credits returned after reset, which show that the ports left it
  int credits [PORTS];
  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++)
      if (controls[PORTS * 3 + 1 - 3 * p] === 1'b1) credits[p]++;
  end
  always @(negedge pclk) if (apb_start > 0) sample(1'b1, apb_start);

  initial begin
    logic data;
    int failures;
    for (int p = 0; p < PORTS; p++) begin
      names[3 * p] = $sformatf("link%0d_credit", p);
      names[3 * p + 1] = $sformatf("mac%0d_tvalid", p);
      names[3 * p + 2] = $sformatf("mac%0d_tlast", p);
    end
    names[PORTS * 3] = "apb_pready";
    names[PORTS * 3 + 1] = "apb_pslverr";
    data = $test$plusargs("x_data") ? 1'bx : 1'b0;

    // both resets at their minimum lengths from 1 ns, with idle inputs
    #1ns;
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = data;
    apb_paddr = {16{data}};
    apb_pwdata = {32{data}};
    apb_pstrb = {4{data}};
    apb_pprot = {3{data}};
    `PORT_IDLE(0, data)
    `PORT_IDLE(1, data)
    `PORT_IDLE(2, data)
    `PORT_IDLE(3, data)
    `PORT_IDLE(4, data)
    `PORT_IDLE(5, data)
    `PORT_IDLE(6, data)
    `PORT_IDLE(7, data)
    core_start = 41ns;
    apb_start = 21ns;
    #20ns presetn = 1'b1;
    #20ns rst_n = 1'b1;
    #(CHECKED);

    failures = 0;
    for (int i = 0; i < PORTS * 3 + 2; i++) begin
      if (unknown[i] > 0) begin
        failures++;
        $error("xprop: %s unknown in %0d samples after reset, first at %0.1f ns", names[i], unknown[i], first_x[i] / 1ns);
      end else if (last_x[i] > 0) begin
        $display("xprop: %s last unknown at %0.1f ns", names[i], last_x[i] / 1ns);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      $display("xprop: link%0d_credit returned %0d credits", p, credits[p]);
      if (credits[p] == 0) begin
        failures++;
        $error("xprop: port %0d returned no credit, so its reset did not end", p);
      end
    end
    $display("xprop_tb: %0d of %0d control outputs known after reset, %0.0f ns checked", PORTS * 3 + 2 - failures, PORTS * 3 + 2, CHECKED / 1ns);
    $finish;
  end

endmodule
