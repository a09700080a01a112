--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -260,7 +260,7 @@
       refresh <= 1'b0;
     end else begin
       refresh_count <= (sent_event && !sent_uncorrectable) ? sent_count : 5'd0;
-      refresh <= refresh_set || (refresh && !refresh_clear);
+      refresh <= (refresh_set || refresh) && !refresh_clear;
     end
   end
 
