// AXI4-Lite slave and configuration registers, ctl_clk domain.
// The slave holds one write address, one write beat and one read at a time,
// and performs the write in the cycle after both have arrived, at an edge at
// which the port enable is high. A write still held when ctl_rst_n falls is
// thus lost rather than performed in the edges before the retimed reset
// clears it, since a clear that it would make crosses into the clk domain,
// which this reset leaves alone. STATUS flags
// live in the clk domain: a write of 1 flips a clear toggle that the clk side
// compares with its own copy, because a pulse of ctl_clk would be seen twice.
module axil_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  // Low from the first edge that samples ctl_rst_n low (port_enable)
  input  logic        port_enable,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  // Address bits [1:0], data bits [31:24] and strobe 3 reach no register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axil_wvalid,
  output logic        axil_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic [15:0] cfg_fx,
  output logic [15:0] cfg_fy,
  output logic [15:0] cfg_cx,
  output logic [15:0] cfg_cy,
  output logic [15:0] cfg_znear,
  output logic [23:0] cfg_bg,
  output logic [9:0]  cfg_tmin,
  output logic        cfg_hold,

  input  logic        status_table_ovf,
  input  logic        status_list_ovf,
  input  logic        status_busy,
  input  logic        status_core_reset,
  input  logic        status_row_range,
  input  logic [31:0] count,
  output logic [2:0]  clear_toggle
);

  localparam logic [5:0] ADDR_ID     = 6'h00;
  localparam logic [5:0] ADDR_LANES  = 6'h01;
  localparam logic [5:0] ADDR_FX     = 6'h02;
  localparam logic [5:0] ADDR_FY     = 6'h03;
  localparam logic [5:0] ADDR_CX     = 6'h04;
  localparam logic [5:0] ADDR_CY     = 6'h05;
  localparam logic [5:0] ADDR_ZNEAR  = 6'h06;
  localparam logic [5:0] ADDR_BG     = 6'h07;
  localparam logic [5:0] ADDR_TMIN   = 6'h08;
  localparam logic [5:0] ADDR_STATUS = 6'h09;
  localparam logic [5:0] ADDR_COUNT  = 6'h0A;

  localparam logic [31:0] BLOCK_ID = 32'h4D52_0002;
  localparam logic [2:0]  LANE_COUNT = 3'(LANES);

  logic        enable_q;
  logic        aw_held_q;
  logic [5:0]  aw_addr_q;
  logic        w_held_q;
  logic [23:0] w_data_q;
  logic [2:0]  w_strb_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_fire;
  logic [31:0] read_word;
  logic [23:0] write_old;
  logic [23:0] strobe_mask;
  logic [23:0] write_new;

  // The readies open one cycle after the reset ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= 1'b1;
    end
  end

  assign cfg_hold = !rst_n;

  // Handshakes
  assign axil_awready = enable_q && !aw_held_q && !bvalid_q;
  assign axil_wready = enable_q && !w_held_q && !bvalid_q;
  assign axil_arready = enable_q && !rvalid_q;
  assign axil_bvalid = bvalid_q;
  assign axil_bresp = 2'b00;
  assign axil_rvalid = rvalid_q;
  assign axil_rdata = rdata_q;
  assign axil_rresp = 2'b00;

  assign aw_take = axil_awvalid && axil_awready;
  assign w_take = axil_wvalid && axil_wready;
  assign ar_take = axil_arvalid && axil_arready;
  assign write_fire = aw_held_q && w_held_q && port_enable;

  // Write address and data, in either order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held_q <= 1'b0;
      aw_addr_q <= '0;
    end else if (aw_take) begin
      aw_held_q <= 1'b1;
      aw_addr_q <= axil_awaddr[7:2];
    end else if (write_fire) begin
      aw_held_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_held_q <= 1'b0;
      w_data_q <= '0;
      w_strb_q <= '0;
    end else if (w_take) begin
      w_held_q <= 1'b1;
      w_data_q <= axil_wdata[23:0];
      w_strb_q <= axil_wstrb[2:0];
    end else if (write_fire) begin
      w_held_q <= 1'b0;
    end
  end

  // Write response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
    end else if (write_fire) begin
      bvalid_q <= 1'b1;
    end else if (axil_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  // Byte enables merge the beat into the register's current value
  always_comb begin
    case (aw_addr_q)
      ADDR_FX: write_old = {8'd0, cfg_fx};
      ADDR_FY: write_old = {8'd0, cfg_fy};
      ADDR_CX: write_old = {8'd0, cfg_cx};
      ADDR_CY: write_old = {8'd0, cfg_cy};
      ADDR_ZNEAR: write_old = {8'd0, cfg_znear};
      ADDR_BG: write_old = cfg_bg;
      ADDR_TMIN: write_old = {14'd0, cfg_tmin};
      default: write_old = 24'd0;
    endcase
  end

  assign strobe_mask = {{8{w_strb_q[2]}}, {8{w_strb_q[1]}}, {8{w_strb_q[0]}}};
  assign write_new = (write_old & ~strobe_mask) | (w_data_q & strobe_mask);

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_fx <= 16'h2000;
      cfg_fy <= 16'h2000;
      cfg_cx <= 16'h1400;
      cfg_cy <= 16'h0F00;
      cfg_znear <= 16'h0020;
      cfg_bg <= 24'h000000;
      cfg_tmin <= 10'h004;
    end else if (write_fire) begin
      case (aw_addr_q)
        ADDR_FX: cfg_fx <= write_new[15:0];
        ADDR_FY: cfg_fy <= write_new[15:0];
        ADDR_CX: cfg_cx <= write_new[15:0];
        ADDR_CY: cfg_cy <= write_new[15:0];
        ADDR_ZNEAR: cfg_znear <= write_new[15:0];
        ADDR_BG: cfg_bg <= write_new[23:0];
        ADDR_TMIN: cfg_tmin <= write_new[9:0];
        default: begin
        end
      endcase
    end
  end

  // STATUS write 1 to clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_toggle <= 3'b000;
    end else if (write_fire && (aw_addr_q == ADDR_STATUS) && w_strb_q[0]) begin
      clear_toggle <= clear_toggle ^ {w_data_q[4], w_data_q[1:0]};
    end
  end

  // Read
  always_comb begin
    case (axil_araddr[7:2])
      ADDR_ID: read_word = BLOCK_ID;
      ADDR_LANES: read_word = {29'd0, LANE_COUNT};
      ADDR_FX: read_word = {16'd0, cfg_fx};
      ADDR_FY: read_word = {16'd0, cfg_fy};
      ADDR_CX: read_word = {16'd0, cfg_cx};
      ADDR_CY: read_word = {16'd0, cfg_cy};
      ADDR_ZNEAR: read_word = {16'd0, cfg_znear};
      ADDR_BG: read_word = {8'd0, cfg_bg};
      ADDR_TMIN: read_word = {22'd0, cfg_tmin};
      ADDR_STATUS: read_word = {27'd0, status_row_range, status_core_reset, status_busy, status_list_ovf, status_table_ovf};
      ADDR_COUNT: read_word = count;
      default: read_word = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
      rdata_q <= '0;
    end else if (ar_take) begin
      rvalid_q <= 1'b1;
      rdata_q <= read_word;
    end else if (axil_rready) begin
      rvalid_q <= 1'b0;
    end
  end

endmodule
