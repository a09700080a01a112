--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -149,7 +149,7 @@
       request_write <= !transfer_host || rp_write;
       request_register <= transfer_host ? rp_addr[2:0] : ADDR_CTRL[2:0];
       request_data <= (transfer_host && rp_addr != ADDR_CTRL) ? rp_wdata[1:0] : ctrl;
-      request_refresh_level <= refresh_level;
+      request_refresh_level <= transfer_host ? refresh_level : 5'd0;
     end
   end
 
