  // Clock enables
  // The gated clock of each copy is modelled as the enable of its clock
  // gate, so a gated register loads only in a cycle in which it is high. An
  // edge that reaches the mutated copy alone is an extra edge.
  logic gold_on;
  logic gate_on;
  logic extra;

  assign gold_on = gold_clock_on_q || test_mode;
  assign gate_on = gate_clock_on_q || test_mode;
  assign extra = gate_on && !gold_on;

  // Input contracts
  // part_id is tied at the top. The dispatcher raises wake at least two
  // cycles ahead of a header that gives this partition a tile and holds it
  // up to the header. A reset lasts at least two cycles, and mbist_en rises
  // only during one.
  logic       started_q = 1'b0;
  logic [1:0] part_id_q = 2'd0;
  logic       wake_q = 1'b0;
  logic       wake_before_q = 1'b0;
  logic       mbist_en_q = 1'b0;
  logic       rst_n_q = 1'b0;
  logic       rst_n_before_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
    part_id_q <= part_id;
    wake_q <= wake;
    wake_before_q <= wake_q;
    mbist_en_q <= mbist_en;
    rst_n_q <= rst_n;
    rst_n_before_q <= rst_n_q;
  end

  always_comb begin
    if (started_q) begin
      assume (part_id == part_id_q);
    end
    if (rec_valid && rec_header && rec_data[7 * part_id + 6]) begin
      assume (wake && wake_q && wake_before_q);
    end
    if (rst_n && !rst_n_q) begin
      assume (!rst_n_before_q);
    end
    if (mbist_en && !mbist_en_q) begin
      assume (!rst_n && !rst_n_q);
    end
  end

  always_comb begin
    if (started_q && !gold_clock_on_q) begin
      assert (rst_n_q && !wake_q && !mbist_en_q);
    end
  end

  // Broadcast input registers
  // After an extra edge the mutated copy holds a newer beat than the RTL.
  // The beats of both copies then belong to a pass of other partitions,
  // and the RTL's copy is refreshed at its next edge, its data at the
  // next edge with rec_valid.
  logic beat_apart_q = 1'b0;
  logic data_apart_q = 1'b0;

  always_ff @(posedge clk) begin
    if (extra) begin
      beat_apart_q <= 1'b1;
    end else if (gold_on) begin
      beat_apart_q <= 1'b0;
    end
    if (extra && rec_valid) begin
      data_apart_q <= 1'b1;
    end else if (gold_on && rec_valid) begin
      data_apart_q <= 1'b0;
    end
  end

  logic gold_mine;
  logic gate_mine;

  assign gold_mine = gold_rec_valid_q && gold_rec_header_q && gold_rec_data_q[7 * part_id + 6];
  assign gate_mine = gate_rec_valid_q && gate_rec_header_q && gate_rec_data_q[7 * part_id + 6];

  always_comb begin
    assert (!gold_clock_on_q || gate_clock_on_q);
    if (!beat_apart_q) begin
      assert (gate_rec_valid_q == gold_rec_valid_q);
      assert (gate_rec_header_q == gold_rec_header_q);
      assert (gate_rec_last_q == gold_rec_last_q);
    end else begin
      assert (!gold_mine && !gate_mine);
      assert (gold_gs_state_q == 2'd0);
      assert (!gold_u_gather_active && !gold_u_gather_closing);
    end
    if (!data_apart_q) begin
      assert (gate_rec_data_q == gold_rec_data_q);
    end else if (!beat_apart_q) begin
      assert (!gold_rec_valid_q);
    end
  end

  // Stopped partition
  // With its gate closed out of reset, the RTL's copy waits with every
  // stage empty and BIST off.
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] LOAD = 4'd1;
  localparam logic [3:0] LATCH = 4'd2;
  localparam logic [3:0] HEAD = 4'd3;
  localparam logic [3:0] NEXT = 4'd4;
  localparam logic [3:0] FINISH = 4'd7;
  localparam logic [3:0] HANDOFF = 4'd8;

  always_comb begin
    if (gold_reset_q && !gold_on) begin
      assert (gold_gs_state_q == 2'd0 && gold_ready_q);
      assert (!gold_u_gather_active && !gold_u_gather_closing && !gold_u_gather_gather_done);
      assert (gold_u_sorter_state == 3'd0 && !gold_u_sorter_holding);
      assert (gold_u_composite_state_q == IDLE);
      assert (!gold_u_pixel_out_drain_on_q && !gold_u_pixel_out_fetch_q);
      assert (gold_u_pixel_out_queue_count_q == 2'd0 && !gold_u_pixel_out_u_skid_buffer_main_valid);
      assert ((gold_u_composite_length_q == 3'd2) && (gold_u_composite_et_q == (gold_u_composite_g_lane_0__u_lane_stop_q && gold_u_composite_g_lane_1__u_lane_stop_q)));
      assert (!gold_u_mbist_running_q && !gold_u_mbist_finish_q && !gold_u_mbist_checker_q && !gold_u_mbist_second_q);
      assert ((gold_u_mbist_element_q == 3'd0) && (gold_u_mbist_addr_q == 8'd0));
      assert (!gold_u_mbist_read_q && (gold_u_mbist_read_expect_q == 2'd0) && !gold_u_mbist_mbist_done && !gold_u_mbist_mbist_fail);
      assert (!gold_g_list_0__u_list_buffer_bist_fail && !gold_g_list_1__u_list_buffer_bist_fail);
      assert (!gold_u_sorter_g_buffer_0__u_key_buffer_bist_fail && !gold_u_sorter_g_buffer_1__u_key_buffer_bist_fail);
      assert (!gold_u_pixel_out_g_buffer_0__u_buffer_bist_fail && !gold_u_pixel_out_g_buffer_1__u_buffer_bist_fail);
    end
  end

  // Waiting stages
  // Each stage that reports no work holds none in its sub-blocks either.
  localparam logic [2:0] COLLECT = 3'd0;
  localparam logic [2:0] FLUSH = 3'd1;
  localparam logic [2:0] PAIR = 3'd2;
  localparam logic [2:0] MERGE = 3'd3;
  localparam logic [2:0] CLOSE = 3'd4;
  localparam logic [2:0] LINK = 3'd5;

  logic network_idle;
  logic merge_idle;
  logic link_idle;

  assign network_idle = (gold_u_sorter_u_network_stage_valid == '0) && !gold_u_sorter_u_network_out_valid &&
                        !gold_u_sorter_drain_busy && !gold_u_sorter_block_full && (gold_u_sorter_slot == 3'd0);
  assign merge_idle = (gold_u_sorter_u_merge_fetch_left_a == 8'd0) && (gold_u_sorter_u_merge_fetch_left_b == 8'd0) &&
                      (gold_u_sorter_u_merge_pop_left_a == 8'd0) && (gold_u_sorter_u_merge_pop_left_b == 8'd0) &&
                      (gold_u_sorter_u_merge_u_queue_a_count == 2'd0) && (gold_u_sorter_u_merge_u_queue_b_count == 2'd0) &&
                      !gold_u_sorter_u_merge_arrive_valid && !gold_u_sorter_u_merge_out_valid;
  assign link_idle = !gold_u_sorter_u_link_read_pending && !gold_u_sorter_u_link_write_pending &&
                     !gold_u_sorter_u_link_started && !gold_u_sorter_u_link_closing;

  // Gather and sort stage
  always_comb begin
    assert (gold_u_gather_gather_count <= 9'd256);
    if (gold_ready_q) begin
      assert (gold_gs_state_q == 2'd0);
      assert (gold_u_pixel_out_u_skid_buffer_ready_q == !gold_u_pixel_out_u_skid_buffer_skid_valid);
    end
    if (gold_gs_state_q == 2'd0) begin
      assert (!gold_u_gather_active && !gold_u_gather_closing && !gold_u_gather_gather_done);
    end
    if (gold_u_gather_active || gold_u_gather_closing || gold_u_gather_gather_done || gold_u_gather_ovf) begin
      assert (gold_gs_state_q == 2'd1);
    end
    if (gold_gs_state_q != 2'd2) begin
      assert (gold_u_sorter_state == COLLECT);
      assert (!gold_u_sorter_empty_done && !gold_u_sorter_u_link_done);
    end
    if ((gold_gs_state_q == 2'd0) || (gold_gs_state_q == 2'd3)) begin
      assert (!gold_u_sorter_holding);
    end
    if (gold_gs_state_q == 2'd1) begin
      assert (gold_u_sorter_holding == (gold_u_gather_gather_count != 9'd0));
    end
  end

  // Sorter passes
  always_comb begin
    assert (gold_u_sorter_state <= LINK);
    assert (9'(gold_u_sorter_u_merge_pop_left_a) == 9'(gold_u_sorter_u_merge_fetch_left_a) + 9'(gold_u_sorter_u_merge_u_queue_a_count) + 9'(gold_u_sorter_u_merge_arrive_valid && !gold_u_sorter_u_merge_arrive_b));
    assert (9'(gold_u_sorter_u_merge_pop_left_b) == 9'(gold_u_sorter_u_merge_fetch_left_b) + 9'(gold_u_sorter_u_merge_u_queue_b_count) + 9'(gold_u_sorter_u_merge_arrive_valid && gold_u_sorter_u_merge_arrive_b));
    if ((gold_u_sorter_state == PAIR) || (gold_u_sorter_state == MERGE) || (gold_u_sorter_state == CLOSE) || (gold_u_sorter_state == LINK)) begin
      assert (network_idle);
    end
    if (gold_u_sorter_state != MERGE) begin
      assert (merge_idle);
    end
    if ((gold_u_sorter_state == COLLECT) || (gold_u_sorter_state == FLUSH) || (gold_u_sorter_state == PAIR) ||
        ((gold_u_sorter_state == MERGE) && !gold_u_sorter_link_pass)) begin
      assert (link_idle);
    end
    if (gold_u_sorter_state != COLLECT) begin
      assert ((gold_u_sorter_key_count != 9'd0) && (gold_u_sorter_key_count <= 9'd256));
    end
    if (gold_u_sorter_state >= PAIR) begin
      assert ((gold_u_sorter_run_length == 8'd8) || (gold_u_sorter_run_length == 8'd16) || (gold_u_sorter_run_length == 8'd32) ||
              (gold_u_sorter_run_length == 8'd64) || (gold_u_sorter_run_length == 8'd128));
      assert (gold_u_sorter_remaining <= gold_u_sorter_key_count);
      assert (gold_u_sorter_link_pass == ({gold_u_sorter_run_length, 1'b0} >= gold_u_sorter_key_count));
    end
    if (gold_u_sorter_u_link_closing) begin
      assert (gold_u_sorter_state == LINK);
      assert (!(gold_u_sorter_u_link_read_pending && gold_u_sorter_u_link_write_pending));
    end
    if (gold_u_sorter_u_link_done) begin
      assert (!gold_u_sorter_u_link_read_pending && !gold_u_sorter_u_link_write_pending);
      assert (!gold_u_sorter_u_link_started && !gold_u_sorter_u_link_closing);
    end
    if ((gold_u_sorter_state == COLLECT) && !gold_u_sorter_holding) begin
      assert (network_idle);
    end
  end

  // Drain
  always_comb begin
    if (!gold_u_pixel_out_drain_on_q && !gold_u_pixel_out_fetch_q) begin
      assert ((gold_u_pixel_out_read_index_q == 8'd0) && !gold_u_pixel_out_fetch_last_q);
      assert (gold_u_pixel_out_fetch_buffer_q == gold_u_pixel_out_drain_buffer_q);
      assert (gold_u_pixel_out_fetch_empty_q == gold_u_pixel_out_drain_empty_q);
      assert (gold_u_pixel_out_fetch_user_q == gold_u_pixel_out_drain_user_q);
    end
    if (gold_u_pixel_out_u_skid_buffer_skid_valid) begin
      assert (gold_u_pixel_out_u_skid_buffer_main_valid);
    end
  end

  // Compositor pipeline
  // Its data registers move on in every clocked cycle, valid or not, so a
  // extra edge can leave any stage of the mutated copy apart from the
  // RTL's. A stage is apart until data from stage 1, which holds while the
  // compositor waits, has reached it again through common edges. The
  // transmittance loop stays apart until a group start passes stage 8.
  logic [10:1] valid;
  logic [11:1] start;
  logic [11:1] emit;
  logic [11:1] last;

  assign valid = gold_u_composite_stage_valid;
  assign start = gold_u_composite_stage_start;
  assign emit = gold_u_composite_stage_emit;
  assign last = gold_u_composite_stage_last;

  logic [11:2] stage_apart_q = '0;
  logic        loop_apart_q = 1'b0;
  logic        loop_out_apart_q = 1'b0;

  always_ff @(posedge clk) begin
    if (extra) begin
      stage_apart_q <= '1;
      loop_apart_q <= 1'b1;
      loop_out_apart_q <= 1'b1;
    end else if (gold_on) begin
      stage_apart_q <= {stage_apart_q[10:2], 1'b0};
      loop_apart_q <= !start[8] && (loop_apart_q || stage_apart_q[9]);
      loop_out_apart_q <= loop_apart_q || stage_apart_q[9];
    end
  end

  always_comb begin
    if (!stage_apart_q[2]) begin
      assert (gate_u_composite_s2_dx == gold_u_composite_s2_dx);
      assert (gate_u_composite_s2_dy == gold_u_composite_s2_dy);
      assert (gate_u_composite_s2_conic_a == gold_u_composite_s2_conic_a);
      assert (gate_u_composite_s2_conic_b == gold_u_composite_s2_conic_b);
      assert (gate_u_composite_s2_conic_c == gold_u_composite_s2_conic_c);
      assert (gate_u_composite_s2_exponent == gold_u_composite_s2_exponent);
      assert (gate_u_composite_s2_opac == gold_u_composite_s2_opac);
      assert (gate_u_composite_s2_red == gold_u_composite_s2_red);
      assert (gate_u_composite_s2_green == gold_u_composite_s2_green);
      assert (gate_u_composite_s2_blue == gold_u_composite_s2_blue);
      assert (gate_u_composite_s2_depth == gold_u_composite_s2_depth);
      assert (gate_u_composite_s2_idle == gold_u_composite_s2_idle);
    end
    if (!stage_apart_q[3]) begin
      assert (gate_u_composite_s3_dx == gold_u_composite_s3_dx);
      assert (gate_u_composite_s3_dy == gold_u_composite_s3_dy);
      assert (gate_u_composite_s3_hx_sum == gold_u_composite_s3_hx_sum);
      assert (gate_u_composite_s3_hx_carry == gold_u_composite_s3_hx_carry);
      assert (gate_u_composite_s3_hy_sum == gold_u_composite_s3_hy_sum);
      assert (gate_u_composite_s3_hy_carry == gold_u_composite_s3_hy_carry);
      assert (gate_u_composite_s3_conic_a == gold_u_composite_s3_conic_a);
      assert (gate_u_composite_s3_exponent == gold_u_composite_s3_exponent);
      assert (gate_u_composite_s3_opac == gold_u_composite_s3_opac);
      assert (gate_u_composite_s3_red == gold_u_composite_s3_red);
      assert (gate_u_composite_s3_green == gold_u_composite_s3_green);
      assert (gate_u_composite_s3_blue == gold_u_composite_s3_blue);
      assert (gate_u_composite_s3_depth == gold_u_composite_s3_depth);
      assert (gate_u_composite_s3_idle == gold_u_composite_s3_idle);
    end
    if (!stage_apart_q[4]) begin
      assert (gate_u_composite_s4_dx == gold_u_composite_s4_dx);
      assert (gate_u_composite_s4_dy == gold_u_composite_s4_dy);
      assert (gate_u_composite_s4_hx == gold_u_composite_s4_hx);
      assert (gate_u_composite_s4_hy == gold_u_composite_s4_hy);
      assert (gate_u_composite_s4_conic_a == gold_u_composite_s4_conic_a);
      assert (gate_u_composite_s4_exponent == gold_u_composite_s4_exponent);
      assert (gate_u_composite_s4_opac == gold_u_composite_s4_opac);
      assert (gate_u_composite_s4_red == gold_u_composite_s4_red);
      assert (gate_u_composite_s4_green == gold_u_composite_s4_green);
      assert (gate_u_composite_s4_blue == gold_u_composite_s4_blue);
      assert (gate_u_composite_s4_depth == gold_u_composite_s4_depth);
      assert (gate_u_composite_s4_idle == gold_u_composite_s4_idle);
    end
    if (!stage_apart_q[5]) begin
      assert (gate_u_composite_s5_base_sum == gold_u_composite_s5_base_sum);
      assert (gate_u_composite_s5_base_carry == gold_u_composite_s5_base_carry);
      assert (gate_u_composite_s5_exponent == gold_u_composite_s5_exponent);
      assert (gate_u_composite_s5_opac == gold_u_composite_s5_opac);
      assert (gate_u_composite_colour_red_5_ == gold_u_composite_colour_red_5_);
      assert (gate_u_composite_colour_green_5_ == gold_u_composite_colour_green_5_);
      assert (gate_u_composite_colour_blue_5_ == gold_u_composite_colour_blue_5_);
      assert (gate_u_composite_colour_depth_5_ == gold_u_composite_colour_depth_5_);
      assert (gate_u_composite_lane_idle_1_[3:2] == gold_u_composite_lane_idle_1_[3:2]);
      assert (gate_u_composite_g_lane_0__u_lane_s5_offset == gold_u_composite_g_lane_0__u_lane_s5_offset);
      assert (gate_u_composite_g_lane_1__u_lane_s5_offset == gold_u_composite_g_lane_1__u_lane_s5_offset);
    end
    if (!stage_apart_q[6]) begin
      assert (gate_u_composite_s6_exponent == gold_u_composite_s6_exponent);
      assert (gate_u_composite_s6_opac == gold_u_composite_s6_opac);
      assert (gate_u_composite_colour_red_6_ == gold_u_composite_colour_red_6_);
      assert (gate_u_composite_colour_green_6_ == gold_u_composite_colour_green_6_);
      assert (gate_u_composite_colour_blue_6_ == gold_u_composite_colour_blue_6_);
      assert (gate_u_composite_colour_depth_6_ == gold_u_composite_colour_depth_6_);
      assert (gate_u_composite_lane_idle_1_[5:4] == gold_u_composite_lane_idle_1_[5:4]);
      assert (gate_u_composite_g_lane_0__u_lane_s6_negative == gold_u_composite_g_lane_0__u_lane_s6_negative);
      assert (gate_u_composite_g_lane_0__u_lane_s6_scaled == gold_u_composite_g_lane_0__u_lane_s6_scaled);
      assert (gate_u_composite_g_lane_1__u_lane_s6_negative == gold_u_composite_g_lane_1__u_lane_s6_negative);
      assert (gate_u_composite_g_lane_1__u_lane_s6_scaled == gold_u_composite_g_lane_1__u_lane_s6_scaled);
    end
    if (!stage_apart_q[7]) begin
      assert (gate_u_composite_s7_opac == gold_u_composite_s7_opac);
      assert (gate_u_composite_colour_red_7_ == gold_u_composite_colour_red_7_);
      assert (gate_u_composite_colour_green_7_ == gold_u_composite_colour_green_7_);
      assert (gate_u_composite_colour_blue_7_ == gold_u_composite_colour_blue_7_);
      assert (gate_u_composite_colour_depth_7_ == gold_u_composite_colour_depth_7_);
      assert (gate_u_composite_lane_idle_1_[7:6] == gold_u_composite_lane_idle_1_[7:6]);
      assert (gate_u_composite_g_lane_0__u_lane_s7_falloff == gold_u_composite_g_lane_0__u_lane_s7_falloff);
      assert (gate_u_composite_g_lane_1__u_lane_s7_falloff == gold_u_composite_g_lane_1__u_lane_s7_falloff);
    end
    if (!stage_apart_q[8]) begin
      assert (gate_u_composite_colour_red_8_ == gold_u_composite_colour_red_8_);
      assert (gate_u_composite_colour_green_8_ == gold_u_composite_colour_green_8_);
      assert (gate_u_composite_colour_blue_8_ == gold_u_composite_colour_blue_8_);
      assert (gate_u_composite_colour_depth_8_ == gold_u_composite_colour_depth_8_);
      assert (gate_u_composite_lane_idle_2_[1:0] == gold_u_composite_lane_idle_2_[1:0]);
      assert (gate_u_composite_g_lane_0__u_lane_s8_opacity_sum == gold_u_composite_g_lane_0__u_lane_s8_opacity_sum);
      assert (gate_u_composite_g_lane_0__u_lane_s8_opacity_carry == gold_u_composite_g_lane_0__u_lane_s8_opacity_carry);
      assert (gate_u_composite_g_lane_1__u_lane_s8_opacity_sum == gold_u_composite_g_lane_1__u_lane_s8_opacity_sum);
      assert (gate_u_composite_g_lane_1__u_lane_s8_opacity_carry == gold_u_composite_g_lane_1__u_lane_s8_opacity_carry);
    end
    if (!stage_apart_q[9]) begin
      assert (gate_u_composite_colour_red_9_ == gold_u_composite_colour_red_9_);
      assert (gate_u_composite_colour_green_9_ == gold_u_composite_colour_green_9_);
      assert (gate_u_composite_colour_blue_9_ == gold_u_composite_colour_blue_9_);
      assert (gate_u_composite_colour_depth_9_ == gold_u_composite_colour_depth_9_);
      assert (gate_u_composite_lane_idle_2_[3:2] == gold_u_composite_lane_idle_2_[3:2]);
      assert (gate_u_composite_g_lane_0__u_lane_s9_beta == gold_u_composite_g_lane_0__u_lane_s9_beta);
      assert (gate_u_composite_g_lane_1__u_lane_s9_beta == gold_u_composite_g_lane_1__u_lane_s9_beta);
    end
    if (!stage_apart_q[10]) begin
      assert (gate_u_composite_colour_red_10_ == gold_u_composite_colour_red_10_);
      assert (gate_u_composite_colour_green_10_ == gold_u_composite_colour_green_10_);
      assert (gate_u_composite_colour_blue_10_ == gold_u_composite_colour_blue_10_);
      assert (gate_u_composite_colour_depth_10_ == gold_u_composite_colour_depth_10_);
      assert (gate_u_composite_lane_idle_2_[7:4] == gold_u_composite_lane_idle_2_[7:4]);
    end
    if (!stage_apart_q[11]) begin
      assert (gate_u_composite_colour_red_11_ == gold_u_composite_colour_red_11_);
      assert (gate_u_composite_colour_green_11_ == gold_u_composite_colour_green_11_);
      assert (gate_u_composite_colour_blue_11_ == gold_u_composite_colour_blue_11_);
      assert (gate_u_composite_colour_depth_11_ == gold_u_composite_colour_depth_11_);
      assert (gate_u_composite_s11_red3 == gold_u_composite_s11_red3);
      assert (gate_u_composite_s11_green3 == gold_u_composite_s11_green3);
      assert (gate_u_composite_s11_blue3 == gold_u_composite_s11_blue3);
      assert (gate_u_composite_s11_depth3 == gold_u_composite_s11_depth3);
    end
    if (!loop_apart_q) begin
      assert (gate_u_composite_g_lane_0__u_lane_t_q == gold_u_composite_g_lane_0__u_lane_t_q);
      assert (gate_u_composite_g_lane_1__u_lane_t_q == gold_u_composite_g_lane_1__u_lane_t_q);
    end
    if (!loop_out_apart_q) begin
      assert (gate_u_composite_g_lane_0__u_lane_s10_t_in == gold_u_composite_g_lane_0__u_lane_s10_t_in);
      assert (gate_u_composite_g_lane_0__u_lane_s10_t_out == gold_u_composite_g_lane_0__u_lane_s10_t_out);
      assert (gate_u_composite_g_lane_0__u_lane_s10_round == gold_u_composite_g_lane_0__u_lane_s10_round);
      assert (gate_u_composite_g_lane_1__u_lane_s10_t_in == gold_u_composite_g_lane_1__u_lane_s10_t_in);
      assert (gate_u_composite_g_lane_1__u_lane_s10_t_out == gold_u_composite_g_lane_1__u_lane_s10_t_out);
      assert (gate_u_composite_g_lane_1__u_lane_s10_round == gold_u_composite_g_lane_1__u_lane_s10_round);
    end
  end

  // Accumulators and write-out
  // The carry-save accumulators keep adding in every clocked cycle, so they
  // are apart until a group start passes stage 11 and restarts them. The
  // results that a start takes from them are written out only from the
  // second group of a tile on, and by then they have been restarted. The
  // write-out registers follow the results and the pixel registers follow
  // those, both with no valid marker of their own.
  logic acc_apart_q = 1'b0;
  logic result_apart_q = 1'b0;
  logic out_apart_q = 1'b0;
  logic pixel_apart_q = 1'b0;
  logic lane_start;

  assign lane_start = gold_u_composite_g_lane_0__u_lane_s11_start;

  always_ff @(posedge clk) begin
    if (extra) begin
      acc_apart_q <= 1'b1;
      result_apart_q <= 1'b1;
      out_apart_q <= 1'b1;
      pixel_apart_q <= 1'b1;
    end else if (gold_on) begin
      acc_apart_q <= acc_apart_q && !lane_start;
      if (lane_start) begin
        result_apart_q <= acc_apart_q;
      end
      out_apart_q <= result_apart_q;
      pixel_apart_q <= out_apart_q;
    end
  end

  `define LANE_ACC(l) \
    assert (gate_u_composite_g_lane_``l``__u_lane_red_sum == gold_u_composite_g_lane_``l``__u_lane_red_sum); \
    assert (gate_u_composite_g_lane_``l``__u_lane_red_carry == gold_u_composite_g_lane_``l``__u_lane_red_carry); \
    assert (gate_u_composite_g_lane_``l``__u_lane_green_sum == gold_u_composite_g_lane_``l``__u_lane_green_sum); \
    assert (gate_u_composite_g_lane_``l``__u_lane_green_carry == gold_u_composite_g_lane_``l``__u_lane_green_carry); \
    assert (gate_u_composite_g_lane_``l``__u_lane_blue_sum == gold_u_composite_g_lane_``l``__u_lane_blue_sum); \
    assert (gate_u_composite_g_lane_``l``__u_lane_blue_carry == gold_u_composite_g_lane_``l``__u_lane_blue_carry); \
    assert (gate_u_composite_g_lane_``l``__u_lane_depth_sum == gold_u_composite_g_lane_``l``__u_lane_depth_sum); \
    assert (gate_u_composite_g_lane_``l``__u_lane_depth_carry == gold_u_composite_g_lane_``l``__u_lane_depth_carry); \
    assert (gate_u_composite_g_lane_``l``__u_lane_acc_t == gold_u_composite_g_lane_``l``__u_lane_acc_t);

  `define LANE_RESULT(l) \
    assert (gate_u_composite_g_lane_``l``__u_lane_result_t == gold_u_composite_g_lane_``l``__u_lane_result_t); \
    assert (gate_u_composite_g_lane_``l``__u_lane_result_red == gold_u_composite_g_lane_``l``__u_lane_result_red); \
    assert (gate_u_composite_g_lane_``l``__u_lane_result_green == gold_u_composite_g_lane_``l``__u_lane_result_green); \
    assert (gate_u_composite_g_lane_``l``__u_lane_result_blue == gold_u_composite_g_lane_``l``__u_lane_result_blue); \
    assert (gate_u_composite_g_lane_``l``__u_lane_result_depth == gold_u_composite_g_lane_``l``__u_lane_result_depth);

  always_comb begin
    if (!acc_apart_q) begin
      `LANE_ACC(0)
      `LANE_ACC(1)
    end
    if (!result_apart_q) begin
      `LANE_RESULT(0)
      `LANE_RESULT(1)
    end
    if (!out_apart_q) begin
      assert (gate_u_composite_out_addr_q == gold_u_composite_out_addr_q);
      assert (gate_u_composite_out_t_q == gold_u_composite_out_t_q);
      assert (gate_u_composite_out_red_q == gold_u_composite_out_red_q);
      assert (gate_u_composite_out_green_q == gold_u_composite_out_green_q);
      assert (gate_u_composite_out_blue_q == gold_u_composite_out_blue_q);
      assert (gate_u_composite_out_depth_q == gold_u_composite_out_depth_q);
    end else begin
      assert (!gold_u_composite_out_valid_q);
    end
    if (!pixel_apart_q) begin
      assert (gate_u_composite_pixel_addr == gold_u_composite_pixel_addr);
      assert (gate_u_composite_pixel_data == gold_u_composite_pixel_data);
    end else begin
      assert (!gold_u_composite_pixel_we);
    end
    if (acc_apart_q || result_apart_q) begin
      assert (!gold_u_composite_serial_active_q);
    end
  end

  // Markers never meet data that is apart
  // Bit n of stage_valid and stage_start marks the record whose data stage
  // n holds. A record reaches the transmittance loop only behind the start
  // of its group, which resets the loop at stage 8.
  always_comb begin
    for (int k = 2; k <= 10; k++) begin
      if (stage_apart_q[k]) begin
        assert (stage_apart_q[k + 1]);
      end
    end
    if (stage_apart_q[9]) begin
      assert (loop_apart_q);
    end
    if (loop_apart_q) begin
      assert (loop_out_apart_q);
    end
    for (int k = 2; k <= 10; k++) begin
      if (stage_apart_q[k]) begin
        assert (!valid[k] && !start[k] && !emit[k] && !last[k]);
      end
    end
    if (stage_apart_q[11]) begin
      assert (!start[11] && !emit[11] && !last[11]);
      assert (gold_u_composite_g_lane_0__u_lane_s11_weight == 10'd0);
      assert (gold_u_composite_g_lane_1__u_lane_s11_weight == 10'd0);
    end
    if (loop_out_apart_q) begin
      assert (!valid[10]);
    end
    if (loop_apart_q) begin
      assert (!valid[9] && !valid[10]);
      for (int k = 1; k <= 8; k++) begin
        if (valid[k]) begin
          assert (|(start[8:1] >> (k - 1)));
        end
      end
      if (gold_u_composite_state_q == NEXT) begin
        assert (|start[8:1]);
      end
    end
  end

  // The first start after an extra edge is that of group 0, which writes
  // nothing out.
  logic [11:1] ahead;

  always_comb begin
    for (int k = 1; k <= 11; k++) begin
      ahead[k] = |(start >> k);
    end
    if (acc_apart_q) begin
      for (int k = 1; k <= 11; k++) begin
        if (start[k] && emit[k]) begin
          assert (ahead[k]);
        end
      end
      if (start == '0) begin
        assert ((gold_u_composite_state_q == IDLE) || (gold_u_composite_state_q == LOAD) ||
                (gold_u_composite_state_q == LATCH) || (gold_u_composite_state_q == HANDOFF) ||
                ((gold_u_composite_state_q == HEAD) && (gold_u_composite_group_q == 8'd0)));
      end
    end
    assert (gold_u_composite_g_lane_1__u_lane_s11_start == lane_start);
    assert (start[11] == lane_start);
  end

  // Compositor sequencing
  // A tile's last marker leaves stage 11 and the write-out before FINISH
  // ends, and nothing is issued behind it, so a waiting compositor has an
  // empty pipeline.
  logic pipeline_empty;

  assign pipeline_empty = (valid == '0) && (start == '0) && (emit == '0) && (last == '0) &&
                          !gold_u_composite_g_lane_0__u_lane_s11_start && !gold_u_composite_g_lane_1__u_lane_s11_start &&
                          (gold_u_composite_g_lane_0__u_lane_s11_weight == 10'd0) &&
                          (gold_u_composite_g_lane_1__u_lane_s11_weight == 10'd0);

  always_comb begin
    assert ((gold_u_composite_state_q <= HANDOFF) && (gold_u_composite_length_q <= 3'd2));
    if ((gold_u_composite_state_q == IDLE) || (gold_u_composite_state_q == LOAD) ||
        (gold_u_composite_state_q == LATCH) || (gold_u_composite_state_q == HANDOFF)) begin
      assert (pipeline_empty);
      assert (!gold_u_composite_serial_active_q && !gold_u_composite_out_valid_q && !gold_u_composite_out_last_q);
      assert (!gold_u_composite_pixel_we && !gold_u_composite_write_last_q);
    end
    assert (((emit | last) & ~start) == '0);
    for (int k = 1; k <= 11; k++) begin
      if (last[k]) begin
        assert (gold_u_composite_state_q == FINISH);
        assert (start[k] && ((start & ((11'd1 << (k - 1)) - 11'd1)) == '0));
        if (k <= 10) begin
          assert ((valid & ((10'd1 << (k - 1)) - 10'd1)) == '0);
        end
      end
    end
    if (gold_u_composite_serial_active_q && gold_u_composite_serial_last_q) begin
      assert (gold_u_composite_state_q == FINISH);
      assert ((valid == '0) && (start == '0));
    end
    if (gold_u_composite_out_last_q) begin
      assert (gold_u_composite_state_q == FINISH);
      assert ((valid == '0) && (start == '0) && !gold_u_composite_serial_active_q);
    end
    if (gold_u_composite_write_last_q) begin
      assert (gold_u_composite_state_q == FINISH);
      assert (pipeline_empty && !gold_u_composite_serial_active_q);
      assert (!gold_u_composite_out_valid_q && !gold_u_composite_out_last_q);
    end
  end

  // SRAM macros
  // Both copies share the macros' read data, which is sound while both make
  // the same accesses on the edges that reach them. A macro holds its read
  // data between accesses.
  `define MACRO_ACCESS(name) \
    if (gold_``name``_u_macro_clk && gold_``name``_u_macro_ce_in) begin \
      assert (gate_``name``_u_macro_we_in == gold_``name``_u_macro_we_in); \
      assert (gate_``name``_u_macro_addr_in == gold_``name``_u_macro_addr_in); \
      if (gold_``name``_u_macro_we_in) begin \
        assert (gate_``name``_u_macro_wd_in == gold_``name``_u_macro_wd_in); \
      end \
    end \
    assert ((gate_``name``_u_macro_clk && gate_``name``_u_macro_ce_in) == (gold_``name``_u_macro_clk && gold_``name``_u_macro_ce_in));

  always_comb begin
    `MACRO_ACCESS(g_list_0__u_list_buffer)
    `MACRO_ACCESS(g_list_1__u_list_buffer)
    `MACRO_ACCESS(u_sorter_g_buffer_0__u_key_buffer)
    `MACRO_ACCESS(u_sorter_g_buffer_1__u_key_buffer)
    `MACRO_ACCESS(u_pixel_out_g_buffer_0__u_buffer)
    `MACRO_ACCESS(u_pixel_out_g_buffer_1__u_buffer)
  end
