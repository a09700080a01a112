--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -251,7 +251,7 @@
   logic refresh_set;
   logic refresh_clear;
 
-  assign refresh_set = (refresh_level_copy != 5'd0) && (refresh_count >= refresh_level_copy);
+  assign refresh_set = (refresh_level_copy != 5'd0) && (refresh_count > refresh_level_copy);
   assign refresh_clear = write_select[ADDR_STATUS[2:0]] && request_data[1];
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
