diff --git a/rtl/egr_stomp_mask.sv b/rtl/egr_stomp_mask.sv
index e688973..605499f 100644
--- a/rtl/egr_stomp_mask.sv
+++ b/rtl/egr_stomp_mask.sv
@@ -1,42 +1,48 @@
-// Stomp mask of revision A: 32 kept inverters from the FCS net to a stomp register
+// Stomp mask of revision B: the FCS net XOR the signature 0x5354_4F4D, over the kept inverters of revision A
 module egr_stomp_mask (
   input  logic [31:0] fcs,
   output logic [31:0] stomped
 );
 
-  // Each bit is its own cell, so revision B can bypass the inverters of the 16 bits
-  // where 0x5354_4F4D is zero by changing metal alone.
-  INVx1_ASAP7_75t_R u_inv_0 (.A(fcs[0]), .Y(stomped[0]));
-  INVx1_ASAP7_75t_R u_inv_1 (.A(fcs[1]), .Y(stomped[1]));
-  INVx1_ASAP7_75t_R u_inv_2 (.A(fcs[2]), .Y(stomped[2]));
-  INVx1_ASAP7_75t_R u_inv_3 (.A(fcs[3]), .Y(stomped[3]));
-  INVx1_ASAP7_75t_R u_inv_4 (.A(fcs[4]), .Y(stomped[4]));
-  INVx1_ASAP7_75t_R u_inv_5 (.A(fcs[5]), .Y(stomped[5]));
-  INVx1_ASAP7_75t_R u_inv_6 (.A(fcs[6]), .Y(stomped[6]));
-  INVx1_ASAP7_75t_R u_inv_7 (.A(fcs[7]), .Y(stomped[7]));
-  INVx1_ASAP7_75t_R u_inv_8 (.A(fcs[8]), .Y(stomped[8]));
-  INVx1_ASAP7_75t_R u_inv_9 (.A(fcs[9]), .Y(stomped[9]));
-  INVx1_ASAP7_75t_R u_inv_10 (.A(fcs[10]), .Y(stomped[10]));
-  INVx1_ASAP7_75t_R u_inv_11 (.A(fcs[11]), .Y(stomped[11]));
-  INVx1_ASAP7_75t_R u_inv_12 (.A(fcs[12]), .Y(stomped[12]));
-  INVx1_ASAP7_75t_R u_inv_13 (.A(fcs[13]), .Y(stomped[13]));
-  INVx1_ASAP7_75t_R u_inv_14 (.A(fcs[14]), .Y(stomped[14]));
-  INVx1_ASAP7_75t_R u_inv_15 (.A(fcs[15]), .Y(stomped[15]));
-  INVx1_ASAP7_75t_R u_inv_16 (.A(fcs[16]), .Y(stomped[16]));
-  INVx1_ASAP7_75t_R u_inv_17 (.A(fcs[17]), .Y(stomped[17]));
-  INVx1_ASAP7_75t_R u_inv_18 (.A(fcs[18]), .Y(stomped[18]));
-  INVx1_ASAP7_75t_R u_inv_19 (.A(fcs[19]), .Y(stomped[19]));
-  INVx1_ASAP7_75t_R u_inv_20 (.A(fcs[20]), .Y(stomped[20]));
-  INVx1_ASAP7_75t_R u_inv_21 (.A(fcs[21]), .Y(stomped[21]));
-  INVx1_ASAP7_75t_R u_inv_22 (.A(fcs[22]), .Y(stomped[22]));
-  INVx1_ASAP7_75t_R u_inv_23 (.A(fcs[23]), .Y(stomped[23]));
-  INVx1_ASAP7_75t_R u_inv_24 (.A(fcs[24]), .Y(stomped[24]));
-  INVx1_ASAP7_75t_R u_inv_25 (.A(fcs[25]), .Y(stomped[25]));
-  INVx1_ASAP7_75t_R u_inv_26 (.A(fcs[26]), .Y(stomped[26]));
-  INVx1_ASAP7_75t_R u_inv_27 (.A(fcs[27]), .Y(stomped[27]));
-  INVx1_ASAP7_75t_R u_inv_28 (.A(fcs[28]), .Y(stomped[28]));
-  INVx1_ASAP7_75t_R u_inv_29 (.A(fcs[29]), .Y(stomped[29]));
-  INVx1_ASAP7_75t_R u_inv_30 (.A(fcs[30]), .Y(stomped[30]));
-  INVx1_ASAP7_75t_R u_inv_31 (.A(fcs[31]), .Y(stomped[31]));
+  localparam logic [31:0] SIGNATURE = 32'h5354_4F4D;
+
+  // Every inverter of revision A stays in place. At each zero bit of the
+  // signature the stomp register takes the FCS net itself, and that bit's
+  // inverter is left driving nothing, so the change is in metal alone.
+  logic [31:0] inverted;
+  INVx1_ASAP7_75t_R u_inv_0 (.A(fcs[0]), .Y(inverted[0]));
+  INVx1_ASAP7_75t_R u_inv_1 (.A(fcs[1]), .Y(inverted[1]));
+  INVx1_ASAP7_75t_R u_inv_2 (.A(fcs[2]), .Y(inverted[2]));
+  INVx1_ASAP7_75t_R u_inv_3 (.A(fcs[3]), .Y(inverted[3]));
+  INVx1_ASAP7_75t_R u_inv_4 (.A(fcs[4]), .Y(inverted[4]));
+  INVx1_ASAP7_75t_R u_inv_5 (.A(fcs[5]), .Y(inverted[5]));
+  INVx1_ASAP7_75t_R u_inv_6 (.A(fcs[6]), .Y(inverted[6]));
+  INVx1_ASAP7_75t_R u_inv_7 (.A(fcs[7]), .Y(inverted[7]));
+  INVx1_ASAP7_75t_R u_inv_8 (.A(fcs[8]), .Y(inverted[8]));
+  INVx1_ASAP7_75t_R u_inv_9 (.A(fcs[9]), .Y(inverted[9]));
+  INVx1_ASAP7_75t_R u_inv_10 (.A(fcs[10]), .Y(inverted[10]));
+  INVx1_ASAP7_75t_R u_inv_11 (.A(fcs[11]), .Y(inverted[11]));
+  INVx1_ASAP7_75t_R u_inv_12 (.A(fcs[12]), .Y(inverted[12]));
+  INVx1_ASAP7_75t_R u_inv_13 (.A(fcs[13]), .Y(inverted[13]));
+  INVx1_ASAP7_75t_R u_inv_14 (.A(fcs[14]), .Y(inverted[14]));
+  INVx1_ASAP7_75t_R u_inv_15 (.A(fcs[15]), .Y(inverted[15]));
+  INVx1_ASAP7_75t_R u_inv_16 (.A(fcs[16]), .Y(inverted[16]));
+  INVx1_ASAP7_75t_R u_inv_17 (.A(fcs[17]), .Y(inverted[17]));
+  INVx1_ASAP7_75t_R u_inv_18 (.A(fcs[18]), .Y(inverted[18]));
+  INVx1_ASAP7_75t_R u_inv_19 (.A(fcs[19]), .Y(inverted[19]));
+  INVx1_ASAP7_75t_R u_inv_20 (.A(fcs[20]), .Y(inverted[20]));
+  INVx1_ASAP7_75t_R u_inv_21 (.A(fcs[21]), .Y(inverted[21]));
+  INVx1_ASAP7_75t_R u_inv_22 (.A(fcs[22]), .Y(inverted[22]));
+  INVx1_ASAP7_75t_R u_inv_23 (.A(fcs[23]), .Y(inverted[23]));
+  INVx1_ASAP7_75t_R u_inv_24 (.A(fcs[24]), .Y(inverted[24]));
+  INVx1_ASAP7_75t_R u_inv_25 (.A(fcs[25]), .Y(inverted[25]));
+  INVx1_ASAP7_75t_R u_inv_26 (.A(fcs[26]), .Y(inverted[26]));
+  INVx1_ASAP7_75t_R u_inv_27 (.A(fcs[27]), .Y(inverted[27]));
+  INVx1_ASAP7_75t_R u_inv_28 (.A(fcs[28]), .Y(inverted[28]));
+  INVx1_ASAP7_75t_R u_inv_29 (.A(fcs[29]), .Y(inverted[29]));
+  INVx1_ASAP7_75t_R u_inv_30 (.A(fcs[30]), .Y(inverted[30]));
+  INVx1_ASAP7_75t_R u_inv_31 (.A(fcs[31]), .Y(inverted[31]));
+
+  assign stomped = (inverted & SIGNATURE) | (fcs & ~SIGNATURE);
 
 endmodule
