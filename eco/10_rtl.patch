diff -ru a/rtl/top/axil_regs.sv b/rtl/top/axil_regs.sv
--- a/rtl/top/axil_regs.sv	2026-12-26 16:31:36.785439173 +0000
+++ b/rtl/top/axil_regs.sv	2026-12-26 16:31:37.106039769 +0000
@@ -47,8 +47,9 @@
   input  logic        status_list_ovf,
   input  logic        status_busy,
   input  logic        status_core_reset,
+  input  logic        status_row_range,
   input  logic [31:0] count,
-  output logic [1:0]  clear_toggle
+  output logic [2:0]  clear_toggle
 );
 
   localparam logic [5:0] ADDR_ID     = 6'h00;
@@ -63,7 +64,7 @@
   localparam logic [5:0] ADDR_STATUS = 6'h09;
   localparam logic [5:0] ADDR_COUNT  = 6'h0A;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4D52_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h4D52_0002;
   localparam logic [2:0]  LANE_COUNT = 3'(LANES);
 
   logic        enable_q;
@@ -193,9 +194,9 @@
   // STATUS write 1 to clear
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      clear_toggle <= 2'b00;
+      clear_toggle <= 3'b000;
     end else if (write_fire && (aw_addr_q == ADDR_STATUS) && w_strb_q[0]) begin
-      clear_toggle <= clear_toggle ^ w_data_q[1:0];
+      clear_toggle <= clear_toggle ^ {w_data_q[4], w_data_q[1:0]};
     end
   end
 
@@ -211,7 +212,7 @@
       ADDR_ZNEAR: read_word = {16'd0, cfg_znear};
       ADDR_BG: read_word = {8'd0, cfg_bg};
       ADDR_TMIN: read_word = {22'd0, cfg_tmin};
-      ADDR_STATUS: read_word = {28'd0, status_core_reset, status_busy, status_list_ovf, status_table_ovf};
+      ADDR_STATUS: read_word = {27'd0, status_row_range, status_core_reset, status_busy, status_list_ovf, status_table_ovf};
       ADDR_COUNT: read_word = count;
       default: read_word = 32'd0;
     endcase
diff -ru a/rtl/top/dispatch.sv b/rtl/top/dispatch.sv
--- a/rtl/top/dispatch.sv	2026-12-26 16:31:36.785539562 +0000
+++ b/rtl/top/dispatch.sv	2026-12-26 16:31:52.723382257 +0000
@@ -46,9 +46,10 @@
   output logic              px_tlast,
   output logic [11:0]       px_tuser,
 
-  input  logic [1:0]        clear_toggle,
+  input  logic [2:0]        clear_toggle,
   output logic              status_table_ovf,
   output logic              status_list_ovf,
+  output logic              status_row_range,
   output logic              status_busy,
   output logic [31:0]       count,
   output logic              clock_request
@@ -134,9 +135,10 @@
   logic [4:0][11:0]  chain_tuser;
 
   // Status
-  logic [1:0]        clear_seen_q;
-  logic [1:0]        clear;
+  logic [2:0]        clear_seen_q;
+  logic [2:0]        clear;
   logic              table_ovf_q;
+  logic              row_range_q;
   logic              list_ovf_q;
   logic [15:0]       tiles_sent_q;
   // Kept as a net, so that synthesis adds up the count ahead of px_tready,
@@ -553,22 +555,27 @@
 
   // STATUS flags. A clear is ignored while the AXI4-Lite domain is in
   // reset, because its toggles return to zero there.
-  assign clear = (clear_toggle ^ clear_seen_q) & {2{!cfg_hold}};
+  assign clear = (clear_toggle ^ clear_seen_q) & {3{!cfg_hold}};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      clear_seen_q <= 2'b00;
+      clear_seen_q <= 3'b000;
       table_ovf_q <= 1'b0;
       list_ovf_q <= 1'b0;
+      row_range_q <= 1'b0;
     end else begin
       clear_seen_q <= clear_toggle;
       table_ovf_q <= (out_valid && write_overflow) || (table_ovf_q && !clear[0]);
       list_ovf_q <= (ovf_seen != 4'd0) || (list_ovf_q && !clear[1]);
+      // Revision 2: a band in row 30 or 31, taken in the cycle that
+      // counts keyframes
+      row_range_q <= (band_start && (band_row[4:1] == 4'hF)) || (row_range_q && !clear[2]);
     end
   end
 
   assign status_table_ovf = table_ovf_q;
   assign status_list_ovf = list_ovf_q;
+  assign status_row_range = row_range_q;
   assign status_busy = (filling_q != 2'd0) || (full_q != 2'd0) || (in_flight_q != 6'd0);
 
   // COUNT
diff -ru a/rtl/top/manuka_rast.sv b/rtl/top/manuka_rast.sv
--- a/rtl/top/manuka_rast.sv	2026-12-26 16:31:36.785632186 +0000
+++ b/rtl/top/manuka_rast.sv	2026-12-26 16:31:52.725549163 +0000
@@ -74,7 +74,8 @@
   logic [23:0]       cfg_bg;
   logic [9:0]        cfg_tmin;
   logic              cfg_hold;
-  logic [1:0]        clear_toggle;
+  logic [2:0]        clear_toggle;
+  logic              status_row_range;
   logic              status_table_ovf;
   logic              status_list_ovf;
   logic              status_busy;
@@ -178,6 +179,7 @@
     .status_list_ovf   (status_list_ovf),
     .status_busy       (status_busy),
     .status_core_reset (!core_reset_n),
+    .status_row_range  (status_row_range),
     .count             (count),
     .clear_toggle      (clear_toggle)
   );
@@ -284,6 +286,7 @@
     .clear_toggle     (clear_toggle),
     .status_table_ovf (status_table_ovf),
     .status_list_ovf  (status_list_ovf),
+    .status_row_range (status_row_range),
     .status_busy      (status_busy),
     .count            (count),
     .clock_request    (dispatch_request)
