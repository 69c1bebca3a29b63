diff -ru a/rtl/ofec_regs.sv b/rtl/ofec_regs.sv
--- a/rtl/ofec_regs.sv
+++ b/rtl/ofec_regs.sv
@@ -28,6 +28,7 @@
   logic             send_align;
   logic             send_relock;
   logic             acknowledge;
+  logic             restart;
   logic             configured;
   logic [3:0][31:0] snapshot;
   logic [3:0][31:0] counts;
@@ -66,6 +67,7 @@
     .send_relock      (send_relock),
     .counts           (counts),
     .acknowledge      (acknowledge),
+    .restart          (restart),
     .configured       (configured),
     .snapshot         (snapshot),
     .cfg_enable       (cfg_enable),
@@ -76,6 +78,7 @@
   ofec_regs_counters u_counters (
     .clk         (clk),
     .rst_n       (rst_n),
+    .restart     (restart),
     .set_valid   (set_valid),
     .set_restart (set_restart),
     .stat_accept (stat_accept),
diff -ru a/rtl/ofec_regs_control.sv b/rtl/ofec_regs_control.sv
--- a/rtl/ofec_regs_control.sv
+++ b/rtl/ofec_regs_control.sv
@@ -8,6 +8,7 @@
   input  logic             send_relock,
   input  logic [3:0][31:0] counts,
   output logic             acknowledge,
+  output logic             restart,
   output logic             configured,
   output logic [3:0][31:0] snapshot,
   output logic             cfg_enable,
@@ -64,18 +65,22 @@
     end
   end
 
-  // counter snapshot
+  // counter snapshot; the counters restart in the cycle that copies them
   logic [3:0][31:0] snapshot_q;
+  logic             take_snapshot;
+
+  assign take_snapshot = take & request_snapshot;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       snapshot_q <= '0;
-    end else if (take && request_snapshot) begin
+    end else if (take_snapshot) begin
       snapshot_q <= counts;
     end
   end
 
   assign acknowledge = ack_q;
+  assign restart = take_snapshot;
   assign configured = valid_q;
   assign snapshot = snapshot_q;
   assign cfg_enable = enable_q & valid_q;
diff -ru a/rtl/ofec_regs_counters.sv b/rtl/ofec_regs_counters.sv
--- a/rtl/ofec_regs_counters.sv
+++ b/rtl/ofec_regs_counters.sv
@@ -1,14 +1,17 @@
 module ofec_regs_counters
   import ofec_pkg::*;
-(
+#(
+  parameter int WIDTH = 32
+) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             restart,
   input  logic             set_valid,
   input  logic             set_restart,
   input  logic             stat_accept,
   input  logic             stat_drop,
   input  logic             stat_slip,
-  output logic [3:0][31:0] counts
+  output logic [3:0][WIDTH-1:0] counts
 );
 
   // event registers at the partition pins
@@ -53,24 +56,35 @@
   end
 
   // counters, in the order of the register map
-  logic [3:0]       events;
-  logic [3:0][31:0] count_q;
-  logic [3:0]       low_full_q;
+  localparam int HALF = WIDTH / 2;
+
+  logic [3:0]            events;
+  logic [3:0][WIDTH-1:0] count_q;
+  logic [3:0]            low_full_q;
 
   assign events = {slip_q, drop_q, set_q, accept_q};
 
-  // The upper half steps on a registered all-ones flag of the lower half, so no carry
-  // runs through all 32 bits in one cycle and the count stays exact.
+  // Each counter counts the events since the last snapshot or reset. A snapshot restarts it in the
+  // cycle in which the snapshot copies it, with that cycle's event as its first count, and a counter
+  // that has reached all ones holds there. The upper half steps on a registered all-ones flag of the
+  // lower half, so no carry runs through the whole width in one cycle and the count stays exact.
   for (genvar i = 0; i < 4; i++) begin : gen_counter
+    logic full;
+
+    assign full = low_full_q[i] & (&count_q[i][WIDTH-1:HALF]);
+
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         count_q[i] <= '0;
         low_full_q[i] <= 1'b0;
-      end else if (events[i]) begin
-        count_q[i][15:0] <= count_q[i][15:0] + 16'd1;
-        low_full_q[i] <= count_q[i][15:0] == 16'hfffe;
+      end else if (restart) begin
+        count_q[i] <= WIDTH'(events[i]);
+        low_full_q[i] <= 1'b0;
+      end else if (events[i] && !full) begin
+        count_q[i][HALF-1:0] <= count_q[i][HALF-1:0] + HALF'(1);
+        low_full_q[i] <= count_q[i][HALF-1:0] == {{(HALF - 1){1'b1}}, 1'b0};
         if (low_full_q[i]) begin
-          count_q[i][31:16] <= count_q[i][31:16] + 16'd1;
+          count_q[i][WIDTH-1:HALF] <= count_q[i][WIDTH-1:HALF] + (WIDTH - HALF)'(1);
         end
       end
     end
