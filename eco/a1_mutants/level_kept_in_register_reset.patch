--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -136,7 +136,6 @@
   always_ff @(posedge reg_clk or negedge reg_rst_n) begin
     if (!reg_rst_n) begin
       ctrl <= CTRL_RESET[1:0];
-      refresh_level <= '0;
     end else if (host_start && rp_addr == ADDR_CTRL) begin
       ctrl <= rp_wdata[1:0];
       refresh_level <= rp_wdata[12:8];
