  // Watched word
  (* anyconst *) logic [7:0] watch;

  // BIST contract of the SRAM wrappers
  // A BIST run reads a word only after it has written it in the same run,
  // and the wrappers compare only in the cycle after a read.
  logic bist_read;
  logic bist_read_q = 1'b0;
  logic written_q = 1'b0;

  assign bist_read = gold_bist_en && gold_bist_ce && !gold_bist_we;

  always_ff @(posedge clk) begin
    bist_read_q <= bist_read;
    if (!rst_n || !gold_bist_en) begin
      written_q <= 1'b0;
    end else if (gold_bist_ce && gold_bist_we && (gold_bist_addr == watch)) begin
      written_q <= 1'b1;
    end
  end

  always_comb begin
    if (bist_read && (gold_bist_addr == watch)) begin
      assert (written_q);
    end
    if (gold_bist_cmp) begin
      assert (bist_read_q);
    end
  end

  // Invariants
  // The first element writes every word in rising order, and nothing else
  // in the run comes before it.
  always_comb begin
    assert (gold_element_q <= 3'd5);
    if (!gold_running_q && !gold_finish_q) begin
      assert ((gold_element_q == 3'd0) && !gold_checker_q && !gold_second_q && (gold_addr_q == 8'd0));
    end
    if (gold_running_q && (gold_element_q == 3'd0) && !gold_checker_q) begin
      assert (written_q == (watch < gold_addr_q));
    end
    if ((gold_running_q || gold_finish_q) && ((gold_element_q != 3'd0) || gold_checker_q)) begin
      assert (written_q);
    end
    if (gold_element_q == 3'd0) begin
      assert (!gold_second_q);
    end
  end
