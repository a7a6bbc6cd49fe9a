// Projection unit. A Gaussian is taken every four cycles, always at the end
// of phase 3, and then moves through twelve four-cycle stages in lock step,
// so every unit knows from the phase alone which value it works on. Seven
// multipliers, three adders, two reciprocals and two square roots are each
// shared by up to four operations of a Gaussian, and a band's first beat
// waits for the pipeline to empty before the intrinsics are copied.
module proj (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gs_tvalid,
  output logic         gs_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  // Beat bits [255:176] carry no field
  input  logic [255:0] gs_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         gs_tlast,
  input  logic [6:0]   gs_tuser,
  input  logic [15:0]  cfg_fx,
  input  logic [15:0]  cfg_fy,
  input  logic [15:0]  cfg_cx,
  input  logic [15:0]  cfg_cy,
  input  logic [15:0]  cfg_znear,
  input  logic         cfg_hold,
  input  logic         port_enable,
  input  logic         cfg_enable,
  input  logic         bank_free,
  output logic         band_start,
  output logic [4:0]   band_row,
  output logic         band_keyframe,
  output logic         out_valid,
  output logic [127:0] out_record,
  output logic         band_end,
  output logic         busy
);

  // Cycle c of a Gaussian counts from its first cycle in stage 0 and has
  // phase c % 4. Each unit's operations, by the cycle in which they start:
  //
  //   unit         phase 0        phase 1        phase 2        phase 3
  //   recip_depth  1 / Z    c0
  //   mul_ray      R * R    c12   X * R    c9    Y * R    c10   FX * U   c11
  //   mul_cross    U * Sxz  c12   V * Syz  c13   V * Sxz  c14   U * Syz  c11
  //   mul_square   FY * V   c16   U * U    c13   V * V    c14   U * V    c15
  //   add_ray      M01 (b)  c16   M01 (a)  c13   M00 (a)  c14   M11 (a)  c15
  //   mul_szz      VV * Szz c16   UV * Szz c17                  UU * Szz c15
  //   add_cov      PX       c16   M00      c17   M11      c18   M01      c19
  //   mul_focal    KXY * RR c20   C2 * ID  c41   KXX * RR c18   KYY * RR c19
  //   mul_cov      * M00    c20   * M11    c21   * M01    c22   A2 * C2  c27
  //   add_out      PY       c20   DET      c29   A2       c22   C2       c23
  //   mul_conic                   A2 * ID  c41   B2 * ID  c42   B2 * B2  c27
  //   recip_det    DET      c32
  //   sqrt_x, sqrt_y              A2       c25   C2       c26
  //
  // A product appears two cycles after its start, a sum three, a reciprocal
  // nine and a root sixteen. Values used over several cycles are held in
  // registers that load once for each valid Gaussian, and a record leaves
  // in cycle 46.

  localparam logic [26:0] D03 = {1'b0, 1'b0, 10'h3FE, 15'd6553};

  // Short FP16 value {zero, sign, exponent[5:0], fraction[9:0]} to the internal float
  function automatic logic [26:0] widen_half(input logic [17:0] half);
    widen_half = {half[17], half[16], {4{half[15]}}, half[15:10], half[9:0], 5'd0};
  endfunction

  // Shadow intrinsic {zero, exponent[4:0], fraction[14:0]} to the internal float
  function automatic logic [26:0] widen_shadow(input logic [20:0] shadow);
    widen_shadow = {shadow[20], 1'b0, {5{shadow[19]}}, shadow[19:15], shadow[14:0]};
  endfunction

  function automatic logic [26:0] negate(input logic [26:0] value);
    negate = {value[26], !value[25], value[24:0]};
  endfunction

  // if_to_fix(value, 3) as a Q11.3 mean, with a flag for [-8192, 8191]
  function automatic logic [14:0] to_mean(input logic [26:0] value);
    logic signed [11:0] shift;
    logic [15:0]        mantissa;
    logic [13:0]        magnitude;
    logic               outside;
    mantissa = {1'b1, value[14:0]};
    shift = 12'sd12 - 12'(signed'(value[24:15]));
    magnitude = 14'(mantissa >> shift[3:0]);
    outside = 1'b0;
    if (value[26] || (shift >= 12'sd16)) begin
      magnitude = 14'd0;
    end else if (shift < 12'sd2) begin
      outside = 1'b1;
    end else if (shift == 12'sd2) begin
      outside = !value[25] || (value[14:2] != 13'd0);
    end
    to_mean = {outside, value[25] ? 14'(-magnitude) : magnitude};
  endfunction

  // Phase, with a copy for each unit and group of holds so that no copy
  // drives more than a few dozen loads
  localparam int CONTROL = 0;
  localparam int OPERANDS = 1;
  localparam int BEAT = 2;
  localparam int HOLDS = 3;
  localparam int RECIP_DEPTH = 4;
  localparam int MUL_RAY = 5;
  localparam int MUL_SQUARE = 6;
  localparam int MUL_CROSS = 7;
  localparam int ADD_RAY = 8;
  localparam int ADD_COV = 9;
  localparam int MUL_FOCAL = 10;
  localparam int MUL_COV = 11;
  localparam int ADD_OUT = 12;
  localparam int RECIP_DET = 13;
  localparam int MUL_CONIC = 14;
  localparam int SQRT_X = 15;
  localparam int SQRT_Y = 16;
  localparam int EXTENT = 17;
  localparam int PHASE_COPIES = 18;

  logic [3:0] phase_q [PHASE_COPIES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < PHASE_COPIES; i++) begin
      if (!rst_n) begin
        phase_q[i] <= 4'b0001;
      end else begin
        phase_q[i] <= {phase_q[i][2:0], phase_q[i][3]};
      end
    end
  end

  // Stage registers
  logic [11:0]  valid_q;
  logic [11:0]  last_q;
  logic [2:0]   first_q;
  logic [11:1]  cull_q;
  logic [175:0] beat_q;
  logic         null_q;
  logic [15:0]  depth_q [1:11];
  logic [31:0]  color_q [1:11];
  logic [15:0]  x_q [1:2];
  logic [15:0]  y_q [1:2];
  logic [15:0]  sxx_q [1:3];
  logic [15:0]  sxy_q [1:3];
  logic [15:0]  sxz_q [1:3];
  logic [15:0]  syy_q [1:3];
  logic [15:0]  syz_q [1:3];
  logic [15:0]  szz_q [1:3];
  logic [13:0]  mean_x_q [5:11];
  logic [13:0]  mean_y_q [6:11];
  logic [5:0]   first_column_q;
  logic [5:0]   last_column_q;

  // Band framing and acceptance
  logic        tready_q;
  logic        band_first_q;
  logic        band_start_q;
  logic [4:0]  band_row_q;
  logic        band_keyframe_q;
  logic        out_valid_q;
  logic        end_pending_q;
  logic        band_end_q;
  logic        accept;
  logic        empty;
  logic        take_band;

  // The enables fall as soon as a reset is asserted, a cycle or more ahead
  // of cfg_hold and rst_n, so both the port and the acceptance use them
  assign gs_tready = tready_q && port_enable && (cfg_enable || !band_first_q);
  assign accept = gs_tready && gs_tvalid;
  assign take_band = accept && band_first_q;
  assign empty = !(|valid_q) && !out_valid_q && !end_pending_q && !band_end_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
      band_first_q <= 1'b1;
      band_start_q <= 1'b0;
      band_row_q <= '0;
      band_keyframe_q <= 1'b0;
    end else begin
      // Raised only when the gated clock runs at the slot's edge, which it
      // does for a waiting beat or a busy pipeline (clk_rst)
      tready_q <= phase_q[CONTROL][2] && (gs_tvalid || busy) && (!band_first_q || (empty && bank_free && !cfg_hold));
      band_start_q <= take_band;
      if (accept) begin
        band_first_q <= gs_tlast;
      end
      if (take_band) begin
        band_row_q <= gs_tuser[4:0];
        band_keyframe_q <= gs_tuser[5];
      end
    end
  end

  // Shadow intrinsics. They follow the configuration while a band's first
  // beat waits on an empty pipeline, so they hold the values of the cycle
  // that accepts it, and gs_tvalid drives only a few registers.
  logic [20:0] fx_value;
  logic [20:0] fy_value;
  logic [20:0] cx_value;
  logic [20:0] cy_value;
  logic [20:0] fx_q;
  logic [20:0] fy_q;
  logic [20:0] cx_q;
  logic [20:0] cy_q;
  logic [15:0] znear_q;
  logic [26:0] fx_if;
  logic [26:0] fy_if;
  logic [26:0] cx_if;
  logic [26:0] cy_if;

  if_from_fix u_fx (.fixed (cfg_fx), .value (fx_value));
  if_from_fix u_fy (.fixed (cfg_fy), .value (fy_value));
  if_from_fix u_cx (.fixed (cfg_cx), .value (cx_value));
  if_from_fix u_cy (.fixed (cfg_cy), .value (cy_value));

  // The shadow set is read only by Gaussians, which come after a load, so
  // it has no reset
  always_ff @(posedge clk) begin
    if (phase_q[CONTROL][3] && band_first_q && empty) begin
      fx_q <= fx_value;
      fy_q <= fy_value;
      cx_q <= cx_value;
      cy_q <= cy_value;
      znear_q <= cfg_znear;
    end
  end

  assign fx_if = widen_shadow(fx_q);
  assign fy_if = widen_shadow(fy_q);
  assign cx_if = widen_shadow(cx_q);
  assign cy_if = widen_shadow(cy_q);

  // Stage 0: depth and the first culls. A field is invalid when its
  // exponent field is all ones.
  logic [17:0] z_half;
  logic [8:0]  invalid;
  logic        z_invalid;
  logic [26:0] z_if;
  logic [10:0] z_shift;
  logic [15:0] depth;
  logic [15:0] depth_early_q;
  logic        first_cull;

  for (genvar i = 0; i < 9; i++) begin : g_invalid
    assign invalid[i] = &beat_q[16*i+14:16*i+10];
  end

  if_unpack u_unpack_z (
    .half    (beat_q[47:32]),
    .value   (z_half),
    .invalid (z_invalid)
  );

  assign z_if = widen_half(z_half);
  assign z_shift = 11'd7 - 11'(signed'(z_if[24:15]));

  always_comb begin
    if (z_shift[10]) begin
      depth = 16'hFFFF;
    end else if (z_shift >= 11'd16) begin
      depth = 16'd0;
    end else begin
      depth = {1'b1, z_if[14:0]} >> z_shift[3:0];
    end
  end

  // The depth is registered inside stage 0, where beat_q holds still for
  // four cycles, so the copy is current long before the stage advances.
  // It carries no reset, like the rest of the stage data.
  always_ff @(posedge clk) begin
    depth_early_q <= depth;
  end

  assign first_cull = null_q || (|invalid) || z_invalid || z_if[26] || z_if[25] || (depth_early_q < znear_q);

  // FP16 operands, decoded a cycle ahead of their use
  logic [15:0] xy_field;
  logic [15:0] cross_field;
  logic [15:0] ray_field;
  logic [17:0] xy_half;
  logic [17:0] cross_half;
  logic [17:0] ray_half;
  logic [17:0] szz_half;
  logic [17:0] xy_q;
  logic [17:0] cross_q;
  logic [17:0] ray_q;

  assign xy_field = phase_q[OPERANDS][0] ? x_q[2] : y_q[2];

  always_comb begin
    if (phase_q[OPERANDS][2]) begin
      cross_field = syz_q[2];
    end else if (phase_q[OPERANDS][3]) begin
      cross_field = sxz_q[2];
    end else if (phase_q[OPERANDS][0]) begin
      cross_field = syz_q[3];
    end else begin
      cross_field = sxz_q[3];
    end
  end

  always_comb begin
    if (phase_q[OPERANDS][0]) begin
      ray_field = sxy_q[3];
    end else if (phase_q[OPERANDS][1]) begin
      ray_field = sxx_q[3];
    end else begin
      ray_field = syy_q[3];
    end
  end

  // Sxz and Syz enter U Sxz and V Syz doubled, so that the doubling of
  // fdbl(U * Sxz) is off the adder's path
  logic [17:0] cross_doubled;

  assign cross_doubled = {cross_half[17:16], cross_half[15:10] + 6'(phase_q[OPERANDS][3] || phase_q[OPERANDS][0]), cross_half[9:0]};

  /* verilator lint_off PINCONNECTEMPTY */
  if_unpack u_unpack_xy (.half (xy_field), .value (xy_half), .invalid ());
  if_unpack u_unpack_cross (.half (cross_field), .value (cross_half), .invalid ());
  if_unpack u_unpack_ray (.half (ray_field), .value (ray_half), .invalid ());
  if_unpack u_unpack_szz (.half (szz_q[3]), .value (szz_half), .invalid ());
  /* verilator lint_on PINCONNECTEMPTY */

  // Operands only, no reset
  always_ff @(posedge clk) begin
    xy_q <= xy_half;
    cross_q <= cross_doubled;
    ray_q <= ray_half;
  end

  // Units
  logic [26:0] r_value;
  logic [26:0] ray_product;
  logic [26:0] square_product;
  logic [26:0] szz_product;
  logic [26:0] cross_product;
  logic [26:0] focal_product;
  logic [26:0] cov_product;
  logic [26:0] conic_product;
  logic [26:0] ray_sum;
  logic [26:0] cov_sum;
  logic [26:0] out_sum;
  logic [26:0] id_value;
  logic [15:0] x_root;
  logic [15:0] y_root;

  logic [26:0] u_hold_q;
  logic [26:0] v_hold_q;
  logic [26:0] fxu_hold_q;
  logic [26:0] rr_hold_q [1:2];
  logic [26:0] fyv_hold_q;
  logic [17:0] szz_hold_q;
  logic [26:0] kxx_q;
  logic [26:0] kyy_q;
  logic [26:0] kxy_q;
  logic [26:0] a2_hold_q [1:4];
  logic [26:0] b2_hold_q [1:5];
  logic [26:0] c2_hold_q [1:4];

  logic [26:0] ray_a;
  logic [26:0] ray_b;
  logic [26:0] square_a;
  logic [26:0] square_b;
  logic [26:0] cross_a;
  logic [26:0] ray_add_a;
  logic [26:0] ray_add_b;
  logic [26:0] cov_add_a;
  logic [26:0] cov_add_b;
  logic [26:0] focal_a;
  logic [26:0] focal_b;
  logic [26:0] cov_a;
  logic [26:0] cov_b;
  logic [26:0] out_add_a;
  logic [26:0] out_add_b;
  logic [26:0] conic_a;
  logic [26:0] conic_b;

  // Reciprocal depth
  if_recip #(
    .D_WIDTH (11)
  ) u_recip_depth (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (phase_q[RECIP_DEPTH][0]),
    .operand    (z_if),
    .reciprocal (r_value)
  );

  // U, V, FX * U and RR
  always_comb begin
    if (phase_q[MUL_RAY][1] || phase_q[MUL_RAY][2]) begin
      ray_a = widen_half(xy_q);
    end else if (phase_q[MUL_RAY][3]) begin
      ray_a = fx_if;
    end else begin
      ray_a = r_value;
    end
  end

  assign ray_b = phase_q[MUL_RAY][3] ? ray_product : r_value;

  if_mul #(
    .B_WIDTH (16)
  ) u_mul_ray (
    .clk     (clk),
    .a       (ray_a),
    .b       (ray_b),
    .product (ray_product)
  );

  // UU, VV, UV and FY * V. A band's first beat loads FX and FY into the U
  // and V holds instead, so the same lanes give KXX, KYY and KXY.
  always_comb begin
    if (phase_q[MUL_SQUARE][0]) begin
      square_a = fy_if;
    end else if (phase_q[MUL_SQUARE][2]) begin
      square_a = v_hold_q;
    end else begin
      square_a = u_hold_q;
    end
  end

  assign square_b = phase_q[MUL_SQUARE][1] ? u_hold_q : v_hold_q;

  if_mul #(
    .B_WIDTH (16)
  ) u_mul_square (
    .clk     (clk),
    .a       (square_a),
    .b       (square_b),
    .product (square_product)
  );

  // Products with Szz
  if_mul #(
    .B_WIDTH (11)
  ) u_mul_szz (
    .clk     (clk),
    .a       (square_product),
    .b       (widen_half(szz_hold_q)),
    .product (szz_product)
  );

  // Cross products with Sxz and Syz
  always_comb begin
    if (phase_q[MUL_CROSS][3]) begin
      cross_a = ray_product;
    end else if (phase_q[MUL_CROSS][0]) begin
      cross_a = u_hold_q;
    end else begin
      cross_a = v_hold_q;
    end
  end

  if_mul #(
    .B_WIDTH (11)
  ) u_mul_cross (
    .clk     (clk),
    .a       (cross_a),
    .b       (widen_half(cross_q)),
    .product (cross_product)
  );

  // Covariance along the ray, first terms: S - (2) U S or V S. The second
  // term of M01 takes the first from this adder's own output.
  assign ray_add_a = phase_q[ADD_RAY][0] ? ray_sum : widen_half(ray_q);
  assign ray_add_b = negate(cross_product);

  if_add u_add_ray (
    .clk   (clk),
    .a     (ray_add_a),
    .b     (ray_add_b),
    .sum   (ray_sum)
  );

  // M00, M11, M01 and PX
  assign cov_add_a = phase_q[ADD_COV][0] ? fxu_hold_q : ray_sum;
  assign cov_add_b = phase_q[ADD_COV][0] ? cx_if : szz_product;

  if_add u_add_cov (
    .clk   (clk),
    .a     (cov_add_a),
    .b     (cov_add_b),
    .sum   (cov_sum)
  );

  // KXX RR, KYY RR, KXY RR and C2 ID. Every operand but ID is held at
  // least a cycle before its use, so it is picked a cycle early into a
  // register and the multiplier's inputs start at flops. The pick for
  // phase 3 takes RR as rr_hold_q[2] will hold it after this edge.
  logic [26:0] focal_a_q;
  logic [26:0] focal_b_q;

  always_ff @(posedge clk) begin
    if (phase_q[MUL_FOCAL][1]) begin
      focal_a_q <= kxx_q;
      focal_b_q <= rr_hold_q[1];
    end else if (phase_q[MUL_FOCAL][2]) begin
      focal_a_q <= kyy_q;
      focal_b_q <= valid_q[4] ? rr_hold_q[1] : rr_hold_q[2];
    end else if (phase_q[MUL_FOCAL][3]) begin
      focal_a_q <= kxy_q;
      focal_b_q <= rr_hold_q[2];
    end else begin
      focal_a_q <= c2_hold_q[4];
      focal_b_q <= rr_hold_q[2];
    end
  end

  assign focal_a = focal_a_q;
  assign focal_b = phase_q[MUL_FOCAL][1] ? id_value : focal_b_q;

  if_mul #(
    .B_WIDTH (16)
  ) u_mul_focal (
    .clk     (clk),
    .a       (focal_a),
    .b       (focal_b),
    .product (focal_product)
  );

  // 2D covariance terms and A2 C2
  assign cov_a = phase_q[MUL_COV][3] ? a2_hold_q[1] : focal_product;
  assign cov_b = phase_q[MUL_COV][3] ? c2_hold_q[1] : cov_sum;

  if_mul #(
    .B_WIDTH (16)
  ) u_mul_cov (
    .clk     (clk),
    .a       (cov_a),
    .b       (cov_b),
    .product (cov_product)
  );

  // A2, C2, PY and DET
  assign out_add_a = phase_q[ADD_OUT][0] ? fyv_hold_q : cov_product;

  always_comb begin
    if (phase_q[ADD_OUT][0]) begin
      out_add_b = cy_if;
    end else if (phase_q[ADD_OUT][1]) begin
      out_add_b = negate(conic_product);
    end else begin
      out_add_b = D03;
    end
  end

  if_add u_add_out (
    .clk   (clk),
    .a     (out_add_a),
    .b     (out_add_b),
    .sum   (out_sum)
  );

  // Reciprocal determinant
  if_recip #(
    .D_WIDTH (16)
  ) u_recip_det (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (phase_q[RECIP_DET][0]),
    .operand    (out_sum),
    .reciprocal (id_value)
  );

  // B2 B2, A2 ID and B2 ID
  always_comb begin
    if (phase_q[MUL_CONIC][3]) begin
      conic_a = b2_hold_q[1];
    end else if (phase_q[MUL_CONIC][1]) begin
      conic_a = a2_hold_q[4];
    end else begin
      conic_a = b2_hold_q[5];
    end
  end

  assign conic_b = phase_q[MUL_CONIC][3] ? b2_hold_q[1] : id_value;

  if_mul #(
    .B_WIDTH (16)
  ) u_mul_conic (
    .clk     (clk),
    .a       (conic_a),
    .b       (conic_b),
    .product (conic_product)
  );

  // Square roots of A2 and C2
  if_sqrt u_sqrt_x (
    .clk      (clk),
    .load     (phase_q[SQRT_X][1]),
    .radicand (out_sum),
    .root     (x_root)
  );

  if_sqrt u_sqrt_y (
    .clk      (clk),
    .load     (phase_q[SQRT_Y][2]),
    .radicand (out_sum),
    .root     (y_root)
  );

  // Holds. A hold loads only for a Gaussian in the pipeline, at the edge
  // that ends its producer's result cycle.
  logic setup_u;
  logic setup_v;

  assign setup_u = valid_q[0] && first_q[0];
  assign setup_v = valid_q[1] && first_q[1];

  // Holds load under a valid and are read only by the Gaussian that loaded
  // them, so they have no reset
  always_ff @(posedge clk) begin
    if (phase_q[HOLDS][3] && (valid_q[2] || setup_u)) begin
      u_hold_q <= setup_u ? fx_if : ray_product;
    end
    if (phase_q[HOLDS][0] && (valid_q[3] || setup_v)) begin
      v_hold_q <= setup_v ? fy_if : ray_product;
    end
    if (phase_q[HOLDS][1] && valid_q[3]) begin
      fxu_hold_q <= ray_product;
    end
    if (phase_q[HOLDS][2] && valid_q[3]) begin
      rr_hold_q[1] <= ray_product;
      szz_hold_q <= szz_half;
    end
    if (phase_q[HOLDS][2] && valid_q[4]) begin
      rr_hold_q[2] <= rr_hold_q[1];
      fyv_hold_q <= square_product;
    end
    if (phase_q[HOLDS][3] && valid_q[1] && first_q[1]) begin
      kxx_q <= square_product;
    end
    if (phase_q[HOLDS][0] && valid_q[2] && first_q[2]) begin
      kyy_q <= square_product;
    end
    if (phase_q[HOLDS][1] && valid_q[2] && first_q[2]) begin
      kxy_q <= square_product;
    end
  end

  // A2, B2 and C2 wait in chains of holds for the determinant's reciprocal;
  // hold k loads in stage k + 5
  always_ff @(posedge clk) begin
    if (phase_q[HOLDS][1] && valid_q[6]) begin
      a2_hold_q[1] <= out_sum;
    end
    if (phase_q[HOLDS][0] && valid_q[6]) begin
      b2_hold_q[1] <= cov_product;
    end
    if (phase_q[HOLDS][2] && valid_q[6]) begin
      c2_hold_q[1] <= out_sum;
    end
    for (int k = 2; k <= 4; k++) begin
      if (phase_q[HOLDS][1] && valid_q[k+5]) begin
        a2_hold_q[k] <= a2_hold_q[k-1];
      end
      if (phase_q[HOLDS][2] && valid_q[k+5]) begin
        c2_hold_q[k] <= c2_hold_q[k-1];
      end
    end
    for (int k = 2; k <= 5; k++) begin
      if (phase_q[HOLDS][0] && valid_q[k+5]) begin
        b2_hold_q[k] <= b2_hold_q[k-1];
      end
    end
  end

  // Half extents, x from cycle 41 and y from cycle 42, with the root's
  // exponent taken from the A2 and C2 holds
  logic [14:0] extent;
  logic [14:0] x_extent_q;
  logic [14:0] y_extent_q;

  proj_extent u_extent (
    .clk      (clk),
    .root     (phase_q[EXTENT][1] ? x_root : y_root),
    .exponent (phase_q[EXTENT][1] ? {a2_hold_q[4][24], a2_hold_q[4][24:16]} : {c2_hold_q[4][24], c2_hold_q[4][24:16]}),
    .extent   (extent)
  );

  // Loaded under a valid, no reset
  always_ff @(posedge clk) begin
    if (phase_q[HOLDS][2] && valid_q[10]) begin
      x_extent_q <= extent;
    end
    if (phase_q[HOLDS][3] && valid_q[10]) begin
      y_extent_q <= extent;
    end
  end

  // Mean, and the tile range and band test of cycle 45
  logic [14:0]        mean_x;
  logic [14:0]        mean_y;
  logic signed [16:0] x_low;
  logic signed [16:0] x_high;
  logic signed [16:0] y_low;
  logic signed [16:0] y_high;
  logic signed [9:0]  x0;
  logic signed [9:0]  x1;
  logic signed [9:0]  y0;
  logic signed [9:0]  y1;
  logic               outside;
  logic [5:0]         first_column;
  logic [5:0]         last_column;

  assign mean_x = to_mean(cov_sum);
  assign mean_y = to_mean(out_sum);

  assign x_low = 17'(signed'(mean_x_q[11])) - 17'(signed'({1'b0, x_extent_q}));
  assign x_high = 17'(signed'(mean_x_q[11])) + 17'(signed'({1'b0, x_extent_q}));
  assign y_low = 17'(signed'(mean_y_q[11])) - 17'(signed'({1'b0, y_extent_q}));
  assign y_high = 17'(signed'(mean_y_q[11])) + 17'(signed'({1'b0, y_extent_q}));
  assign x0 = 10'(x_low >>> 7);
  assign x1 = 10'(x_high >>> 7);
  assign y0 = 10'(y_low >>> 7);
  assign y1 = 10'(y_high >>> 7);
  assign outside = (x1 < 0) || (x0 > 10'sd39) || (y0 > signed'({5'd0, band_row_q})) || (y1 < signed'({5'd0, band_row_q}));
  assign first_column = (x0 < 0) ? 6'd0 : x0[5:0];
  assign last_column = (x1 > 10'sd39) ? 6'd39 : x1[5:0];

  // Conic, from C2 ID and A2 ID in cycle 43 and B2 ID in cycle 44, ready
  // in cycle 45
  logic [3:0]  conic_e;
  logic [11:0] conic_a_value;
  logic [11:0] conic_b_value;
  logic [11:0] conic_c_value;
  logic [39:0] conic_q;

  proj_conic u_conic (
    .clk        (clk),
    .pair_load  (phase_q[HOLDS][3] && valid_q[10]),
    .ca_product (focal_product),
    .cc_product (conic_product),
    .last_load  (phase_q[HOLDS][0] && valid_q[11]),
    .cb_product (conic_product),
    .conic_e    (conic_e),
    .conic_a    (conic_a_value),
    .conic_b    (conic_b_value),
    .conic_c    (conic_c_value)
  );

  // Stage advance at the end of phase 3, with results written into the
  // stage that holds their Gaussian at other phases. A stage's data load
  // only when a Gaussian moves into it.
  logic [11:1] advance;

  for (genvar k = 1; k <= 11; k++) begin : g_advance
    assign advance[k] = phase_q[CONTROL][3] && valid_q[k-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      last_q <= '0;
      first_q <= '0;
      cull_q <= '0;
      null_q <= 1'b0;
    end else begin
      // Cull flags also collect the mean ranges of PX (cycle 19) and PY
      // (cycle 23)
      if (phase_q[CONTROL][3]) begin
        valid_q <= {valid_q[10:0], accept};
        last_q <= {last_q[10:0], gs_tlast};
        first_q <= {first_q[1:0], band_first_q};
        cull_q[1] <= first_cull;
        for (int k = 2; k <= 11; k++) begin
          cull_q[k] <= cull_q[k-1];
        end
        cull_q[5] <= cull_q[4] || mean_x[14];
        cull_q[6] <= cull_q[5] || mean_y[14];
        null_q <= gs_tuser[6];
      end

      // A2 in cycle 25 and DET in cycle 32
      if (phase_q[CONTROL][1]) begin
        cull_q[6] <= cull_q[6] || out_sum[26] || out_sum[25];
      end
      if (phase_q[CONTROL][0]) begin
        cull_q[8] <= cull_q[8] || out_sum[26] || out_sum[25];
      end
    end
  end

  // Stage data travels with valid_q and is read only under it, so it has
  // no reset
  always_ff @(posedge clk) begin
    if (phase_q[BEAT][3]) begin
      beat_q <= gs_tdata[175:0];
    end

    if (advance[1]) begin
      depth_q[1] <= depth_early_q;
      color_q[1] <= beat_q[175:144];
      x_q[1] <= beat_q[15:0];
      y_q[1] <= beat_q[31:16];
      sxx_q[1] <= beat_q[63:48];
      sxy_q[1] <= beat_q[79:64];
      sxz_q[1] <= beat_q[95:80];
      syy_q[1] <= beat_q[111:96];
      syz_q[1] <= beat_q[127:112];
      szz_q[1] <= beat_q[143:128];
    end

    if (advance[2]) begin
      x_q[2] <= x_q[1];
      y_q[2] <= y_q[1];
    end

    for (int k = 2; k <= 3; k++) begin
      if (advance[k]) begin
        sxx_q[k] <= sxx_q[k-1];
        sxy_q[k] <= sxy_q[k-1];
        sxz_q[k] <= sxz_q[k-1];
        syy_q[k] <= syy_q[k-1];
        syz_q[k] <= syz_q[k-1];
        szz_q[k] <= szz_q[k-1];
      end
    end

    for (int k = 2; k <= 11; k++) begin
      if (advance[k]) begin
        depth_q[k] <= depth_q[k-1];
        color_q[k] <= color_q[k-1];
      end
    end

    if (advance[5]) begin
      mean_x_q[5] <= mean_x[13:0];
    end

    for (int k = 6; k <= 11; k++) begin
      if (advance[k]) begin
        mean_x_q[k] <= mean_x_q[k-1];
      end
    end

    if (advance[6]) begin
      mean_y_q[6] <= mean_y[13:0];
    end

    for (int k = 7; k <= 11; k++) begin
      if (advance[k]) begin
        mean_y_q[k] <= mean_y_q[k-1];
      end
    end
  end

  // Output. The record leaves from stage 11, with the conic and the tile
  // range of cycle 45.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      end_pending_q <= 1'b0;
      band_end_q <= 1'b0;
    end else begin
      out_valid_q <= phase_q[CONTROL][1] && valid_q[11] && !cull_q[11] && !outside;
      end_pending_q <= phase_q[CONTROL][1] && valid_q[11] && last_q[11];
      band_end_q <= end_pending_q;
    end
  end

  // Record fields count only with out_valid, so they have no reset
  always_ff @(posedge clk) begin
    if (phase_q[CONTROL][1] && valid_q[11]) begin
      conic_q <= {conic_e, conic_a_value, conic_b_value, conic_c_value};
      first_column_q <= first_column;
      last_column_q <= last_column;
    end
  end

  assign out_record = {mean_x_q[11], mean_y_q[11], depth_q[11], color_q[11][7:0], color_q[11][31:8], conic_q, last_column_q, first_column_q};

  assign band_start = band_start_q;
  assign band_row = band_row_q;
  assign band_keyframe = band_keyframe_q;
  assign out_valid = out_valid_q;
  assign band_end = band_end_q;
  assign busy = tready_q || band_start_q || (|valid_q) || out_valid_q || end_pending_q || band_end_q;

endmodule
