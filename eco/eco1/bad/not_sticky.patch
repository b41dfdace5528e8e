--- a/rtl/dpd_regs.sv
+++ b/rtl/dpd_regs.sv
@@ -379,10 +379,9 @@
         refused <= 1'b0;
       end
 
-      // Release 1.1: set where MON_VALID is set and a mask flag is up; a set
-      // and a clear at one edge leave it set.
-      if (mask_done && (|flags)) begin
-        mask_fail <= 1'b1;
+      // Bad copy: the bit follows the flags of the last run.
+      if (mask_done) begin
+        mask_fail <= |flags;
       end else if (status_clear && wdata_q[13]) begin
         mask_fail <= 1'b0;
       end
