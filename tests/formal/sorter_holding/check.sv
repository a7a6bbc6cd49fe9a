  // Sorter contract in the partition
  // Gather takes a new tile only once the sort stage is free again, so
  // neither a key nor a start reaches the sorter between a start and the
  // done that ends it.
  logic sorting = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sorting <= 1'b0;
    end else if (start) begin
      sorting <= 1'b1;
    end else if (gold_done) begin
      sorting <= 1'b0;
    end
  end

  always_comb begin
    if (rst_n && sorting) begin
      assume (!start && !key_valid);
    end
  end

  // Invariants
  // holding may differ only in LINK, where busy is high through the state
  // alone. The mutant clears it in the first cycle of LINK, and link_done
  // comes two cycles later at the earliest.
  localparam logic [2:0] COLLECT = 3'd0;
  localparam logic [2:0] LINK = 3'd5;

  always_comb begin
    assert (sorting || (gold_state == COLLECT));
    assert (!gold_empty_done || (gold_state == COLLECT));
    assert (!gold_u_link_done || (gold_state == LINK));
    assert (!gold_u_link_closing || (gold_state == LINK));
    assert (!gold_u_link_done || !gold_u_link_closing);
    if (gold_state != LINK) begin
      assert (gate_holding == gold_holding);
    end
    if ((gold_state == LINK) && gate_holding) begin
      assert (!gold_u_link_done && !gold_u_link_write_pending);
    end
  end
