`timescale 1ns / 1ps

// Self-checking top-level testbench of manuka_rast
module manuka_tb;

  localparam int COLUMNS = 40;
  localparam int PIXELS = 256;
  localparam int MAX_BANDS = 64;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_DISTINCT = 1024;
  localparam int MAX_TILES = MAX_BANDS * COLUMNS;

  // Reset lengths and delays of the interface's Resets table
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CTL_RESET_CYCLES = 8;
  localparam int CORE_READY_CYCLES = 12;
  localparam int CTL_READY_CYCLES = 6;

  // Edges of a reset after which the bench presents a first beat during it
  localparam int CORE_RESET_LAG = 10;
  localparam int CTL_RESET_LAG = 5;

  // First beats around an AXI4-Lite reset, presented from 6 clk cycles
  // before it falls to 2 after
  localparam int FIRST_BEAT_EARLIEST = -6;
  localparam int FIRST_BEAT_TRIALS = 9;

  // Cycles from one handshake to the next beat's slot on the Gaussian stream
  localparam int GS_SLOT_CYCLES = 4;

  localparam int PARTITIONS = 4;
  localparam int BIST_CYCLES = 5120;
  localparam int BIST_SLACK = 64;
  localparam int AXIL_TIMEOUT = 64;
  localparam int MAX_ERRORS = 20;

  // Cycles after the last pixel of the last band in which the clock gates
  // may still pass edges to the SRAMs (the splat table's gets two)
  localparam int IDLE_SETTLE_CYCLES = 8;

  // Reset episodes of the resets run; the case files hold their bands
  localparam int EPISODES = 4;
  localparam int SWEEP_PHASES = 6;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_LANES = 8'h04;
  localparam logic [7:0] ADDR_FX = 8'h08;
  localparam logic [7:0] ADDR_BG = 8'h1C;
  localparam logic [7:0] ADDR_TMIN = 8'h20;
  localparam logic [7:0] ADDR_STATUS = 8'h24;
  localparam logic [7:0] ADDR_COUNT = 8'h28;
  localparam logic [31:0] BLOCK_ID = 32'h4D52_0002;
  localparam logic [31:0] ROW_RANGE = 32'h10;

  // Band states
  localparam int UNSENT = 0;
  localparam int SENT = 1;
  localparam int DONE = 2;
  localparam int LOST = 3;

  // Stream modes
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int FEED_OFF = 0;
  localparam int FEED_FULL = 1;
  localparam int FEED_RANDOM = 2;

  // Ports
  logic clk;
  logic ctl_clk;
  logic scan_clk;
  logic rst_n;
  logic ctl_rst_n;
  logic gs_tvalid;
  logic gs_tready;
  logic [255:0] gs_tdata;
  logic gs_tlast;
  logic [6:0] gs_tuser;
  logic px_tvalid;
  logic px_tready;
  logic [63:0] px_tdata;
  logic px_tlast;
  logic [11:0] px_tuser;
  logic axil_awvalid;
  logic axil_awready;
  logic [7:0] axil_awaddr;
  logic axil_wvalid;
  logic axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bvalid;
  logic axil_bready;
  logic [1:0] axil_bresp;
  logic axil_arvalid;
  logic axil_arready;
  logic [7:0] axil_araddr;
  logic axil_rvalid;
  logic axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic ftw_valid;
  logic ftw_ready;
  logic [511:0] ftw_data;
  logic fte_valid;
  logic fte_ready;
  logic [511:0] fte_data;
  logic test_mode;
  logic scan_en;
  logic [83:0] scan_in;
  logic [83:0] scan_out;
  logic mbist_en;
  logic mbist_done;
  logic mbist_fail;

  manuka_rast dut (
    .clk          (clk),
    .ctl_clk      (ctl_clk),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .gs_tvalid    (gs_tvalid),
    .gs_tready    (gs_tready),
    .gs_tdata     (gs_tdata),
    .gs_tlast     (gs_tlast),
    .gs_tuser     (gs_tuser),
    .px_tvalid    (px_tvalid),
    .px_tready    (px_tready),
    .px_tdata     (px_tdata),
    .px_tlast     (px_tlast),
    .px_tuser     (px_tuser),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .ftw_valid    (ftw_valid),
    .ftw_ready    (ftw_ready),
    .ftw_data     (ftw_data),
    .fte_valid    (fte_valid),
    .fte_ready    (fte_ready),
    .fte_data     (fte_data),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_en     (mbist_en),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // Case files
  logic [255:0] band_memory [MAX_BANDS + 1];
  logic [263:0] beat_memory [MAX_BEATS];
  logic [15:0] tile_memory [MAX_TILES];
  logic [63:0] pixel_memory [MAX_DISTINCT * PIXELS];

  // Run state
  string test_name;
  real period_ns;
  bit checks_on;
  bit noise_on;
  int errors;
  longint cycle;
  int band_total;

  // Clocks: ctl_clk rises on every second rising edge of clk, in the same
  // time step, so that no delta race appears between the two domains.
  initial begin
    period_ns = 0.938;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    ctl_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Reporting

  function automatic void error(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("BENCH FAIL at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    end
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL: too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Band descriptors (entry 0 of the file is the run header)

  function automatic int band_first_beat(input int band);
    return int'(band_memory[band + 1][15:0]);
  endfunction

  function automatic int band_beats(input int band);
    return int'(band_memory[band + 1][31:16]);
  endfunction

  function automatic int band_row(input int band);
    return int'(band_memory[band + 1][36:32]);
  endfunction

  function automatic bit band_keyframe(input int band);
    return band_memory[band + 1][37];
  endfunction

  function automatic logic [1:0] band_flags(input int band);
    return band_memory[band + 1][39:38];
  endfunction

  function automatic int band_splat_tiles(input int band);
    return int'(band_memory[band + 1][55:40]);
  endfunction

  function automatic bit band_row_range(input int band);
    return band_memory[band + 1][202];
  endfunction

  function automatic int band_max_count(input int band);
    return int'(band_memory[band + 1][200:192]);
  endfunction

  function automatic bit band_early(input int band);
    return band_memory[band + 1][201];
  endfunction

  // Register value that the band's configuration needs, by register index 2 to 8
  function automatic logic [31:0] band_register(input int band, input int index);
    logic [255:0] word;
    word = band_memory[band + 1];
    case (index)
      2: return {16'd0, word[87:72]};
      3: return {16'd0, word[103:88]};
      4: return {16'd0, word[119:104]};
      5: return {16'd0, word[135:120]};
      6: return {16'd0, word[151:136]};
      7: return {8'd0, word[175:152]};
      8: return {22'd0, word[185:176]};
      default: return 32'd0;
    endcase
  endfunction

  // Register map

  function automatic logic [31:0] register_default(input int index);
    case (index)
      2: return 32'h0000_2000;
      3: return 32'h0000_2000;
      4: return 32'h0000_1400;
      5: return 32'h0000_0F00;
      6: return 32'h0000_0020;
      7: return 32'h0000_0000;
      8: return 32'h0000_0004;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(input int index);
    case (index)
      2, 3, 4, 5, 6: return 32'h0000_FFFF;
      7: return 32'h00FF_FFFF;
      8: return 32'h0000_03FF;
      default: return 32'd0;
    endcase
  endfunction

  // Values of the RW registers after every completed write, by index 2 to 8
  logic [31:0] register_value [9];
  // Sticky STATUS flags: [2] ROW_RANGE, [1] LIST_OVF, [0] TABLE_OVF
  logic [2:0] status_expect;
  bit count_known;

  function automatic logic [4:0] status_word();
    return {status_expect[2], 2'b00, status_expect[1:0]};
  endfunction

  task automatic registers_to_default();
    for (int i = 0; i < 9; i++) begin
      register_value[i] = register_default(i);
    end
  endtask

  // Band bookkeeping

  int band_state [MAX_BANDS];
  int band_tiles [MAX_BANDS];
  logic [COLUMNS-1:0] band_seen [MAX_BANDS];
  bit band_accepted [MAX_BANDS];
  longint band_accept_cycle [MAX_BANDS];
  longint band_done_cycle [MAX_BANDS];
  int band_epoch [MAX_BANDS];
  int band_taken [MAX_BANDS];
  int row_band [32];
  int reset_epoch;
  int keyframes_started;
  int beats_accepted;

  // Tiles in the order they arrived
  int tiles_received;
  longint tile_start_cycle [MAX_TILES];
  longint tile_end_cycle [MAX_TILES];
  real tile_start_ns [MAX_TILES];
  real tile_end_ns [MAX_TILES];
  int tile_column [MAX_TILES];
  longint last_pixel_cycle;
  int pixels_received;

  task automatic register_band(input int band);
    int row;
    row = band_row(band);
    if (band >= band_total) begin
      error($sformatf("bench: band %0d is not in the case files", band));
    end
    if (row_band[row] >= 0 && band_state[row_band[row]] == SENT) begin
      error($sformatf("bench: row %0d is still in use by band %0d", row, row_band[row]));
    end
    row_band[row] = band;
    band_state[band] = SENT;
    band_epoch[band] = reset_epoch;
  endtask

  // Gaussian stream

  int gs_gap_percent;
  int gs_slot_gap;
  bit stream_abort;
  bit stream_busy;

  task automatic gs_idle();
    gs_tvalid = 1'b0;
    if (noise_on) begin
      gs_tdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      gs_tuser = 7'($urandom);
      gs_tlast = 1'($urandom);
    end else begin
      gs_tdata = '0;
      gs_tuser = '0;
      gs_tlast = 1'b0;
    end
  endtask

  // Sends one band; returns early when a core reset aborts the stream
  task automatic send_band(input int band);
    int first;
    int count;
    int gap;
    bit waited;
    longint last_accept;
    logic [263:0] word;
    while (stream_busy) begin
      @(negedge clk);
    end
    stream_busy = 1'b1;
    stream_abort = 1'b0;
    first = band_first_beat(band);
    count = band_beats(band);
    register_band(band);
    last_accept = 0;
    for (int i = 0; i < count; i++) begin
      waited = 1'b0;
      if (i > 0 && gs_slot_gap > 0) begin
        waited = 1'b1;
        repeat (gs_slot_gap) begin
          @(negedge clk);
          gs_idle();
        end
      end else if (i > 0 && gs_gap_percent > 0 && $urandom_range(99) < gs_gap_percent) begin
        waited = 1'b1;
        gap = $urandom_range(8, 1);
        repeat (gap) begin
          @(negedge clk);
          gs_idle();
        end
      end
      word = beat_memory[first + i];
      gs_tvalid = 1'b1;
      gs_tdata = word[255:0];
      gs_tuser = word[262:256];
      gs_tlast = word[263];
      do begin
        @(posedge clk);
        if (stream_abort) begin
          @(negedge clk);
          gs_idle();
          stream_busy = 1'b0;
          return;
        end
      end while (!gs_tready);
      beats_accepted++;
      band_taken[band]++;
      if (i > 0 && cycle - last_accept < 4) begin
        error($sformatf("Gaussian beats taken %0d cycles apart", cycle - last_accept));
      end
      if (i > 0 && !waited && cycle - last_accept > 4) begin
        error($sformatf("gs_tready low for %0d cycles inside a band", cycle - last_accept - 4));
      end

      // A beat that comes back within its slot is taken in that slot
      if (i > 0 && gs_slot_gap > 0 && gs_slot_gap < GS_SLOT_CYCLES
          && cycle - last_accept != GS_SLOT_CYCLES) begin
        error($sformatf("beat %0d of row %0d taken %0d cycles after the one before, expected %0d",
                        i, band_row(band), cycle - last_accept, GS_SLOT_CYCLES));
      end
      last_accept = cycle;

      // The AXI4-Lite domain holds a first beat for the whole of its reset
      if (i == 0 && !ctl_rst_n) begin
        error($sformatf("first beat of row %0d taken at a clk edge that samples ctl_rst_n low",
                        band_row(band)));
      end
      if (i == 0) begin
        band_accepted[band] = 1'b1;
        band_accept_cycle[band] = cycle;
        if (band_row_range(band)) begin
          status_expect[2] = 1'b1;
        end
        if (band_keyframe(band)) begin
          keyframes_started++;
        end
      end
      @(negedge clk);
      gs_idle();
    end
    stream_busy = 1'b0;
  endtask

  task automatic start_band(input int band);
    fork
      send_band(band);
    join_none
    #0;
  endtask

  task automatic wait_accepted(input int band);
    int waited;
    waited = 0;
    while (!band_accepted[band] && band_state[band] != LOST) begin
      @(negedge clk);
      waited++;
      if (waited > 200000) begin
        error($sformatf("first beat of band %0d not accepted", band));
        finish_run();
      end
    end
  endtask

  // A band that a core reset may have dropped is waited for with may_lose set
  task automatic wait_band(input int band, input bit may_lose = 1'b0);
    int waited;
    waited = 0;
    while (band_state[band] == SENT || band_state[band] == UNSENT) begin
      @(negedge clk);
      waited++;
      if (waited > 200000) begin
        error($sformatf("band %0d (row %0d): %0d of 40 tiles after %0d cycles", band,
                        band_row(band), band_tiles[band], waited));
        finish_run();
      end
    end
    if (band_state[band] == LOST && !may_lose) begin
      error($sformatf("band %0d (row %0d) lost", band, band_row(band)));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Pixel stream

  int px_mode;
  int px_percent;
  bit in_tile;
  int tile_beat;
  int tile_band_now;
  logic [11:0] tile_user;
  logic px_last_valid;
  logic px_last_ready;
  logic [63:0] px_last_data;
  logic [11:0] px_last_user;
  logic px_last_tlast;

  always @(negedge clk) begin
    case (px_mode)
      READY_HIGH: px_tready = 1'b1;
      READY_LOW: px_tready = 1'b0;
      default: px_tready = ($urandom_range(99) < px_percent);
    endcase
  end

  task automatic take_pixel();
    int row;
    int column;
    int index;
    logic [63:0] expected;
    if (!in_tile) begin
      in_tile = 1'b1;
      tile_beat = 0;
      tile_user = px_tuser;
      row = int'(px_tuser[4:0]);
      column = int'(px_tuser[10:5]);
      tile_band_now = row_band[row];
      tile_start_cycle[tiles_received] = cycle;
      tile_start_ns[tiles_received] = $realtime;
      if (tile_band_now < 0 || band_state[tile_band_now] != SENT) begin
        error($sformatf("tile of row %0d column %0d belongs to no band in flight", row, column));
        tile_band_now = -1;
      end else if (column >= COLUMNS) begin
        error($sformatf("tile column %0d out of range", column));
        tile_band_now = -1;
      end else if (band_seen[tile_band_now][column]) begin
        error($sformatf("tile of row %0d column %0d sent twice", row, column));
        tile_band_now = -1;
      end else if (px_tuser[11] != band_keyframe(tile_band_now)) begin
        error($sformatf("tile of row %0d column %0d has keyframe bit %0b", row, column,
                        px_tuser[11]));
      end
    end else if (px_tuser != tile_user) begin
      error($sformatf("px_tuser changed from %h to %h at beat %0d of a tile", tile_user, px_tuser,
                      tile_beat));
    end

    if (tile_band_now >= 0) begin
      column = int'(tile_user[10:5]);
      index = int'(tile_memory[tile_band_now * COLUMNS + column]) * PIXELS + tile_beat;
      expected = pixel_memory[index];
      if (px_tdata !== expected) begin
        error($sformatf("row %0d column %0d pixel %0d: got %h, expected %h",
                        band_row(tile_band_now), column, tile_beat, px_tdata, expected));
      end
    end
    if (px_tlast != (tile_beat == PIXELS - 1)) begin
      error($sformatf("px_tlast is %0b at beat %0d of a tile", px_tlast, tile_beat));
    end

    pixels_received++;
    last_pixel_cycle = cycle;
    tile_beat++;
    if (tile_beat == PIXELS) begin
      in_tile = 1'b0;
      tile_end_cycle[tiles_received] = cycle;
      tile_end_ns[tiles_received] = $realtime;
      tile_column[tiles_received] = int'(tile_user[10:5]);
      tiles_received++;
      if (tile_band_now >= 0) begin
        column = int'(tile_user[10:5]);
        band_seen[tile_band_now][column] = 1'b1;
        band_tiles[tile_band_now]++;
        if (band_tiles[tile_band_now] == COLUMNS) begin
          band_state[tile_band_now] = DONE;
          band_done_cycle[tile_band_now] = cycle;
          status_expect = status_expect | {1'b0, band_flags(tile_band_now)};
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      if (px_last_valid && !px_last_ready && !in_reset_recovery()) begin
        if (!px_tvalid) begin
          error("px_tvalid fell before its beat was taken");
        end else if (px_tdata != px_last_data || px_tuser != px_last_user
                     || px_tlast != px_last_tlast) begin
          error("pixel beat changed while px_tready was low");
        end
      end
      if (px_tvalid && px_tready) begin
        take_pixel();
      end
    end
    px_last_valid = px_tvalid;
    px_last_ready = px_tready;
    px_last_data = px_tdata;
    px_last_user = px_tuser;
    px_last_tlast = px_tlast;
  end

  // Resets

  int core_reset_edges;
  int ctl_reset_edges;
  int core_since_release;
  longint core_release_cycle;
  longint ctl_release_cycle;
  // The first clk edge that samples the AXI4-Lite reset low
  longint ctl_fall_cycle;
  bit axil_abort;

  function automatic string core_reset_message(input string name);
    return $sformatf("%s high at clk edge %0d of the core reset", name, core_reset_edges);
  endfunction

  function automatic string ctl_reset_message(input string name);
    return $sformatf("%s high at ctl_clk edge %0d of the AXI4-Lite reset", name, ctl_reset_edges);
  endfunction

  function automatic bit in_reset_recovery();
    return core_since_release < 2;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges++;
      core_since_release = 0;
    end else begin
      if (core_reset_edges > 0) begin
        core_release_cycle = cycle;
        core_released();
      end
      core_reset_edges = 0;
      if (core_since_release < 1000000) begin
        core_since_release++;
      end
    end
    // From the first edge that samples the reset low
    if (checks_on && !rst_n) begin
      if (gs_tready) error(core_reset_message("gs_tready"));
      if (ftw_ready) error(core_reset_message("ftw_ready"));
      if (px_tvalid) error(core_reset_message("px_tvalid"));
      if (fte_valid) error(core_reset_message("fte_valid"));
    end
  end

  always @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      ctl_reset_edges++;
    end else begin
      if (ctl_reset_edges > 0) begin
        ctl_release_cycle = cycle;
      end
      ctl_reset_edges = 0;
    end
    if (checks_on && !ctl_rst_n) begin
      if (axil_awready) error(ctl_reset_message("axil_awready"));
      if (axil_wready) error(ctl_reset_message("axil_wready"));
      if (axil_arready) error(ctl_reset_message("axil_arready"));
      if (axil_bvalid) error(ctl_reset_message("axil_bvalid"));
      if (axil_rvalid) error(ctl_reset_message("axil_rvalid"));
    end
  end

  // Everything in flight when the core reset ends is lost
  task automatic core_released();
    for (int b = 0; b < MAX_BANDS; b++) begin
      if (band_state[b] == SENT && band_epoch[b] < reset_epoch) begin
        band_state[b] = LOST;
        row_band[band_row(b)] = -1;
      end
    end
    in_tile = 1'b0;
    feed_first_after_reset = -1;
    feed_queue.delete();
    feed_cycles.delete();
    status_expect = 3'b000;
    count_known = 1'b0;
  endtask

  // Asserts the given resets now, holds them for edges rising edges of clk
  // (with the core reset) or of ctl_clk (AXI4-Lite reset alone), and
  // releases them at the next falling edge of clk.
  task automatic apply_reset(input bit core, input bit ctl, input int edges);
    if (core) begin
      rst_n = 1'b0;
      reset_epoch++;
      stream_abort = 1'b1;
    end
    if (ctl) begin
      ctl_rst_n = 1'b0;
      ctl_fall_cycle = cycle;
      axil_abort = 1'b1;
      registers_to_default();
    end
    if (core) begin
      repeat (edges) @(posedge clk);
    end else begin
      repeat (edges) @(posedge ctl_clk);
    end
    @(negedge clk);
    if (core) begin
      rst_n = 1'b1;
    end
    if (ctl) begin
      ctl_rst_n = 1'b1;
      axil_abort = 1'b0;
      registers_to_default();
      count_known = 1'b0;
    end
  endtask

  // Feed-through

  int feed_mode;
  int feed_percent;
  int fte_mode;
  int fte_percent;
  bit feed_latency_check;
  bit feed_taken;
  longint feed_sequence;
  logic [511:0] feed_queue [$];
  longint feed_cycles [$];
  int feed_beats;
  longint feed_first_after_reset;
  logic fte_last_valid;
  logic fte_last_ready;
  logic [511:0] fte_last_data;

  function automatic logic [511:0] feed_beat();
    logic [511:0] beat;
    for (int i = 0; i < 16; i++) begin
      beat[32*i +: 32] = $urandom;
    end
    beat[63:0] = 64'(feed_sequence);
    feed_sequence++;
    return beat;
  endfunction

  always @(negedge clk) begin
    if (!ftw_valid || feed_taken) begin
      case (feed_mode)
        FEED_FULL: ftw_valid = 1'b1;
        FEED_RANDOM: ftw_valid = ($urandom_range(99) < feed_percent);
        default: ftw_valid = 1'b0;
      endcase
      if (ftw_valid || noise_on) begin
        ftw_data = feed_beat();
      end
    end
    case (fte_mode)
      READY_HIGH: fte_ready = 1'b1;
      READY_LOW: fte_ready = 1'b0;
      default: fte_ready = ($urandom_range(99) < fte_percent);
    endcase
  end

  always @(posedge clk) begin
    feed_taken = ftw_valid && ftw_ready;
    if (checks_on) begin
      if (feed_taken) begin
        feed_queue.push_back(ftw_data);
        feed_cycles.push_back(cycle);
        if (feed_first_after_reset < 0 && rst_n) begin
          feed_first_after_reset = cycle;
        end
      end
      if (rst_n && fte_last_valid && !fte_last_ready && !in_reset_recovery()) begin
        if (!fte_valid) begin
          error("fte_valid fell before its beat was taken");
        end else if (fte_data != fte_last_data) begin
          error("fte_data changed while fte_ready was low");
        end
      end
      if (fte_valid && fte_ready) begin
        if (feed_queue.size() == 0) begin
          error("feed-through beat on the east side that was never sent");
        end else begin
          if (fte_data != feed_queue[0]) begin
            error($sformatf("feed-through beat %0d lost, repeated or changed (got beat %0d)",
                            feed_queue[0][63:0], fte_data[63:0]));
          end
          if (feed_latency_check && cycle - feed_cycles[0] != 2) begin
            error($sformatf("feed-through beat took %0d cycles", cycle - feed_cycles[0]));
          end
          void'(feed_queue.pop_front());
          void'(feed_cycles.pop_front());
          feed_beats++;
        end
      end
    end
    fte_last_valid = fte_valid;
    fte_last_ready = fte_ready;
    fte_last_data = fte_data;
  end

  // AXI4-Lite master

  bit axil_random_ready;
  int write_cycles;
  bit write_busy;
  bit read_busy;
  int writes_open;
  int reads_open;

  task automatic sync_ctl();
    @(posedge ctl_clk);
    @(negedge clk);
  endtask

  task automatic write_idle();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    if (noise_on) begin
      axil_awaddr = 8'($urandom);
      axil_wdata = $urandom;
      axil_wstrb = 4'($urandom);
    end
  endtask

  task automatic read_idle();
    axil_arvalid = 1'b0;
    if (noise_on) begin
      axil_araddr = 8'($urandom);
    end
  endtask

  // Tracks a completed write in the bench's copy of the registers
  task automatic note_write(input logic [7:0] address, input logic [31:0] data,
                            input logic [3:0] strobes);
    int index;
    logic [31:0] value;
    index = int'(address[7:2]);
    if (index >= 2 && index <= 8) begin
      value = register_value[index];
      for (int i = 0; i < 4; i++) begin
        if (strobes[i]) begin
          value[8*i +: 8] = data[8*i +: 8];
        end
      end
      register_value[index] = value & register_mask(index);
    end
    if (index == 9 && strobes[0]) begin
      status_expect = status_expect & ~{data[4], data[1:0]};
    end
  endtask

  // One write; order 0 sends address and data together, 1 the address
  // first, 2 the data first. The transfer starts at the current time.
  task automatic axil_write(input logic [7:0] address, input logic [31:0] data,
                            input logic [3:0] strobes, input int order, output bit done);
    bit address_done;
    bit data_done;
    int waited;
    int lag;
    longint start;
    done = 1'b0;
    while (write_busy) begin
      @(negedge clk);
    end
    write_busy = 1'b1;
    start = cycle;
    lag = (order == 0) ? 0 : int'($urandom_range(3, 1));
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = strobes;
    axil_awvalid = (order != 2);
    axil_wvalid = (order != 1);
    while (!(address_done && data_done)) begin
      @(posedge ctl_clk);
      if (axil_abort) begin
        @(negedge clk);
        write_idle();
        write_busy = 1'b0;
        return;
      end
      if (axil_awvalid && axil_awready) address_done = 1'b1;
      if (axil_wvalid && axil_wready) data_done = 1'b1;
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        error($sformatf("write to %h not accepted", address));
        write_idle();
        write_busy = 1'b0;
        return;
      end
      @(negedge clk);
      if (address_done) axil_awvalid = 1'b0;
      if (data_done) axil_wvalid = 1'b0;
      if (waited >= lag) begin
        if (!address_done) axil_awvalid = 1'b1;
        if (!data_done) axil_wvalid = 1'b1;
      end
    end
    write_idle();

    waited = 0;
    forever begin
      if (axil_random_ready) begin
        axil_bready = ($urandom_range(99) < 50);
      end
      @(posedge ctl_clk);
      if (axil_abort) begin
        @(negedge clk);
        axil_bready = 1'b1;
        write_busy = 1'b0;
        return;
      end
      if (axil_bvalid && axil_bready) begin
        break;
      end
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        error($sformatf("no write response for %h", address));
        write_busy = 1'b0;
        return;
      end
      @(negedge clk);
    end
    note_write(address, data, strobes);
    write_cycles = int'(cycle - start);
    done = 1'b1;
    @(negedge clk);
    axil_bready = 1'b1;
    write_busy = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output bit done);
    int waited;
    done = 1'b0;
    data = '0;
    while (read_busy) begin
      @(negedge clk);
    end
    read_busy = 1'b1;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge ctl_clk);
      if (axil_abort) begin
        @(negedge clk);
        read_idle();
        read_busy = 1'b0;
        return;
      end
      if (axil_arready) break;
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        error($sformatf("read of %h not accepted", address));
        read_idle();
        read_busy = 1'b0;
        return;
      end
    end
    @(negedge clk);
    read_idle();

    waited = 0;
    forever begin
      if (axil_random_ready) begin
        axil_rready = ($urandom_range(99) < 50);
      end
      @(posedge ctl_clk);
      if (axil_abort) begin
        @(negedge clk);
        axil_rready = 1'b1;
        read_busy = 1'b0;
        return;
      end
      if (axil_rvalid && axil_rready) begin
        data = axil_rdata;
        break;
      end
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        error($sformatf("no read data for %h", address));
        read_busy = 1'b0;
        return;
      end
      @(negedge clk);
    end
    done = 1'b1;
    @(negedge clk);
    axil_rready = 1'b1;
    read_busy = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    bit done;
    axil_write(address, data, 4'hF, int'($urandom_range(2)), done);
    if (!done) begin
      error($sformatf("write of %h to %h did not complete", data, address));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    bit done;
    axil_read(address, data, done);
    if (!done) begin
      error($sformatf("read of %h did not complete", address));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (expected & mask)) begin
      error($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected,
                      mask));
    end
  endtask

  task automatic check_registers();
    for (int i = 2; i <= 8; i++) begin
      expect_register(8'(4 * i), register_value[i], 32'hFFFF_FFFF);
    end
  endtask

  // Writes the registers that differ from the band's configuration
  task automatic prepare_config(input int band);
    for (int i = 2; i <= 8; i++) begin
      if (register_value[i] != band_register(band, i)) begin
        write_register(8'(4 * i), band_register(band, i));
      end
    end
  endtask

  task automatic require_config(input int band);
    for (int i = 2; i <= 8; i++) begin
      if (register_value[i] != band_register(band, i)) begin
        error($sformatf("bench: band %0d needs register %h = %h, holds %h", band, 4 * i,
                        band_register(band, i), register_value[i]));
      end
    end
  endtask

  // AXI4-Lite protocol
  logic axil_last_bvalid;
  logic axil_last_bready;
  logic [1:0] axil_last_bresp;
  logic axil_last_rvalid;
  logic axil_last_rready;
  logic [31:0] axil_last_rdata;

  always @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      writes_open = 0;
      reads_open = 0;
    end else if (checks_on) begin
      if (axil_last_bvalid && !axil_last_bready && (!axil_bvalid || axil_bresp != axil_last_bresp))
      begin
        error("axil write response changed or fell before it was taken");
      end
      if (axil_last_rvalid && !axil_last_rready && (!axil_rvalid || axil_rdata != axil_last_rdata))
      begin
        error("axil read data changed or fell before it was taken");
      end
      if (axil_bvalid && axil_bresp != 2'b00) begin
        error($sformatf("axil_bresp is %0d", axil_bresp));
      end
      if (axil_rvalid && axil_rresp != 2'b00) begin
        error($sformatf("axil_rresp is %0d", axil_rresp));
      end
      if (axil_awvalid && axil_awready) writes_open++;
      if (axil_arvalid && axil_arready) reads_open++;
      if (axil_bvalid && axil_bready) begin
        if (writes_open == 0) error("write response without a write");
        else writes_open--;
      end
      if (axil_rvalid && axil_rready) begin
        if (reads_open == 0) error("read data without a read");
        else reads_open--;
      end
    end
    axil_last_bvalid = axil_bvalid;
    axil_last_bready = axil_bready;
    axil_last_bresp = axil_bresp;
    axil_last_rvalid = axil_rvalid;
    axil_last_rready = axil_rready;
    axil_last_rdata = axil_rdata;
  end

  // Edges of the last read address taken and of the last write's effect,
  // numbered as cycle counts them
  longint ctl_edge_cycle;
  longint last_read_edge;
  longint last_write_edge;
  logic bvalid_sampled;

  always @(posedge ctl_clk) begin
    ctl_edge_cycle = cycle;
    if (axil_arvalid && axil_arready) begin
      last_read_edge = cycle;
    end
    if (axil_bvalid && !bvalid_sampled) begin
      last_write_edge = cycle - 2;
    end
    bvalid_sampled = axil_bvalid;
  end

  function automatic bit is_ctl_edge(input longint label);
    return ((label - ctl_edge_cycle) % 2) == 0;
  endfunction

  // Memory BIST outputs stay low while mbist_en is low
  int bist_idle_edges;

  always @(posedge clk) begin
    if (mbist_en) begin
      bist_idle_edges = 0;
    end else if (bist_idle_edges < 1000) begin
      bist_idle_edges++;
    end
    if (checks_on && rst_n && !mbist_en && bist_idle_edges > 16 && (mbist_done || mbist_fail))
    begin
      error("mbist_done or mbist_fail high while mbist_en is low");
    end
  end

  // Run steps

  task automatic initial_reset();
    fork
      apply_reset(1'b1, 1'b1, 20);
      begin
        repeat (CORE_RESET_LAG) @(posedge clk);
        checks_on = 1'b1;
      end
    join
    wait_cycles(4);
    count_known = 1'b1;
  endtask

  task automatic read_identity(output int lanes);
    logic [31:0] data;
    expect_register(ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF);
    read_register(ADDR_LANES, data);
    lanes = int'(data[2:0]);
    if (data[31:3] != 0 || lanes < 2 || lanes > 6) begin
      error($sformatf("LANES reads %h", data));
    end
  endtask

  // SRAM clocks while no band is in flight
  // 'Manuka-RAST specification', section 'Clock gating and power': the unit
  // gates of the top stop the splat table's clock, and a partition that
  // holds no tile has its clock stopped. The macro models count their
  // clock edges, so a gate left open shows here although no port does.
  task automatic expect_sram_clocks_stopped(input int cycles);
    longint first;
    first = fakeram_clock_edges;
    fakeram_clocked = "";
    fakeram_watch = 1'b1;
    wait_cycles(cycles);
    fakeram_watch = 1'b0;
    if (fakeram_clock_edges != first) begin
      error($sformatf("%0d SRAM clock edges in %0d cycles with no band in flight, the last at %s",
                      fakeram_clock_edges - first, cycles, fakeram_clocked));
    end
  endtask

  // STATUS and COUNT once every band has left
  task automatic check_end();
    logic [31:0] data;
    int waited;
    feed_mode = FEED_OFF;
    fte_mode = READY_HIGH;
    px_mode = READY_HIGH;
    waited = 0;
    while (feed_queue.size() != 0 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(IDLE_SETTLE_CYCLES);
    expect_sram_clocks_stopped(40 - IDLE_SETTLE_CYCLES);
    read_register(ADDR_STATUS, data);
    if (data != 32'(status_word())) begin
      error($sformatf("STATUS reads %h at the end, expected %h", data, status_word()));
    end
    if (count_known) begin
      read_register(ADDR_COUNT, data);
      if (data[15:0] != 16'(tiles_received) || data[31:16] != 16'(keyframes_started)) begin
        error($sformatf("COUNT reads %h, expected %h", data,
                        {16'(keyframes_started), 16'(tiles_received)}));
      end
    end
    if (feed_queue.size() != 0) begin
      error($sformatf("%0d feed-through beats never left", feed_queue.size()));
    end
    for (int b = 0; b < band_total; b++) begin
      if (band_state[b] == SENT) begin
        error($sformatf("band %0d has %0d of 40 tiles", b, band_tiles[b]));
      end
    end
  endtask

  task automatic send_all(input int first = 0);
    for (int b = first; b < band_total; b++) begin
      prepare_config(b);
      send_band(b);
    end
    for (int b = first; b < band_total; b++) begin
      wait_band(b);
    end
  endtask

  // STATUS.ROW_RANGE trials on empty bands. An idle projection unit takes a
  // first beat a fixed number of cycles after it is presented, so one band
  // measures that delay and the next is placed by it against ctl_clk.
  int first_beat_delay;

  task automatic send_measured(input int band);
    longint presented;
    presented = cycle;
    send_band(band);
    first_beat_delay = int'(band_accept_cycle[band] - presented);
  endtask

  // Returns at a falling edge of clk such that a first beat presented there
  // is taken on a rising edge of ctl_clk (on_ctl_edge set) or between two
  task automatic align_first_beat(input bit on_ctl_edge);
    while (is_ctl_edge(cycle + first_beat_delay) != on_ctl_edge) begin
      @(negedge clk);
    end
  endtask

  // STATUS read at the first ctl_clk edge after the edge that takes the
  // band's first beat; the flag shows from the second clk edge after it
  task automatic read_after_first_beat(input int band, output int offset);
    logic [31:0] data;
    send_measured(band);
    read_register(ADDR_STATUS, data);
    offset = int'(last_read_edge - band_accept_cycle[band]);
    if (data[4] != (offset >= 2)) begin
      error($sformatf("STATUS.ROW_RANGE reads %0b %0d clk edges after the first beat of row %0d",
                      data[4], offset, band_row(band)));
    end
  endtask

  // A ROW_RANGE clear that takes effect lag clk edges after the edge that
  // takes the band's first beat; the beat wins over a clear in its own cycle
  task automatic clear_at_first_beat(input int band, input int lag);
    bit done;
    longint planned;
    align_first_beat(lag % 2 == 0);
    planned = cycle + first_beat_delay;
    fork
      send_band(band);
      begin
        wait_cycles(first_beat_delay + lag - 2);
        axil_write(ADDR_STATUS, ROW_RANGE, 4'h1, 0, done);
      end
    join
    if (band_accept_cycle[band] != planned || last_write_edge != planned + lag) begin
      error($sformatf("bench: first beat taken at %0d and clear at %0d, planned %0d and %0d",
                      band_accept_cycle[band], last_write_edge, planned, planned + lag));
    end
    if (lag == 0) begin
      status_expect[2] = 1'b1;
    end
  endtask

  // A ROW_RANGE clear with a STATUS read whose address is taken at the edge
  // at which the clear takes effect; that read returns the flag still set
  task automatic clear_meeting_read();
    bit write_done;
    bit read_done;
    logic [31:0] data;
    sync_ctl();
    fork
      axil_write(ADDR_STATUS, ROW_RANGE, 4'h1, 0, write_done);
      begin
        @(posedge ctl_clk);
        @(negedge clk);
        axil_read(ADDR_STATUS, data, read_done);
      end
    join
    if (!write_done || !read_done) begin
      error("STATUS clear or read did not complete");
    end else if (last_read_edge != last_write_edge) begin
      error($sformatf("bench: STATUS read at %0d and clear at %0d, planned in one edge",
                      last_read_edge, last_write_edge));
    end else if (!data[4]) begin
      error("STATUS read at the edge of a ROW_RANGE clear returned the flag cleared");
    end
  endtask

  function automatic int ns(input real value);
    return int'(value);
  endfunction

  // Runs

  task automatic run_workload();
    int lanes;
    longint render_cycles;
    int splat_tiles;
    int last;
    real ratio;
    initial_reset();
    read_identity(lanes);
    send_all();
    splat_tiles = 0;
    for (int b = 0; b < band_total; b++) begin
      splat_tiles += band_splat_tiles(b);
    end
    render_cycles = last_pixel_cycle - band_accept_cycle[0] + 1;
    last = tiles_received - 4;
    ratio = real'(render_cycles) * lanes / (64.0 * splat_tiles);
    $display("FIGURE render_cycles %0d", render_cycles);
    $display("FIGURE splat_tiles %0d", splat_tiles);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE workload_start_ns %0d", ns(tile_end_ns[3]));
    $display("FIGURE workload_end_ns %0d", ns(tile_start_ns[last]));
    $display("NOTE render_cycles * lanes / (64 * splat_tiles) = %0.4f (goal 1.15 at most)", ratio);
    check_end();
  endtask

  task automatic run_one_partition();
    int lanes;
    int last;
    longint stretch;
    initial_reset();
    read_identity(lanes);
    send_all();
    last = tiles_received - 1;
    if (tile_column[last] != 39) begin
      error($sformatf("the dense tile is not the last out (column %0d is)", tile_column[last]));
    end
    stretch = tile_start_cycle[last] - tile_end_cycle[last - 1];
    if (stretch < 500) begin
      error($sformatf("only %0d cycles with one partition rendering", stretch));
    end
    $display("FIGURE one_start_ns %0d", ns(tile_end_ns[last - 1]));
    $display("FIGURE one_end_ns %0d", ns(tile_start_ns[last]));
    $display("NOTE one partition rendering alone for %0d cycles", stretch);
    check_end();
  endtask

  task automatic run_idle();
    int lanes;
    real start;
    real stop;
    initial_reset();
    read_identity(lanes);
    wait_cycles(IDLE_SETTLE_CYCLES);
    expect_sram_clocks_stopped(500 - IDLE_SETTLE_CYCLES);
    expect_register(ADDR_STATUS, 32'd0, 32'h1F);
    send_all();
    check_end();
    wait_cycles(200);

    // A partition whose clock keeps running without a tile sends the same
    // pixels, so only the SRAM clocks and the power figures of this window
    // can show it. SRAM reads whose data no stage takes show in power alone.
    start = $realtime;
    fork
      expect_sram_clocks_stopped(2000);
      begin
        for (int i = 0; i < 2000; i++) begin
          @(posedge clk);
          if (px_tvalid || fte_valid) begin
            error("output activity while idle");
          end
        end
        stop = $realtime;
      end
    join
    $display("FIGURE idle_start_ns %0d", ns(start));
    $display("FIGURE idle_end_ns %0d", ns(stop));
  endtask

  task automatic run_empty();
    int lanes;
    int first_offset;
    int second_offset;
    initial_reset();
    read_identity(lanes);
    for (int b = 0; b < 3; b++) begin
      send_band(b);
    end
    for (int b = 0; b < 3; b++) begin
      wait_band(b);
    end
    expect_register(ADDR_STATUS, 32'h0, ROW_RANGE);

    // Empty tiles drain while px_tready is held low. Both pixel buffers are
    // free once an empty tile has been handed on, so which one the next tile
    // is written to cannot show.
    px_mode = READY_LOW;
    send_band(3);
    send_band(4);
    wait_cycles(3000);
    if (tiles_received != 3 * COLUMNS) begin
      error("pixels left while px_tready was low");
    end
    px_mode = READY_HIGH;
    send_band(5);
    for (int b = 3; b < 6; b++) begin
      wait_band(b);
    end

    // ROW_RANGE from empty bands: row 29 leaves it low, and rows 30 and 31
    // set it, each read once at either phase of ctl_clk after the first beat
    send_band(6);
    wait_band(6);
    expect_register(ADDR_STATUS, 32'h0, ROW_RANGE);
    read_after_first_beat(7, first_offset);
    wait_band(7);
    expect_register(ADDR_STATUS, ROW_RANGE, ROW_RANGE);
    write_register(ADDR_STATUS, ROW_RANGE);
    expect_register(ADDR_STATUS, 32'h0, ROW_RANGE);
    align_first_beat(!is_ctl_edge(band_accept_cycle[7]));
    read_after_first_beat(8, second_offset);
    $display("NOTE STATUS read %0d and %0d clk edges after the first beats of rows 30 and 31",
             first_offset, second_offset);
    if (first_offset + second_offset != 3 || first_offset * second_offset != 2) begin
      error($sformatf("bench: STATUS read %0d and %0d clk edges after a first beat, not 1 and 2",
                      first_offset, second_offset));
    end
    wait_band(8);
    check_end();
  endtask

  // A band whose pixels all stop within the first third of each list is sent
  // alone. Early termination must bring it in under half the time that the
  // partitions would need to walk every list, 256 N / LANES cycles for a
  // tile of N splats.
  // A tile reaches a partition only while its sorter is idle, so what the
  // sorter would do with a start in mid-sort cannot show.
  task automatic run_uneven();
    int lanes;
    longint cycles;
    longint limit;
    initial_reset();
    read_identity(lanes);
    for (int b = 0; b < band_total; b++) begin
      if (band_early(b)) begin
        for (int a = 0; a < b; a++) begin
          wait_band(a);
        end
      end
      prepare_config(b);
      send_band(b);
    end
    for (int b = 0; b < band_total; b++) begin
      wait_band(b);
      if (band_early(b)) begin
        cycles = band_done_cycle[b] - band_accept_cycle[b] + 1;
        limit = longint'(128 * band_splat_tiles(b) / (PARTITIONS * lanes));
        $display("NOTE row %0d rendered in %0d cycles, %0d without early termination",
                 band_row(b), cycles, 2 * limit);
        if (cycles > limit) begin
          error($sformatf("row %0d took %0d cycles, early termination allows %0d", band_row(b),
                          cycles, limit));
        end
      end
    end
    check_end();
  endtask

  // Tiles of fewer than 4 x LANES splats are limited by the pixel stream, so
  // it must carry one pixel per cycle between the first and the last round.
  // What the lanes' write-out holds between groups, when no pixel is being
  // written, cannot show in the pixels.
  task automatic run_small();
    int lanes;
    int first;
    int last;
    int beats;
    longint span;
    real rate;
    int largest;
    initial_reset();
    read_identity(lanes);

    // The pixel stream stalls at first, so that each partition composites
    // its next tile into one pixel buffer while its drain holds the other
    px_mode = READY_LOW;
    fork
      begin
        wait_cycles(3000);
        px_mode = READY_HIGH;
      end
    join_none
    send_all();
    first = 4;
    last = tiles_received - 5;
    beats = (last - first + 1) * PIXELS;
    span = tile_end_cycle[last] - tile_start_cycle[first] + 1;
    rate = real'(beats) / real'(span);
    largest = 0;
    for (int b = 0; b < band_total; b++) begin
      if (band_max_count(b) > largest) largest = band_max_count(b);
    end
    $display("NOTE pixel stream: %0d beats in %0d cycles (%0.4f per cycle), largest tile %0d",
             beats, span, rate, largest);
    if (largest < 4 * lanes && rate < 0.95) begin
      error($sformatf("pixel stream runs at %0.4f pixels per cycle", rate));
    end
    check_end();
  endtask

  task automatic run_overflow();
    int lanes;
    logic [31:0] data;
    initial_reset();
    read_identity(lanes);

    // Table overflow, and what does not clear it; BUSY while the band streams
    start_band(0);
    while (band_taken[0] < 50) begin
      @(negedge clk);
    end
    expect_register(ADDR_STATUS, 32'h4, 32'hF);
    wait_band(0);
    expect_register(ADDR_STATUS, 32'h1, 32'hF);
    write_register(ADDR_STATUS, 32'h0);
    expect_register(ADDR_STATUS, 32'h1, 32'hF);
    write_register(ADDR_STATUS, 32'h2);
    expect_register(ADDR_STATUS, 32'h1, 32'hF);
    write_register(ADDR_STATUS, ROW_RANGE);
    expect_register(ADDR_STATUS, 32'h1, 32'h1F);
    write_register(ADDR_STATUS, 32'h1);
    expect_register(ADDR_STATUS, 32'h0, 32'hF);

    // List overflow, with BUSY while the band streams into the second bank
    // and nothing else is in flight, and again once it has been sent
    start_band(1);
    while (band_taken[1] < 50) begin
      @(negedge clk);
    end
    expect_register(ADDR_STATUS, 32'h4, 32'hF);
    while (stream_busy) begin
      @(negedge clk);
    end
    wait_cycles(100);
    read_register(ADDR_STATUS, data);
    if (!data[2]) begin
      error("STATUS.BUSY low while a band is in flight");
    end
    wait_band(1);
    expect_register(ADDR_STATUS, 32'h2, 32'hF);
    write_register(ADDR_STATUS, 32'h1);
    expect_register(ADDR_STATUS, 32'h2, 32'hF);
    write_register(ADDR_STATUS, ROW_RANGE);
    expect_register(ADDR_STATUS, 32'h2, 32'h1F);
    write_register(ADDR_STATUS, 32'h2);
    expect_register(ADDR_STATUS, 32'h0, 32'hF);

    // Both, cleared together
    send_band(2);
    wait_band(2);
    expect_register(ADDR_STATUS, 32'h3, 32'hF);
    write_register(ADDR_STATUS, 32'h3);
    expect_register(ADDR_STATUS, 32'h0, 32'hF);
    check_end();
  endtask

  // A record's tile range depends only on values that hold through the
  // projection's last stage, so the cycle of that stage in which it is
  // registered cannot change a pixel.
  task automatic run_cull();
    int lanes;
    initial_reset();
    read_identity(lanes);
    send_all();
    check_end();
  endtask

  // Register map: byte enables, read-only and unmapped addresses, address
  // bits [1:0], both orders of address and data, and a read meeting a write
  task automatic check_register_map();
    bit done;
    bit read_done;
    logic [31:0] data;
    logic [31:0] old_value;
    longint address_edge;
    longint data_edge;
    longint write_edge;
    longint read_edge;

    expect_register(ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF);
    check_registers();
    expect_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
    expect_register(ADDR_COUNT, 32'h0, 32'hFFFF_FFFF);
    expect_register(8'h2C, 32'h0, 32'hFFFF_FFFF);
    expect_register(8'h30, 32'h0, 32'hFFFF_FFFF);
    expect_register(8'h80, 32'h0, 32'hFFFF_FFFF);
    expect_register(8'hFC, 32'h0, 32'hFFFF_FFFF);

    write_register(8'h40, 32'hFFFF_FFFF);
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_LANES, 32'h0);
    write_register(ADDR_COUNT, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF);
    expect_register(ADDR_COUNT, 32'h0, 32'hFFFF_FFFF);
    expect_register(8'h40, 32'h0, 32'hFFFF_FFFF);
    check_registers();

    for (int i = 2; i <= 8; i++) begin
      for (int strobe = 1; strobe < 16; strobe = strobe * 2) begin
        axil_write(8'(4 * i), $urandom, 4'(strobe), int'($urandom_range(2)), done);
        if (!done) error("byte write did not complete");
        expect_register(8'(4 * i), register_value[i], 32'hFFFF_FFFF);
      end
      axil_write(8'(4 * i), 32'hFFFF_FFFF, 4'hF, 0, done);
      expect_register(8'(4 * i), register_mask(i), 32'hFFFF_FFFF);
    end

    axil_write(ADDR_BG + 8'd1, 32'h00A5_5A3C, 4'hF, 1, done);
    expect_register(ADDR_BG, 32'h00A5_5A3C, 32'hFFFF_FFFF);
    expect_register(ADDR_BG + 8'd3, 32'h00A5_5A3C, 32'hFFFF_FFFF);
    axil_write(ADDR_TMIN + 8'd2, 32'h0000_0123, 4'hF, 2, done);
    expect_register(ADDR_TMIN, 32'h0000_0123, 32'hFFFF_FFFF);

    // A read accepted no later than the write's last handshake returns the old value
    for (int trial = 0; trial < 4; trial++) begin
      old_value = register_value[7];
      sync_ctl();
      fork
        begin
          axil_write(ADDR_BG, $urandom, 4'hF, trial % 3, done);
        end
        begin
          axil_read(ADDR_BG, data, read_done);
        end
        begin
          address_edge = -1;
          data_edge = -1;
          read_edge = -1;
          while (address_edge < 0 || data_edge < 0 || read_edge < 0) begin
            @(posedge ctl_clk);
            if (axil_arvalid && axil_arready) read_edge = cycle;
            if (axil_awvalid && axil_awready) address_edge = cycle;
            if (axil_wvalid && axil_wready) data_edge = cycle;
          end
          write_edge = (address_edge > data_edge) ? address_edge : data_edge;
        end
      join
      if (read_edge <= write_edge && data != old_value) begin
        error($sformatf("read meeting a write returned %h, expected the old %h", data, old_value));
      end
      if (read_edge > write_edge && data != old_value && data != register_value[7]) begin
        error($sformatf("read after a write returned %h", data));
      end
    end

    // Back to the reset values
    for (int i = 2; i <= 8; i++) begin
      write_register(8'(4 * i), register_default(i));
    end
    check_registers();
  endtask

  // The twin of a band, with the same beats and the configuration written
  // before an AXI4-Lite reset, stands in for it once its first beat turns
  // out to have been taken before the reset fell
  task automatic stand_in(input int band, input int twin);
    row_band[band_row(twin)] = twin;
    band_state[twin] = SENT;
    band_epoch[twin] = band_epoch[band];
    band_accepted[twin] = 1'b1;
    band_accept_cycle[twin] = band_accept_cycle[band];
    band_state[band] = UNSENT;
    band_accepted[band] = 1'b0;
  endtask

  // A band's first beat presented offset clk cycles after an AXI4-Lite
  // reset falls (before it where negative), with FX 0x2400 written and
  // answered and the core idle. The reset falls between two edges and lasts
  // its minimum length. Its first beat may only be taken before the fall,
  // with FX 0x2400, or after the reset has ended, with the reset values.
  task automatic first_beat_around_ctl_reset(input int band, input int offset);
    int twin;
    int taken;
    longint start;
    twin = band + 1;
    if (band_row(twin) != band_row(band) || band_register(twin, 2) == band_register(band, 2)) begin
      error($sformatf("bench: band %0d is not followed by its twin", band));
    end
    prepare_config(twin);
    require_config(twin);

    // Either phase of ctl_clk
    wait_cycles(int'($urandom_range(1)));
    start = cycle;
    fork
      begin
        wait_cycles(offset - FIRST_BEAT_EARLIEST);
        send_band(band);
      end
      begin
        wait_cycles(-FIRST_BEAT_EARLIEST);
        #(period_ns * random_phase() / 10.0);
        apply_reset(1'b0, 1'b1, CTL_RESET_CYCLES);
      end
      begin
        wait_accepted(band);
        while (ctl_fall_cycle < start) begin
          @(negedge clk);
        end
        if (band_accept_cycle[band] < ctl_fall_cycle) begin
          stand_in(band, twin);
        end
      end
    join
    taken = (band_state[twin] == SENT) ? twin : band;
    $display("NOTE first beat presented %0d cycles after ctl_rst_n fell, taken %0d after (FX %h)",
             offset, band_accept_cycle[taken] - ctl_fall_cycle, band_register(taken, 2));
    if (taken == band && band_accept_cycle[band] - ctl_release_cycle > 2 * CTL_READY_CYCLES + 4)
    begin
      error($sformatf("first beat taken %0d cycles after the AXI4-Lite reset",
                      band_accept_cycle[band] - ctl_release_cycle + 1));
    end
    require_config(band);
    wait_band(taken);
    check_registers();
  endtask

  // Each band's configuration is written while the previous band streams,
  // after its first beat was accepted. The last four bands are empty, on
  // rows 28 to 31, and have the reset configuration.
  task automatic run_config();
    int lanes;
    int configured;
    bit done;
    initial_reset();
    read_identity(lanes);
    check_register_map();
    axil_random_ready = 1'b1;
    configured = band_total - 4 - 2 * FIRST_BEAT_TRIALS;
    prepare_config(0);
    check_registers();
    for (int b = 0; b < configured; b++) begin
      start_band(b);
      wait_accepted(b);
      if (b + 1 < configured) begin
        prepare_config(b + 1);
      end
      while (stream_busy) begin
        @(negedge clk);
      end
    end
    for (int b = 0; b < configured; b++) begin
      wait_band(b);
    end
    check_registers();

    // ROW_RANGE against clears: one in the first beat's own cycle loses and
    // one a cycle later wins; without byte enable 0 a write clears nothing
    send_band(configured);
    wait_band(configured);
    send_measured(configured + 1);
    wait_band(configured + 1);
    expect_register(ADDR_STATUS, 32'h0, ROW_RANGE);
    clear_at_first_beat(configured + 2, 0);
    wait_band(configured + 2);
    expect_register(ADDR_STATUS, ROW_RANGE, 32'h1F);
    axil_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hE, 0, done);
    expect_register(ADDR_STATUS, ROW_RANGE, 32'h1F);
    clear_meeting_read();
    expect_register(ADDR_STATUS, 32'h0, 32'h1F);
    clear_at_first_beat(configured + 3, 1);
    wait_band(configured + 3);
    expect_register(ADDR_STATUS, 32'h0, ROW_RANGE);

    // First beats around an AXI4-Lite reset, each band followed by its twin
    axil_random_ready = 1'b0;
    for (int k = 0; k < FIRST_BEAT_TRIALS; k++) begin
      first_beat_around_ctl_reset(configured + 4 + 2 * k, FIRST_BEAT_EARLIEST + k);
    end
    check_end();
  endtask

  task automatic run_stalls();
    int lanes;
    initial_reset();
    read_identity(lanes);

    // With both banks free, a beat presented three cycles after the
    // handshake before it is taken in the next slot, four cycles after
    require_config(0);
    gs_slot_gap = GS_SLOT_CYCLES - 1;
    send_band(0);
    gs_slot_gap = 0;
    wait_band(0);

    // Feed-through at full rate, never stalled
    feed_mode = FEED_FULL;
    fte_mode = READY_HIGH;
    feed_latency_check = 1'b1;
    wait_cycles(4);
    for (int i = 0; i < 300; i++) begin
      @(posedge clk);
      if (!ftw_ready) begin
        error("ftw_ready low with the east side never stalled");
      end
    end
    feed_latency_check = 1'b0;

    // Everything at random
    feed_mode = FEED_RANDOM;
    feed_percent = 80;
    fte_mode = READY_RANDOM;
    fte_percent = 60;
    gs_gap_percent = 30;
    px_mode = READY_RANDOM;
    px_percent = 60;
    axil_random_ready = 1'b1;
    fork
      send_all(1);
      begin
        while (band_state[band_total - 1] != DONE) begin
          wait_cycles(int'($urandom_range(1500, 200)));
          px_percent = int'($urandom_range(100, 5));
          fte_percent = int'($urandom_range(100, 10));
          if ($urandom_range(3) == 0) begin
            px_mode = READY_LOW;
            fte_mode = READY_LOW;
            wait_cycles(int'($urandom_range(300, 50)));
            px_mode = READY_RANDOM;
            fte_mode = READY_RANDOM;
          end
        end
      end
    join
    feed_mode = FEED_OFF;
    fte_mode = READY_HIGH;
    px_mode = READY_HIGH;
    wait_cycles(20);
    if (feed_beats < 1000) begin
      error($sformatf("only %0d feed-through beats", feed_beats));
    end
    $display("NOTE %0d feed-through beats checked", feed_beats);
    check_end();
  endtask

  // SRAM faults that the models inject, each in a window of time
  localparam int SRAM_TYPES = 3;
  localparam int MAX_WINDOWS = 64;
  localparam real FAULT_FOREVER_NS = 1.0e12;
  string sram_type [SRAM_TYPES] = '{"fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"};
  int windows;
  real window_from_ns [MAX_WINDOWS];
  real window_to_ns [MAX_WINDOWS];
  string window_fault [MAX_WINDOWS];

  function automatic void add_window(input real from_ns, input real to_ns, input string fault);
    if (windows == MAX_WINDOWS) begin
      error("bench: too many fault windows");
      return;
    end
    window_from_ns[windows] = from_ns;
    window_to_ns[windows] = to_ns;
    window_fault[windows] = fault;
    windows++;
  endfunction

  // The models' own plusargs, a fault of each type or a sweep over every
  // instance. +sram_faults_off is read by the models alone, so a run with it
  // must miss every fault.
  function automatic bit read_faults();
    string kind;
    real value;
    real from_ns;
    real to_ns;
    int slots;
    windows = 0;
    for (int i = 0; i < SRAM_TYPES; i++) begin
      if ($value$plusargs({sram_type[i], "_fault=%s"}, kind)) begin
        from_ns = 0.0;
        to_ns = FAULT_FOREVER_NS;
        if ($value$plusargs({sram_type[i], "_fault_from_ns=%f"}, value)) from_ns = value;
        if ($value$plusargs({sram_type[i], "_fault_to_ns=%f"}, value)) to_ns = value;
        add_window(from_ns, to_ns, {kind, " in ", sram_type[i]});
      end
    end
    if ($value$plusargs("sram_fault_sweep=%s", kind)) begin
      slots = 0;
      value = 0.0;
      void'($value$plusargs("sram_fault_sweep_slots=%d", slots));
      void'($value$plusargs("sram_fault_sweep_ns=%f", value));
      for (int k = 0; k < slots; k++) begin
        add_window(k * value, (k + 1) * value, $sformatf("%s in SRAM %0d of the sweep", kind, k));
      end
    end
    return windows > 0;
  endfunction

  // One BIST run, from mbist_en rising to some cycles after it falls
  task automatic bist_pass(input bit expect_fail, input string faults, input int hold_cycles,
                           input int rest_cycles);
    int edges;
    logic fail_at_done;
    @(negedge clk);
    mbist_en = 1'b1;
    edges = 0;
    while (!mbist_done) begin
      @(posedge clk);
      edges++;
      if (mbist_fail && !mbist_done) begin
        error("mbist_fail high before mbist_done");
      end
      if (edges > BIST_CYCLES + BIST_SLACK) begin
        error($sformatf("mbist_done not high after %0d cycles", edges));
        break;
      end
    end
    $display("NOTE mbist_done after %0d cycles", edges);

    // mbist_done waits for every controller, so one controller that ends
    // early (its down elements run upward, say) does not show in the count.
    // The coupling fault of the fault passes shows it, since only a down
    // element finds that fault.
    if (edges < BIST_CYCLES) begin
      error($sformatf("mbist_done after only %0d cycles", edges));
    end
    fail_at_done = mbist_fail;
    if (mbist_done && mbist_fail != expect_fail) begin
      if (expect_fail) begin
        error($sformatf("mbist_fail low: MBIST missed the fault (%s)", faults));
      end else begin
        error("mbist_fail high with no fault in any SRAM");
      end
    end
    for (int i = 0; i < hold_cycles; i++) begin
      @(posedge clk);
      if (!mbist_done) error("mbist_done fell while mbist_en is high");
      if (mbist_fail != fail_at_done) error("mbist_fail changed while mbist_en is high");
    end

    @(negedge clk);
    mbist_en = 1'b0;
    wait_cycles(rest_cycles);
  endtask

  // BIST passes through the fault windows, each pass wholly inside or
  // outside every window, and each expected to fail only with a fault in
  // it. The passes end once no window opens or closes later; fault_left
  // tells whether a fault stays to the end.
  task automatic fault_passes(output bit fault_left);
    real span;
    real start;
    real boundary;
    bit expect_fail;
    bit ahead;
    string faults;
    span = (BIST_CYCLES + BIST_SLACK + 50) * period_ns;
    fault_left = 1'b0;
    forever begin
      start = $realtime;
      boundary = -1.0;
      for (int w = 0; w < windows; w++) begin
        if (window_from_ns[w] > start && window_from_ns[w] < start + span
            && (boundary < 0 || window_from_ns[w] < boundary)) begin
          boundary = window_from_ns[w];
        end
        if (window_to_ns[w] > start && window_to_ns[w] < start + span
            && (boundary < 0 || window_to_ns[w] < boundary)) begin
          boundary = window_to_ns[w];
        end
      end
      if (boundary >= 0) begin
        #(boundary - start);
        wait_cycles(2);
        continue;
      end

      expect_fail = 1'b0;
      faults = "";
      for (int w = 0; w < windows; w++) begin
        if (window_from_ns[w] <= start && window_to_ns[w] >= start + span) begin
          faults = expect_fail ? {faults, ", ", window_fault[w]} : window_fault[w];
          expect_fail = 1'b1;
        end
      end
      $display("NOTE cycle %0d: BIST pass with %s", cycle, expect_fail ? faults : "no fault");
      bist_pass(expect_fail, faults, 20, 20);

      ahead = 1'b0;
      for (int w = 0; w < windows; w++) begin
        if (window_from_ns[w] > $realtime
            || (window_to_ns[w] > $realtime && window_to_ns[w] < FAULT_FOREVER_NS)) begin
          ahead = 1'b1;
        end
        if (window_to_ns[w] >= FAULT_FOREVER_NS) begin
          fault_left = 1'b1;
        end
      end
      if (!ahead) break;
    end
  endtask

  // With faults given, their passes come first, straight after reset. A
  // fault that stays to the end leaves no good SRAM for the bands, so the
  // run stops after its pass.
  task automatic run_mbist();
    int lanes;
    bit fault_left;
    initial_reset();
    read_identity(lanes);
    if (read_faults()) begin
      fault_passes(fault_left);
      if (fault_left) return;
    end
    send_band(0);
    wait_band(0);
    bist_pass(1'b0, "", 200, 300);
    send_band(1);
    wait_band(1);
    check_end();
  endtask

  // Reset episodes

  bit reads_stop;

  // Phase of an asynchronous reset assertion in tenths of a clk period
  // after the falling edge, never on a rising edge
  function automatic int random_phase();
    int phase;
    phase = int'($urandom_range(8, 1));
    return (phase >= 5) ? phase + 1 : phase;
  endfunction

  // The bench changes a reset between two rising edges of clk, and waits for
  // it by looking at falling edges of clk. A wait on a reset that starts in
  // the time step in which the reset falls hides that edge from the design's
  // asynchronous resets in Verilator 5, so no process waits on one. The #0
  // lets a release made at the same falling edge show.
  task automatic wait_core_reset(input bit asserted);
    #0;
    while (rst_n == asserted) begin
      @(negedge clk);
      #0;
    end
  endtask

  task automatic wait_ctl_reset(input bit asserted);
    #0;
    while (ctl_rst_n == asserted) begin
      @(negedge clk);
      #0;
    end
  endtask

  // Presents a band's first beat during a core reset, once the outputs must
  // be low, and checks that it is taken soon after the release.
  task automatic send_after_core_reset(input int band);
    wait_core_reset(1'b1);
    while (!rst_n && core_reset_edges <= CORE_RESET_LAG) begin
      @(negedge clk);
    end
    require_config(band);
    send_band(band);
    if (!band_accepted[band]) begin
      error($sformatf("first beat of band %0d not taken after the core reset", band));
    end else if (band_accept_cycle[band] - core_release_cycle > CORE_READY_CYCLES) begin
      error($sformatf("gs_tready high %0d cycles after the core reset",
                      band_accept_cycle[band] - core_release_cycle + 1));
    end
  endtask

  // The same for an AXI4-Lite reset, which holds a first beat until it ends
  task automatic send_after_ctl_reset(input int band);
    wait_ctl_reset(1'b1);
    while (!ctl_rst_n && ctl_reset_edges <= CTL_RESET_LAG) begin
      @(negedge clk);
    end
    require_config(band);
    send_band(band);
    if (band_accept_cycle[band] <= ctl_release_cycle) begin
      error("first beat taken during the AXI4-Lite reset");
    end else if (band_accept_cycle[band] - ctl_release_cycle > 2 * CTL_READY_CYCLES + 4) begin
      error($sformatf("first beat taken %0d cycles after the AXI4-Lite reset",
                      band_accept_cycle[band] - ctl_release_cycle + 1));
    end
  endtask

  // Write and read from the first AXI4-Lite cycle after a reset ends;
  // lag is how many ctl_clk cycles the readies may stay low.
  task automatic first_cycle_access(input int lag);
    bit write_done;
    bit read_done;
    logic [31:0] data;
    longint start;
    start = cycle;
    fork
      axil_write(ADDR_STATUS, 32'h3, 4'hF, 0, write_done);
      axil_read(ADDR_ID, data, read_done);
    join
    if (!write_done || !read_done || data != BLOCK_ID) begin
      error("AXI4-Lite access after a reset failed");
    end
    if (cycle - start > 2 * (lag + 6)) begin
      error($sformatf("AXI4-Lite access after a reset took %0d cycles", cycle - start));
    end
  endtask

  // A write to FX whose response waits with axil_bready low, and a read of
  // ID whose data waits with axil_rready low, when the AXI4-Lite reset
  // falls. Both are lost, and FX returns to its reset value.
  task automatic ctl_reset_with_responses();
    bit address_done;
    bit data_done;
    bit read_done;
    int waited;
    sync_ctl();
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    axil_awaddr = ADDR_FX;
    axil_wdata = 32'h0000_2400;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_araddr = ADDR_ID;
    axil_arvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    waited = 0;
    forever begin
      @(posedge ctl_clk);
      if (axil_awvalid && axil_awready) address_done = 1'b1;
      if (axil_wvalid && axil_wready) data_done = 1'b1;
      if (axil_arvalid && axil_arready) read_done = 1'b1;
      if (address_done && data_done && read_done && axil_bvalid && axil_rvalid) begin
        if (axil_rdata != BLOCK_ID) begin
          error($sformatf("ID reads %h", axil_rdata));
        end
        break;
      end
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        error("write to FX and read of ID not answered");
        break;
      end
      @(negedge clk);
      if (address_done) axil_awvalid = 1'b0;
      if (data_done) axil_wvalid = 1'b0;
      if (read_done) axil_arvalid = 1'b0;
    end
    @(negedge clk);
    write_idle();
    read_idle();
    note_write(ADDR_FX, 32'h0000_2400, 4'hF);

    wait_cycles(int'($urandom_range(3)));
    #(period_ns * random_phase() / 10.0);
    apply_reset(1'b0, 1'b1, CTL_RESET_CYCLES);
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    repeat (CTL_READY_CYCLES + 2) begin
      @(posedge ctl_clk);
      if (axil_bvalid || axil_rvalid) begin
        error("a response from before the AXI4-Lite reset came after it");
      end
    end
    @(negedge clk);
    check_registers();
  endtask

  // A write and a read presented with nothing pending, from the moment the
  // AXI4-Lite reset falls. Neither may be taken at an edge of the reset,
  // and both complete once it has ended.
  task automatic ctl_reset_with_requests();
    bit address_done;
    bit data_done;
    bit read_done;
    bit response_done;
    bit read_data_done;
    longint address_edge;
    longint read_edge;
    int waited;
    sync_ctl();
    wait_cycles(int'($urandom_range(3)));
    #(period_ns * random_phase() / 10.0);
    fork
      apply_reset(1'b0, 1'b1, CTL_RESET_CYCLES);
      begin
        axil_awaddr = ADDR_BG;
        axil_wdata = 32'h0012_3456;
        axil_wstrb = 4'hF;
        axil_awvalid = 1'b1;
        axil_wvalid = 1'b1;
        axil_araddr = ADDR_ID;
        axil_arvalid = 1'b1;
        address_done = 1'b0;
        data_done = 1'b0;
        read_done = 1'b0;
        response_done = 1'b0;
        read_data_done = 1'b0;
        address_edge = -1;
        read_edge = -1;
        waited = 0;
        while (!(response_done && read_data_done)) begin
          @(posedge ctl_clk);
          if (ctl_rst_n) begin
            if (axil_awvalid && axil_awready) begin
              address_done = 1'b1;
              address_edge = cycle;
            end
            if (axil_wvalid && axil_wready) data_done = 1'b1;
            if (axil_arvalid && axil_arready) begin
              read_done = 1'b1;
              read_edge = cycle;
            end
            if (axil_bvalid && axil_bready) response_done = 1'b1;
            if (axil_rvalid && axil_rready) begin
              read_data_done = 1'b1;
              if (axil_rdata != BLOCK_ID) begin
                error($sformatf("ID reads %h after the AXI4-Lite reset", axil_rdata));
              end
            end
          end
          waited++;
          if (waited > AXIL_TIMEOUT) begin
            error("write and read presented during the AXI4-Lite reset never completed");
            break;
          end
          @(negedge clk);
          if (address_done) axil_awvalid = 1'b0;
          if (data_done) axil_wvalid = 1'b0;
          if (read_done) axil_arvalid = 1'b0;
        end
      end
    join
    write_idle();
    read_idle();
    if (response_done) begin
      note_write(ADDR_BG, 32'h0012_3456, 4'hF);
    end
    if (address_edge - ctl_release_cycle > 2 * CTL_READY_CYCLES
        || read_edge - ctl_release_cycle > 2 * CTL_READY_CYCLES) begin
      error($sformatf("requests taken %0d and %0d clk cycles after the AXI4-Lite reset",
                      address_edge - ctl_release_cycle, read_edge - ctl_release_cycle));
    end
    check_registers();
  endtask

  // A band that has left is sent once more with the same configuration,
  // so it renders the same tiles
  task automatic send_again(input int band);
    if (band_state[band] != DONE) begin
      error($sformatf("bench: band %0d has not left and cannot be sent again", band));
    end
    band_state[band] = UNSENT;
    band_tiles[band] = 0;
    band_seen[band] = '0;
    band_accepted[band] = 1'b0;
    band_taken[band] = 0;
    require_config(band);
    send_band(band);
  endtask

  // A ROW_RANGE clear cut by an AXI4-Lite reset
  // 'Manuka-RAST interface', sections 'AXI4-Lite (ctl_clk)', 'Registers
  // (AXI4-Lite)' and 'Resets': a write whose edge samples ctl_rst_n low is
  // lost with no response, and a reset of ctl_clk alone leaves the STATUS
  // flags as they are. The clear's address and data are taken at one
  // ctl_clk edge, and the reset falls tenths of a clk period later, before
  // the next ctl_clk edge at which the write would take effect. From 1 to 9
  // tenths it falls with ctl_clk high, from 11 to 19 with ctl_clk low.
  task automatic clear_cut_by_ctl_reset(input int tenths);
    bit done;
    bit taken;
    logic level;
    logic [31:0] data;
    string half;
    string cut;
    half = "high";
    if (tenths > 10) begin
      half = "low";
    end
    cut = {"a STATUS clear cut by the AXI4-Lite reset with ctl_clk ", half};
    sync_ctl();
    fork
      axil_write(ADDR_STATUS, ROW_RANGE, 4'h1, 0, done);
      begin
        @(posedge ctl_clk);
        taken = axil_awvalid && axil_awready && axil_wvalid && axil_wready;
        #(period_ns * tenths / 10.0);
        level = ctl_clk;
        apply_reset(1'b0, 1'b1, CTL_RESET_CYCLES);
      end
    join
    $display("NOTE ctl_rst_n fell %0d tenths of a clk period after the edge that took the clear",
             tenths);
    if (!taken || level != (tenths < 10)) begin
      error($sformatf("bench: clear taken %0b, reset fell with ctl_clk %0b, planned 1 and %0b",
                      taken, level, tenths < 10));
    end
    if (done) begin
      error($sformatf("write response for %s", cut));
    end

    repeat (CTL_READY_CYCLES + 2) begin
      @(posedge ctl_clk);
      if (axil_bvalid) begin
        error($sformatf("write response after the reset for %s", cut));
      end
    end
    @(negedge clk);
    read_register(ADDR_STATUS, data);
    if (data != 32'(status_word())) begin
      error($sformatf("STATUS reads %h after %s, expected %h", data, cut, 32'(status_word())));
    end
    check_registers();
  endtask

  task automatic check_feed_after_reset();
    wait_core_reset(1'b1);
    wait_core_reset(1'b0);
    wait_cycles(CORE_READY_CYCLES + 4);
    if (feed_first_after_reset < 0
        || feed_first_after_reset - core_release_cycle > CORE_READY_CYCLES) begin
      error("ftw_ready not high within 12 cycles of the core reset");
    end
  endtask

  // Core reset, with ctl the AXI4-Lite reset as well, asserted phase tenths
  // of a period from now; the band is presented during it, and every port
  // gets an access in the first cycle after it. A pipeline register that
  // loads on every edge is flushed long before the reset ends, so a lost
  // reset on one cannot show.
  task automatic core_reset_episode(input bit ctl, input int band, input int phase);
    logic [31:0] data;
    bit done;
    feed_mode = FEED_FULL;
    if (phase > 0) begin
      #(period_ns * phase / 10.0);
    end
    fork
      apply_reset(1'b1, ctl, CORE_RESET_CYCLES);
      send_after_core_reset(band);
      check_feed_after_reset();
      begin
        if (!ctl) begin
          repeat (4) @(posedge ctl_clk);
          @(negedge clk);
          axil_read(ADDR_STATUS, data, done);
          if (!done || !data[3]) begin
            error($sformatf("STATUS reads %h during the core reset", data));
          end
        end
        wait_core_reset(1'b0);
        first_cycle_access(ctl ? CTL_READY_CYCLES : 0);
      end
    join
    feed_mode = FEED_RANDOM;
    check_registers();
    expect_register(ADDR_STATUS, 32'(status_word()), 32'h1B);
  endtask

  task automatic ctl_reset_episode(input int phase);
    if (phase > 0) begin
      #(period_ns * phase / 10.0);
    end
    apply_reset(1'b0, 1'b1, CTL_RESET_CYCLES);
    first_cycle_access(CTL_READY_CYCLES);
    check_registers();
    expect_register(ADDR_STATUS, 32'(status_word()), ROW_RANGE);
  endtask

  task automatic random_reads();
    logic [31:0] data;
    bit done;
    forever begin
      wait_cycles(int'($urandom_range(40, 1)));
      if (reads_stop) break;
      axil_read(8'(4 * $urandom_range(12)), data, done);
    end
  endtask

  task automatic stop_reads();
    reads_stop = 1'b1;
    while (read_busy) begin
      @(negedge clk);
    end
  endtask

  task automatic run_resets();
    int lanes;
    int band;
    int phases;
    int waited;
    bit written;
    string kind;
    initial_reset();
    read_identity(lanes);
    noise_on = 1'b1;
    feed_mode = FEED_RANDOM;
    feed_percent = 70;
    fte_mode = READY_RANDOM;
    fte_percent = 80;
    px_mode = READY_RANDOM;
    px_percent = 85;

    // Row 30 sets ROW_RANGE ahead of the core reset, which must clear it
    prepare_config(21);
    send_band(21);
    wait_band(21);
    expect_register(ADDR_STATUS, ROW_RANGE, ROW_RANGE);

    // Core reset with bands, pixels and feed-through beats in flight; the
    // first band has overflowed the table, and the flags must be lost. A
    // tile is half sent with px_tready high one cycle in three, and the
    // feed-through is offered a beat in every cycle with fte_ready high one
    // cycle in three. The reset falls between two edges where every ready
    // and valid output of the clk domain is high, so that each must be low
    // from the first edge that samples it.
    prepare_config(0);
    send_band(0);
    wait_cycles(200);
    expect_register(ADDR_STATUS, 32'h15, 32'h17);
    px_percent = 33;
    fte_percent = 33;
    feed_mode = FEED_FULL;

    // The next band streams while the first tiles leave
    while (!in_tile) begin
      @(negedge clk);
    end
    start_band(1);
    waited = 0;
    while (!(in_tile && tile_beat > 40 && tile_beat < 200 && feed_queue.size() > 0
             && gs_tready && px_tvalid && ftw_ready && fte_valid)) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        error("bench: no cycle with gs_tready, px_tvalid, ftw_ready and fte_valid high");
        break;
      end
    end
    $display("NOTE cycle %0d: core reset at tile beat %0d, with %0d beats of the next band taken",
             cycle, tile_beat, band_taken[1]);
    core_reset_episode(1'b0, 2, random_phase());
    if (band_state[0] != LOST || band_state[1] != LOST) begin
      error("bands in flight survived the core reset");
    end
    wait_band(2);
    px_mode = READY_HIGH;

    // Row 31 sets ROW_RANGE again for the AXI4-Lite resets below, which must
    // keep it. A clear is written first, while the flag is low, so that the
    // first of those resets follows an odd number of ROW_RANGE clears.
    write_register(ADDR_STATUS, ROW_RANGE);
    prepare_config(22);
    send_band(22);
    wait_band(22);
    expect_register(ADDR_STATUS, ROW_RANGE, ROW_RANGE);

    // AXI4-Lite reset alone in mid-band; the band keeps its configuration
    $display("NOTE cycle %0d: AXI4-Lite reset in mid-band", cycle);
    prepare_config(3);
    start_band(3);
    while (band_taken[3] < 60) begin
      @(negedge clk);
    end
    ctl_reset_episode(3);
    write_register(ADDR_BG, 32'h0040_5060);
    check_registers();
    wait_band(3);

    // AXI4-Lite reset while a first beat waits
    $display("NOTE cycle %0d: AXI4-Lite reset with a first beat waiting", cycle);
    fork
      apply_reset(1'b0, 1'b1, CTL_RESET_CYCLES);
      send_after_ctl_reset(4);
    join
    wait_band(4);
    check_registers();
    expect_register(ADDR_STATUS, ROW_RANGE, ROW_RANGE);
    px_mode = READY_RANDOM;

    // AXI4-Lite resets with a write response and read data waiting, and
    // with a write and a read presented from the first cycle of the reset
    $display("NOTE cycle %0d: AXI4-Lite resets with responses waiting and requests presented",
             cycle);
    ctl_reset_with_responses();
    ctl_reset_with_requests();

    // Minimum-length resets from a random start; the first cuts a band's
    // stream and the others hit at any point of a band.
    $display("NOTE cycle %0d: resets from a random start", cycle);
    gs_gap_percent = 20;
    for (int k = 0; k < EPISODES; k++) begin
      band = 5 + 2 * k;
      kind = (k % 3 == 0) ? "core" : (k % 3 == 1) ? "ctl" : "both";
      prepare_config(band);
      start_band(band);
      wait_accepted(band);
      reads_stop = 1'b0;
      fork
        random_reads();
      join_none
      if (k == 0) begin
        wait_cycles(int'($urandom_range(120, 20)));
      end else begin
        wait_cycles(int'($urandom_range(2500, 50)));
      end
      stop_reads();
      if (kind == "ctl") begin
        ctl_reset_episode(random_phase());
        require_config(band + 1);
        send_band(band + 1);
        wait_band(band);
      end else begin
        core_reset_episode(kind == "both", band + 1, random_phase());
        wait_band(band, 1'b1);
      end
      wait_band(band + 1);
    end
    gs_gap_percent = 0;
    px_mode = READY_HIGH;
    feed_mode = FEED_OFF;

    // Resets in each cycle of an AXI4-Lite write, from its first valid to
    // its response: AXI4-Lite alone with a band in flight through them and
    // one after them, then both with a band after each.
    axil_write(ADDR_BG, 32'h0, 4'hF, 0, written);
    phases = (write_cycles < SWEEP_PHASES) ? write_cycles + 1 : SWEEP_PHASES;
    $display("NOTE cycle %0d: resets in each of %0d cycles of a write", cycle, phases);
    band = 5 + 2 * EPISODES;
    prepare_config(band);
    start_band(band);
    wait_accepted(band);
    for (int j = 0; j < 2 * phases; j++) begin
      if (j == phases) begin
        require_config(band + 1);
        send_band(band + 1);
        wait_band(band);
        wait_band(band + 1);
      end
      sync_ctl();
      fork
        begin
          bit done;
          axil_write(ADDR_BG, 32'h00AB_CDEF, 4'hF, 0, done);
        end
        begin
          wait_cycles(j % phases);
          if (j < phases) begin
            ctl_reset_episode(0);
          end else begin
            core_reset_episode(1'b1, band + 2 + j - phases, 0);
          end
        end
      join
      check_registers();
      if (j >= phases) begin
        wait_band(band + 2 + j - phases);
      end
    end

    // ROW_RANGE clears cut by an AXI4-Lite reset in each half of the
    // ctl_clk cycle in which they would take effect, each after row 30
    $display("NOTE cycle %0d: ROW_RANGE clears cut by AXI4-Lite resets", cycle);
    for (int k = 0; k < 2; k++) begin
      prepare_config(21);
      send_again(21);
      wait_band(21);
      expect_register(ADDR_STATUS, ROW_RANGE, ROW_RANGE);
      clear_cut_by_ctl_reset(10 * k + int'($urandom_range(9, 1)));
    end
    check_end();
  endtask

  // Watchdog

  task automatic watchdog(input int cycles);
    repeat (cycles) @(posedge clk);
    error($sformatf("watchdog: %s still running after %0d cycles", test_name, cycles));
    $display("BENCH FAIL");
    $finish;
  endtask

  // Main

  task automatic load_cases();
    string folder;
    folder = {"tests/cases/", test_name, "/"};
    band_memory[0] = '0;
    $readmemh({folder, "bands.hex"}, band_memory);
    $readmemh({folder, "beats.hex"}, beat_memory);
    $readmemh({folder, "tiles.hex"}, tile_memory);
    $readmemh({folder, "pixels.hex"}, pixel_memory);
    if (band_memory[0][255:240] != 16'h4D52 || band_memory[0][239:224] != 16'd1) begin
      error($sformatf("no case files for %s under tests/cases", test_name));
      finish_run();
    end
    if (band_memory[0][223:216] != BLOCK_ID[7:0]) begin
      error($sformatf("case files under %s are for revision %0d, not %0d", folder,
                      band_memory[0][223:216], BLOCK_ID[7:0]));
      finish_run();
    end
    band_total = int'(band_memory[0][15:0]);
  endtask

  task automatic init_bench();
    errors = 0;
    cycle = 0;
    checks_on = 1'b0;
    scan_clk = 1'b0;
    noise_on = 1'b0;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    gs_gap_percent = 0;
    stream_abort = 1'b0;
    stream_busy = 1'b0;
    gs_idle();
    px_mode = READY_HIGH;
    px_percent = 100;
    px_tready = 1'b1;
    in_tile = 1'b0;
    tile_beat = 0;
    tile_band_now = -1;
    tile_user = '0;
    px_last_valid = 1'b0;
    px_last_ready = 1'b0;
    px_last_data = '0;
    px_last_user = '0;
    px_last_tlast = 1'b0;
    tiles_received = 0;
    pixels_received = 0;
    last_pixel_cycle = 0;
    feed_mode = FEED_OFF;
    feed_percent = 0;
    fte_mode = READY_HIGH;
    fte_percent = 100;
    feed_latency_check = 1'b0;
    feed_taken = 1'b0;
    feed_sequence = 0;
    feed_beats = 0;
    feed_first_after_reset = -1;
    ftw_valid = 1'b0;
    ftw_data = '0;
    fte_ready = 1'b1;
    fte_last_valid = 1'b0;
    fte_last_ready = 1'b0;
    fte_last_data = '0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b1;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b1;
    axil_random_ready = 1'b0;
    axil_abort = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    reads_stop = 1'b1;
    writes_open = 0;
    reads_open = 0;
    axil_last_bvalid = 1'b0;
    axil_last_bready = 1'b0;
    axil_last_bresp = '0;
    axil_last_rvalid = 1'b0;
    axil_last_rready = 1'b0;
    axil_last_rdata = '0;
    core_reset_edges = 0;
    ctl_reset_edges = 0;
    core_since_release = 0;
    core_release_cycle = 0;
    ctl_release_cycle = 0;
    ctl_fall_cycle = -1;
    gs_slot_gap = 0;
    bist_idle_edges = 0;
    ctl_edge_cycle = 0;
    last_read_edge = -1;
    last_write_edge = -1;
    bvalid_sampled = 1'b0;
    first_beat_delay = 0;
    reset_epoch = 0;
    keyframes_started = 0;
    beats_accepted = 0;
    status_expect = 3'b000;
    count_known = 1'b1;
    registers_to_default();
    for (int r = 0; r < 32; r++) begin
      row_band[r] = -1;
    end
    for (int b = 0; b < MAX_BANDS; b++) begin
      band_state[b] = UNSENT;
      band_tiles[b] = 0;
      band_seen[b] = '0;
      band_accepted[b] = 1'b0;
      band_accept_cycle[b] = -1;
      band_done_cycle[b] = -1;
      band_epoch[b] = 0;
      band_taken[b] = 0;
    end
  endtask

  initial begin
    init_bench();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    load_cases();
    fork
      watchdog((test_name == "workload" || test_name == "resets" || test_name == "config")
               ? 600_000 : 250_000);
    join_none
    $display("NOTE run %s: %0d bands, clk period %0.3f ns", test_name, band_total, period_ns);
    case (test_name)
      "workload": run_workload();
      "one_partition": run_one_partition();
      "idle": run_idle();
      "resets": run_resets();
      "empty": run_empty();
      "uneven": run_uneven();
      "small": run_small();
      "overflow": run_overflow();
      "cull": run_cull();
      "config": run_config();
      "stalls": run_stalls();
      "mbist": run_mbist();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
