diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tb/manuka_tb.sv b/tb/manuka_tb.sv
--- a/tb/manuka_tb.sv	2026-12-26 16:38:19.274016413 +0000
+++ b/tb/manuka_tb.sv	2026-12-26 16:47:06.343421430 +0000
@@ -38,7 +38,12 @@
   localparam logic [7:0] ADDR_TMIN = 8'h20;
   localparam logic [7:0] ADDR_STATUS = 8'h24;
   localparam logic [7:0] ADDR_COUNT = 8'h28;
-  localparam logic [31:0] BLOCK_ID = 32'h4D52_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h4D52_0002;
+  localparam logic [31:0] ROW_RANGE = 32'h10;
+
+  // The bench runs from the project's root, where tests/cases holds release
+  // 1.0's cases, so release 1.1's are read from the patched copy.
+  localparam string CASES = "build/eco/src/tests/cases/";
 
   // Band states
   localparam int UNSENT = 0;
@@ -233,6 +238,10 @@
     return int'(band_memory[band + 1][55:40]);
   endfunction
 
+  function automatic bit band_row_range(input int band);
+    return band_memory[band + 1][202];
+  endfunction
+
   function automatic int band_max_count(input int band);
     return int'(band_memory[band + 1][200:192]);
   endfunction
@@ -283,9 +292,14 @@
 
   // Values of the RW registers after every completed write, by index 2 to 8
   logic [31:0] register_value [9];
-  logic [1:0] status_expect;
+  // Sticky STATUS flags: [2] ROW_RANGE, [1] LIST_OVF, [0] TABLE_OVF
+  logic [2:0] status_expect;
   bit count_known;
 
