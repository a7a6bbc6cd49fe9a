  // Watched word
  // The pixel buffers are modelled in full at one word, whose address is
  // free but fixed, so the proof covers every word in turn. A functional
  // read of any other word returns free data, separately for each copy, and
  // the tags below keep such data out of every comparison.
  (* anyconst *) logic [7:0] watch;

  // Compositor contract in the partition
  // A tile with splats is handed on only after all its pixels have been
  // written, an empty tile only with no pixel written since the last
  // hand-off, and no pixel is written in the cycle of a hand-off. Each is
  // assumed at the watched word.
  logic handoff;
  logic written_q = 1'b0;

  assign handoff = rst_n && tile_valid && gold_drain_free;

  always_ff @(posedge clk) begin
    if (!rst_n || handoff) begin
      written_q <= 1'b0;
    end else if (pixel_we && (pixel_addr == watch)) begin
      written_q <= 1'b1;
    end
  end

  always_comb begin
    if (handoff) begin
      assume (!pixel_we);
      assume (written_q == !tile_empty);
    end
  end

  // BIST contract
  // BIST runs with no tile in the drain and none handed on or written.
  // March C- writes every word before it reads it, and compares only in the
  // cycle after a read.
  logic         bist_read_q = 1'b0;
  logic         bist_watch_q = 1'b0;
  logic [255:0] tested_q = '0;
  logic [1:0]   pattern_q [0:255];

  always_ff @(posedge clk) begin
    bist_read_q <= bist_en && bist_ce && !bist_we;
    bist_watch_q <= bist_en && bist_ce && !bist_we && (bist_addr == watch);
    if (!rst_n || !bist_en) begin
      tested_q <= '0;
    end else if (bist_ce && bist_we) begin
      tested_q[bist_addr] <= 1'b1;
    end
    if (bist_en && bist_ce && bist_we) begin
      pattern_q[bist_addr] <= bist_data;
    end
  end

  always_comb begin
    if (bist_en) begin
      assume (!pixel_we && !tile_valid && !gold_busy);
      if (bist_ce && !bist_we) begin
        assume (tested_q[bist_addr]);
      end
    end
    if (bist_cmp) begin
      assume (bist_read_q);
    end
  end

  // Pixel buffer macros
  // Each copy has its own two macros, which read before they write and hold
  // their read data while idle. A word that BIST has written holds its
  // pattern in all four, since BIST drives every macro alike.
  (* anyseq *) logic [63:0] gold_other0;
  (* anyseq *) logic [63:0] gold_other1;
  (* anyseq *) logic [63:0] gate_other0;
  (* anyseq *) logic [63:0] gate_other1;

  logic [63:0] gold_word0_q = '0;
  logic [63:0] gold_word1_q = '0;
  logic [63:0] gate_word0_q = '0;
  logic [63:0] gate_word1_q = '0;
  logic [63:0] gold_read0_q = '0;
  logic [63:0] gold_read1_q = '0;
  logic [63:0] gate_read0_q = '0;
  logic [63:0] gate_read1_q = '0;
  logic        seen0_q = 1'b0;
  logic        seen1_q = 1'b0;

  logic [1:0]  gold_ce;
  logic [1:0]  gold_we;
  logic [7:0]  gold_addr [0:1];
  logic [1:0]  gate_ce;
  logic [1:0]  gate_we;
  logic [7:0]  gate_addr [0:1];
  logic [63:0] gold_stored [0:1];
  logic [63:0] gate_stored [0:1];

  assign gold_ce = {gold_g_buffer_1__u_buffer_u_macro_ce_in, gold_g_buffer_0__u_buffer_u_macro_ce_in};
  assign gold_we = {gold_g_buffer_1__u_buffer_u_macro_we_in, gold_g_buffer_0__u_buffer_u_macro_we_in};
  assign gold_addr[0] = gold_g_buffer_0__u_buffer_u_macro_addr_in;
  assign gold_addr[1] = gold_g_buffer_1__u_buffer_u_macro_addr_in;
  assign gate_ce = {gate_g_buffer_1__u_buffer_u_macro_ce_in, gate_g_buffer_0__u_buffer_u_macro_ce_in};
  assign gate_we = {gate_g_buffer_1__u_buffer_u_macro_we_in, gate_g_buffer_0__u_buffer_u_macro_we_in};
  assign gate_addr[0] = gate_g_buffer_0__u_buffer_u_macro_addr_in;
  assign gate_addr[1] = gate_g_buffer_1__u_buffer_u_macro_addr_in;

  // Other words
  always_comb begin
    gold_stored[0] = (bist_en && tested_q[gold_addr[0]]) ? {32{pattern_q[gold_addr[0]]}} : gold_other0;
    gold_stored[1] = (bist_en && tested_q[gold_addr[1]]) ? {32{pattern_q[gold_addr[1]]}} : gold_other1;
    gate_stored[0] = (bist_en && tested_q[gate_addr[0]]) ? {32{pattern_q[gate_addr[0]]}} : gate_other0;
    gate_stored[1] = (bist_en && tested_q[gate_addr[1]]) ? {32{pattern_q[gate_addr[1]]}} : gate_other1;
  end

  always_ff @(posedge clk) begin
    if (gold_ce[0]) begin
      if (gold_we[0] && (gold_addr[0] == watch)) begin
        gold_word0_q <= gold_g_buffer_0__u_buffer_u_macro_wd_in;
      end
      gold_read0_q <= (gold_addr[0] == watch) ? gold_word0_q : gold_stored[0];
      seen0_q <= gold_addr[0] == watch;
    end
    if (gold_ce[1]) begin
      if (gold_we[1] && (gold_addr[1] == watch)) begin
        gold_word1_q <= gold_g_buffer_1__u_buffer_u_macro_wd_in;
      end
      gold_read1_q <= (gold_addr[1] == watch) ? gold_word1_q : gold_stored[1];
      seen1_q <= gold_addr[1] == watch;
    end
    if (gate_ce[0]) begin
      if (gate_we[0] && (gate_addr[0] == watch)) begin
        gate_word0_q <= gate_g_buffer_0__u_buffer_u_macro_wd_in;
      end
      gate_read0_q <= (gate_addr[0] == watch) ? gate_word0_q : gate_stored[0];
    end
    if (gate_ce[1]) begin
      if (gate_we[1] && (gate_addr[1] == watch)) begin
        gate_word1_q <= gate_g_buffer_1__u_buffer_u_macro_wd_in;
      end
      gate_read1_q <= (gate_addr[1] == watch) ? gate_word1_q : gate_stored[1];
    end
  end

  assign gold_g_buffer_0__u_buffer_u_macro_rd_out = gold_read0_q;
  assign gold_g_buffer_1__u_buffer_u_macro_rd_out = gold_read1_q;
  assign gate_g_buffer_0__u_buffer_u_macro_rd_out = gate_read0_q;
  assign gate_g_buffer_1__u_buffer_u_macro_rd_out = gate_read1_q;

  // Buffer assignment
  // After a reset and at the hand-off of an empty tile both buffers are
  // free, so each copy may take either one as its next write buffer. The
  // flag records whether the two copies took different ones, and buffer b
  // of the RTL then stands for buffer b xor swap of the mutated copy.
  logic pick_q = 1'b0;
  logic swap_q = 1'b0;
  logic swap;

  always_ff @(posedge clk) begin
    pick_q <= !rst_n || (handoff && tile_empty);
    swap_q <= swap;
  end

  assign swap = pick_q ? (gold_write_buffer_q != gate_write_buffer_q) : swap_q;

  // Data tags
  // A tag is set while its register holds a background pixel or the
  // watched word, which are the same in both copies.
  logic fetch_clean;
  logic queue_pop;
  logic skid_pop;
  logic head_clean_q = 1'b1;
  logic tail_clean_q = 1'b1;
  logic main_clean_q = 1'b1;
  logic skid_clean_q = 1'b1;

  assign fetch_clean = gold_fetch_q && (gold_fetch_empty_q || (gold_fetch_buffer_q ? seen1_q : seen0_q));
  assign queue_pop = (gold_queue_count_q != 2'd0) && gold_u_skid_buffer_ready_q;
  assign skid_pop = gold_u_skid_buffer_main_valid && px_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_clean_q <= 1'b1;
      tail_clean_q <= 1'b1;
    end else if (queue_pop) begin
      head_clean_q <= (gold_queue_count_q == 2'd2) ? tail_clean_q : fetch_clean;
      if (gold_fetch_q) begin
        tail_clean_q <= fetch_clean;
      end
    end else if (gold_fetch_q) begin
      if (gold_queue_count_q == 2'd0) begin
        head_clean_q <= fetch_clean;
      end else begin
        tail_clean_q <= fetch_clean;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gold_u_skid_buffer_skid_valid) begin
      if (skid_pop) begin
        main_clean_q <= skid_clean_q;
      end
    end else if (queue_pop && (!gold_u_skid_buffer_main_valid || skid_pop)) begin
      main_clean_q <= head_clean_q;
    end
    if (!gold_u_skid_buffer_skid_valid && queue_pop && gold_u_skid_buffer_main_valid && !skid_pop) begin
      skid_clean_q <= head_clean_q;
    end
  end

  // Invariants
  logic        drain_full;
  logic        fetch_full;
  logic [63:0] gold_read;
  logic [63:0] gate_read;

  assign drain_full = gold_drain_on_q && !gold_drain_empty_q;
  assign fetch_full = gold_fetch_q && !gold_fetch_empty_q;
  assign gold_read = gold_fetch_buffer_q ? gold_read1_q : gold_read0_q;
  assign gate_read = gate_fetch_buffer_q ? gate_read1_q : gate_read0_q;

  always_comb begin
    assert (gate_write_buffer_q == (gold_write_buffer_q ^ swap));
    if (drain_full) begin
      assert (gate_drain_buffer_q == (gold_drain_buffer_q ^ swap));
      assert (gold_drain_buffer_q != gold_write_buffer_q);
    end
    if (fetch_full) begin
      assert (gate_fetch_buffer_q == (gold_fetch_buffer_q ^ swap));
    end
    if (fetch_full && fetch_clean) begin
      assert (gate_read == gold_read);
    end
    if (bist_watch_q) begin
      assert (gate_read0_q == gold_read0_q);
      assert (gate_read1_q == gold_read1_q);
    end
  end

  // Macro accesses
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      assert (gate_ce[b ^ swap] == gold_ce[b]);
      assert (gate_we[b ^ swap] == gold_we[b]);
      if (gold_ce[b]) begin
        assert (gate_addr[b ^ swap] == gold_addr[b]);
      end
    end
  end

  // Watched word in both buffers
  // Buffer b of the RTL holds what buffer b xor swap of the mutated copy
  // holds wherever anything will read it, in the write buffer once the
  // pixel is written and in a buffer that is drained.
  always_comb begin
    if (written_q) begin
      assert ((gate_write_buffer_q ? gate_word1_q : gate_word0_q) == (gold_write_buffer_q ? gold_word1_q : gold_word0_q));
    end
    if (drain_full) begin
      assert ((gate_drain_buffer_q ? gate_word1_q : gate_word0_q) == (gold_drain_buffer_q ? gold_word1_q : gold_word0_q));
    end
    if (tested_q[watch]) begin
      assert (gold_word0_q == {32{pattern_q[watch]}});
      assert (gold_word1_q == {32{pattern_q[watch]}});
      assert (gate_word0_q == {32{pattern_q[watch]}});
      assert (gate_word1_q == {32{pattern_q[watch]}});
    end
  end

  // Tagged pixel data
  always_comb begin
    assert (gate_queue_head_q[76:64] == gold_queue_head_q[76:64]);
    assert (gate_queue_tail_q[76:64] == gold_queue_tail_q[76:64]);
    assert (gate_u_skid_buffer_main_data[76:64] == gold_u_skid_buffer_main_data[76:64]);
    assert (gate_u_skid_buffer_skid_data[76:64] == gold_u_skid_buffer_skid_data[76:64]);
    if (head_clean_q) begin
      assert (gate_queue_head_q == gold_queue_head_q);
    end
    if (tail_clean_q) begin
      assert (gate_queue_tail_q == gold_queue_tail_q);
    end
    if (main_clean_q) begin
      assert (gate_u_skid_buffer_main_data == gold_u_skid_buffer_main_data);
      assert (gate_px_tdata == gold_px_tdata);
    end
    if (skid_clean_q) begin
      assert (gate_u_skid_buffer_skid_data == gold_u_skid_buffer_skid_data);
    end
  end
