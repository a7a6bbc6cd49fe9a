  // List-buffer read data
  // Each copy reads through its own model of the buffer's read register. A
  // read loads new data, the same for both copies when both read one address
  // in one cycle. Without a read of its own a copy's register holds, or takes
  // the same new value as the other's, as after a change of buffers at a
  // hand-off or a BIST read. The partition never writes the buffer that the
  // compositor owns.
  (* anyseq *) logic [127:0] gold_fresh;
  (* anyseq *) logic [127:0] gate_fresh;
  (* anyseq *) logic         refresh;
  (* anyseq *) logic [127:0] refresh_data;

  logic [127:0] gold_read_q = '0;
  logic [127:0] gate_read_q = '0;

  assign gold_list_rdata = gold_read_q;
  assign gate_list_rdata = gate_read_q;

  always_ff @(posedge clk) begin
    if (gold_list_ce) begin
      gold_read_q <= gold_fresh;
    end else if (refresh) begin
      gold_read_q <= refresh_data;
    end
    if (gate_list_ce) begin
      gate_read_q <= gate_fresh;
    end else if (refresh) begin
      gate_read_q <= refresh_data;
    end
  end

  always_comb begin
    if (gold_list_ce && gate_list_ce && (gate_list_addr == gold_list_addr)) begin
      assume (gate_fresh == gold_fresh);
    end
  end

  // Invariant
  // The compositor takes read data only in LATCH and NEXT, and both follow a
  // cycle in which both copies read the same address.
  localparam logic [3:0] LATCH = 4'd2;
  localparam logic [3:0] NEXT = 4'd4;

  always_comb begin
    if ((gold_state_q == LATCH) || (gold_state_q == NEXT)) begin
      assert (gate_read_q == gold_read_q);
    end
  end
