// Smoke testbench of egr_top: credit return after reset, one frame a port, counters over APB
//
// It measures the first credit pulse after rst_n rises and the latency of a
// one-cell frame at every port, and reads each port's frame and byte counters
// over APB. Frame contents are checked by the project's bench, not here.
`timescale 1ns/1ps

module egr_top_smoke_tb;

  localparam int PORTS = 8;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  always #0.4444 clk = ~clk;
  always #5 pclk = ~pclk;

  logic [PORTS-1:0]        link_valid = '0;
  logic [255:0]            link_data [PORTS];
  logic [PORTS-1:0]        link_first = '0;
  logic [PORTS-1:0]        link_last = '0;
  logic [4:0]              link_bytes [PORTS];
  logic [PORTS-1:0]        link_err = '0;
  logic [22:0]             link_meta [PORTS];
  logic [PORTS-1:0]        link_credit;
  logic [255:0]            mac_tdata [PORTS];
  logic [31:0]             mac_tkeep [PORTS];
  logic [PORTS-1:0]        mac_tlast;
  logic [PORTS-1:0]        mac_tvalid;
  logic [PORTS-1:0]        mac_tready = '1;

  logic [15:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [51:0] scan_out;

  egr_top dut (
    .clk (clk), .rst_n (rst_n), .pclk (pclk), .presetn (presetn),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in ('0), .scan_out (scan_out),
    .link0_valid (link_valid[0]), .link0_data (link_data[0]), .link0_first (link_first[0]), .link0_last (link_last[0]),
    .link0_bytes (link_bytes[0]), .link0_err (link_err[0]), .link0_meta (link_meta[0]), .link0_credit (link_credit[0]),
    .mac0_tdata (mac_tdata[0]), .mac0_tkeep (mac_tkeep[0]), .mac0_tlast (mac_tlast[0]), .mac0_tvalid (mac_tvalid[0]),
    .mac0_tready (mac_tready[0]),
    .link1_valid (link_valid[1]), .link1_data (link_data[1]), .link1_first (link_first[1]), .link1_last (link_last[1]),
    .link1_bytes (link_bytes[1]), .link1_err (link_err[1]), .link1_meta (link_meta[1]), .link1_credit (link_credit[1]),
    .mac1_tdata (mac_tdata[1]), .mac1_tkeep (mac_tkeep[1]), .mac1_tlast (mac_tlast[1]), .mac1_tvalid (mac_tvalid[1]),
    .mac1_tready (mac_tready[1]),
    .link2_valid (link_valid[2]), .link2_data (link_data[2]), .link2_first (link_first[2]), .link2_last (link_last[2]),
    .link2_bytes (link_bytes[2]), .link2_err (link_err[2]), .link2_meta (link_meta[2]), .link2_credit (link_credit[2]),
    .mac2_tdata (mac_tdata[2]), .mac2_tkeep (mac_tkeep[2]), .mac2_tlast (mac_tlast[2]), .mac2_tvalid (mac_tvalid[2]),
    .mac2_tready (mac_tready[2]),
    .link3_valid (link_valid[3]), .link3_data (link_data[3]), .link3_first (link_first[3]), .link3_last (link_last[3]),
    .link3_bytes (link_bytes[3]), .link3_err (link_err[3]), .link3_meta (link_meta[3]), .link3_credit (link_credit[3]),
    .mac3_tdata (mac_tdata[3]), .mac3_tkeep (mac_tkeep[3]), .mac3_tlast (mac_tlast[3]), .mac3_tvalid (mac_tvalid[3]),
    .mac3_tready (mac_tready[3]),
    .link4_valid (link_valid[4]), .link4_data (link_data[4]), .link4_first (link_first[4]), .link4_last (link_last[4]),
    .link4_bytes (link_bytes[4]), .link4_err (link_err[4]), .link4_meta (link_meta[4]), .link4_credit (link_credit[4]),
    .mac4_tdata (mac_tdata[4]), .mac4_tkeep (mac_tkeep[4]), .mac4_tlast (mac_tlast[4]), .mac4_tvalid (mac_tvalid[4]),
    .mac4_tready (mac_tready[4]),
    .link5_valid (link_valid[5]), .link5_data (link_data[5]), .link5_first (link_first[5]), .link5_last (link_last[5]),
    .link5_bytes (link_bytes[5]), .link5_err (link_err[5]), .link5_meta (link_meta[5]), .link5_credit (link_credit[5]),
    .mac5_tdata (mac_tdata[5]), .mac5_tkeep (mac_tkeep[5]), .mac5_tlast (mac_tlast[5]), .mac5_tvalid (mac_tvalid[5]),
    .mac5_tready (mac_tready[5]),
    .link6_valid (link_valid[6]), .link6_data (link_data[6]), .link6_first (link_first[6]), .link6_last (link_last[6]),
    .link6_bytes (link_bytes[6]), .link6_err (link_err[6]), .link6_meta (link_meta[6]), .link6_credit (link_credit[6]),
    .mac6_tdata (mac_tdata[6]), .mac6_tkeep (mac_tkeep[6]), .mac6_tlast (mac_tlast[6]), .mac6_tvalid (mac_tvalid[6]),
    .mac6_tready (mac_tready[6]),
    .link7_valid (link_valid[7]), .link7_data (link_data[7]), .link7_first (link_first[7]), .link7_last (link_last[7]),
    .link7_bytes (link_bytes[7]), .link7_err (link_err[7]), .link7_meta (link_meta[7]), .link7_credit (link_credit[7]),
    .mac7_tdata (mac_tdata[7]), .mac7_tkeep (mac_tkeep[7]), .mac7_tlast (mac_tlast[7]), .mac7_tvalid (mac_tvalid[7]),
    .mac7_tready (mac_tready[7]),
    .apb_paddr (paddr), .apb_psel (psel), .apb_penable (penable), .apb_pwrite (pwrite), .apb_pwdata (pwdata),
    .apb_pstrb (4'hF), .apb_pprot (3'd0), .apb_prdata (prdata), .apb_pready (pready), .apb_pslverr (pslverr)
  );

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // Edges of clk counted from the release of rst_n
  int edge_count = 0;
  always @(posedge clk) edge_count <= rst_n ? edge_count + 1 : 0;

  // Credits and output
  int credits [PORTS];
  int first_credit_edge [PORTS];
  int first_beat_edge [PORTS];
  int frames_out [PORTS];
  logic [255:0] first_data [PORTS];
  bit counting = 1'b0;

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (link_credit[p] === 1'b1) begin
        if (credits[p] == 0 && counting)
          first_credit_edge[p] = edge_count;
        credits[p]++;
      end
      if (mac_tvalid[p] === 1'b1 && mac_tready[p] && first_beat_edge[p] < 0) begin
        first_beat_edge[p] = edge_count;
        first_data[p] = mac_tdata[p];
      end
      if (mac_tvalid[p] === 1'b1 && mac_tready[p] && mac_tlast[p] === 1'b1)
        frames_out[p]++;
    end
  end

  // APB read
  task automatic apb_read(input logic [15:0] addr, output logic [31:0] data);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    paddr = addr;
    pwrite = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    do @(posedge pclk); while (!pready);
    data = prdata;
    check(!pslverr, $sformatf("APB read of 0x%04x refused", addr));
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  initial begin : main
    int          last_edge [PORTS];
    logic [31:0] value;

    for (int p = 0; p < PORTS; p++) begin
      link_data[p] = '0;
      link_bytes[p] = '0;
      link_meta[p] = '0;
      credits[p] = 0;
      first_credit_edge[p] = -1;
      first_beat_edge[p] = -1;
      frames_out[p] = 0;
    end

    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #40;
    presetn = 1'b1;
    #20.1;
    counting = 1'b1;

    // A frame that breaks the protocol, sent from the first cycle after the
    // release: its beats meet the partitions in reset or in their drop state.
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(negedge clk);
        for (int b = 0; b < 5; b++) begin
          link_valid = '1;
          link_first = b == 0 ? '1 : '0;
          link_last = b == 4 ? '1 : '0;
          for (int p = 0; p < PORTS; p++) begin
            link_data[p] = {8{32'hBAD0_0000 + 32'(b)}};
            link_bytes[p] = 5'd0;
          end
          @(negedge clk);
        end
        link_valid = '0;
        link_first = '0;
        link_last = '0;
      end
    join

    // Credits after reset
    repeat (90) @(posedge clk);
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: first credit pulse seen on clk edge %0d after rst_n rose, %0d credits", p,
               first_credit_edge[p], credits[p]);
      check(credits[p] == 64, "credit count after reset");
      check(first_credit_edge[p] >= 4 && first_credit_edge[p] <= 8, "first credit pulse out of 4 to 8 cycles");
    end

    // One 64-byte frame on every port at once: two beats of one cell
    @(negedge clk);
    for (int p = 0; p < PORTS; p++) begin
      link_valid[p] = 1'b1;
      link_first[p] = 1'b1;
      link_last[p] = 1'b0;
      link_data[p] = {8{32'(p)}};
      link_meta[p] = '0;
    end
    @(negedge clk);
    for (int p = 0; p < PORTS; p++) begin
      link_first[p] = 1'b0;
      link_last[p] = 1'b1;
      link_bytes[p] = 5'd0;
      link_data[p] = {8{32'(p + 100)}};
    end
    @(posedge clk);
    #0.1;
    for (int p = 0; p < PORTS; p++)
      last_edge[p] = edge_count;
    @(negedge clk);
    link_valid = '0;
    link_last = '0;

    repeat (60) @(posedge clk);
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: latency %0d clk edges from the last beat at the link ports to the first MAC beat, %0d frames",
               p, first_beat_edge[p] - last_edge[p], frames_out[p]);
      check(frames_out[p] == 1, "frame not sent, or the frame sent at the release was not dropped");
      check(first_data[p][255:224] == 32'(p), "first beat sent is not the good frame's");
      check(first_beat_edge[p] - last_edge[p] <= 14, "latency over 14");
    end

    // Counters over APB
    for (int p = 0; p < PORTS; p++) begin
      apb_read(16'h10C0 + 16'(p * 256), value);
      check(value == 1, $sformatf("port %0d FRAMES_LO %0d", p, value));
      apb_read(16'h10C8 + 16'(p * 256), value);
      check(value == 68, $sformatf("port %0d BYTES_LO %0d", p, value));
    end
    apb_read(16'h0000, value);
    check(value == 32'h4547_5250, "ID");

    if (errors == 0)
      $display("TEST PASS egr_top_smoke_tb");
    else
      $display("TEST FAIL egr_top_smoke_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #20us;
    $error("watchdog");
    $finish;
  end

endmodule
