// Manuka-RAST top with its four tile_renderer partitions
module manuka_rast (
  input  logic         clk,
  input  logic         ctl_clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,

  input  logic         gs_tvalid,
  output logic         gs_tready,
  input  logic [255:0] gs_tdata,
  input  logic         gs_tlast,
  input  logic [6:0]   gs_tuser,

  output logic         px_tvalid,
  input  logic         px_tready,
  output logic [63:0]  px_tdata,
  output logic         px_tlast,
  output logic [11:0]  px_tuser,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [7:0]   axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [7:0]   axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  input  logic         ftw_valid,
  output logic         ftw_ready,
  input  logic [511:0] ftw_data,
  output logic         fte_valid,
  input  logic         fte_ready,
  output logic [511:0] fte_data,

  input  logic         test_mode,
  input  logic         scan_en,
  // The top's own chains, scan_in[19:0], are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [83:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [83:0]  scan_out,
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // Lane count of tile_renderer as instantiated, reported in the LANES register
  localparam int LANES = 2;

  logic              core_clock;
  logic              ctl_clock;
  logic              proj_clock;
  logic              dispatch_clock;
  logic              core_reset_n;
  logic              ctl_reset_n;
  logic [3:0]        tile_reset_n;

  logic [15:0]       cfg_fx;
  logic [15:0]       cfg_fy;
  logic [15:0]       cfg_cx;
  logic [15:0]       cfg_cy;
  logic [15:0]       cfg_znear;
  logic [23:0]       cfg_bg;
  logic [9:0]        cfg_tmin;
  logic              cfg_hold;
  logic              axil_enable;
  logic              gs_enable;
  logic              gs_cfg_enable;
  logic              px_enable;
  logic              ftw_enable;
  logic              fte_enable;
  logic              regs_awready;
  logic              regs_wready;
  logic              regs_arready;
  logic              regs_bvalid;
  logic              regs_rvalid;
  logic              dispatch_px_tvalid;
  logic              feed_ftw_ready;
  logic              feed_fte_valid;
  logic [2:0]        clear_toggle;
  logic              status_row_range;
  logic              status_table_ovf;
  logic              status_list_ovf;
  logic              status_busy;
  logic [31:0]       count;

  logic              bank_free;
  logic              band_start;
  logic [4:0]        band_row;
  logic              band_keyframe;
  logic              out_valid;
  logic [127:0]      out_record;
  logic              band_end;
  logic              proj_busy;
  logic              dispatch_request;

  logic              table_wr_en;
  logic              table_wr_bank;
  logic [8:0]        table_wr_index;
  logic              table_rd_en;
  logic              table_rd_bank;
  logic [8:0]        table_rd_index;
  logic [127:0]      table_rd_data;

  logic              bist_en;
  logic              bist_ce;
  logic              bist_we;
  logic [7:0]        bist_addr;
  logic [1:0]        bist_data;
  logic              bist_cmp;
  logic [1:0]        bist_expect;
  logic [3:0]        bist_fail;
  logic              table_mbist_done;
  logic              table_mbist_fail;

  logic [3:0]        tile_wake;
  logic [3:0]        tile_rec_valid;
  logic [3:0]        tile_rec_header;
  logic [3:0]        tile_rec_last;
  logic [3:0][127:0] tile_rec_data;
  logic [3:0]        tile_ready;
  logic [3:0]        tile_ovf;
  logic [3:0]        tile_px_tvalid;
  logic [3:0]        tile_px_tready;
  logic [3:0][63:0]  tile_px_tdata;
  logic [3:0]        tile_px_tlast;
  logic [3:0][11:0]  tile_px_tuser;
  logic [3:0]        tile_mbist_done;
  logic [3:0]        tile_mbist_fail;

  clk_rst u_clk_rst (
    .clk              (clk),
    .ctl_clk          (ctl_clk),
    .scan_clk         (scan_clk),
    .rst_n            (rst_n),
    .ctl_rst_n        (ctl_rst_n),
    .test_mode        (test_mode),
    .mbist_en         (mbist_en),
    .gs_tvalid        (gs_tvalid),
    .proj_busy        (proj_busy),
    .dispatch_request (dispatch_request),
    .core_clock       (core_clock),
    .ctl_clock        (ctl_clock),
    .proj_clock       (proj_clock),
    .dispatch_clock   (dispatch_clock),
    .core_reset_n     (core_reset_n),
    .ctl_reset_n      (ctl_reset_n),
    .tile_reset_n     (tile_reset_n)
  );

  // Handshake enables, one for each port group. A reset empties the logic
  // behind a port only at its third edge, so from its first edge until then
  // these hold the port's readies and valids low, and its incoming valids
  // and readies with them, so that the block and its neighbour agree that
  // nothing was taken. The AXI4-Lite enable also stops a write held in the
  // slave. The feed-through's incoming valid and ready are not gated: a
  // beat that it takes in or gives up inside itself in those edges is
  // cleared at the third edge, and its gated outputs keep such a beat from
  // either port, so the neighbours see no transfer.
  port_enable u_axil_enable (
    .clk       (ctl_clock),
    .rst_in_n  (ctl_rst_n),
    .test_mode (test_mode),
    .enable    (axil_enable)
  );

  port_enable u_gs_enable (
    .clk       (core_clock),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .enable    (gs_enable)
  );

  port_enable u_gs_cfg_enable (
    .clk       (ctl_clock),
    .rst_in_n  (ctl_rst_n),
    .test_mode (test_mode),
    .enable    (gs_cfg_enable)
  );

  port_enable u_px_enable (
    .clk       (core_clock),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .enable    (px_enable)
  );

  port_enable u_ftw_enable (
    .clk       (core_clock),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .enable    (ftw_enable)
  );

  port_enable u_fte_enable (
    .clk       (core_clock),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .enable    (fte_enable)
  );

  assign axil_awready = regs_awready && axil_enable;
  assign axil_wready = regs_wready && axil_enable;
  assign axil_arready = regs_arready && axil_enable;
  assign axil_bvalid = regs_bvalid && axil_enable;
  assign axil_rvalid = regs_rvalid && axil_enable;
  assign px_tvalid = dispatch_px_tvalid && px_enable;
  assign ftw_ready = feed_ftw_ready && ftw_enable;
  assign fte_valid = feed_fte_valid && fte_enable;

  axil_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (ctl_clock),
    .rst_n             (ctl_reset_n),
    .port_enable       (axil_enable),
    .axil_awvalid      (axil_awvalid && axil_enable),
    .axil_awready      (regs_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid && axil_enable),
    .axil_wready       (regs_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (regs_bvalid),
    .axil_bready       (axil_bready && axil_enable),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid && axil_enable),
    .axil_arready      (regs_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (regs_rvalid),
    .axil_rready       (axil_rready && axil_enable),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .cfg_fx            (cfg_fx),
    .cfg_fy            (cfg_fy),
    .cfg_cx            (cfg_cx),
    .cfg_cy            (cfg_cy),
    .cfg_znear         (cfg_znear),
    .cfg_bg            (cfg_bg),
    .cfg_tmin          (cfg_tmin),
    .cfg_hold          (cfg_hold),
    .status_table_ovf  (status_table_ovf),
    .status_list_ovf   (status_list_ovf),
    .status_busy       (status_busy),
    .status_core_reset (!core_reset_n),
    .status_row_range  (status_row_range),
    .count             (count),
    .clear_toggle      (clear_toggle)
  );

  proj u_proj (
    .clk           (proj_clock),
    .rst_n         (core_reset_n),
    .gs_tvalid     (gs_tvalid),
    .gs_tready     (gs_tready),
    .gs_tdata      (gs_tdata),
    .gs_tlast      (gs_tlast),
    .gs_tuser      (gs_tuser),
    .cfg_fx        (cfg_fx),
    .cfg_fy        (cfg_fy),
    .cfg_cx        (cfg_cx),
    .cfg_cy        (cfg_cy),
    .cfg_znear     (cfg_znear),
    .cfg_hold      (cfg_hold),
    .port_enable   (gs_enable),
    .cfg_enable    (gs_cfg_enable),
    .bank_free     (bank_free),
    .band_start    (band_start),
    .band_row      (band_row),
    .band_keyframe (band_keyframe),
    .out_valid     (out_valid),
    .out_record    (out_record),
    .band_end      (band_end),
    .busy          (proj_busy)
  );

  splat_table u_table (
    .clk         (dispatch_clock),
    .rst_n       (core_reset_n),
    .wr_en       (table_wr_en),
    .wr_bank     (table_wr_bank),
    .wr_index    (table_wr_index),
    .wr_data     (out_record),
    .rd_en       (table_rd_en),
    .rd_bank     (table_rd_bank),
    .rd_index    (table_rd_index),
    .rd_data     (table_rd_data),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail)
  );

  mbist #(
    .SRAMS (4)
  ) u_mbist (
    .clk         (dispatch_clock),
    .rst_n       (core_reset_n),
    .mbist_en    (mbist_en),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail),
    .mbist_done  (table_mbist_done),
    .mbist_fail  (table_mbist_fail)
  );

  dispatch u_dispatch (
    .clk              (dispatch_clock),
    .rst_n            (core_reset_n),
    .band_start       (band_start),
    .band_row         (band_row),
    .band_keyframe    (band_keyframe),
    .out_valid        (out_valid),
    .band_end         (band_end),
    .bank_free        (bank_free),
    .cfg_bg           (cfg_bg),
    .cfg_tmin         (cfg_tmin),
    .cfg_hold         (cfg_hold),
    .table_wr_en      (table_wr_en),
    .table_wr_bank    (table_wr_bank),
    .table_wr_index   (table_wr_index),
    .table_rd_en      (table_rd_en),
    .table_rd_bank    (table_rd_bank),
    .table_rd_index   (table_rd_index),
    .table_rd_data    (table_rd_data),
    .tile_wake        (tile_wake),
    .tile_rec_valid   (tile_rec_valid),
    .tile_rec_header  (tile_rec_header),
    .tile_rec_last    (tile_rec_last),
    .tile_rec_data    (tile_rec_data),
    .tile_ready       (tile_ready),
    .tile_ovf         (tile_ovf),
    .tile_px_tvalid   (tile_px_tvalid),
    .tile_px_tready   (tile_px_tready),
    .tile_px_tdata    (tile_px_tdata),
    .tile_px_tlast    (tile_px_tlast),
    .tile_px_tuser    (tile_px_tuser),
    .px_tvalid        (dispatch_px_tvalid),
    .px_tready        (px_tready && px_enable),
    .px_tdata         (px_tdata),
    .px_tlast         (px_tlast),
    .px_tuser         (px_tuser),
    .clear_toggle     (clear_toggle),
    .status_table_ovf (status_table_ovf),
    .status_list_ovf  (status_list_ovf),
    .status_row_range (status_row_range),
    .status_busy      (status_busy),
    .count            (count),
    .clock_request    (dispatch_request)
  );

  feedthrough u_feed (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .ftw_valid (ftw_valid),
    .ftw_ready (feed_ftw_ready),
    .ftw_data  (ftw_data),
    .fte_valid (feed_fte_valid),
    .fte_ready (fte_ready),
    .fte_data  (fte_data)
  );

  // Partitions
  tile_renderer u_tile0 (
    .clk        (core_clock),
    .rst_n      (tile_reset_n[0]),
    .part_id    (2'd0),
    .wake       (tile_wake[0]),
    .rec_valid  (tile_rec_valid[0]),
    .rec_header (tile_rec_header[0]),
    .rec_last   (tile_rec_last[0]),
    .rec_data   (tile_rec_data[0]),
    .ready      (tile_ready[0]),
    .ovf        (tile_ovf[0]),
    .px_tvalid  (tile_px_tvalid[0]),
    .px_tready  (tile_px_tready[0]),
    .px_tdata   (tile_px_tdata[0]),
    .px_tlast   (tile_px_tlast[0]),
    .px_tuser   (tile_px_tuser[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[35:20]),
    .scan_out   (scan_out[35:20]),
    .mbist_en   (mbist_en),
    .mbist_done (tile_mbist_done[0]),
    .mbist_fail (tile_mbist_fail[0])
  );

  tile_renderer u_tile1 (
    .clk        (core_clock),
    .rst_n      (tile_reset_n[1]),
    .part_id    (2'd1),
    .wake       (tile_wake[1]),
    .rec_valid  (tile_rec_valid[1]),
    .rec_header (tile_rec_header[1]),
    .rec_last   (tile_rec_last[1]),
    .rec_data   (tile_rec_data[1]),
    .ready      (tile_ready[1]),
    .ovf        (tile_ovf[1]),
    .px_tvalid  (tile_px_tvalid[1]),
    .px_tready  (tile_px_tready[1]),
    .px_tdata   (tile_px_tdata[1]),
    .px_tlast   (tile_px_tlast[1]),
    .px_tuser   (tile_px_tuser[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[51:36]),
    .scan_out   (scan_out[51:36]),
    .mbist_en   (mbist_en),
    .mbist_done (tile_mbist_done[1]),
    .mbist_fail (tile_mbist_fail[1])
  );

  tile_renderer u_tile2 (
    .clk        (core_clock),
    .rst_n      (tile_reset_n[2]),
    .part_id    (2'd2),
    .wake       (tile_wake[2]),
    .rec_valid  (tile_rec_valid[2]),
    .rec_header (tile_rec_header[2]),
    .rec_last   (tile_rec_last[2]),
    .rec_data   (tile_rec_data[2]),
    .ready      (tile_ready[2]),
    .ovf        (tile_ovf[2]),
    .px_tvalid  (tile_px_tvalid[2]),
    .px_tready  (tile_px_tready[2]),
    .px_tdata   (tile_px_tdata[2]),
    .px_tlast   (tile_px_tlast[2]),
    .px_tuser   (tile_px_tuser[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[67:52]),
    .scan_out   (scan_out[67:52]),
    .mbist_en   (mbist_en),
    .mbist_done (tile_mbist_done[2]),
    .mbist_fail (tile_mbist_fail[2])
  );

  tile_renderer u_tile3 (
    .clk        (core_clock),
    .rst_n      (tile_reset_n[3]),
    .part_id    (2'd3),
    .wake       (tile_wake[3]),
    .rec_valid  (tile_rec_valid[3]),
    .rec_header (tile_rec_header[3]),
    .rec_last   (tile_rec_last[3]),
    .rec_data   (tile_rec_data[3]),
    .ready      (tile_ready[3]),
    .ovf        (tile_ovf[3]),
    .px_tvalid  (tile_px_tvalid[3]),
    .px_tready  (tile_px_tready[3]),
    .px_tdata   (tile_px_tdata[3]),
    .px_tlast   (tile_px_tlast[3]),
    .px_tuser   (tile_px_tuser[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[83:68]),
    .scan_out   (scan_out[83:68]),
    .mbist_en   (mbist_en),
    .mbist_done (tile_mbist_done[3]),
    .mbist_fail (tile_mbist_fail[3])
  );

  // Test outputs
  assign scan_out[19:0] = 20'd0;

  // The partitions' BIST flags cross the die, so the combined flags are
  // registered before they leave
  logic bist_all_done;

  assign bist_all_done = table_mbist_done && (tile_mbist_done == 4'b1111);

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= bist_all_done;
      mbist_fail <= bist_all_done && (table_mbist_fail || (tile_mbist_fail != 4'd0));
    end
  end

endmodule