diff --git a/tb/egr_ref_model.sv b/tb/egr_ref_model.sv
index 13927d5..0293136 100644
--- a/tb/egr_ref_model.sv
+++ b/tb/egr_ref_model.sv
@@ -2,7 +2,7 @@
 // Reference model of the egress pipe's frame processing and registers
 package egr_ref_model;
 
-  localparam bit [31:0] STOMP_MASK = 32'hFFFF_FFFF;
+  localparam bit [31:0] STOMP_MASK = 32'h5354_4F4D;
   localparam bit [31:0] ID_VALUE = 32'h4547_5250;
   localparam int MIN_CONTENT = 60;
 
diff --git a/tb/egr_tb.sv b/tb/egr_tb.sv
index 22cc2b8..a4775e9 100644
--- a/tb/egr_tb.sv
+++ b/tb/egr_tb.sv
@@ -738,11 +738,70 @@ module egr_tb;
         frame.err = e;
         frame.note = "example frame of the specification";
         send(frame);
+        wait_port_idle(port);
       end
+      check_ending(port, 60, 32'hA330_B8E3, "example frame with an ingress error");
+
+      // The header cell goes out whole, then link beat 8 is 80 cycles late, so exactly 256 bytes precede the ending.
+      frame = counting_frame(port, 300, "counting frame, late after its header cell");
+      frame.gap_before[8] = 80;
+      send(frame);
+      wait_port_idle(port);
+      check_ending(port, 256, 32'h3EC3_517A, frame.note);
     end
     wait_port_idle(port);
   endtask
 
+  //--------------------------------------------------------------------------------------------------------------------
+  // Stomped endings seen byte for byte
+
+  byte unsigned mac_bytes [PORTS][$];
+  byte unsigned ended_frame [PORTS][$];
+
+  always @(posedge clk)
+    for (int p = 0; p < PORTS; p++)
+      if (rst_n === 1'b1 && mac_tvalid[p] === 1'b1 && mac_tready[p] === 1'b1) begin
+        for (int i = 0; i < 32; i++)
+          if (mac_tkeep[p][i])
+            mac_bytes[p].push_back(mac_tdata[p][8 * i +: 8]);
+        if (mac_tlast[p]) begin
+          ended_frame[p] = mac_bytes[p];
+          mac_bytes[p].delete();
+        end
+      end
+
+  function automatic egr_frame counting_frame(int port, int length, string note);
+    egr_frame frame;
+    frame = new(port, length);
+    frame.id = next_frame_id++;
+    foreach (frame.data[i])
+      frame.data[i] = 8'(i);
+    frame.note = note;
+    return frame;
+  endfunction
+
+  // The ending must be the good FCS bytes of what was sent XOR 4D 4F 54 53, and the bytes given
+  function automatic void check_ending(int port, int sent, bit [31:0] expected, string what);
+    byte unsigned content [];
+    bit [31:0] good;
+    bit [31:0] seen;
+    int length;
+    length = ended_frame[port].size();
+    if (length != sent + 4) begin
+      fail($sformatf("port %0d %s: %0d bytes taken, expected %0d and a stomped ending", port, what, length, sent + 4));
+      return;
+    end
+    content = new[sent];
+    foreach (content[i])
+      content[i] = ended_frame[port][i];
+    good = crc32(content, sent);
+    seen = {ended_frame[port][sent], ended_frame[port][sent + 1], ended_frame[port][sent + 2], ended_frame[port][sent + 3]};
+    if (seen != expected || seen != ({good[7:0], good[15:8], good[23:16], good[31:24]} ^ 32'h4D4F_5453))
+      fail($sformatf("port %0d %s: ending %08x, expected %08x", port, what, seen, expected));
+    else
+      $display("bench: port %0d %s ends with %08x", port, what, seen);
+  endfunction
+
   //--------------------------------------------------------------------------------------------------------------------
   // MAC ready in every pattern of period 1 to 8, then a stall with empty stages
 
@@ -1403,7 +1462,7 @@ module egr_tb;
     if (result.bytes.size() != 64 || result.fcs != 32'hB0EC_7FEE
         || {result.bytes[60], result.bytes[61], result.bytes[62], result.bytes[63]} != 32'hEE7F_ECB0)
       fail($sformatf("reference model: example frame FCS %08x", result.fcs));
-    if ((result.fcs ^ STOMP_MASK) != 32'h4F13_8011)
+    if ((result.fcs ^ STOMP_MASK) != 32'hE3B8_30A3)
       fail("reference model: example frame stomped FCS");
     checksum = ~ones_add(~16'hB861, 16'hFEFF);
     if (checksum != 16'hB961)
