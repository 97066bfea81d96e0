# ===========================================================================
# testbench.patch: revision B setting of the reference model and bench
# ===========================================================================
--- a/model/dtu_ref_pkg.sv
+++ b/model/dtu_ref_pkg.sv
@@ -11,7 +11,7 @@
   // -------------------------------------------------------------------------
 
   // Revision of the design under test (A = 0, B = 1)
-  localparam int     REVISION    = 0;
+  localparam int     REVISION    = 1;
 
   localparam int     LANES       = 8;
   localparam int     D_MIN       = 88;
