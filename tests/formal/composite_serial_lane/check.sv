  // Invariants
  // The write-out's lane number reads differently only while no group is
  // written out, so the results and the pixel write port differ only in
  // cycles without a write. pixel_out takes pixel_addr and pixel_data only
  // with pixel_we.
  always_comb begin
    assert (!gold_serial_active_q || !gold_serial_lane_q[1]);
    if (gold_out_valid_q) begin
      assert (gate_out_addr_q == gold_out_addr_q);
      assert (gate_out_t_q == gold_out_t_q);
      assert (gate_out_red_q == gold_out_red_q);
      assert (gate_out_green_q == gold_out_green_q);
      assert (gate_out_blue_q == gold_out_blue_q);
      assert (gate_out_depth_q == gold_out_depth_q);
    end
    if (gold_pixel_we) begin
      assert (gate_pixel_addr == gold_pixel_addr);
      assert (gate_pixel_data == gold_pixel_data);
    end
  end
