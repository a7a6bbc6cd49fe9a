  // Sorter clock
  // The sorter and the stage logic share the gated clock, so the sorter
  // sees the partition only in cycles in which the gate is open.
  logic sorter_edge;

  assign sorter_edge = gold_clock_on_q || test_mode;

  // Sorter contract
  // The sorter is cut out, so its done is free. Between a start and the
  // done that ends it, neither a start nor a key may reach the sorter.
  logic sorting_q = 1'b0;

  always_ff @(posedge clk) begin
    if (sorter_edge) begin
      if (!gold_u_sorter_rst_n) begin
        sorting_q <= 1'b0;
      end else if (gold_u_sorter_start) begin
        sorting_q <= 1'b1;
      end else if (u_sorter_done) begin
        sorting_q <= 1'b0;
      end
    end
  end

  always_comb begin
    if (gold_u_sorter_rst_n && sorting_q) begin
      assert (!gold_u_sorter_start && !gold_u_sorter_key_valid);
    end
  end
