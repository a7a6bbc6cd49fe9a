// Dispatcher: splat-table banks, tile assignment, record broadcast and the
// pixel merge chain. A band fills one bank while the other is rendered. For
// a full bank we pick the ready partitions, give them the next columns in
// order, wake them for two cycles and send a pass (header, then the bank's
// records one per cycle) through a read stage, a source register and one
// register stage per partition. Pixels return through four merge stages.
module dispatch (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              band_start,
  input  logic [4:0]        band_row,
  input  logic              band_keyframe,
  input  logic              out_valid,
  input  logic              band_end,
  output logic              bank_free,

  input  logic [23:0]       cfg_bg,
  input  logic [9:0]        cfg_tmin,
  input  logic              cfg_hold,

  output logic              table_wr_en,
  output logic              table_wr_bank,
  output logic [8:0]        table_wr_index,
  output logic              table_rd_en,
  output logic              table_rd_bank,
  output logic [8:0]        table_rd_index,
  input  logic [127:0]      table_rd_data,

  output logic [3:0]        tile_wake,
  output logic [3:0]        tile_rec_valid,
  output logic [3:0]        tile_rec_header,
  output logic [3:0]        tile_rec_last,
  output logic [3:0][127:0] tile_rec_data,
  input  logic [3:0]        tile_ready,
  input  logic [3:0]        tile_ovf,
  input  logic [3:0]        tile_px_tvalid,
  output logic [3:0]        tile_px_tready,
  input  logic [3:0][63:0]  tile_px_tdata,
  input  logic [3:0]        tile_px_tlast,
  input  logic [3:0][11:0]  tile_px_tuser,

  output logic              px_tvalid,
  input  logic              px_tready,
  output logic [63:0]       px_tdata,
  output logic              px_tlast,
  output logic [11:0]       px_tuser,

  input  logic [2:0]        clear_toggle,
  output logic              status_table_ovf,
  output logic              status_list_ovf,
  output logic              status_row_range,
  output logic              status_busy,
  output logic [31:0]       count,
  output logic              clock_request
);

  localparam logic [5:0] COLUMNS = 6'd40;

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_WAKE,
    PASS_HEADER,
    PASS_RECORDS,
    PASS_GAP
  } pass_state_t;

  // Banks
  logic              fill_bank_q;
  logic              write_bank_q;
  logic [1:0]        filling_q;
  logic [1:0]        full_q;
  logic [1:0][9:0]   bank_count_q;
  logic [1:0][4:0]   bank_row_q;
  logic [1:0]        bank_keyframe_q;
  logic [1:0][23:0]  bank_bg_q;
  logic [1:0][9:0]   bank_tmin_q;
  logic [9:0]        write_count;
  logic              write_overflow;

  // Passes
  pass_state_t       state_q;
  logic              read_bank_q;
  logic [5:0]        next_column_q;
  logic              wake_second_q;
  logic [3:0]        served_q;
  logic [3:0][5:0]   column_q;
  logic              final_q;
  logic [8:0]        index_q;
  logic [3:0]        seen_low_q;
  logic [5:0]        in_flight_q;
  // Both outcomes kept as nets, so that px_tready, which arrives late in
  // the cycle, only selects between them
  (* keep *) logic [5:0] in_flight_held;
  (* keep *) logic [5:0] in_flight_sent;
  logic [3:0]        ready_seen;
  logic [3:0]        ovf_seen;
  logic              empty_q;
  logic [8:0]        last_index_q;
  logic [3:0]        eligible;
  logic [2:0]        room;
  logic [3:0][1:0]   earlier;
  logic [3:0]        served;
  logic [2:0]        served_count;
  logic [5:0]        next_column;
  logic              decide;
  logic              count_pass;
  logic              free_bank;
  logic [9:0]        read_count;
  logic              tile_sent;

  // Broadcast pipeline
  logic [3:0]        request_wake;
  logic              request_valid;
  logic              request_header;
  logic              request_last;
  logic [3:0]        meta_wake_q;
  logic              meta_valid_q;
  logic              meta_header_q;
  logic              meta_last_q;
  logic [3:0]        source_wake_q;
  logic              source_valid_q;
  logic              source_header_q;
  logic              source_last_q;
  logic [127:0]      source_data_q;
  logic [127:0]      header_word;

  // Pixel chain, index 4 is the open end east of u_merge3
  logic [4:0]        chain_tvalid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]        chain_tready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0][63:0]  chain_tdata;
  logic [4:0]        chain_tlast;
  logic [4:0][11:0]  chain_tuser;

  // Status
  logic [2:0]        clear_seen_q;
  logic [2:0]        clear;
  logic              table_ovf_q;
  logic              row_range_q;
  logic              list_ovf_q;
  logic [15:0]       tiles_sent_q;
  // Kept as a net, so that synthesis adds up the count ahead of px_tready,
  // which arrives late in the cycle, instead of folding it into the carries
  (* keep *) logic [15:0] tiles_sent_next;
  logic [15:0]       keyframes_q;
  logic              active_q;

  // Bank filling. Bands take the banks in turn. Records and band_end belong
  // to the oldest band not yet ended, so they follow their own pointer.
  assign bank_free = !filling_q[fill_bank_q] && !full_q[fill_bank_q];
  assign write_count = bank_count_q[write_bank_q];
  assign write_overflow = write_count[9];

  assign table_wr_en = out_valid && !write_overflow;
  assign table_wr_bank = write_bank_q;
  assign table_wr_index = write_count[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_bank_q <= 1'b0;
      write_bank_q <= 1'b0;
    end else begin
      if (band_start) begin
        fill_bank_q <= !fill_bank_q;
      end
      if (band_end) begin
        write_bank_q <= !write_bank_q;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filling_q[b] <= 1'b0;
        full_q[b] <= 1'b0;
        bank_count_q[b] <= '0;
        bank_row_q[b] <= '0;
        bank_keyframe_q[b] <= 1'b0;
        bank_bg_q[b] <= '0;
        bank_tmin_q[b] <= '0;
      end else begin
        if (band_start && (fill_bank_q == 1'(b))) begin
          filling_q[b] <= 1'b1;
          bank_count_q[b] <= '0;
          bank_row_q[b] <= band_row;
          bank_keyframe_q[b] <= band_keyframe;
          bank_bg_q[b] <= cfg_bg;
          bank_tmin_q[b] <= cfg_tmin;
        end else if (out_valid && (write_bank_q == 1'(b)) && !write_overflow) begin
          bank_count_q[b] <= bank_count_q[b] + 10'd1;
        end

        if (band_end && (write_bank_q == 1'(b))) begin
          filling_q[b] <= 1'b0;
          full_q[b] <= 1'b1;
        end else if (free_bank && (read_bank_q == 1'(b))) begin
          full_q[b] <= 1'b0;
        end
      end
    end
  end

  // Tile assignment: the next columns, in order, to the eligible partitions.
  // A partition is eligible once its ready has been seen low after its last
  // assignment, because the returned ready lags the header by several cycles.
  // The decision uses only the room left in the band, so the column and
  // in-flight sums are made from served_q in the first wake cycle.
  assign eligible = ready_seen & seen_low_q;

  always_comb begin
    if (next_column_q >= COLUMNS) begin
      room = 3'd0;
    end else if (next_column_q >= COLUMNS - 6'd4) begin
      room = 3'(COLUMNS - next_column_q);
    end else begin
      room = 3'd4;
    end
  end

  assign earlier[0] = 2'd0;
  assign earlier[1] = 2'(eligible[0]);
  assign earlier[2] = 2'(eligible[0]) + 2'(eligible[1]);
  assign earlier[3] = 2'(eligible[0]) + 2'(eligible[1]) + 2'(eligible[2]);

  for (genvar k = 0; k < 4; k++) begin : g_assign
    assign served[k] = eligible[k] && ({1'b0, earlier[k]} < room);
  end

  assign decide = (state_q == PASS_IDLE) && full_q[read_bank_q] && (eligible != 4'd0);
  assign count_pass = (state_q == PASS_WAKE) && !wake_second_q;
  assign served_count = 3'(served_q[0]) + 3'(served_q[1]) + 3'(served_q[2]) + 3'(served_q[3]);
  assign next_column = next_column_q + 6'(served_count);
  assign read_count = bank_count_q[read_bank_q];
  assign free_bank = (state_q == PASS_GAP) && final_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_low_q <= 4'b1111;
    end else if (decide) begin
      seen_low_q <= (seen_low_q | ~ready_seen) & ~served;
    end else begin
      seen_low_q <= seen_low_q | ~ready_seen;
    end
  end

  // Pass sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= PASS_IDLE;
      read_bank_q <= 1'b0;
      next_column_q <= '0;
      wake_second_q <= 1'b0;
      served_q <= '0;
      column_q <= '0;
      final_q <= 1'b0;
      empty_q <= 1'b0;
      last_index_q <= '0;
      index_q <= '0;
    end else begin
      case (state_q)
        PASS_IDLE: begin
          if (decide) begin
            state_q <= PASS_WAKE;
            wake_second_q <= 1'b0;
            served_q <= served;
            for (int k = 0; k < 4; k++) begin
              column_q[k] <= next_column_q + 6'(earlier[k]);
            end
            empty_q <= (read_count == 10'd0);
            last_index_q <= read_count[8:0] - 9'd1;
          end
        end
        PASS_WAKE: begin
          wake_second_q <= 1'b1;
          if (wake_second_q) begin
            state_q <= PASS_HEADER;
          end else begin
            next_column_q <= next_column;
            final_q <= (next_column == COLUMNS);
          end
        end
        PASS_HEADER: begin
          index_q <= '0;
          if (empty_q) begin
            state_q <= PASS_GAP;
          end else begin
            state_q <= PASS_RECORDS;
          end
        end
        PASS_RECORDS: begin
          index_q <= index_q + 9'd1;
          if (index_q == last_index_q) begin
            state_q <= PASS_GAP;
          end
        end
        PASS_GAP: begin
          state_q <= PASS_IDLE;
          if (final_q) begin
            read_bank_q <= !read_bank_q;
            next_column_q <= '0;
          end
        end
        default: begin
          state_q <= PASS_IDLE;
        end
      endcase
    end
  end

  // Tiles in flight, from assignment to the last beat on the pixel stream
  assign tile_sent = px_tvalid && px_tready && px_tlast;

  assign in_flight_held = in_flight_q + (count_pass ? 6'(served_count) : 6'd0);
  assign in_flight_sent = in_flight_held - 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight_q <= '0;
    end else if (tile_sent) begin
      in_flight_q <= in_flight_sent;
    end else begin
      in_flight_q <= in_flight_held;
    end
  end

  // Request stage: the sequencer's cycle, with the table read
  assign request_wake = ((state_q == PASS_WAKE) || (state_q == PASS_HEADER)) ? served_q : 4'd0;
  assign request_valid = (state_q == PASS_HEADER) || (state_q == PASS_RECORDS);
  assign request_header = (state_q == PASS_HEADER);
  assign request_last = ((state_q == PASS_HEADER) && empty_q) || ((state_q == PASS_RECORDS) && (index_q == last_index_q));

  assign table_rd_en = (state_q == PASS_RECORDS);
  assign table_rd_bank = read_bank_q;
  assign table_rd_index = index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_wake_q <= '0;
      meta_valid_q <= 1'b0;
      meta_header_q <= 1'b0;
      meta_last_q <= 1'b0;
    end else begin
      meta_wake_q <= request_wake;
      meta_valid_q <= request_valid;
      meta_header_q <= request_header;
      meta_last_q <= request_last;
    end
  end

  // Source register. The header is built here, two cycles after the
  // sequencer's HEADER state. The pass registers hold until the next
  // decision and the bank is freed no earlier than this edge, so the
  // fields are still those of the pass.
  assign header_word = {
    60'd0,
    bank_tmin_q[read_bank_q],
    bank_bg_q[read_bank_q],
    bank_keyframe_q[read_bank_q],
    bank_row_q[read_bank_q],
    served_q[3], column_q[3],
    served_q[2], column_q[2],
    served_q[1], column_q[1],
    served_q[0], column_q[0]
  };

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_wake_q <= '0;
      source_valid_q <= 1'b0;
      source_header_q <= 1'b0;
      source_last_q <= 1'b0;
      source_data_q <= '0;
    end else begin
      source_wake_q <= meta_wake_q;
      source_valid_q <= meta_valid_q;
      source_header_q <= meta_header_q;
      source_last_q <= meta_last_q;
      if (meta_valid_q) begin
        source_data_q <= meta_header_q ? header_word : table_rd_data;
      end
    end
  end

  // Partition stages
  dispatch_stage u_stage0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .source_wake   (source_wake_q[0]),
    .source_valid  (source_valid_q),
    .source_header (source_header_q),
    .source_last   (source_last_q),
    .source_data   (source_data_q),
    .wake          (tile_wake[0]),
    .rec_valid     (tile_rec_valid[0]),
    .rec_header    (tile_rec_header[0]),
    .rec_last      (tile_rec_last[0]),
    .rec_data      (tile_rec_data[0]),
    .tile_ready    (tile_ready[0]),
    .tile_ovf      (tile_ovf[0]),
    .ready_q       (ready_seen[0]),
    .ovf_q         (ovf_seen[0])
  );

  dispatch_stage u_stage1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .source_wake   (source_wake_q[1]),
    .source_valid  (source_valid_q),
    .source_header (source_header_q),
    .source_last   (source_last_q),
    .source_data   (source_data_q),
    .wake          (tile_wake[1]),
    .rec_valid     (tile_rec_valid[1]),
    .rec_header    (tile_rec_header[1]),
    .rec_last      (tile_rec_last[1]),
    .rec_data      (tile_rec_data[1]),
    .tile_ready    (tile_ready[1]),
    .tile_ovf      (tile_ovf[1]),
    .ready_q       (ready_seen[1]),
    .ovf_q         (ovf_seen[1])
  );

  dispatch_stage u_stage2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .source_wake   (source_wake_q[2]),
    .source_valid  (source_valid_q),
    .source_header (source_header_q),
    .source_last   (source_last_q),
    .source_data   (source_data_q),
    .wake          (tile_wake[2]),
    .rec_valid     (tile_rec_valid[2]),
    .rec_header    (tile_rec_header[2]),
    .rec_last      (tile_rec_last[2]),
    .rec_data      (tile_rec_data[2]),
    .tile_ready    (tile_ready[2]),
    .tile_ovf      (tile_ovf[2]),
    .ready_q       (ready_seen[2]),
    .ovf_q         (ovf_seen[2])
  );

  dispatch_stage u_stage3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .source_wake   (source_wake_q[3]),
    .source_valid  (source_valid_q),
    .source_header (source_header_q),
    .source_last   (source_last_q),
    .source_data   (source_data_q),
    .wake          (tile_wake[3]),
    .rec_valid     (tile_rec_valid[3]),
    .rec_header    (tile_rec_header[3]),
    .rec_last      (tile_rec_last[3]),
    .rec_data      (tile_rec_data[3]),
    .tile_ready    (tile_ready[3]),
    .tile_ovf      (tile_ovf[3]),
    .ready_q       (ready_seen[3]),
    .ovf_q         (ovf_seen[3])
  );

  // Pixel merge chain, east to west
  assign chain_tvalid[4] = 1'b0;
  assign chain_tdata[4] = '0;
  assign chain_tlast[4] = 1'b0;
  assign chain_tuser[4] = '0;

  merge_stage u_merge3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .up_tvalid   (chain_tvalid[4]),
    .up_tready   (chain_tready[4]),
    .up_tdata    (chain_tdata[4]),
    .up_tlast    (chain_tlast[4]),
    .up_tuser    (chain_tuser[4]),
    .tile_tvalid (tile_px_tvalid[3]),
    .tile_tready (tile_px_tready[3]),
    .tile_tdata  (tile_px_tdata[3]),
    .tile_tlast  (tile_px_tlast[3]),
    .tile_tuser  (tile_px_tuser[3]),
    .out_tvalid  (chain_tvalid[3]),
    .out_tready  (chain_tready[3]),
    .out_tdata   (chain_tdata[3]),
    .out_tlast   (chain_tlast[3]),
    .out_tuser   (chain_tuser[3])
  );

  merge_stage u_merge2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .up_tvalid   (chain_tvalid[3]),
    .up_tready   (chain_tready[3]),
    .up_tdata    (chain_tdata[3]),
    .up_tlast    (chain_tlast[3]),
    .up_tuser    (chain_tuser[3]),
    .tile_tvalid (tile_px_tvalid[2]),
    .tile_tready (tile_px_tready[2]),
    .tile_tdata  (tile_px_tdata[2]),
    .tile_tlast  (tile_px_tlast[2]),
    .tile_tuser  (tile_px_tuser[2]),
    .out_tvalid  (chain_tvalid[2]),
    .out_tready  (chain_tready[2]),
    .out_tdata   (chain_tdata[2]),
    .out_tlast   (chain_tlast[2]),
    .out_tuser   (chain_tuser[2])
  );

  merge_stage u_merge1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .up_tvalid   (chain_tvalid[2]),
    .up_tready   (chain_tready[2]),
    .up_tdata    (chain_tdata[2]),
    .up_tlast    (chain_tlast[2]),
    .up_tuser    (chain_tuser[2]),
    .tile_tvalid (tile_px_tvalid[1]),
    .tile_tready (tile_px_tready[1]),
    .tile_tdata  (tile_px_tdata[1]),
    .tile_tlast  (tile_px_tlast[1]),
    .tile_tuser  (tile_px_tuser[1]),
    .out_tvalid  (chain_tvalid[1]),
    .out_tready  (chain_tready[1]),
    .out_tdata   (chain_tdata[1]),
    .out_tlast   (chain_tlast[1]),
    .out_tuser   (chain_tuser[1])
  );

  merge_stage u_merge0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .up_tvalid   (chain_tvalid[1]),
    .up_tready   (chain_tready[1]),
    .up_tdata    (chain_tdata[1]),
    .up_tlast    (chain_tlast[1]),
    .up_tuser    (chain_tuser[1]),
    .tile_tvalid (tile_px_tvalid[0]),
    .tile_tready (tile_px_tready[0]),
    .tile_tdata  (tile_px_tdata[0]),
    .tile_tlast  (tile_px_tlast[0]),
    .tile_tuser  (tile_px_tuser[0]),
    .out_tvalid  (chain_tvalid[0]),
    .out_tready  (chain_tready[0]),
    .out_tdata   (chain_tdata[0]),
    .out_tlast   (chain_tlast[0]),
    .out_tuser   (chain_tuser[0])
  );

  assign px_tvalid = chain_tvalid[0];
  assign chain_tready[0] = px_tready;
  assign px_tdata = chain_tdata[0];
  assign px_tlast = chain_tlast[0];
  assign px_tuser = chain_tuser[0];

  // STATUS flags. A clear is ignored while the AXI4-Lite domain is in
  // reset, because its toggles return to zero there.
  assign clear = (clear_toggle ^ clear_seen_q) & {3{!cfg_hold}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen_q <= 3'b000;
      table_ovf_q <= 1'b0;
      list_ovf_q <= 1'b0;
      row_range_q <= 1'b0;
    end else begin
      clear_seen_q <= clear_toggle;
      table_ovf_q <= (out_valid && write_overflow) || (table_ovf_q && !clear[0]);
      list_ovf_q <= (ovf_seen != 4'd0) || (list_ovf_q && !clear[1]);
      // Revision 2: a band in row 30 or 31, taken in the cycle that
      // counts keyframes
      row_range_q <= (band_start && (band_row[4:1] == 4'hF)) || (row_range_q && !clear[2]);
    end
  end

  assign status_table_ovf = table_ovf_q;
  assign status_list_ovf = list_ovf_q;
  assign status_row_range = row_range_q;
  assign status_busy = (filling_q != 2'd0) || (full_q != 2'd0) || (in_flight_q != 6'd0);

  // COUNT
  assign tiles_sent_next = tiles_sent_q + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_sent_q <= '0;
      keyframes_q <= '0;
    end else begin
      if (tile_sent) begin
        tiles_sent_q <= tiles_sent_next;
      end
      if (band_start && band_keyframe) begin
        keyframes_q <= keyframes_q + 16'd1;
      end
    end
  end

  assign count = {keyframes_q, tiles_sent_q};

  // Clock request. A pending clear keeps the clock on from outside the
  // gated domain, since the flags would otherwise wait for the next band.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b1;
    end else begin
      active_q <= status_busy || (state_q != PASS_IDLE) || (tile_px_tvalid != 4'd0) || (chain_tvalid[3:0] != 4'd0);
    end
  end

  assign clock_request = active_q || (clear_toggle != clear_seen_q);

endmodule
