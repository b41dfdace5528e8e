--- a/rtl/dpd_ahb.sv
+++ b/rtl/dpd_ahb.sv
@@ -137,7 +137,11 @@
               access_addr <= haddr;
               access_write <= hwrite;
             end else begin
-              state <= LOCAL;
+              // From release 2.1 an address that the register map does not
+              // name gets the two-cycle ERROR response and has no effect.
+              // local_link keeps its assignment on this branch, so that only
+              // the state's next value changes.
+              state <= is_link ? LOCAL : ERROR_FIRST;
               local_link <= is_link;
             end
           end else begin
