  // Invariants
  // Every copy of the phase ring is in the same phase, so the tile range's
  // inputs hold still from phase 0 to phase 1 of stage 11. The value that
  // the mutant loads in phase 0 is then the one that the RTL loads in
  // phase 1, and both leave with out_valid. The splat table takes the
  // record only with out_valid.
  localparam int PHASE_COPIES = 18;

  always_comb begin
    for (int i = 1; i < PHASE_COPIES; i++) begin
      assert (gold_phase_q_0_[4*i +: 4] == gold_phase_q_0_[3:0]);
    end
    assert ($onehot0(gold_phase_q_0_[3:0]));
    if (gold_out_valid_q) begin
      assert (gate_last_column_q == gold_last_column_q);
      assert (gate_out_record == gold_out_record);
    end
  end
