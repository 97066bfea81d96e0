Revision B: hold the read at the guard bound and flag the words

diff -ru a/rtl/dtu_addr.sv b/rtl/dtu_addr.sv
--- a/rtl/dtu_addr.sv
+++ b/rtl/dtu_addr.sv
@@ -58,8 +58,18 @@
     .gclk    (slot_clk)
   );
 
+  // In a guard event the read is held at the violated bound
+  localparam logic [DW_BITS-1:0] DW_BELOW = DW_BITS'((D_MIN + 11) >> 3);
+  localparam logic [DW_BITS-1:0] DW_ABOVE = DW_BITS'((D_MAX + 11) >> 3);
+
   always_ff @(posedge slot_clk) begin
-    dw_q <= dw_next;
+    if (below_next) begin
+      dw_q <= DW_BELOW;
+    end else if (above_next) begin
+      dw_q <= DW_ABOVE;
+    end else begin
+      dw_q <= dw_next;
+    end
   end
 
   always_ff @(posedge pipe_clk or negedge rst_n) begin
@@ -123,7 +133,7 @@
     end else begin
       a3_valid   <= valid_q;
       a3_epoch   <= epoch_q;
-      a3_invalid <= valid_q & win_invalid;
+      a3_invalid <= valid_q & (win_invalid | below_q | above_q);
       a3_rot     <= rotation;
     end
   end
diff -ru a/rtl/dtu_pkg.sv b/rtl/dtu_pkg.sv
--- a/rtl/dtu_pkg.sv
+++ b/rtl/dtu_pkg.sv
@@ -47,7 +47,7 @@
   localparam logic [11:0] REG_TLOAD   = 12'h058;
   localparam logic [11:0] REG_COUNT   = 12'h060;
   localparam logic [11:0] REG_EPOCH   = 12'h068;
-  localparam int          REVISION    = 0;
+  localparam int          REVISION    = 1;
   localparam logic [31:0] ID_VALUE    = 32'h4454_0000 + 256 * REVISION + TAPS;
 
   // Command bits
