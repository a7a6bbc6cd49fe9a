  // Watched word
  // Its address is free but fixed, so the proof covers every pixel.
  (* anyconst *) logic [7:0] watch;

  // Compositor contract
  // Every pixel of a tile with splats is written before the tile is handed
  // on, no pixel of an empty tile is, and no pixel is written in the cycle
  // of a hand-off. The lanes are cut out, so their stop flags and results
  // are free.
  logic handoff;
  logic written_q = 1'b0;

  assign handoff = rst_n && gold_tile_valid && drain_free;

  always_ff @(posedge clk) begin
    if (!rst_n || handoff) begin
      written_q <= 1'b0;
    end else if (gold_pixel_we && (gold_pixel_addr == watch)) begin
      written_q <= 1'b1;
    end
  end

  always_comb begin
    if (handoff) begin
      assert (!gold_pixel_we);
      assert (written_q == !gold_tile_empty);
    end
  end

  // Invariants
  // With two lanes a tile has 128 groups. The head of group g (g > 0)
  // carries the emit marker of group g - 1 and the flush that of group 127,
  // so 128 markers leave stage 11, each for two pixels in turn. The miter
  // counts the markers issued since LATCH and the pixels written since the
  // last hand-off, and relates them to the write-out.
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] LOAD = 4'd1;
  localparam logic [3:0] LATCH = 4'd2;
  localparam logic [3:0] HEAD = 4'd3;
  localparam logic [3:0] NEXT = 4'd4;
  localparam logic [3:0] PAD = 4'd5;
  localparam logic [3:0] FLUSH = 4'd6;
  localparam logic [3:0] FINISH = 4'd7;
  localparam logic [3:0] HANDOFF = 4'd8;

  logic       issue_emit;
  logic       issue_start;
  logic       in_tile;
  logic       at_rest;
  logic [9:0] issued_q = '0;
  logic [9:0] count_q = '0;
  logic [9:0] produced;
  logic [9:0] remaining;
  logic [9:0] in_flight;

  assign issue_start = (gold_state_q == HEAD) || (gold_state_q == FLUSH);
  assign issue_emit = ((gold_state_q == HEAD) && (gold_group_q != 8'd0)) || (gold_state_q == FLUSH);
  assign in_tile = (gold_state_q >= HEAD) && (gold_state_q <= FINISH);
  assign at_rest = (gold_state_q <= LATCH) || (gold_state_q == HANDOFF);

  always_ff @(posedge clk) begin
    if (!rst_n || (gold_state_q == LATCH)) begin
      issued_q <= '0;
    end else if (issue_emit) begin
      issued_q <= issued_q + 10'd1;
    end
    if (!rst_n || handoff) begin
      count_q <= '0;
    end else if (gold_pixel_we) begin
      count_q <= count_q + 10'd1;
    end
  end

  always_comb begin
    produced = {1'b0, gold_serial_base_q} + (gold_serial_active_q ? {7'd0, gold_serial_lane_q} : 10'd0);
    remaining = gold_serial_active_q ? 10'd2 - {7'd0, gold_serial_lane_q} : 10'd0;
    in_flight = '0;
    for (int i = 0; i < 11; i++) begin
      in_flight = in_flight + {9'd0, gold_stage_emit[i]};
    end
  end

  always_comb begin
    assert (gold_state_q <= HANDOFF);
    assert ((gold_stage_emit & ~gold_stage_start) == '0);
    assert ((gold_stage_last & ~gold_stage_emit) == '0);
    for (int i = 0; i < 10; i++) begin
      assert (!(gold_stage_start[i] && gold_stage_start[i + 1]));
    end
    if (issue_start) begin
      assert (!gold_stage_start[0]);
    end
    if (gold_serial_active_q) begin
      assert (gold_serial_lane_q <= 3'd1);
      if (gold_serial_lane_q == 3'd0) begin
        assert (!gold_stage_start[10]);
      end
    end
    assert (written_q == ({2'b00, watch} < count_q));
    if (gold_pixel_we) begin
      assert (count_q < 10'd256);
      assert (gold_pixel_addr == count_q[7:0]);
    end
    if (gold_out_valid_q) begin
      assert (gold_out_addr_q == 8'(count_q + {9'd0, gold_pixel_we}));
    end

    // Between tiles nothing is under way
    if (at_rest) begin
      assert (gold_stage_emit == '0);
      assert (!gold_serial_active_q && !gold_out_valid_q && !gold_pixel_we);
      assert (!gold_out_last_q && !gold_write_last_q);
      assert (count_q == ((gold_state_q == HANDOFF) && !gold_empty_q ? 10'd256 : 10'd0));
    end
    if ((gold_state_q == LOAD) || (gold_state_q == LATCH) || in_tile) begin
      assert (!gold_empty_q);
    end

    // Markers, write-out and pixels of the tile
    if (in_tile) begin
      assert (produced == count_q + {9'd0, gold_pixel_we} + {9'd0, gold_out_valid_q});
      assert (2 * issued_q == produced + remaining + 2 * in_flight);
      assert (gold_group_q <= 8'd127);
    end
    if ((gold_state_q == HEAD) && (gold_group_q != 8'd0)) begin
      assert (issued_q == {2'b00, gold_group_q} - 10'd1);
    end
    if ((gold_state_q == HEAD) && (gold_group_q == 8'd0)) begin
      assert (issued_q == '0);
    end
    if ((gold_state_q == NEXT) || (gold_state_q == PAD)) begin
      assert (issued_q == {2'b00, gold_group_q});
    end
    if (gold_state_q == FLUSH) begin
      assert (gold_group_q == 8'd127);
      assert (issued_q == 10'd127);
    end
    if (gold_state_q == FINISH) begin
      assert (issued_q == 10'd128);
    end

    // The flush marker is the last one
    for (int i = 0; i < 11; i++) begin
      if (gold_stage_last[i]) begin
        assert (gold_state_q == FINISH);
        for (int j = 0; j < i; j++) begin
          assert (!gold_stage_emit[j]);
        end
      end
    end
    if (gold_serial_active_q && gold_serial_last_q) begin
      assert (gold_state_q == FINISH);
      assert (gold_stage_emit == '0);
    end
    if (gold_out_last_q) begin
      assert (gold_state_q == FINISH);
      assert (gold_out_valid_q && (gold_out_addr_q == 8'd255) && !gold_serial_active_q);
    end
    if (gold_write_last_q) begin
      assert (gold_state_q == FINISH);
      assert (gold_pixel_we && (count_q == 10'd255));
    end
  end
