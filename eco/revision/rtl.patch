diff -ru a/rtl/ofec_regs_bus.sv b/rtl/ofec_regs_bus.sv
--- a/rtl/ofec_regs_bus.sv
+++ b/rtl/ofec_regs_bus.sv
@@ -29,6 +29,9 @@
   localparam logic [2:0] DROPPED = 3'd6;
   localparam logic [2:0] SLIPS = 3'd7;
 
+  // metal revision 1 on base-layer revision 3
+  localparam logic [31:0] REVISION = 32'h0000_0301;
+
   // synchronizers from the clk domain
   logic ack_sync;
   logic ready_sync;
@@ -74,6 +77,17 @@
     end
   end
 
+  // REVISION read, decoded in full
+  logic phase_revision;
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      phase_revision <= 1'b0;
+    end else if (hready) begin
+      phase_revision <= hsel & htrans[1] & ~hwrite & (haddr[11:2] == 10'h008);
+    end
+  end
+
   // data phase decode
   logic phase_mode;
   logic phase_block_align;
@@ -226,6 +240,10 @@
         default: hrdata = '0;
       endcase
     end
+
+    // The layout's change ORs REVISION into the drivers of bits 0, 8 and 9 behind the decode above, so it
+    // stays an OR here, never a case item.
+    hrdata = hrdata | (phase_revision ? REVISION : 32'h0);
   end
 
   // byte lanes, sequential hints and reserved bits
