diff -ruN a/rtl/egr_bufmgr.sv b/rtl/egr_bufmgr.sv
--- a/rtl/egr_bufmgr.sv
+++ b/rtl/egr_bufmgr.sv
@@ -17,6 +17,7 @@
   input  logic [4:0]     tail_bytes,
   input  logic           tail_err,
   input  logic [1:0]     header_landed,
+  input  logic           frame_waiting,
   output logic           free_valid,
   output logic [5:0]     free_cell,
 
@@ -212,7 +213,10 @@
       frames <= frames_landed;
   end
 
-  assign frame_ready = frames != 7'd0;
+  // A frame waiting for its second cell is the newest one counted, and it is held back. Its mark
+  // is set a cycle ahead of its count when its header cell's last beat waits in the hold
+  // register, which can hold an older frame back for that cycle.
+  assign frame_ready = frames > {6'd0, frame_waiting};
 
   // Credit return
   logic [6:0] credits;
diff -ruN a/rtl/egr_link_rx.sv b/rtl/egr_link_rx.sv
--- a/rtl/egr_link_rx.sv
+++ b/rtl/egr_link_rx.sv
@@ -7,6 +7,7 @@
   input  logic         clk,
   input  logic         rst_n,
   input  logic         test_enable,
+  input  logic         start_threshold,
 
   // cell link pins
   input  logic         link_valid,
@@ -30,6 +31,7 @@
   output logic [4:0]   tail_bytes,
   output logic         tail_err,
   output logic [1:0]   header_landed,
+  output logic         frame_waiting,
 
   // writes to the cell buffer
   output logic         write_busy,
@@ -98,11 +100,26 @@
   assign header     = r_first | (in_header & ~cell_start);
 
   // Frame start condition
-  // The write of this beat queues the frame. The start threshold of revision B changes only
-  // this term, to the end of the second cell or of a header cell that is the tail.
+  // The write of this beat queues the frame.
   assign header_end = header & (r_last | (beat_index == 3'd7));
   assign r_addr     = {beat_cell, beat_index[2:1]};
 
+  // Start threshold
+  // A frame whose header cell ends without its last beat while the threshold is set waits
+  // until its next cell ends, and the buffer manager holds it back meanwhile. The frame is
+  // still queued at its header cell, because the landing count is the partition's latest path
+  // and takes no further term. The threshold is read once a frame, at the end of its header cell.
+  logic cell_end;
+
+  assign cell_end = r_last | (beat_index == 3'd7);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      frame_waiting <= 1'b0;
+    else if (accept & cell_end)
+      frame_waiting <= header & ~r_last & start_threshold;
+  end
+
   // A cell start without a free cell breaks the credit protocol. We drop that beat alone and go
   // on with the frame, because dropping the rest would leave stored beats with no frame end.
   always_ff @(posedge clk) begin
diff -ruN a/rtl/egr_port.sv b/rtl/egr_port.sv
--- a/rtl/egr_port.sv
+++ b/rtl/egr_port.sv
@@ -48,6 +48,7 @@
   assign test_enable = scan_en | test_mode;
 
   // Link receiver
+  logic         cfg_start_threshold;
   logic         free_valid;
   logic [5:0]   free_cell;
   logic         alloc;
@@ -58,6 +59,7 @@
   logic [4:0]   tail_bytes;
   logic         tail_err;
   logic [1:0]   header_landed;
+  logic         frame_waiting;
   logic         write_busy;
   logic [1:0]   written_beats;
   logic         wr_en0;
@@ -71,6 +73,7 @@
     .clk           (clk),
     .rst_n         (unit_rst_n),
     .test_enable   (test_enable),
+    .start_threshold (cfg_start_threshold),
     .link_valid    (link_valid),
     .link_data     (link_data),
     .link_first    (link_first),
@@ -88,6 +91,7 @@
     .tail_bytes    (tail_bytes),
     .tail_err      (tail_err),
     .header_landed (header_landed),
+    .frame_waiting (frame_waiting),
     .write_busy    (write_busy),
     .written_beats (written_beats),
     .wr_en0        (wr_en0),
@@ -130,6 +134,7 @@
     .tail_bytes     (tail_bytes),
     .tail_err       (tail_err),
     .header_landed  (header_landed),
+    .frame_waiting  (frame_waiting),
     .free_valid     (free_valid),
     .free_cell      (free_cell),
     .frame_start    (frame_start),
@@ -256,7 +261,8 @@
     .cfg_addr_en   (cfg_addr_en),
     .cfg_ttl_en    (cfg_ttl_en),
     .cfg_sa        (cfg_sa),
-    .cfg_da        (cfg_da)
+    .cfg_da        (cfg_da),
+    .cfg_start_threshold (cfg_start_threshold)
   );
 
   // Rewrite
diff -ruN a/rtl/egr_port_regs.sv b/rtl/egr_port_regs.sv
--- a/rtl/egr_port_regs.sv
+++ b/rtl/egr_port_regs.sv
@@ -29,7 +29,10 @@
   output logic              cfg_addr_en,
   output logic              cfg_ttl_en,
   output logic [47:0]       cfg_sa,
-  output logic [15:0][47:0] cfg_da
+  output logic [15:0][47:0] cfg_da,
+
+  // configuration for the link receiver
+  output logic              cfg_start_threshold
 );
 
   // Input registers
@@ -83,17 +86,18 @@
   assign da_write = write & high_word & hit_da;
 
   // Control bits
-  logic [1:0] ctrl;
+  logic [2:0] ctrl;
 
   always_ff @(posedge clk) begin
     if (!rst_n)
-      ctrl <= 2'b11;
+      ctrl <= 3'b011;
     else if (write && hit_ctrl)
-      ctrl <= wdata_q[1:0];
+      ctrl <= wdata_q[2:0];
   end
 
   assign cfg_addr_en = ctrl[0];
   assign cfg_ttl_en = ctrl[1];
+  assign cfg_start_threshold = ctrl[2];
 
   // Staging register for the low words
   logic        stage_clk;
@@ -273,7 +277,7 @@
   always_comb begin
     misc_word = '0;
     if (hit_ctrl)
-      misc_word = {30'd0, ctrl};
+      misc_word = {29'd0, ctrl};
     if (hit_sa_lo)
       misc_word = cfg_sa[31:0];
     if (hit_sa_hi)
diff -ruN a/tb/egr_bench_pkg.sv b/tb/egr_bench_pkg.sv
--- a/tb/egr_bench_pkg.sv
+++ b/tb/egr_bench_pkg.sv
@@ -33,6 +33,7 @@
     string note;
     longint capture[];       // edge that captured each link beat
     longint presented;
+    int start_after;         // link beat whose capture the start had to follow, or -1 where the bit was changing
     int latency;
 
     function new(int frame_port, int length);
@@ -52,6 +53,7 @@
       pause_cycles = 0;
       segment = -1;
       presented = NEVER;
+      start_after = -1;
       latency = -1;
       note = "";
     endfunction
diff -ruN a/tb/egr_mac_model.sv b/tb/egr_mac_model.sv
--- a/tb/egr_mac_model.sv
+++ b/tb/egr_mac_model.sv
@@ -134,7 +134,9 @@
 
   function automatic void start_frame();
     longint first_capture;
+    longint header_capture;
     int header_last;
+    int start_last;
     int count;
     in_frame = 1;
     mismatch_reported = 0;
@@ -169,16 +171,35 @@
     if (candidates.size() == 0)
       fail($sformatf("port %0d: no configuration for frame %0d", PORT, current.id));
 
-    // A frame starts only once its header cell has landed
+    // A frame starts only once its header cell has landed, or its second cell with the start threshold set. The
+    // threshold is the one in force when the header cell's last beat was captured, or either one while it changed.
     header_last = current.beats() < 8 ? current.beats() - 1 : 7;
-    if (current.capture[header_last] == NEVER || cycle <= current.capture[header_last])
-      fail($sformatf("port %0d frame %0d (%0d link bytes%s): first beat presented by edge %0d, before the header cell's last beat was captured%s",
+    header_capture = current.capture[header_last];
+    start_last = -1;
+    current.start_after = -1;
+    count = history_value[PORT].size();
+    for (int k = 0; k < count; k++)
+      if (history_start[PORT][k] <= header_capture && (k == count - 1 || history_end[PORT][k + 1] >= header_capture)) begin
+        int beat;
+        beat = start_beat(current.beats(), history_value[PORT][k].start_threshold);
+        if (start_last < 0)
+          current.start_after = beat;
+        else if (beat != start_last)
+          current.start_after = -1;
+        if (start_last < 0 || beat < start_last)
+          start_last = beat;
+      end
+    if (start_last < 0)
+      start_last = header_last;
+    if (current.capture[start_last] == NEVER || cycle <= current.capture[start_last])
+      fail($sformatf("port %0d frame %0d (%0d link bytes%s): first beat presented by edge %0d, before link beat %0d was captured%s",
                      PORT, current.id, current.data.size(), current.note == "" ? "" : {", ", current.note}, cycle,
-                     current.capture[header_last] == NEVER ? "" : $sformatf(" at edge %0d", current.capture[header_last])));
+                     start_last, current.capture[start_last] == NEVER ? "" : $sformatf(" at edge %0d", current.capture[start_last])));
 
-    // Latency figures come from header cells sent at one beat a cycle
-    if (current.capture[header_last] != NEVER && current.capture[header_last] - current.capture[0] == header_last) begin
-      current.latency = int'(cycle - current.capture[header_last] + 1);
+    // Latency figures come from frames sent at one beat a cycle up to the beat that the start follows
+    if (current.start_after >= 0 && current.capture[start_last] != NEVER
+        && current.capture[start_last] - current.capture[0] == start_last) begin
+      current.latency = int'(cycle - current.capture[start_last] + 1);
       latency_frames[PORT]++;
       if (current.latency > latency_max[PORT])
         latency_max[PORT] = current.latency;
diff -ruN a/tb/egr_ref_model.sv b/tb/egr_ref_model.sv
--- a/tb/egr_ref_model.sv
+++ b/tb/egr_ref_model.sv
@@ -13,6 +13,7 @@
   typedef struct packed {
     logic             addr_en;
     logic             ttl_en;
+    logic             start_threshold;
     logic [47:0]      sa;
     logic [15:0][47:0] da;
   } egr_config_t;
@@ -154,6 +155,16 @@
     return result;
   endfunction
 
+  // Link beat of a frame whose capture its start must follow: the header cell's last beat, or
+  // with the start threshold set the second cell's last beat
+  function automatic int start_beat(int beats, bit threshold);
+    if (beats <= 8)
+      return beats - 1;
+    if (!threshold)
+      return 7;
+    return beats < 16 ? beats - 1 : 15;
+  endfunction
+
   // Register map
   function automatic bit register_mapped(bit [15:0] address);
     bit [7:0] offset;
@@ -174,7 +185,7 @@
   // Shadow of the registers that software can write
   class egr_register_model;
     bit [31:0] scratch;
-    bit [1:0]  ctrl [8];
+    bit [2:0]  ctrl [8];
     bit [47:0] sa [8];
     bit [47:0] da [8][16];
     bit [31:0] staging [8];
@@ -186,7 +197,7 @@
     function void reset_core();
       scratch = 0;
       for (int p = 0; p < 8; p++) begin
-        ctrl[p] = 2'b11;
+        ctrl[p] = 3'b011;
         sa[p] = 0;
         staging[p] = 0;
         for (int i = 0; i < 16; i++)
@@ -209,6 +220,7 @@
       egr_config_t value;
       value.addr_en = ctrl[port][0];
       value.ttl_en = ctrl[port][1];
+      value.start_threshold = ctrl[port][2];
       value.sa = sa[port];
       for (int i = 0; i < 16; i++)
         value.da[i] = da[port][i];
@@ -229,7 +241,7 @@
       port = int'(address[10:8]);
       offset = address[7:0];
       if (offset == OFFSET_CTRL) begin
-        ctrl[port] = data[1:0];
+        ctrl[port] = data[2:0];
         return 1;
       end
       if (offset == OFFSET_SA_LO || (offset >= OFFSET_DA && offset < 8'hC0 && offset[2] == 1'b0)) begin
@@ -261,7 +273,7 @@
       port = int'(address[10:8]);
       offset = address[7:0];
       if (offset == OFFSET_CTRL)
-        return {30'd0, ctrl[port]};
+        return {29'd0, ctrl[port]};
       if (offset == OFFSET_SA_LO)
         return sa[port][31:0];
       if (offset == OFFSET_SA_HI)
diff -ruN a/tb/egr_tb.sv b/tb/egr_tb.sv
--- a/tb/egr_tb.sv
+++ b/tb/egr_tb.sv
@@ -361,10 +361,11 @@
     return {16'($urandom()), 32'($urandom())};
   endfunction
 
+  // The start threshold stays clear here, since several runs time their frames from the header cell
   task automatic configure_ports(int entries, bit [1:0] ctrl [PORTS]);
     for (int p = 0; p < PORTS; p++)
       if (ctrl[p] != 2'b11)
-        write_register(port_address(p, OFFSET_CTRL), {30'($urandom()), ctrl[p]});
+        write_register(port_address(p, OFFSET_CTRL), {29'($urandom()), 1'b0, ctrl[p]});
     for (int p = 0; p < PORTS; p++) begin
       set_address(p, OFFSET_SA_LO, random_address());
       for (int i = 0; i < entries; i++)
@@ -590,6 +591,7 @@
       "workload": workload_port(port);
       "latency": latency_port(port);
       "random": stream_random(port, 9212, 8, -1, 0, 1);
+      "threshold": threshold_port(port);
       default: fail($sformatf("unknown port sequence %s", which));
     endcase
   endtask
@@ -1035,7 +1037,7 @@
     write_register(ADDRESS_ID, 32'h1234_5678);
     check_register(ADDRESS_ID | 16'h3, ID_VALUE, " (ID after a write)");
 
-    // CTRL keeps bits 1:0, and bit 2 of revision B reads zero
+    // CTRL keeps bits 2:0
     write_register(port_address(port, OFFSET_CTRL), 32'hFFFF_FFFF);
     check_shadow(port_address(port, OFFSET_CTRL));
     write_register(port_address(port, OFFSET_CTRL), 32'h0000_0006);
@@ -1307,7 +1309,7 @@
       new_value = $urandom();
       if (k % 2) begin
         address = port_address(port, OFFSET_CTRL);
-        old_value = {30'd0, shadow.ctrl[port]};
+        old_value = {29'd0, shadow.ctrl[port]};
         new_value[1:0] = old_value[1:0] ^ 2'($urandom_range(1, 3));
         reset_value = 32'h3;
       end else begin
@@ -1338,13 +1340,13 @@
       if (kind != 1)
         wait_cycles(4 * 12);
       if (k % 2)
-        new_value = {30'd0, new_value[1:0]};
+        new_value = {29'd0, new_value[2:0]};
       read_register(address, data);
       if (kind == 1 ? (data != old_value && data != new_value) : data != reset_value)
         fail($sformatf("register %04x reads %08x after %s reset %0d cycles into a write", address, data,
                        kind == 0 ? "a core" : kind == 1 ? "an APB" : "a combined", k));
       if (k % 2)
-        shadow.ctrl[port] = data[1:0];
+        shadow.ctrl[port] = data[2:0];
       else
         shadow.scratch = data;
     end
@@ -1415,6 +1417,7 @@
         fail($sformatf("port %0d latency %0d cycles, more than 14", p, latency_max[p]));
     end
     $display("FIGURE latency_cycles %0d", latency_max[7]);
+    test_start_threshold();
   endtask
 
   task automatic latency_port(int port);
@@ -1465,6 +1468,112 @@
 
 
   //--------------------------------------------------------------------------------------------------------------------
+  // Start threshold: CTRL bit 2 read back, frames of one, two and more cells with the bit clear and set, the bit
+  // changed in mid-traffic, and a core reset while a frame waits for its second cell
+
+  int threshold_latency;
+
+  task automatic test_start_threshold();
+    threshold_latency = 0;
+
+    // Reset value and read-back
+    check_register(port_address(0, OFFSET_CTRL), 32'h3, " (CTRL reset)");
+    write_register(port_address(7, OFFSET_CTRL), 32'hFFFF_FFFF);
+    check_register(port_address(7, OFFSET_CTRL), 32'h7, " (CTRL with the threshold)");
+    write_register(port_address(7, OFFSET_CTRL), 32'hFFFF_FFFB);
+    check_register(port_address(7, OFFSET_CTRL), 32'h3, " (CTRL without the threshold)");
+    write_register(port_address(7, OFFSET_CTRL), 32'h0000_0004);
+    check_shadow(port_address(7, OFFSET_CTRL));
+
+    // Each port with the bit set and then clear, or the other way round
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int p = 0; p < PORTS; p++)
+        write_register(port_address(p, OFFSET_CTRL), (p + pass) % 2 ? 32'h3 : 32'h7);
+      start_ports("threshold");
+      wait_ports();
+    end
+
+    // The bit changed at random while frames of every size pass
+    for (int p = 0; p < PORTS; p++)
+      ready_mode[p] = p % 2 ? READY_RANDOM : READY_HIGH;
+    start_ports("stream");
+    for (int r = 0; r < 10; r++) begin
+      wait_cycles($urandom_range(10, 200));
+      write_register(port_address($urandom_range(PORTS - 1), OFFSET_CTRL), $urandom());
+    end
+    stop_streams();
+    wait_all_idle();
+
+    // A core reset while every port has a frame waiting for its second cell clears the bit
+    for (int p = 0; p < PORTS; p++)
+      write_register(port_address(p, OFFSET_CTRL), 32'h7);
+    for (int p = 0; p < PORTS; p++) begin
+      egr_frame frame;
+      ready_mode[p] = READY_HIGH;
+      frame = build_frame(p, 1496, TAG_KEEP, 0, 0, -1, 1, 0);
+      frame.gap_before[8] = 400;
+      frame.note = "cut by a reset while waiting";
+      send(frame);
+    end
+    wait_cycles(60);
+    core_reset(RST_MIN_NS);
+    wait_credits();
+    check_shadow(port_address(0, OFFSET_CTRL));
+    check_shadow(port_address(7, OFFSET_CTRL));
+    start_ports("threshold");
+    wait_ports();
+
+    $display("bench: start threshold latency at most %0d cycles", threshold_latency);
+    $display("FIGURE threshold_latency_cycles %0d", threshold_latency);
+  endtask
+
+  // Frames one at a time, each checked for the beat its start followed and for its latency from that beat. The
+  // second frame of each length waits 20 cycles before the second cell's last beat, which a start that ignores the
+  // bit would not wait for.
+  task automatic threshold_port(int port);
+    int lengths [6];
+    bit threshold;
+    egr_frame frame;
+    longint underruns;
+    int expected;
+    lengths = '{60, 256, 257, 480, 512, 1496};
+    threshold = shadow.ctrl[port][2];
+    ready_mode[port] = READY_HIGH;
+    foreach (lengths[i])
+      for (int late = 0; late < 2; late++) begin
+        frame = build_frame(port, lengths[i], TAG_KEEP, 0, 0, -1, 1, 0);
+        if (late && frame.beats() > 8)
+          frame.gap_before[frame.beats() < 16 ? frame.beats() - 1 : 15] = 20;
+        frame.note = $sformatf("start threshold %0d", threshold);
+        send(frame);
+        wait_port_idle(port);
+        expected = start_beat(frame.beats(), threshold);
+        if (frame.start_after != expected)
+          fail($sformatf("port %0d frame %0d of %0d beats, threshold %0d: start judged after beat %0d, expected %0d",
+                         port, frame.id, frame.beats(), threshold, frame.start_after, expected));
+        else if ((frame.latency < 0 && (!late || !threshold)) || frame.latency > 14)
+          fail($sformatf("port %0d frame %0d of %0d beats, threshold %0d: latency %0d cycles from beat %0d", port,
+                         frame.id, frame.beats(), threshold, frame.latency, expected));
+        else if (frame.latency > threshold_latency)
+          threshold_latency = frame.latency;
+        wait_cycles(10);
+      end
+
+    // A late tail cell: with the bit set the frame is stored whole before it starts and never underruns
+    for (int k = 0; k < 2; k++) begin
+      underruns = underrun_frames[port];
+      frame = build_frame(port, k ? 300 : 500, TAG_KEEP, 0, 0, -1, 1, 0);
+      frame.gap_before[8] = k ? 40 : 12;
+      frame.note = "late second cell";
+      send(frame);
+      wait_port_idle(port);
+      if (threshold && underrun_frames[port] != underruns)
+        fail($sformatf("port %0d frame %0d: underrun with the start threshold set", port, frame.id));
+      wait_cycles(10);
+    end
+  endtask
+
+  //--------------------------------------------------------------------------------------------------------------------
   // Run control
 
   // The reference model must reproduce the specification's worked examples
@@ -1568,6 +1677,7 @@
       "latency": test_latency();
       "random": test_random();
       "live_config": test_live_config();
+      "start_threshold": test_start_threshold();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
diff -ruN a/tests/unit/egr_port_regs_tb.sv b/tests/unit/egr_port_regs_tb.sv
--- a/tests/unit/egr_port_regs_tb.sv
+++ b/tests/unit/egr_port_regs_tb.sv
@@ -19,6 +19,7 @@
   logic              cfg_ttl_en;
   logic [47:0]       cfg_sa;
   logic [15:0][47:0] cfg_da;
+  logic              cfg_start_threshold;
 
   egr_port_regs dut (
     .clk           (clk),
@@ -37,7 +38,8 @@
     .cfg_addr_en   (cfg_addr_en),
     .cfg_ttl_en    (cfg_ttl_en),
     .cfg_sa        (cfg_sa),
-    .cfg_da        (cfg_da)
+    .cfg_da        (cfg_da),
+    .cfg_start_threshold (cfg_start_threshold)
   );
 
   always #0.5 clk = ~clk;
@@ -113,26 +115,26 @@
   // Reference register state
   logic [47:0] model_sa;
   logic [47:0] model_da [16];
-  logic [1:0]  model_ctrl;
+  logic [2:0]  model_ctrl;
 
   task automatic model_reset();
     model_sa = '0;
-    model_ctrl = 2'b11;
+    model_ctrl = 3'b011;
     for (int i = 0; i < 16; i++)
       model_da[i] = '0;
   endtask
 
   task automatic check_outputs(input string where);
     check(cfg_sa === model_sa, $sformatf("%s: cfg_sa 0x%012x, expected 0x%012x", where, cfg_sa, model_sa));
-    check(cfg_addr_en === model_ctrl[0] && cfg_ttl_en === model_ctrl[1],
-          $sformatf("%s: control outputs %b%b", where, cfg_ttl_en, cfg_addr_en));
+    check(cfg_addr_en === model_ctrl[0] && cfg_ttl_en === model_ctrl[1] && cfg_start_threshold === model_ctrl[2],
+          $sformatf("%s: control outputs %b%b%b", where, cfg_start_threshold, cfg_ttl_en, cfg_addr_en));
     for (int i = 0; i < 16; i++)
       check(cfg_da[i] === model_da[i],
             $sformatf("%s: cfg_da[%0d] 0x%012x, expected 0x%012x", where, i, cfg_da[i], model_da[i]));
   endtask
 
   task automatic check_all_reads(input string where);
-    expect_read(8'h00, {30'd0, model_ctrl});
+    expect_read(8'h00, {29'd0, model_ctrl});
     expect_read(8'h08, model_sa[31:0]);
     expect_read(8'h0C, {16'd0, model_sa[47:32]});
     for (int i = 0; i < 16; i++) begin
@@ -241,14 +243,14 @@
 
     // Control bits
     write(8'h00, 32'hFFFF_FFFC);
-    model_ctrl = 2'b00;
-    check_all_reads("control cleared");
+    model_ctrl = 3'b100;
+    check_all_reads("control cleared but the threshold");
     write(8'h03, 32'h0000_0001);
-    model_ctrl = 2'b01;
+    model_ctrl = 3'b001;
     expect_read(8'h00, 32'h1);
     write(8'h00, 32'hFFFF_FFFF);
-    model_ctrl = 2'b11;
-    expect_read(8'h02, 32'h3);
+    model_ctrl = 3'b111;
+    expect_read(8'h02, 32'h7);
 
     // Staging: a _LO write changes nothing that the pipe uses
     write(8'h08, 32'h0000_0001);
diff -ruN a/tests/unit/storage_tb.sv b/tests/unit/storage_tb.sv
--- a/tests/unit/storage_tb.sv
+++ b/tests/unit/storage_tb.sv
@@ -28,6 +28,7 @@
   logic [8:0]   tail_position;
   logic [4:0]   tail_bytes;
   logic         tail_err;
+  logic         frame_waiting;
   logic [1:0]   header_landed;
   logic         write_busy;
   logic [1:0]   written_beats;
@@ -77,6 +78,7 @@
     .clk           (clk),
     .rst_n         (rst_n),
     .test_enable   (1'b0),
+    .start_threshold (1'b0),
     .link_valid    (link_valid),
     .link_data     (link_data),
     .link_first    (link_first),
@@ -94,6 +96,7 @@
     .tail_bytes    (tail_bytes),
     .tail_err      (tail_err),
     .header_landed (header_landed),
+    .frame_waiting (frame_waiting),
     .write_busy    (write_busy),
     .written_beats (written_beats),
     .wr_en0        (wr_en0),
@@ -116,6 +119,7 @@
     .tail_bytes     (tail_bytes),
     .tail_err       (tail_err),
     .header_landed  (header_landed),
+    .frame_waiting  (frame_waiting),
     .free_valid     (free_valid),
     .free_cell      (free_cell),
     .frame_start    (frame_start),
