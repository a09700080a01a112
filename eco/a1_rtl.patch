--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -30,6 +30,7 @@
 
   // register side state
   logic [1:0]  ctrl;
+  logic [4:0]  refresh_level;
   logic        load_pending;
   logic        request;
   logic        transfer_host;
@@ -41,6 +42,7 @@
   logic        request_write;
   logic [2:0]  request_register;
   logic [1:0]  request_data;
+  logic [4:0]  request_refresh_level;
 
   // core side state
   logic        request_level;
@@ -49,6 +51,9 @@
   logic        ack;
   logic        ctrl_loaded;
   logic [1:0]  ctrl_copy;
+  logic [4:0]  refresh_level_copy;
+  logic [4:0]  refresh_count;
+  logic        refresh;
   logic        frame_err;
   logic [31:0] sectors;
   logic [31:0] dirty;
@@ -107,7 +112,7 @@
 
   always_comb begin
     local_data = '0;
-    if (!rp_write && rp_addr == ADDR_CTRL) local_data = {30'd0, ctrl};
+    if (!rp_write && rp_addr == ADDR_CTRL) local_data = {19'd0, refresh_level, 6'd0, ctrl};
     if (!rp_write && rp_addr == ADDR_ID) local_data = ID_VALUE;
   end
 
@@ -131,8 +136,10 @@
   always_ff @(posedge reg_clk or negedge reg_rst_n) begin
     if (!reg_rst_n) begin
       ctrl <= CTRL_RESET[1:0];
+      refresh_level <= '0;
     end else if (host_start && rp_addr == ADDR_CTRL) begin
       ctrl <= rp_wdata[1:0];
+      refresh_level <= rp_wdata[12:8];
     end
   end
 
@@ -142,6 +149,7 @@
       request_write <= !transfer_host || rp_write;
       request_register <= transfer_host ? rp_addr[2:0] : ADDR_CTRL[2:0];
       request_data <= (transfer_host && rp_addr != ADDR_CTRL) ? rp_wdata[1:0] : ctrl;
+      request_refresh_level <= refresh_level;
     end
   end
 
@@ -209,9 +217,11 @@
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       ctrl_copy <= CTRL_RESET[1:0];
+      refresh_level_copy <= '0;
       ctrl_loaded <= 1'b0;
     end else if (write_select[ADDR_CTRL[2:0]]) begin
       ctrl_copy <= request_data;
+      refresh_level_copy <= request_refresh_level;
       ctrl_loaded <= 1'b1;
     end
   end
@@ -234,6 +244,26 @@
     end
   end
 
+  // read-refresh flag
+  // The error count is registered like the ERROR_BITS increment, but for every correctable sector
+  // sent, so that the flag is set at the counting edge whatever COUNT_EN. The level is the core
+  // copy at that edge.
+  logic refresh_set;
+  logic refresh_clear;
+
+  assign refresh_set = (refresh_level_copy != 5'd0) && (refresh_count >= refresh_level_copy);
+  assign refresh_clear = write_select[ADDR_STATUS[2:0]] && request_data[1];
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      refresh_count <= '0;
+      refresh <= 1'b0;
+    end else begin
+      refresh_count <= (sent_event && !sent_uncorrectable) ? sent_count : 5'd0;
+      refresh <= refresh_set || (refresh && !refresh_clear);
+    end
+  end
+
   // counters
   logic       sector_increment;
   logic       dirty_increment;
@@ -317,7 +347,7 @@
 
   always_comb begin
     case (request_register)
-      ADDR_STATUS[2:0]: snapshot = {31'd0, frame_err};
+      ADDR_STATUS[2:0]: snapshot = {30'd0, refresh, frame_err};
       ADDR_SECTORS[2:0]: snapshot = sectors;
       ADDR_DIRTY[2:0]: snapshot = dirty;
       ADDR_ERROR_BITS[2:0]: snapshot = error_bits;
