// Four-state reset check of the egr_port netlist alone: idle inputs after its reset, no control output unknown
`timescale 1ns/100fs
module xprop_port_tb;

  localparam realtime CHECKED = 3000ns;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [5:0] scan_in;
  wire  [5:0] scan_out;
  logic link_valid;
  logic [255:0] link_data;
  logic link_first;
  logic link_last;
  logic [4:0] link_bytes;
  logic link_err;
  logic [22:0] link_meta;
  wire  link_credit;
  wire  [255:0] mac_tdata;
  wire  [31:0] mac_tkeep;
  wire  mac_tlast;
  wire  mac_tvalid;
  logic mac_tready;
  logic cfg_req;
  logic cfg_we;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire  [31:0] cfg_rdata;
  wire  cfg_ack;

  egr_port dut (.*);

  initial begin
    clk = 1'b0;
    forever #0.4444ns clk = ~clk;
  end

  logic [3:0] controls;
  string names [4] = '{"link_credit", "mac_tvalid", "mac_tlast", "cfg_ack"};
  assign controls = {link_credit, mac_tvalid, mac_tlast, cfg_ack};

  realtime start;
  realtime first_x [4];
  realtime last_x [4];
  int unknown [4];
  int credits;

  always @(negedge clk) begin
    if (start > 0) begin
      for (int i = 0; i < 4; i++) begin
        if ($isunknown(controls[3 - i])) begin
          last_x[i] = $realtime;
          if ($realtime >= start) begin
            if (unknown[i] == 0) first_x[i] = $realtime;
            unknown[i]++;
          end
        end
      end
    end
  end

  // credits returned after reset, which show that the partition left it
  always @(posedge clk) if (link_credit === 1'b1) credits++;

  initial begin
    logic data;
    int failures;
    data = $test$plusargs("x_data") ? 1'bx : 1'b0;

    // reset at its minimum length from 1 ns, with idle inputs
    #1ns;
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    link_valid = 1'b0;
    link_data = {256{data}};
    link_first = data;
    link_last = data;
    link_bytes = {5{data}};
    link_err = data;
    link_meta = {23{data}};
    mac_tready = 1'b1;
    cfg_req = 1'b0;
    cfg_we = data;
    cfg_addr = {8{data}};
    cfg_wdata = {32{data}};
    start = 41ns;
    #40ns rst_n = 1'b1;
    #(CHECKED);

    failures = 0;
    for (int i = 0; i < 4; i++) begin
      if (unknown[i] > 0) begin
        failures++;
        $error("xprop: %s unknown in %0d samples after reset, first at %0.1f ns", names[i], unknown[i], first_x[i] / 1ns);
      end else if (last_x[i] > 0) begin
        $display("xprop: %s last unknown at %0.1f ns", names[i], last_x[i] / 1ns);
      end
    end
    $display("xprop: link_credit returned %0d credits", credits);
    if (credits == 0) begin
      failures++;
      $error("xprop: no credit returned, so the reset did not end");
    end
    $display("xprop_tb: %0d of 4 control outputs known after reset, %0.0f ns checked", 4 - failures, CHECKED / 1ns);
    $finish;
  end

endmodule
