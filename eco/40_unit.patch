diff -ruN a/tests/unit/top/axil_regs_tb.sv b/tests/unit/top/axil_regs_tb.sv
--- a/tests/unit/top/axil_regs_tb.sv	2026-12-26 16:38:53.450255209 +0000
+++ b/tests/unit/top/axil_regs_tb.sv	2026-12-26 17:04:15.117065781 +0000
@@ -33,16 +33,17 @@
   logic        status_list_ovf = 1'b0;
   logic        status_busy = 1'b0;
   logic        status_core_reset = 1'b0;
+  logic        status_row_range = 1'b0;
   logic [31:0] count = '0;
-  logic [1:0]  clear_toggle;
+  logic [2:0]  clear_toggle;
 
   int seed = 1;
   int stall_percent = 30;
   logic [31:0] model [11];
-  logic [1:0]  toggles;
+  logic [2:0]  toggles;
 
   localparam logic [31:0] RESET_VALUES [11] = '{
-    32'h4D52_0001, 32'd4, 32'h2000, 32'h2000, 32'h1400, 32'h0F00, 32'h0020, 32'h0, 32'h004, 32'h0, 32'h0
+    32'h4D52_0002, 32'd4, 32'h2000, 32'h2000, 32'h1400, 32'h0F00, 32'h0020, 32'h0, 32'h004, 32'h0, 32'h0
   };
   localparam logic [31:0] WRITE_MASK [11] = '{
     32'h0, 32'h0, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFF_FFFF, 32'h3FF, 32'h0, 32'h0
@@ -129,7 +130,7 @@
       mask = {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}} & WRITE_MASK[word];
       model[word] = (model[word] & ~mask) | (data & mask);
       if (word == 9 && strobes[0]) begin
-        toggles ^= data[1:0];
+        toggles ^= {data[4], data[1:0]};
       end
     end
   endtask
@@ -159,7 +160,7 @@
     int word;
     word = int'(address[7:2]);
     if (word == 9) begin
-      return {28'd0, status_core_reset, status_busy, status_list_ovf, status_table_ovf};
+      return {27'd0, status_row_range, status_core_reset, status_busy, status_list_ovf, status_table_ovf};
     end else if (word == 10) begin
       return count;
     end else if (word < 11) begin
@@ -193,7 +194,7 @@
     axil_wvalid <= 1'b0;
     axil_arvalid <= 1'b0;
     for (int i = 0; i < 11; i++) model[i] = RESET_VALUES[i];
-    toggles = 2'b00;
+    toggles = 3'b000;
     check_outputs();
     rst_n <= 1'b1;
   endtask
@@ -230,6 +231,7 @@
       status_list_ovf = 1'($urandom);
       status_busy = 1'($urandom);
       status_core_reset = 1'($urandom);
+      status_row_range = 1'($urandom);
       count = $urandom;
       if ($urandom_range(0, 1) == 0) begin
         write(address, $urandom, 4'($urandom), $urandom_range(0, 2));
@@ -241,10 +243,11 @@
 
     // W1C: strobe 0 needed, zeros and bits 2 and 3 do nothing
     write(8'h24, 32'h0000_000C, 4'hF, 0);
-    write(8'h24, 32'h0000_0003, 4'hE, 1);
+    write(8'h24, 32'h0000_0013, 4'hE, 1);
     write(8'h24, 32'h0000_0001, 4'h1, 2);
     write(8'h24, 32'h0000_0002, 4'h1, 0);
-    write(8'h24, 32'h0000_0003, 4'hF, 0);
+    write(8'h24, 32'h0000_0010, 4'h1, 1);
+    write(8'h24, 32'h0000_0013, 4'hF, 0);
     check_outputs();
 
     // A read that meets a write to the same register returns the old value
diff -ruN a/tests/unit/top/dispatch_tb.sv b/tests/unit/top/dispatch_tb.sv
--- a/tests/unit/top/dispatch_tb.sv	2026-12-26 16:38:53.450304762 +0000
+++ b/tests/unit/top/dispatch_tb.sv	2026-12-26 17:04:15.117841947 +0000
@@ -27,7 +27,7 @@
   logic [23:0]  cfg_bg = '0;
   logic [9:0]   cfg_tmin = '0;
   logic         cfg_hold = 1'b0;
-  logic [1:0]   clear_toggle = 2'b00;
+  logic [2:0]   clear_toggle = 3'b000;
   logic         px_tready = 1'b0;
 
   logic              core_clock;
@@ -64,6 +64,7 @@
   logic [11:0]       px_tuser;
   logic              status_table_ovf;
   logic              status_list_ovf;
+  logic              status_row_range;
   logic              status_busy;
   logic [31:0]       count;
   logic [3:0]        bist_fail;
@@ -135,6 +136,7 @@
     .clear_toggle     (clear_toggle),
     .status_table_ovf (status_table_ovf),
     .status_list_ovf  (status_list_ovf),
+    .status_row_range (status_row_range),
     .status_busy      (status_busy),
     .count            (count),
     .clock_request    (dispatch_request)
@@ -419,7 +421,7 @@
   endtask
 
   task automatic check_reset_state;
-    if (status_busy || status_table_ovf || status_list_ovf || count != 32'd0) $fatal(1, "status survives the core reset");
+    if (status_busy || status_table_ovf || status_list_ovf || status_row_range || count != 32'd0) $fatal(1, "status survives the core reset");
     if (tile_rec_valid != 4'd0 || tile_wake != 4'd0 || px_tvalid || tile_px_tready != 4'd0 && tile_px_tvalid != 4'd0) $fatal(1, "outputs active in reset");
     if (!bank_free) $fatal(1, "no bank free in reset");
   endtask
@@ -476,6 +478,7 @@
     check_count();
     if (!status_table_ovf) $fatal(1, "TABLE_OVF not set by 530 records");
     if (!status_list_ovf) $fatal(1, "LIST_OVF not set by 300 records in a tile");
+    if (!status_row_range) $fatal(1, "ROW_RANGE not set by the band on row 31");
     check_stopped();
     $display("five bands: %0d passes, %0d tiles", passes, tiles_received);
 
@@ -487,6 +490,10 @@
     clear_toggle[1] <= ~clear_toggle[1];
     repeat (6) @(negedge clk);
     if (status_list_ovf) $fatal(1, "LIST_OVF not cleared");
+    if (!status_row_range) $fatal(1, "ROW_RANGE cleared by another bit");
+    clear_toggle[2] <= ~clear_toggle[2];
+    repeat (6) @(negedge clk);
+    if (status_row_range) $fatal(1, "ROW_RANGE not cleared");
     check_stopped();
 
     // An overflow in the cycle of a clear wins
