--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -257,7 +257,6 @@
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       refresh_count <= '0;
-      refresh <= 1'b0;
     end else begin
       refresh_count <= (sent_event && !sent_uncorrectable) ? sent_count : 5'd0;
       refresh <= refresh_set || (refresh && !refresh_clear);
