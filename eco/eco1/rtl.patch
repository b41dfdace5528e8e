--- a/rtl/dpd_regs.sv
+++ b/rtl/dpd_regs.sv
@@ -342,6 +342,7 @@
   logic mon_valid;
   logic aborted;
   logic refused;
+  logic mask_fail;
   logic status_clear;
 
   assign status_clear = write_go && is_status;
@@ -352,6 +353,7 @@
       mon_valid <= 1'b0;
       aborted <= 1'b0;
       refused <= 1'b0;
+      mask_fail <= 1'b0;
     end else begin
       if (cmd_train) begin
         train_valid <= 1'b0;
@@ -376,12 +378,21 @@
       end else if (status_clear && wdata_q[12]) begin
         refused <= 1'b0;
       end
+
+      // Release 1.1: set where MON_VALID is set and a mask flag is up; a set
+      // and a clear at one edge leave it set.
+      if (mask_done && (|flags)) begin
+        mask_fail <= 1'b1;
+      end else if (status_clear && wdata_q[13]) begin
+        mask_fail <= 1'b0;
+      end
     end
   end
 
   logic [31:0] status;
 
-  assign status = {19'd0,
+  assign status = {18'd0,
+                   mask_fail,
                    refused,
                    aborted,
                    load_wait || trained_copy || coef_pending,