+  function automatic logic [4:0] status_word();
+    return {status_expect[2], 2'b00, status_expect[1:0]};
+  endfunction
+
   task automatic registers_to_default();
     for (int i = 0; i < 9; i++) begin
       register_value[i] = register_default(i);
@@ -403,6 +417,9 @@
       if (i == 0) begin
         band_accepted[band] = 1'b1;
         band_accept_cycle[band] = cycle;
+        if (band_row_range(band)) begin
+          status_expect[2] = 1'b1;
+        end
         if (band_keyframe(band)) begin
           keyframes_started++;
         end
@@ -538,7 +555,7 @@
         if (band_tiles[tile_band_now] == COLUMNS) begin
           band_state[tile_band_now] = DONE;
           band_done_cycle[tile_band_now] = cycle;
-          status_expect = status_expect | band_flags(tile_band_now);
+          status_expect = status_expect | {1'b0, band_flags(tile_band_now)};
         end
       end
     end
@@ -631,7 +648,7 @@
     feed_first_after_reset = -1;
     feed_queue.delete();
     feed_cycles.delete();
-    status_expect = 2'b00;
+    status_expect = 3'b000;
     count_known = 1'b0;
   endtask
 
@@ -797,7 +814,7 @@
       register_value[index] = value & register_mask(index);
     end
     if (index == 9 && strobes[0]) begin
-      status_expect = status_expect & ~data[1:0];
+      status_expect = status_expect & ~{data[4], data[1:0]};
     end
   endtask
 
@@ -1040,6 +1057,28 @@
     axil_last_rdata = axil_rdata;
   end
 
+  // Edges of the last read address taken and of the last write's effect,
+  // numbered as cycle counts them
+  longint ctl_edge_cycle;
+  longint last_read_edge;
+  longint last_write_edge;
+  logic bvalid_sampled;
+
+  always @(posedge ctl_clk) begin
+    ctl_edge_cycle = cycle;
+    if (axil_arvalid && axil_arready) begin
+      last_read_edge = cycle;
+    end
+    if (axil_bvalid && !bvalid_sampled) begin
+      last_write_edge = cycle - 2;
+    end
+    bvalid_sampled = axil_bvalid;
+  end
+
+  function automatic bit is_ctl_edge(input longint label);
+    return ((label - ctl_edge_cycle) % 2) == 0;
+  endfunction
+
   // Memory BIST outputs stay low while mbist_en is low
   int bist_idle_edges;
 
@@ -1093,8 +1132,8 @@
     end
     wait_cycles(40);
     read_register(ADDR_STATUS, data);
-    if (data[3:0] != {2'b00, status_expect}) begin
-      error($sformatf("STATUS reads %h at the end, expected %h", data, status_expect));
+    if (data[4:0] != status_word()) begin
+      error($sformatf("STATUS reads %h at the end, expected %h", data, status_word()));
     end
     if (count_known) begin
       read_register(ADDR_COUNT, data);
@@ -1123,6 +1162,62 @@
     end
   endtask
 
+  // STATUS.ROW_RANGE trials on empty bands. An idle projection unit takes a
+  // first beat a fixed number of cycles after it is presented, so one band
+  // measures that delay and the next is placed by it against ctl_clk.
+  int first_beat_delay;
+
+  task automatic send_measured(input int band);
+    longint presented;
+    presented = cycle;
+    send_band(band);
+    first_beat_delay = int'(band_accept_cycle[band] - presented);
+  endtask
+
+  // Returns at a falling edge of clk such that a first beat presented there
+  // is taken on a rising edge of ctl_clk (on_ctl_edge set) or between two
+  task automatic align_first_beat(input bit on_ctl_edge);
+    while (is_ctl_edge(cycle + first_beat_delay) != on_ctl_edge) begin
+      @(negedge clk);
+    end
+  endtask
+
+  // STATUS read at the first ctl_clk edge after the edge that takes the
+  // band's first beat; the flag shows from the second clk edge after it
+  task automatic read_after_first_beat(input int band, output int offset);
+    logic [31:0] data;
+    send_measured(band);
+    read_register(ADDR_STATUS, data);
+    offset = int'(last_read_edge - band_accept_cycle[band]);
+    if (data[4] != (offset >= 2)) begin
+      error($sformatf("STATUS.ROW_RANGE reads %0b %0d clk edges after the first beat of row %0d",
+                      data[4], offset, band_row(band)));
+    end
+  endtask
+
+  // A ROW_RANGE clear that takes effect lag clk edges after the edge that
+  // takes the band's first beat; the beat wins over a clear in its own cycle
+  task automatic clear_at_first_beat(input int band, input int lag);
+    bit done;
+    longint planned;
+    align_first_beat(lag % 2 == 0);
+    planned = cycle + first_beat_delay;
+    fork
+      send_band(band);
+      begin
+        wait_cycles(first_beat_delay + lag - 2);
+        axil_write(ADDR_STATUS, ROW_RANGE, 4'h1, 0, done);
+      end
+    join
+    if (band_accept_cycle[band] != planned || last_write_edge != planned + lag) begin
+      error($sformatf("bench: first beat taken at %0d and clear at %0d, planned %0d and %0d",
+                      band_accept_cycle[band], last_write_edge, planned, planned + lag));
+    end
+    if (lag == 0) begin
+      status_expect[2] = 1'b1;
+    end
+  endtask
+
   function automatic int ns(input real value);
     return int'(value);
   endfunction
@@ -1181,7 +1276,7 @@
     initial_reset();
     read_identity(lanes);
     wait_cycles(500);
-    expect_register(ADDR_STATUS, 32'd0, 32'hF);
+    expect_register(ADDR_STATUS, 32'd0, 32'h1F);
     send_all();
     check_end();
     wait_cycles(200);
@@ -1202,6 +1297,8 @@
 
   task automatic run_empty();
     int lanes;
+    int first_offset;
+    int second_offset;
     initial_reset();
     read_identity(lanes);
     for (int b = 0; b < 3; b++) begin
@@ -1210,6 +1307,7 @@
     for (int b = 0; b < 3; b++) begin
       wait_band(b);
     end
+    expect_register(ADDR_STATUS, 32'h0, ROW_RANGE);
 
     // Empty tiles drain while px_tready is held low. Both pixel buffers are
     // free once an empty tile has been handed on, so which one the next tile
@@ -1223,9 +1321,29 @@
     end
     px_mode = READY_HIGH;
     send_band(5);
-    for (int b = 3; b < band_total; b++) begin
+    for (int b = 3; b < 6; b++) begin
       wait_band(b);
     end
+
+    // ROW_RANGE from empty bands: row 29 leaves it low, and rows 30 and 31
+    // set it, each read once at either phase of ctl_clk after the first beat
+    send_band(6);
+    wait_band(6);
+    expect_register(ADDR_STATUS, 32'h0, ROW_RANGE);
+    read_after_first_beat(7, first_offset);
+    wait_band(7);
+    expect_register(ADDR_STATUS, ROW_RANGE, ROW_RANGE);
+    write_register(ADDR_STATUS, ROW_RANGE);
+    expect_register(ADDR_STATUS, 32'h0, ROW_RANGE);
+    align_first_beat(!is_ctl_edge(band_accept_cycle[7]));
+    read_after_first_beat(8, second_offset);
+    $display("NOTE STATUS read %0d and %0d clk edges after the first beats of rows 30 and 31",
+             first_offset, second_offset);
+    if (first_offset + second_offset != 3 || first_offset * second_offset != 2) begin
+      error($sformatf("bench: STATUS read %0d and %0d clk edges after a first beat, not 1 and 2",
+                      first_offset, second_offset));
+    end
+    wait_band(8);
     check_end();
   endtask
 
@@ -1457,29 +1575,51 @@
   endtask
 
   // Each band's configuration is written while the previous band streams,
-  // after its first beat was accepted.
+  // after its first beat was accepted. The last four bands are empty, on
+  // rows 28 to 31, and have the reset configuration.
   task automatic run_config();
     int lanes;
+    int configured;
+    bit done;
     initial_reset();
     read_identity(lanes);
     check_register_map();
     axil_random_ready = 1'b1;
+    configured = band_total - 4;
     prepare_config(0);
     check_registers();
-    for (int b = 0; b < band_total; b++) begin
+    for (int b = 0; b < configured; b++) begin
       start_band(b);
       wait_accepted(b);
-      if (b + 1 < band_total) begin
+      if (b + 1 < configured) begin
         prepare_config(b + 1);
       end
       while (stream_busy) begin
         @(negedge clk);
       end
     end
-    for (int b = 0; b < band_total; b++) begin
+    for (int b = 0; b < configured; b++) begin
       wait_band(b);
     end
     check_registers();
+
+    // ROW_RANGE against clears: one in the first beat's own cycle loses and
+    // one a cycle later wins; without byte enable 0 a write clears nothing
+    send_band(configured);
+    wait_band(configured);
+    send_measured(configured + 1);
+    wait_band(configured + 1);
+    expect_register(ADDR_STATUS, 32'h0, ROW_RANGE);
+    clear_at_first_beat(configured + 2, 0);
+    wait_band(configured + 2);
+    expect_register(ADDR_STATUS, ROW_RANGE, 32'h1F);
+    axil_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hE, 0, done);
+    expect_register(ADDR_STATUS, ROW_RANGE, 32'h1F);
+    write_register(ADDR_STATUS, ROW_RANGE);
+    expect_register(ADDR_STATUS, 32'h0, 32'h1F);
+    clear_at_first_beat(configured + 3, 1);
+    wait_band(configured + 3);
+    expect_register(ADDR_STATUS, 32'h0, ROW_RANGE);
     check_end();
   endtask
 
@@ -1820,7 +1960,7 @@
     join
     feed_mode = FEED_RANDOM;
     check_registers();
-    expect_register(ADDR_STATUS, 32'h0, 32'hB);
+    expect_register(ADDR_STATUS, 32'(status_word()), 32'h1B);
   endtask
 
   task automatic ctl_reset_episode(input int phase);
@@ -1830,6 +1970,7 @@
     apply_reset(1'b0, 1'b1, CTL_RESET_CYCLES);
     first_cycle_access(CTL_READY_CYCLES);
     check_registers();
+    expect_register(ADDR_STATUS, 32'(status_word()), ROW_RANGE);
   endtask
 
   task automatic random_reads();
@@ -1865,12 +2006,18 @@
     px_mode = READY_RANDOM;
     px_percent = 85;
 
+    // Row 30 sets ROW_RANGE ahead of the core reset, which must clear it
+    prepare_config(21);
+    send_band(21);
+    wait_band(21);
+    expect_register(ADDR_STATUS, ROW_RANGE, ROW_RANGE);
+
     // Core reset with bands, pixels and feed-through beats in flight; the
-    // first band has overflowed the table, and the flag must be lost.
+    // first band has overflowed the table, and the flags must be lost.
     prepare_config(0);
     send_band(0);
     wait_cycles(200);
-    expect_register(ADDR_STATUS, 32'h5, 32'h7);
+    expect_register(ADDR_STATUS, 32'h15, 32'h17);
     start_band(1);
     while (!(band_tiles[0] >= 3 && in_tile && tile_beat > 40 && tile_beat < 200
              && feed_queue.size() > 0)) begin
@@ -1883,6 +2030,15 @@
     wait_band(2);
     px_mode = READY_HIGH;
 
+    // Row 31 sets ROW_RANGE again for the AXI4-Lite resets below, which must
+    // keep it. A clear is written first, while the flag is low, so that the
+    // first of those resets follows an odd number of ROW_RANGE clears.
+    write_register(ADDR_STATUS, ROW_RANGE);
+    prepare_config(22);
+    send_band(22);
+    wait_band(22);
+    expect_register(ADDR_STATUS, ROW_RANGE, ROW_RANGE);
+
     // AXI4-Lite reset alone in mid-band; the band keeps its configuration
     $display("NOTE cycle %0d: AXI4-Lite reset in mid-band", cycle);
     prepare_config(3);
@@ -1903,6 +2059,7 @@
     join
     wait_band(4);
     check_registers();
+    expect_register(ADDR_STATUS, ROW_RANGE, ROW_RANGE);
     px_mode = READY_RANDOM;
 
     // Minimum-length resets from a random start; the first cuts a band's
@@ -1993,14 +2150,19 @@
 
   task automatic load_cases();
     string folder;
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {CASES, test_name, "/"};
     band_memory[0] = '0;
     $readmemh({folder, "bands.hex"}, band_memory);
     $readmemh({folder, "beats.hex"}, beat_memory);
     $readmemh({folder, "tiles.hex"}, tile_memory);
     $readmemh({folder, "pixels.hex"}, pixel_memory);
     if (band_memory[0][255:240] != 16'h4D52 || band_memory[0][239:224] != 16'd1) begin
-      error($sformatf("no case files for %s under tests/cases", test_name));
+      error($sformatf("no case files for %s under %s", test_name, CASES));
+      finish_run();
+    end
+    if (band_memory[0][223:216] != BLOCK_ID[7:0]) begin
+      error($sformatf("case files under %s are for revision %0d, not %0d", folder,
+                      band_memory[0][223:216], BLOCK_ID[7:0]));
       finish_run();
     end
     band_total = int'(band_memory[0][15:0]);
@@ -2080,10 +2242,15 @@
     core_release_cycle = 0;
     ctl_release_cycle = 0;
     bist_idle_edges = 0;
+    ctl_edge_cycle = 0;
+    last_read_edge = -1;
+    last_write_edge = -1;
+    bvalid_sampled = 1'b0;
+    first_beat_delay = 0;
     reset_epoch = 0;
     keyframes_started = 0;
     beats_accepted = 0;
-    status_expect = 2'b00;
+    status_expect = 3'b000;
     count_known = 1'b1;
     registers_to_default();
     for (int r = 0; r < 32; r++) begin
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tests/cases/config/bands.hex b/tests/cases/config/bands.hex
--- a/tests/cases/config/bands.hex	2026-12-26 16:38:19.275413364 +0000
+++ b/tests/cases/config/bands.hex	2026-12-26 16:39:04.277427448 +0000
@@ -1,6 +1,10 @@
 // Generated by tests/gen_cases.py from the reference model; do not edit.
-4d52000100000000000000000000000000000000000000000a4600a002c00004
+4d52000102000000000000000000000000000000000000000a4600a102c40008
 0000000000000016010010203000400f801300247e1c3f000002880900b60000
 00000000000000160001c0804000100e8015001a0025e90000029c0a00b000b6
 0000000000000016004000ff0001000f001400200020000000029e0b00b20166
 0000000000000015000400000000200f00140020002000000002840c00a80218
+0000000000000000000400000000200f00140020002000000000001c000102c0
+0000000000000000000400000000200f00140020002000000000001d000102c1
+0000000000000400000400000000200f00140020002000000000001e000102c2
+0000000000000400000400000000200f00140020002000000000001f000102c3
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tests/cases/config/beats.hex b/tests/cases/config/beats.hex
--- a/tests/cases/config/beats.hex	2026-12-26 16:38:19.275471633 +0000
+++ b/tests/cases/config/beats.hex	2026-12-26 16:39:04.277578591 +0000
@@ -703,3 +703,7 @@
 0c00000000000000000000e11381780403000011e400000cc41cf543d3b495bda6
 0c00000000000000000000e361a878098900001ff5000005c81a0c4680b7a736f8
 8c0000000000000000000056181136093300001c8e0000087b192a464cb86a39e0
+dc000000000000000000001d7538ff005d000005ac00000000099e3cb437f03959
+dd000000000000000000009a53c0ff03cd000018120000000018ef439d3ee7c008
+de00000000000000000000bae423ff0102000014610000000010c43fd83b993c4d
+df00000000000000000000dafd31ff011900001187000000000ced40183c392cd9
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tests/cases/config/pixels.hex b/tests/cases/config/pixels.hex
--- a/tests/cases/config/pixels.hex	2026-12-26 16:38:19.275559148 +0000
+++ b/tests/cases/config/pixels.hex	2026-12-26 16:39:04.278198284 +0000
@@ -40959,3 +40959,259 @@
 0276027800723751
 02700268006f3452
 0255024400682f4f
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tests/cases/config/tiles.hex b/tests/cases/config/tiles.hex
--- a/tests/cases/config/tiles.hex	2026-12-26 16:38:19.276086948 +0000
+++ b/tests/cases/config/tiles.hex	2026-12-26 16:39:04.277778937 +0000
@@ -159,3 +159,163 @@
 009d
 009e
 009f
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
+00a0
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tests/cases/cull/bands.hex b/tests/cases/cull/bands.hex
--- a/tests/cases/cull/bands.hex	2026-12-26 16:38:19.276195472 +0000
+++ b/tests/cases/cull/bands.hex	2026-12-26 16:39:04.276323536 +0000
@@ -1,5 +1,5 @@
 // Generated by tests/gen_cases.py from the reference model; do not edit.
-4d520001000000000000000000000000000000000000000001f6006000710003
+4d520001020000000000000000000000000000000000000001f6006000710003
 0000000000000009000400000000200f00140020002000000000910700330000
-0000000000000005000400000000200f00140020002000000000753f00280033
+0000000000000405000400000000200f00140020002000000000753f00280033
 000000000000000a000400000000200f00140020002000000000f0080016005b
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tests/cases/empty/bands.hex b/tests/cases/empty/bands.hex
--- a/tests/cases/empty/bands.hex	2026-12-26 16:38:19.276741125 +0000
+++ b/tests/cases/empty/bands.hex	2026-12-26 16:39:04.270228019 +0000
@@ -1,8 +1,11 @@
 // Generated by tests/gen_cases.py from the reference model; do not edit.
-4d52000100000000000000000000000000000000000000000020002000160006
+4d52000102000000000000000000000000000000000000000020002000190009
 0000000000000000000400000000200f00140020002000000000002000010000
 0000000000000000000400000000200f00140020002000000000000100010001
 0000000000000001000400000000200f00140020002000000000062200070002
 0000000000000001000400000000200f00140020002000000000100300060009
 0000000000000000000400000000200f0014002000200000000000040001000f
 0000000000000001000400000000200f001400200020000000000a2500060010
+0000000000000000000400000000200f00140020002000000000001d00010016
+0000000000000400000400000000200f00140020002000000000001e00010017
+0000000000000400000400000000200f00140020002000000000001f00010018
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tests/cases/empty/beats.hex b/tests/cases/empty/beats.hex
--- a/tests/cases/empty/beats.hex	2026-12-26 16:38:19.276835402 +0000
+++ b/tests/cases/empty/beats.hex	2026-12-26 16:39:04.270404450 +0000
@@ -2,11 +2,11 @@
 e00000000000000000000095ab9fff01190000162d0000000015024018bb6c3bbe
 c10000000000000000000056b3caff011900000e3d0000000014bb4017bae7bae0
 62000000000000000000009f5d74ff02200000162c00000000191b41b2bc733cf0
-11000000000000000000005fb73bdb084e00001c1800001286113845bbc04f42cb
-510000000000000000000093c1fbff040b000018de000000001c4543dbbe2340ad
+1e000000000000000000005fb73bdb084e00001c1800001286113845bbc04f42cb
+5f0000000000000000000093c1fbff040b000018de000000001c4543dbbe2340ad
 7100000000000000000000b7d63fff02fd000019f9000000001c1742c0bd463fd3
-110000000000000000000068610797013400000aa9000001b802c44049bae4b8a0
-11000000000000000000002726106603f2000010fc000004be150343c2bdcbc06e
+1e0000000000000000000068610797013400000aa9000001b802c44049bae4b8a0
+1f000000000000000000002726106603f2000010fc000004be150343c2bdcbc06e
 d1000000000000000000009ad3baff040c0000172c00000000179643dcbe24b9ac
 0300000000000000000000167d2c930da200001487000012401c0648a3c268c4fc
 03000000000000000000008e8a6cc00be400001302000014c51ea247c2c1c8c046
@@ -21,3 +21,6 @@
 050000000000000000000081d9fbb6084a00001897000010701c6f45b8bf383ddb
 0500000000000000000000c06a86c400e600000bfa0000028609773f69b86db82f
 8500000000000000000000d6eacba40d9100001b7e0000148c1589489cc19dbeba
+dd000000000000000000009a217fff036e00001a0100000000140d433c3e8e2f0c
+de00000000000000000000de83f2ff02a3000017710000000016bd42583e253cde
+df00000000000000000000f42615ff022d0000198d0000000018c741c33df13af5
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tests/cases/empty/tiles.hex b/tests/cases/empty/tiles.hex
--- a/tests/cases/empty/tiles.hex	2026-12-26 16:38:19.277030038 +0000
+++ b/tests/cases/empty/tiles.hex	2026-12-26 16:39:04.270529364 +0000
@@ -239,3 +239,123 @@
 0000
 0000
 0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tests/cases/idle/bands.hex b/tests/cases/idle/bands.hex
--- a/tests/cases/idle/bands.hex	2026-12-26 16:38:19.277122291 +0000
+++ b/tests/cases/idle/bands.hex	2026-12-26 16:39:04.262414688 +0000
@@ -1,3 +1,3 @@
 // Generated by tests/gen_cases.py from the reference model; do not edit.
-4d520001000000000000000000000000000000000000000000160013000c0001
+4d520001020000000000000000000000000000000000000000160013000c0001
 0000000000000002000400000000200f001400200020000000001614000c0000
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tests/cases/mbist/bands.hex b/tests/cases/mbist/bands.hex
--- a/tests/cases/mbist/bands.hex	2026-12-26 16:38:19.277439145 +0000
+++ b/tests/cases/mbist/bands.hex	2026-12-26 16:39:04.279864811 +0000
@@ -1,4 +1,4 @@
 // Generated by tests/gen_cases.py from the reference model; do not edit.
-4d520001000000000000000000000000000000000000000000840042003c0002
+4d520001020000000000000000000000000000000000000000840042003c0002
 0000000000000004000400000000200f00140020002000000000400d001e0000
 0000000000000004000400000000200f00140020002000000000440e001e001e
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tests/cases/one_partition/bands.hex b/tests/cases/one_partition/bands.hex
--- a/tests/cases/one_partition/bands.hex	2026-12-26 16:38:19.277946167 +0000
+++ b/tests/cases/one_partition/bands.hex	2026-12-26 16:39:04.261631308 +0000
@@ -1,3 +1,3 @@
 // Generated by tests/gen_cases.py from the reference model; do not edit.
-4d520001000000000000000000000000000000000000000000f0000200f00001
+4d520001020000000000000000000000000000000000000000f0000200f00001
 00000000000000f0000400000000200f00140020002000000000f03900f00000
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tests/cases/overflow/bands.hex b/tests/cases/overflow/bands.hex
--- a/tests/cases/overflow/bands.hex	2026-12-26 16:38:19.278243745 +0000
+++ b/tests/cases/overflow/bands.hex	2026-12-26 16:39:04.274982119 +0000
@@ -1,5 +1,5 @@
 // Generated by tests/gen_cases.py from the reference model; do not edit.
-4d520001000000000000000000000000000000000000000007f3007805b40003
+4d520001020000000000000000000000000000000000000007f3007805b40003
 0000000000000023000400000000200f00140020002000000003904a02580000
 0000000000000100000400000000200f00140020002000000001568b01540258
 0000000000000100000400000000200f001400200020000000030dec020803ac
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tests/cases/resets/bands.hex b/tests/cases/resets/bands.hex
--- a/tests/cases/resets/bands.hex	2026-12-26 16:38:19.278938959 +0000
+++ b/tests/cases/resets/bands.hex	2026-12-26 16:39:04.263258832 +0000
@@ -1,5 +1,5 @@
 // Generated by tests/gen_cases.py from the reference model; do not edit.
-4d52000100000000000000000000000000000000000000000ad901fa05870015
+4d52000102000000000000000000000000000000000000000ad901fa05890017
 0000000000000020001020304000300ee014201f802100000003776002120000
 000000000000001a001020304000300ee014201f8021000000023401012c0212
 0000000000000003001020304000300ee014201f8021000000002b020014033e
@@ -21,3 +21,5 @@
 0000000000000001000400000000200f001400200020000000000a1200050578
 0000000000000002000400000000200f001400200020000000000b130005057d
 0000000000000002000400000000200f001400200020000000000b1400050582
+0000000000000400000400000000200f00140020002000000000001e00010587
+0000000000000400000400000000200f00140020002000000000001f00010588
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tests/cases/resets/beats.hex b/tests/cases/resets/beats.hex
--- a/tests/cases/resets/beats.hex	2026-12-26 16:38:19.279010233 +0000
+++ b/tests/cases/resets/beats.hex	2026-12-26 16:39:04.263486419 +0000
@@ -1414,3 +1414,5 @@
 14000000000000000000004df18b8a0c3700000fde000011211c0948033e123a69
 140000000000000000000028ae503c097a00001c4300008e6b12a946773ca14420
 9400000000000000000000342b524c0131000006d0000006e710a2404336793519
+de00000000000000000000d0a7ddff015c0000175500000000167f408f3c6a3a71
+df0000000000000000000015cbdaff01d00000156700000000181641423d6cbe3d
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tests/cases/resets/tiles.hex b/tests/cases/resets/tiles.hex
--- a/tests/cases/resets/tiles.hex	2026-12-26 16:38:19.280835729 +0000
+++ b/tests/cases/resets/tiles.hex	2026-12-26 16:39:04.263699769 +0000
@@ -839,3 +839,83 @@
 0092
 0092
 0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
+0092
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tests/cases/small/bands.hex b/tests/cases/small/bands.hex
--- a/tests/cases/small/bands.hex	2026-12-26 16:38:19.280989467 +0000
+++ b/tests/cases/small/bands.hex	2026-12-26 16:39:04.273920307 +0000
@@ -1,4 +1,4 @@
 // Generated by tests/gen_cases.py from the reference model; do not edit.
-4d5200010000000000000000000000000000000000000000038a0050020a0002
+4d5200010200000000000000000000000000000000000000038a0050020a0002
 000000000000000d000400000000200f00140020002000000001c51a010a0000
 000000000000000d000400000000200f00140020002000000001c51b0100010a
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tests/cases/stalls/bands.hex b/tests/cases/stalls/bands.hex
--- a/tests/cases/stalls/bands.hex	2026-12-26 16:38:19.281551672 +0000
+++ b/tests/cases/stalls/bands.hex	2026-12-26 16:39:04.278768705 +0000
@@ -1,4 +1,4 @@
 // Generated by tests/gen_cases.py from the reference model; do not edit.
-4d5200010000000000000000000000000000000000000000068c005001d10002
+4d5200010200000000000000000000000000000000000000068c005001d10002
 000000000000001c000400000000200f001400200020000000034f2200e70000
 000000000000001b000400000000200f001400200020000000033d0300ea00e7
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tests/cases/uneven/bands.hex b/tests/cases/uneven/bands.hex
--- a/tests/cases/uneven/bands.hex	2026-12-26 16:38:19.282091946 +0000
+++ b/tests/cases/uneven/bands.hex	2026-12-26 16:39:04.272473312 +0000
@@ -1,5 +1,5 @@
 // Generated by tests/gen_cases.py from the reference model; do not edit.
-4d520001000000000000000000000000000000000000000013070091064b0004
+4d520001020000000000000000000000000000000000000013070091064b0004
 00000000000000c8000400000000200f00140020002000000001ba1001ba0000
 00000000000000c8000400000000200f001400200020000000019c11019c01ba
 00000000000000c8000400000000200f00140020002000000001651201650356
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tests/cases/workload/bands.hex b/tests/cases/workload/bands.hex
--- a/tests/cases/workload/bands.hex	2026-12-26 16:38:19.282916473 +0000
+++ b/tests/cases/workload/bands.hex	2026-12-26 16:39:04.258390387 +0000
@@ -1,5 +1,5 @@
 // Generated by tests/gen_cases.py from the reference model; do not edit.
-4d52000100000000000000000000000000000000000000002290007805010003
+4d52000102000000000000000000000000000000000000002290007805010003
 0000000000000061000400000000200f0014002000200000000b912501ab0000
 000000000000005f000400000000200f0014002000200000000b7b0e01ac01ab
 000000000000005c000400000000200f0014002000200000000b841701aa0357
