  // Slots that hold data from a reset
  // The mutant's s2_dy differs only when it was loaded during reset. That
  // slot carries no valid marker and moves one stage a cycle. Once it
  // reaches the transmittance loop, the loop keeps the difference until
  // the next group start passes stage 8, and stage 10 takes no record
  // before that start. Bit n of stage_valid and stage_start is stage n + 1.
  // The count of cycles since reset is trusted only because the induction
  // depth reaches back past its last value below 15.
  logic [3:0] since_reset = 4'd15;
  logic       transmit_dirty = 1'b0;
  logic       in_dirty = 1'b0;
  logic       out_dirty = 1'b0;
  logic [9:2] dirty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_reset <= 4'd1;
    end else if (since_reset != 4'd15) begin
      since_reset <= since_reset + 4'd1;
    end
    transmit_dirty <= rst_n && !gold_stage_start[7] && (transmit_dirty || dirty[9]);
    in_dirty <= rst_n && transmit_dirty;
    out_dirty <= rst_n && (transmit_dirty || dirty[9]);
  end

  for (genvar k = 2; k <= 9; k++) begin : g_dirty
    assign dirty[k] = since_reset == 4'(k - 1);
  end

  // Invariants
  localparam logic [3:0] NEXT = 4'd4;

  always_comb begin
    if (!dirty[2]) begin
      assert (gate_s2_dy == gold_s2_dy);
    end
    if (!dirty[3]) begin
      assert (gate_s3_dy == gold_s3_dy);
      assert (gate_s3_hx_sum == gold_s3_hx_sum);
      assert (gate_s3_hx_carry == gold_s3_hx_carry);
      assert (gate_s3_hy_sum == gold_s3_hy_sum);
      assert (gate_s3_hy_carry == gold_s3_hy_carry);
    end
    if (!dirty[4]) begin
      assert (gate_s4_dy == gold_s4_dy);
      assert (gate_s4_hx == gold_s4_hx);
      assert (gate_s4_hy == gold_s4_hy);
    end
    if (!dirty[5]) begin
      assert (gate_s5_base_sum == gold_s5_base_sum);
      assert (gate_s5_base_carry == gold_s5_base_carry);
      assert (gate_g_lane_0__u_lane_s5_offset == gold_g_lane_0__u_lane_s5_offset);
      assert (gate_g_lane_1__u_lane_s5_offset == gold_g_lane_1__u_lane_s5_offset);
    end
    if (!dirty[6]) begin
      assert (gate_g_lane_0__u_lane_s6_negative == gold_g_lane_0__u_lane_s6_negative);
      assert (gate_g_lane_0__u_lane_s6_scaled == gold_g_lane_0__u_lane_s6_scaled);
      assert (gate_g_lane_1__u_lane_s6_negative == gold_g_lane_1__u_lane_s6_negative);
      assert (gate_g_lane_1__u_lane_s6_scaled == gold_g_lane_1__u_lane_s6_scaled);
    end
    if (!dirty[7]) begin
      assert (gate_g_lane_0__u_lane_s7_falloff == gold_g_lane_0__u_lane_s7_falloff);
      assert (gate_g_lane_1__u_lane_s7_falloff == gold_g_lane_1__u_lane_s7_falloff);
    end
    if (!dirty[8]) begin
      assert (gate_g_lane_0__u_lane_s8_opacity_sum == gold_g_lane_0__u_lane_s8_opacity_sum);
      assert (gate_g_lane_0__u_lane_s8_opacity_carry == gold_g_lane_0__u_lane_s8_opacity_carry);
      assert (gate_g_lane_1__u_lane_s8_opacity_sum == gold_g_lane_1__u_lane_s8_opacity_sum);
      assert (gate_g_lane_1__u_lane_s8_opacity_carry == gold_g_lane_1__u_lane_s8_opacity_carry);
    end
    if (!dirty[9]) begin
      assert (gate_g_lane_0__u_lane_s9_beta == gold_g_lane_0__u_lane_s9_beta);
      assert (gate_g_lane_1__u_lane_s9_beta == gold_g_lane_1__u_lane_s9_beta);
    end
    if (!transmit_dirty) begin
      assert (gate_g_lane_0__u_lane_t_q == gold_g_lane_0__u_lane_t_q);
      assert (gate_g_lane_1__u_lane_t_q == gold_g_lane_1__u_lane_t_q);
    end
    if (!in_dirty) begin
      assert (gate_g_lane_0__u_lane_s10_t_in == gold_g_lane_0__u_lane_s10_t_in);
      assert (gate_g_lane_1__u_lane_s10_t_in == gold_g_lane_1__u_lane_s10_t_in);
    end
    if (!out_dirty) begin
      assert (gate_g_lane_0__u_lane_s10_t_out == gold_g_lane_0__u_lane_s10_t_out);
      assert (gate_g_lane_0__u_lane_s10_round == gold_g_lane_0__u_lane_s10_round);
      assert (gate_g_lane_1__u_lane_s10_t_out == gold_g_lane_1__u_lane_s10_t_out);
      assert (gate_g_lane_1__u_lane_s10_round == gold_g_lane_1__u_lane_s10_round);
    end
    if (in_dirty || out_dirty) begin
      assert (!gold_stage_valid[9]);
    end
    if (transmit_dirty) begin
      assert (!gold_stage_valid[8] && !gold_stage_valid[9]);
      if (gold_state_q == NEXT) begin
        assert (|gold_stage_start[7:0]);
      end
      for (int k = 0; k < 8; k++) begin
        if (gold_stage_valid[k]) begin
          assert (|(gold_stage_start[7:0] >> k));
        end
      end
    end
  end
