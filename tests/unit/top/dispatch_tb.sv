// Unit bench: dispatcher and splat table behind their clock gate
`timescale 1ns/1ps
module dispatch_tb;

  typedef struct {
    logic [4:0]   row;
    logic         keyframe;
    logic [23:0]  bg;
    logic [9:0]   tmin;
    int           kept;
    logic [127:0] records [$];
  } band_t;

  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b0;

  // Projection side
  logic         drv_tvalid = 1'b0;
  logic         drv_busy = 1'b0;
  logic         band_start = 1'b0;
  logic [4:0]   band_row = '0;
  logic         band_keyframe = 1'b0;
  logic         out_valid = 1'b0;
  logic [127:0] out_record = '0;
  logic         band_end = 1'b0;
  logic [23:0]  cfg_bg = '0;
  logic [9:0]   cfg_tmin = '0;
  logic         cfg_hold = 1'b0;
  logic [2:0]   clear_toggle = 3'b000;
  logic         px_tready = 1'b0;

  logic              core_clock;
  logic              ctl_clock;
  logic              proj_clock;
  logic              dispatch_clock;
  logic              core_reset_n;
  logic              ctl_reset_n;
  logic [3:0]        tile_reset_n;
  logic              dispatch_request;
  logic              bank_free;
  logic              table_wr_en;
  logic              table_wr_bank;
  logic [8:0]        table_wr_index;
  logic              table_rd_en;
  logic              table_rd_bank;
  logic [8:0]        table_rd_index;
  logic [127:0]      table_rd_data;
  logic [3:0]        tile_wake;
  logic [3:0]        tile_rec_valid;
  logic [3:0]        tile_rec_header;
  logic [3:0]        tile_rec_last;
  logic [3:0][127:0] tile_rec_data;
  logic [3:0]        tile_ready;
  logic [3:0]        tile_ovf;
  logic [3:0]        tile_px_tvalid;
  logic [3:0]        tile_px_tready;
  logic [3:0][63:0]  tile_px_tdata;
  logic [3:0]        tile_px_tlast;
  logic [3:0][11:0]  tile_px_tuser;
  logic              px_tvalid;
  logic [63:0]       px_tdata;
  logic              px_tlast;
  logic [11:0]       px_tuser;
  logic              status_table_ovf;
  logic              status_list_ovf;
  logic              status_row_range;
  logic              status_busy;
  logic [31:0]       count;
  logic [3:0]        bist_fail;

  bit started;
  int hold_max = 300;
  int ready_percent = 70;
  int seed = 1;

  always #1 clk = ~clk;
  always @(posedge clk) ctl_clk <= ~ctl_clk;

  clk_rst u_clk_rst (
    .clk              (clk),
    .ctl_clk          (ctl_clk),
    .scan_clk         (1'b0),
    .rst_n            (rst_n),
    .ctl_rst_n        (1'b1),
    .test_mode        (1'b0),
    .mbist_en         (1'b0),
    .gs_tvalid        (drv_tvalid),
    .proj_busy        (drv_busy),
    .dispatch_request (dispatch_request),
    .core_clock       (core_clock),
    .ctl_clock        (ctl_clock),
    .proj_clock       (proj_clock),
    .dispatch_clock   (dispatch_clock),
    .core_reset_n     (core_reset_n),
    .ctl_reset_n      (ctl_reset_n),
    .tile_reset_n     (tile_reset_n)
  );

  dispatch u_dut (
    .clk              (dispatch_clock),
    .rst_n            (core_reset_n),
    .band_start       (band_start),
    .band_row         (band_row),
    .band_keyframe    (band_keyframe),
    .out_valid        (out_valid),
    .band_end         (band_end),
    .bank_free        (bank_free),
    .cfg_bg           (cfg_bg),
    .cfg_tmin         (cfg_tmin),
    .cfg_hold         (cfg_hold),
    .table_wr_en      (table_wr_en),
    .table_wr_bank    (table_wr_bank),
    .table_wr_index   (table_wr_index),
    .table_rd_en      (table_rd_en),
    .table_rd_bank    (table_rd_bank),
    .table_rd_index   (table_rd_index),
    .table_rd_data    (table_rd_data),
    .tile_wake        (tile_wake),
    .tile_rec_valid   (tile_rec_valid),
    .tile_rec_header  (tile_rec_header),
    .tile_rec_last    (tile_rec_last),
    .tile_rec_data    (tile_rec_data),
    .tile_ready       (tile_ready),
    .tile_ovf         (tile_ovf),
    .tile_px_tvalid   (tile_px_tvalid),
    .tile_px_tready   (tile_px_tready),
    .tile_px_tdata    (tile_px_tdata),
    .tile_px_tlast    (tile_px_tlast),
    .tile_px_tuser    (tile_px_tuser),
    .px_tvalid        (px_tvalid),
    .px_tready        (px_tready),
    .px_tdata         (px_tdata),
    .px_tlast         (px_tlast),
    .px_tuser         (px_tuser),
    .clear_toggle     (clear_toggle),
    .status_table_ovf (status_table_ovf),
    .status_list_ovf  (status_list_ovf),
    .status_row_range (status_row_range),
    .status_busy      (status_busy),
    .count            (count),
    .clock_request    (dispatch_request)
  );

  splat_table u_table (
    .clk         (dispatch_clock),
    .rst_n       (core_reset_n),
    .wr_en       (table_wr_en),
    .wr_bank     (table_wr_bank),
    .wr_index    (table_wr_index),
    .wr_data     (out_record),
    .rd_en       (table_rd_en),
    .rd_bank     (table_rd_bank),
    .rd_index    (table_rd_index),
    .rd_data     (table_rd_data),
    .bist_en     (1'b0),
    .bist_ce     (1'b0),
    .bist_we     (1'b0),
    .bist_addr   (8'd0),
    .bist_data   (2'd0),
    .bist_cmp    (1'b0),
    .bist_expect (2'd0),
    .bist_fail   (bist_fail)
  );

  for (genvar k = 0; k < 4; k++) begin : g_tile
    tile_standin u_tile (
      .clk        (core_clock),
      .rst_n      (tile_reset_n[k]),
      .part_id    (2'(k)),
      .hold_max   (hold_max),
      .started    (started),
      .wake       (tile_wake[k]),
      .rec_valid  (tile_rec_valid[k]),
      .rec_header (tile_rec_header[k]),
      .rec_last   (tile_rec_last[k]),
      .rec_data   (tile_rec_data[k]),
      .ready      (tile_ready[k]),
      .ovf        (tile_ovf[k]),
      .px_tvalid  (tile_px_tvalid[k]),
      .px_tready  (tile_px_tready[k]),
      .px_tdata   (tile_px_tdata[k]),
      .px_tlast   (tile_px_tlast[k]),
      .px_tuser   (tile_px_tuser[k])
    );
  end

  // Scoreboard. The projection driver, four partition stand-ins and a
  // pixel sink surround the dispatcher.
  band_t pending [$];
  band_t rendering [$];
  int    expected_tiles [bit [10:0]];
  int    tiles_received;
  int    keyframes_started;
  int    bands_done;
  int    passes;
  int    next_column;
  int    clear_at_record = -1;

  // Every input the dispatcher samples must meet a gated edge
  bit dispatch_edge;
  bit need_edge;

  int dispatch_edges;

  always @(posedge dispatch_clock) begin
    dispatch_edge = 1'b1;
    dispatch_edges++;
  end

  always @(posedge clk) begin
    need_edge = started && core_reset_n && (band_start || out_valid || band_end || px_tvalid || (tile_px_tvalid != 4'd0));
    #0.2;
    if (need_edge && !dispatch_edge) begin
      $fatal(1, "dispatcher clock stopped while an input needed it");
    end
    dispatch_edge = 1'b0;
  end

  // A write and a read never share a bank
  always @(negedge clk) begin
    if (started && core_reset_n && table_wr_en && table_rd_en && (table_wr_bank == table_rd_bank)) begin
      $fatal(1, "write and read on bank %0d in one cycle", table_wr_bank);
    end
  end

  // Broadcast monitor
  bit   in_pass;
  int   record_index;
  int   quiet_cycles = 1000;
  int   pass_columns;
  band_t current;

  always @(negedge clk) begin
    logic [6:0] field;
    if (!started || !core_reset_n) begin
      in_pass = 1'b0;
      quiet_cycles = 1000;
    end else begin
      for (int k = 1; k < 4; k++) begin
        if (tile_rec_valid[k] != tile_rec_valid[0] || tile_rec_header[k] != tile_rec_header[0] || tile_rec_last[k] != tile_rec_last[0] || (tile_rec_valid[0] && tile_rec_data[k] != tile_rec_data[0])) begin
          $fatal(1, "partition stages differ");
        end
      end
      if (tile_rec_valid[0]) begin
        if (tile_rec_header[0]) begin
          if (in_pass) $fatal(1, "header inside a pass");
          if (quiet_cycles < 4) $fatal(1, "gap of %0d cycles between passes", quiet_cycles);
          if (rendering.size() == 0) $fatal(1, "pass with no band ready to render");
          current = rendering[0];
          if (tile_rec_data[0][32:28] != current.row) $fatal(1, "header row %0d, expected %0d", tile_rec_data[0][32:28], current.row);
          if (tile_rec_data[0][33] != current.keyframe) $fatal(1, "header keyframe bit");
          if (tile_rec_data[0][57:34] != current.bg) $fatal(1, "header BG %h, expected %h", tile_rec_data[0][57:34], current.bg);
          if (tile_rec_data[0][67:58] != current.tmin) $fatal(1, "header TMIN %h, expected %h", tile_rec_data[0][67:58], current.tmin);
          if (tile_rec_data[0][127:68] != 60'd0) $fatal(1, "header upper bits");
          pass_columns = 0;
          for (int k = 0; k < 4; k++) begin
            field = tile_rec_data[0][7 * k +: 7];
            if (field[6]) begin
              if (field[5:0] != 6'(next_column)) $fatal(1, "partition %0d got column %0d, expected %0d", k, field[5:0], next_column);
              if (!tile_wake[k]) $fatal(1, "served partition %0d without wake", k);
              expected_tiles[{current.row, field[5:0]}] = 1;
              next_column++;
              pass_columns++;
            end
          end
          if (pass_columns == 0) $fatal(1, "pass serves no partition");
          passes++;
          record_index = 0;
          in_pass = !tile_rec_last[0];
          if (current.kept == 0 && !tile_rec_last[0]) $fatal(1, "pass of an empty band without last");
          if (current.kept != 0 && tile_rec_last[0]) $fatal(1, "header marked last with %0d records", current.kept);
        end else begin
          if (!in_pass) $fatal(1, "record outside a pass");
          if (tile_rec_data[0] != current.records[record_index]) $fatal(1, "record %0d differs", record_index);
          if (tile_rec_last[0] != (record_index == current.kept - 1)) $fatal(1, "last at record %0d of %0d", record_index, current.kept);
          record_index++;
          in_pass = !tile_rec_last[0];
        end
        if (tile_rec_last[0] && next_column == 40) begin
          void'(rendering.pop_front());
          next_column = 0;
        end
        quiet_cycles = 0;
      end else begin
        if (in_pass) $fatal(1, "gap inside a pass");
        quiet_cycles++;
      end
    end
  end

  // Pixel sink. The ready chosen here is sampled at the next edge together
  // with the valid seen now.
  int          sink_beat;
  logic [11:0] sink_user;

  always @(negedge clk) begin
    bit ready_next;
    if (!started || !core_reset_n) begin
      sink_beat = 0;
      px_tready <= 1'b0;
    end else begin
      ready_next = ($urandom_range(0, 99) < ready_percent);
      if (px_tvalid && ready_next) begin
        if (sink_beat == 0) begin
          sink_user = px_tuser;
          if (!expected_tiles.exists({px_tuser[4:0], px_tuser[10:5]})) $fatal(1, "tile row %0d column %0d not assigned", px_tuser[4:0], px_tuser[10:5]);
        end
        if (px_tuser != sink_user) $fatal(1, "beats of two tiles interleave");
        if (px_tdata[15:0] != 16'(sink_beat)) $fatal(1, "beat %0d arrived as %0d", sink_beat, px_tdata[15:0]);
        if (px_tdata[23:16] != 8'(px_tuser[4:0]) || px_tdata[31:24] != 8'(px_tuser[10:5])) $fatal(1, "beat data of another tile");
        if (px_tlast != (sink_beat == 255)) $fatal(1, "tlast at beat %0d", sink_beat);
        sink_beat++;
        if (sink_beat == 256) begin
          expected_tiles.delete({px_tuser[4:0], px_tuser[10:5]});
          tiles_received++;
          sink_beat = 0;
        end
      end
      px_tready <= ready_next;
    end
  end

  // Projection driver, on negative edges like the other bench processes
  task automatic send_band(input int records, input bit keyframe, input bit overlap);
    band_t band;
    band.row = 5'(bands_done * 7 + 3);
    bands_done++;
    band.keyframe = keyframe;
    band.kept = (records > 512) ? 512 : records;
    @(negedge clk);
    drv_tvalid <= 1'b1;
    @(negedge clk);
    while (!bank_free) begin
      @(negedge clk);
    end
    cfg_bg <= 24'($urandom);
    cfg_tmin <= 10'($urandom);
    #0;
    band.bg = cfg_bg;
    band.tmin = cfg_tmin;
    band_start <= 1'b1;
    band_row <= band.row;
    band_keyframe <= keyframe;
    drv_busy <= 1'b1;
    if (overlap) begin
      band_end <= 1'b1;
    end
    if (keyframe) begin
      keyframes_started++;
    end
    @(negedge clk);
    band_start <= 1'b0;
    band_end <= 1'b0;
    band_row <= 5'($urandom);
    pending.push_back(band);
    for (int i = 0; i < records; i++) begin
      repeat ($urandom_range(0, 3)) @(negedge clk);
      out_record <= {$urandom, $urandom, $urandom, $urandom};
      out_valid <= 1'b1;
      if (i == clear_at_record) begin
        clear_toggle[0] <= ~clear_toggle[0];
      end
      #0;
      if (i < 512) begin
        pending[$].records.push_back(out_record);
      end
      @(negedge clk);
      out_valid <= 1'b0;
      if ($urandom_range(0, 9) == 0) begin
        cfg_bg <= 24'($urandom);
        cfg_tmin <= 10'($urandom);
      end
    end
    repeat ($urandom_range(1, 4)) @(negedge clk);
  endtask

  task automatic end_band(input bit keep_busy);
    if (pending.size() != 1) $fatal(1, "bench: band_end with %0d bands open", pending.size());
    band_end <= 1'b1;
    @(negedge clk);
    band_end <= 1'b0;
    rendering.push_back(pending.pop_front());
    if (!keep_busy) begin
      repeat ($urandom_range(0, 3)) @(negedge clk);
      drv_busy <= 1'b0;
      drv_tvalid <= 1'b0;
    end
  endtask

  // Overlapped framing: the next band_start comes with this band's band_end
  task automatic end_band_with_next(input int records, input bit keyframe);
    if (pending.size() != 1) $fatal(1, "bench: band_end with %0d bands open", pending.size());
    rendering.push_back(pending.pop_front());
    send_band(records, keyframe, 1'b1);
  endtask

  task automatic wait_idle(input int limit);
    int cycles;
    cycles = 0;
    while ((rendering.size() != 0 || expected_tiles.size() != 0 || status_busy) && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= limit) $fatal(1, "no progress: %0d bands, %0d tiles outstanding", rendering.size(), expected_tiles.size());
  endtask

  task automatic check_stopped;
    int edges;
    repeat (8) @(negedge clk);
    if (dispatch_request) $fatal(1, "clock request held with nothing in flight");
    edges = dispatch_edges;
    repeat (20) @(negedge clk);
    if (dispatch_edges != edges) $fatal(1, "dispatcher clock runs while idle");
    if (!bank_free) $fatal(1, "no bank free while idle");
  endtask

  task automatic check_count;
    if (count[15:0] != 16'(tiles_received)) $fatal(1, "COUNT tiles %0d, expected %0d", count[15:0], tiles_received);
    if (count[31:16] != 16'(keyframes_started)) $fatal(1, "COUNT keyframes %0d, expected %0d", count[31:16], keyframes_started);
  endtask

  task automatic check_reset_state;
    if (status_busy || status_table_ovf || status_list_ovf || status_row_range || count != 32'd0) $fatal(1, "status survives the core reset");
    if (tile_rec_valid != 4'd0 || tile_wake != 4'd0 || px_tvalid || tile_px_tready != 4'd0 && tile_px_tvalid != 4'd0) $fatal(1, "outputs active in reset");
    if (!bank_free) $fatal(1, "no bank free in reset");
  endtask

  task automatic core_reset;
    @(negedge clk);
    rst_n <= 1'b0;
    drv_tvalid <= 1'b0;
    drv_busy <= 1'b0;
    band_start <= 1'b0;
    out_valid <= 1'b0;
    band_end <= 1'b0;
    repeat (16) @(negedge clk);
    check_reset_state();
    pending.delete();
    rendering.delete();
    expected_tiles.delete();
    tiles_received = 0;
    keyframes_started = 0;
    next_column = 0;
    rst_n <= 1'b1;
    repeat (8) @(negedge clk);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (16) @(negedge clk);
    check_reset_state();
    started = 1'b1;
    rst_n <= 1'b1;
    repeat (10) @(negedge clk);
    check_stopped();

    // Single band, then idle with the clock stopped
    send_band(60, 1'b1, 1'b0);
    end_band(1'b0);
    wait_idle(200000);
    check_count();
    check_stopped();
    $display("single band: %0d passes", passes);

    // Back-to-back bands, both banks in use, empty and overflowing ones
    send_band(200, 1'b0, 1'b0);
    end_band(1'b1);
    send_band(0, 1'b1, 1'b0);
    end_band(1'b1);
    send_band(530, 1'b0, 1'b0);
    end_band(1'b1);
    send_band(1, 1'b0, 1'b0);
    end_band_with_next(300, 1'b1);
    end_band(1'b0);
    wait_idle(400000);
    check_count();
    if (!status_table_ovf) $fatal(1, "TABLE_OVF not set by 530 records");
    if (!status_list_ovf) $fatal(1, "LIST_OVF not set by 300 records in a tile");
    if (!status_row_range) $fatal(1, "ROW_RANGE not set by the band on row 31");
    check_stopped();
    $display("five bands: %0d passes, %0d tiles", passes, tiles_received);

    // Clear while the clock is stopped
    clear_toggle[0] <= ~clear_toggle[0];
    repeat (6) @(negedge clk);
    if (status_table_ovf) $fatal(1, "TABLE_OVF not cleared");
    if (!status_list_ovf) $fatal(1, "LIST_OVF cleared by the other bit");
    clear_toggle[1] <= ~clear_toggle[1];
    repeat (6) @(negedge clk);
    if (status_list_ovf) $fatal(1, "LIST_OVF not cleared");
    if (!status_row_range) $fatal(1, "ROW_RANGE cleared by another bit");
    clear_toggle[2] <= ~clear_toggle[2];
    repeat (6) @(negedge clk);
    if (status_row_range) $fatal(1, "ROW_RANGE not cleared");
    check_stopped();

    // An overflow in the cycle of a clear wins
    clear_at_record = 519;
    send_band(520, 1'b0, 1'b0);
    clear_at_record = -1;
    end_band(1'b0);
    wait_idle(200000);
    if (!status_table_ovf) $fatal(1, "TABLE_OVF lost");

    // A reset of the AXI4-Lite side alone returns the toggles to zero.
    // Whichever bits that changes, no flag may clear.
    cfg_hold <= 1'b1;
    clear_toggle <= ~clear_toggle;
    repeat (6) @(negedge clk);
    cfg_hold <= 1'b0;
    repeat (2) @(negedge clk);
    if (!status_table_ovf) $fatal(1, "TABLE_OVF cleared by the AXI4-Lite reset");

    // Core reset with the dispatcher's clock stopped: the reset opens the
    // gate, so COUNT and the flags clear
    check_stopped();
    core_reset();
    check_stopped();

    // Fast partitions: ready returns right after the pass
    hold_max = 0;
    ready_percent = 100;
    for (int b = 0; b < 3; b++) begin
      send_band($urandom_range(0, 40), 1'($urandom), 1'b0);
      if (b < 2) begin
        end_band(1'b1);
      end
    end
    end_band_with_next(5, 1'b0);
    end_band(1'b0);
    wait_idle(200000);
    check_count();
    $display("fast partitions: %0d passes, %0d tiles", passes, tiles_received);

    // Core reset in mid-traffic
    hold_max = 300;
    ready_percent = 60;
    fork
      begin
        send_band(100, 1'b0, 1'b0);
        end_band(1'b1);
        send_band(150, 1'b0, 1'b0);
      end
      begin
        repeat (3000) @(negedge clk);
      end
    join_any
    disable fork;
    core_reset();
    check_stopped();
    send_band(80, 1'b1, 1'b0);
    end_band(1'b0);
    send_band(10, 1'b0, 1'b0);
    end_band(1'b0);
    wait_idle(200000);
    check_count();
    check_stopped();

    $display("%0d passes, %0d tiles after the reset", passes, tiles_received);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #5000000;
    $display("state %0d read_bank %0d full %b filling %b eligible %b seen_low %b ready %b in_flight %0d pending %0d rendering %0d tiles %0d drv %b%b", u_dut.state_q, u_dut.read_bank_q, u_dut.full_q, u_dut.filling_q, u_dut.eligible, u_dut.seen_low_q, tile_ready, u_dut.in_flight_q, pending.size(), rendering.size(), expected_tiles.size(), drv_tvalid, drv_busy);
    $fatal(1, "watchdog");
  end

endmodule
