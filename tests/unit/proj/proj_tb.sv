// Projection unit bench: streams the generated bands into proj behind a
// model of its unit clock gate and compares every record with the model's
`timescale 1ns / 1ps

module proj_tb;

  localparam int MAX_BANDS = 4096;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_RECORDS = 65536;
  localparam int WATCHDOG = 2000;

  // Free-running clock and the unit gate: enable from a register on the free
  // clock, latched while the clock is low
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic gate_enable_q = 1'b1;
  logic gate_open = 1'b1;
  logic gated_clk;

  always #0.469 clk = !clk;

  always @(negedge clk) begin
    gate_open <= gate_enable_q;
  end

  assign gated_clk = clk && gate_open;

  // Stimulus and results
  logic         gs_tvalid = 1'b0;
  logic         gs_tready;
  logic [255:0] gs_tdata = '0;
  logic         gs_tlast = 1'b0;
  logic [6:0]   gs_tuser = '0;
  logic [15:0]  cfg_fx = 16'h2000;
  logic [15:0]  cfg_fy = 16'h2000;
  logic [15:0]  cfg_cx = 16'h1400;
  logic [15:0]  cfg_cy = 16'h0F00;
  logic [15:0]  cfg_znear = 16'h0020;
  logic         cfg_hold = 1'b0;
  logic         bank_free = 1'b1;
  logic         band_start;
  logic [4:0]   band_row;
  logic         band_keyframe;
  logic         out_valid;
  logic [127:0] out_record;
  logic         band_end;
  logic         busy;

  proj dut (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .gs_tvalid     (gs_tvalid),
    .gs_tready     (gs_tready),
    .gs_tdata      (gs_tdata),
    .gs_tlast      (gs_tlast),
    .gs_tuser      (gs_tuser),
    .cfg_fx        (cfg_fx),
    .cfg_fy        (cfg_fy),
    .cfg_cx        (cfg_cx),
    .cfg_cy        (cfg_cy),
    .cfg_znear     (cfg_znear),
    .cfg_hold      (cfg_hold),
    .port_enable   (1'b1),
    .cfg_enable    (1'b1),
    .bank_free     (bank_free),
    .band_start    (band_start),
    .band_row      (band_row),
    .band_keyframe (band_keyframe),
    .out_valid     (out_valid),
    .out_record    (out_record),
    .band_end      (band_end),
    .busy          (busy)
  );

  always @(posedge clk) begin
    gate_enable_q <= !rst_n || gs_tvalid || busy;
  end

  // Vectors
  logic [263:0] beats [MAX_BEATS];
  logic [119:0] bands [MAX_BANDS];
  logic [127:0] records [MAX_RECORDS];
  logic [31:0]  counts [3];
  int           band_total;
  int           beat_total;
  int           record_total;

  // Run options: beat gaps and cfg_hold, bank_free toggles in percent and
  // per mille, and the chance in per mille of a reset after a beat
  int seed = 1;
  int gap = 30;
  int hold = 20;
  int resets = 0;
  string vectors;
  int record_base [MAX_BANDS+1];
  int resets_done = 0;
  int first;
  int size;

  int errors = 0;
  int cycle = 0;
  int beats_sent = 0;
  int records_seen = 0;
  int bands_started = 0;
  int bands_ended = 0;
  int band_records = 0;
  int last_accept = -100;
  int last_record_cycle = -100;
  int last_end_cycle = -100;
  int idle_cycles = 0;
  logic valid_seen_q = 1'b0;
  logic busy_seen_q = 1'b0;
  logic in_reset_q = 1'b1;
  logic ready_allowed_q = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Checks at every edge of the free clock
  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;

      // A beat moves on the free clock, so the gate must be open for it
      if (gs_tvalid && gs_tready) begin
        if (!gate_open) begin
          fail("beat taken on a stopped clock");
        end
        // The gate opens on gs_tvalid one edge late, unless busy held it open
        if (!valid_seen_q && !busy_seen_q) begin
          fail("beat taken on the first edge after gs_tvalid rose, with the pipeline idle");
        end
        if (cycle - last_accept < 4) begin
          fail($sformatf("beats %0d cycles apart", cycle - last_accept));
        end
        last_accept <= cycle;
      end
      if (gs_tready && !busy) begin
        fail("gs_tready high while busy is low");
      end

      // Records in stream order, and band framing around them
      if (out_valid) begin
        if (records_seen >= record_total) begin
          fail("record beyond the expected ones");
        end else if (out_record !== records[records_seen]) begin
          fail($sformatf("record %0d is %h, expected %h", records_seen, out_record, records[records_seen]));
        end
        if (records_seen != record_base[bands_ended] + band_records) begin
          fail("record count out of step with its band");
        end
        if (bands_started != bands_ended + 1) begin
          fail("record outside a band");
        end
        records_seen <= records_seen + 1;
        band_records <= band_records + 1;
        last_record_cycle <= cycle;
      end
      if (band_start) begin
        if (bands_started != bands_ended) begin
          fail("band start before the previous band ended");
        end
        if (bands_started < band_total) begin
          if ((band_row !== bands[bands_started][84:80]) || (band_keyframe !== bands[bands_started][85])) begin
            fail($sformatf("band %0d starts with row %0d keyframe %0d", bands_started, band_row, band_keyframe));
          end
        end
        bands_started <= bands_started + 1;
        band_records <= 0;
      end
      if (band_end) begin
        if (bands_started != bands_ended + 1) begin
          fail("band end without a band");
        end else if (band_records != int'(bands[bands_ended][117:102])) begin
          fail($sformatf("band %0d ended after %0d records, expected %0d", bands_ended, band_records, bands[bands_ended][117:102]));
        end
        if (last_record_cycle == cycle) begin
          fail("band end in the cycle of a record");
        end
        bands_ended <= bands_ended + 1;
        last_end_cycle <= cycle;
      end
    end
    valid_seen_q <= gs_tvalid;
    busy_seen_q <= busy;

    // Nothing moves while the core is in reset
    in_reset_q <= !rst_n;
    if (!rst_n && in_reset_q && (gs_tready || out_valid || band_start || band_end)) begin
      fail("port active during reset");
    end
  end

  // The band's first beat must wait for cfg_hold low and bank_free high in
  // the cycle that raises gs_tready
  logic first_pending;
  logic taken;

  always @(posedge clk) begin
    ready_allowed_q <= !cfg_hold && bank_free;
    if (rst_n && gs_tvalid && gs_tready && first_pending && !ready_allowed_q) begin
      fail("first beat taken while held");
    end
  end

  // Stream driver
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/proj/vectors";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("hold=%d", hold));
    void'($value$plusargs("resets=%d", resets));
    void'($urandom(seed));
    $readmemh({vectors, "/counts.hex"}, counts);
    band_total = int'(counts[0]);
    beat_total = int'(counts[1]);
    record_total = int'(counts[2]);
    $readmemh({vectors, "/beats.hex"}, beats, 0, beat_total - 1);
    $readmemh({vectors, "/bands.hex"}, bands, 0, band_total - 1);
    if (record_total > 0) begin
      $readmemh({vectors, "/records.hex"}, records, 0, record_total - 1);
    end

    record_base[0] = 0;
    for (int band = 1; band <= band_total; band++) begin
      record_base[band] = record_base[band-1] + int'(bands[band-1][117:102]);
    end

    repeat (8) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    first_pending = 1'b1;
    for (int band = 0; band < band_total; band++) begin
      first = beats_sent;
      size = int'(bands[band][101:86]);

      // Intrinsics of this band, written while its first beat is not yet offered
      cfg_fx = bands[band][15:0];
      cfg_fy = bands[band][31:16];
      cfg_cx = bands[band][47:32];
      cfg_cy = bands[band][63:48];
      cfg_znear = bands[band][79:64];

      for (int i = 0; i < size; i++) begin
        // Gaps between beats
        while (($urandom % 100) < gap) begin
          @(posedge clk);
          #0.1;
        end
        {gs_tlast, gs_tuser, gs_tdata} = beats[first + i];
        gs_tvalid = 1'b1;
        do begin
          taken = gs_tready;
          @(posedge clk);
          #0.1;
        end while (!taken);
        gs_tvalid = 1'b0;
        gs_tdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        beats_sent++;
        first_pending = (i == size - 1);

        // A reset in mid-band loses the band in flight; the stream goes on
        // with the next band
        if ((i < size - 1) && (($urandom % 1000) < resets)) begin
          @(posedge clk);
          #0.1;
          rst_n = 1'b0;
          repeat (16) @(posedge clk);
          #0.1;
          bands_started = band + 1;
          bands_ended = band + 1;
          band_records = 0;
          records_seen = record_base[band+1];
          first_pending = 1'b1;
          beats_sent += size - 1 - i;
          resets_done++;
          rst_n = 1'b1;
          break;
        end

        // Other intrinsics while the band runs, which it must not see
        if (i == 0) begin
          cfg_fx = 16'($urandom);
          cfg_fy = 16'($urandom);
          cfg_cx = 16'($urandom);
          cfg_cy = 16'($urandom);
          cfg_znear = 16'($urandom);
        end
      end
    end

    // Drain
    while (bands_ended < band_total && idle_cycles < WATCHDOG) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (records_seen != record_total) begin
      fail($sformatf("%0d records of %0d", records_seen, record_total));
    end
    if (bands_ended != band_total) begin
      fail($sformatf("%0d bands ended of %0d", bands_ended, band_total));
    end
    $display("%0d bands, %0d beats, %0d records in %0d cycles, %0d resets, %0d errors", bands_ended, beats_sent, records_seen, cycle, resets_done, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // cfg_hold and bank_free change at random, as the AXI4-Lite reset and the
  // splat table would
  always @(posedge clk) begin
    if (rst_n) begin
      if (($urandom % 1000) < hold) begin
        cfg_hold <= !cfg_hold;
      end
      if (($urandom % 1000) < hold) begin
        bank_free <= !bank_free;
      end
    end
  end

  // Watchdog: progress is a beat taken, a record or a band event
  always @(posedge clk) begin
    if ((gs_tvalid && gs_tready) || out_valid || band_start || band_end) begin
      idle_cycles <= 0;
    end else begin
      idle_cycles <= idle_cycles + 1;
    end
    if (idle_cycles > WATCHDOG) begin
      $display("BENCH ERROR: no progress for %0d cycles (beat %0d, record %0d)", WATCHDOG, beats_sent, records_seen);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
