--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -259,7 +259,7 @@
       refresh_count <= '0;
       refresh <= 1'b0;
     end else begin
-      refresh_count <= (sent_event && !sent_uncorrectable) ? sent_count : 5'd0;
+      refresh_count <= sent_event ? (sent_uncorrectable ? 5'd31 : sent_count) : 5'd0;
       refresh <= refresh_set || (refresh && !refresh_clear);
     end
   end
