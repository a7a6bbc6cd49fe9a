// Unit bench: AXI4-Lite slave and register map
`timescale 1ns/1ps
module axil_regs_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  // Low only around the reset that cuts a held write
  logic        port_enable = 1'b1;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [7:0]  axil_awaddr = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [7:0]  axil_araddr = '0;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic [15:0] cfg_fx;
  logic [15:0] cfg_fy;
  logic [15:0] cfg_cx;
  logic [15:0] cfg_cy;
  logic [15:0] cfg_znear;
  logic [23:0] cfg_bg;
  logic [9:0]  cfg_tmin;
  logic        cfg_hold;
  logic        status_table_ovf = 1'b0;
  logic        status_list_ovf = 1'b0;
  logic        status_busy = 1'b0;
  logic        status_core_reset = 1'b0;
  logic        status_row_range = 1'b0;
  logic [31:0] count = '0;
  logic [2:0]  clear_toggle;

  int seed = 1;
  int stall_percent = 30;
  logic [31:0] model [11];
  logic [2:0]  toggles;

  localparam logic [31:0] RESET_VALUES [11] = '{
    32'h4D52_0002, 32'd4, 32'h2000, 32'h2000, 32'h1400, 32'h0F00, 32'h0020, 32'h0, 32'h004, 32'h0, 32'h0
  };
  localparam logic [31:0] WRITE_MASK [11] = '{
    32'h0, 32'h0, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFF_FFFF, 32'h3FF, 32'h0, 32'h0
  };

  always #1 clk = ~clk;

  axil_regs #(.LANES(4)) u_dut (.*);

  // Bench processes drive and sample on falling edges. A ready seen now
  // holds until the next rising edge, which takes the valid set now.
  task automatic idle_cycles(input int limit);
    repeat ($urandom_range(0, limit)) @(negedge clk);
  endtask

  task automatic send_address(input logic [7:0] address);
    bit take;
    axil_awvalid <= 1'b1;
    axil_awaddr <= address;
    do begin
      take = axil_awready;
      @(negedge clk);
    end while (!take);
    axil_awvalid <= 1'b0;
    axil_awaddr <= 8'($urandom);
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobes);
    bit take;
    axil_wvalid <= 1'b1;
    axil_wdata <= data;
    axil_wstrb <= strobes;
    do begin
      take = axil_wready;
      @(negedge clk);
    end while (!take);
    axil_wvalid <= 1'b0;
    axil_wdata <= $urandom;
  endtask

  task automatic take_response;
    bit take;
    bit ready_next;
    do begin
      ready_next = ($urandom_range(0, 99) >= stall_percent);
      axil_bready <= ready_next;
      take = axil_bvalid && ready_next;
      @(negedge clk);
    end while (!take);
    if (axil_bresp != 2'b00) $fatal(1, "BRESP %0d", axil_bresp);
    axil_bready <= 1'b0;
  endtask

  // order: 0 together, 1 address first, 2 data first
  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes, input int order);
    int word;
    logic [31:0] mask;
    if (order == 0) begin
      fork
        send_address(address);
        send_data(data, strobes);
      join
    end else if (order == 1) begin
      fork
        send_address(address);
        begin
          idle_cycles(4);
          send_data(data, strobes);
        end
      join
    end else begin
      fork
        begin
          idle_cycles(4);
          send_address(address);
        end
        send_data(data, strobes);
      join
    end
    take_response();

    word = int'(address[7:2]);
    if (word < 11) begin
      mask = {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}} & WRITE_MASK[word];
      model[word] = (model[word] & ~mask) | (data & mask);
      if (word == 9 && strobes[0]) begin
        toggles ^= {data[4], data[1:0]};
      end
    end
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    bit take;
    bit ready_next;
    axil_arvalid <= 1'b1;
    axil_araddr <= address;
    do begin
      take = axil_arready;
      @(negedge clk);
    end while (!take);
    axil_arvalid <= 1'b0;
    do begin
      ready_next = ($urandom_range(0, 99) >= stall_percent);
      axil_rready <= ready_next;
      take = axil_rvalid && ready_next;
      data = axil_rdata;
      @(negedge clk);
    end while (!take);
    if (axil_rresp != 2'b00) $fatal(1, "RRESP %0d", axil_rresp);
    axil_rready <= 1'b0;
  endtask

  function automatic logic [31:0] expected(input logic [7:0] address);
    int word;
    word = int'(address[7:2]);
    if (word == 9) begin
      return {27'd0, status_row_range, status_core_reset, status_busy, status_list_ovf, status_table_ovf};
    end else if (word == 10) begin
      return count;
    end else if (word < 11) begin
      return model[word];
    end
    return 32'd0;
  endfunction

  task automatic check_read(input logic [7:0] address);
    logic [31:0] data;
    read(address, data);
    if (data != expected(address)) $fatal(1, "read 0x%02h gave %08h, expected %08h", address, data, expected(address));
  endtask

  task automatic check_outputs;
    if (cfg_fx != model[2][15:0] || cfg_fy != model[3][15:0] || cfg_cx != model[4][15:0] || cfg_cy != model[5][15:0]) $fatal(1, "intrinsics outputs differ");
    if (cfg_znear != model[6][15:0] || cfg_bg != model[7][23:0] || cfg_tmin != model[8][9:0]) $fatal(1, "ZNEAR, BG or TMIN outputs differ");
    if (clear_toggle != toggles) $fatal(1, "clear toggles %b, expected %b", clear_toggle, toggles);
  endtask

  task automatic reset_for(input int cycles);
    @(negedge clk);
    rst_n <= 1'b0;
    @(negedge clk);
    repeat (cycles) begin
      @(negedge clk);
      if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid) $fatal(1, "handshake output high in reset");
      if (!cfg_hold) $fatal(1, "cfg_hold low in reset");
    end
    axil_awvalid <= 1'b0;
    axil_wvalid <= 1'b0;
    axil_arvalid <= 1'b0;
    for (int i = 0; i < 11; i++) model[i] = RESET_VALUES[i];
    toggles = 3'b000;
    check_outputs();
    rst_n <= 1'b1;
  endtask

  // A write whose address and data are both held when the port enable
  // falls, as at the top when ctl_rst_n falls after the edge that takes
  // them. The retimed reset reaches the slave at the third edge, and until
  // then the write must not be performed.
  task automatic write_cut_by_reset(input logic [7:0] address, input logic [31:0] data,
                                    input logic [3:0] strobes);
    fork
      send_address(address);
      send_data(data, strobes);
    join
    port_enable <= 1'b0;
    repeat (2) begin
      @(negedge clk);
      if (clear_toggle != toggles || cfg_bg != model[7][23:0] || axil_bvalid) begin
        $fatal(1, "write to 0x%02h performed with port_enable low (toggles %b, BG %06h, BVALID %b)",
               address, clear_toggle, cfg_bg, axil_bvalid);
      end
    end
    rst_n <= 1'b0;
    repeat (4) @(negedge clk);
    for (int i = 0; i < 11; i++) model[i] = RESET_VALUES[i];
    toggles = 3'b000;
    check_outputs();
    port_enable <= 1'b1;
    @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    if (axil_bvalid) $fatal(1, "response of a write cut by reset");
  endtask

  logic [31:0] data;
  logic [7:0]  address;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reset_for(4);
    @(negedge clk);
    if (cfg_hold) $fatal(1, "cfg_hold high after reset");

    // Reset values, the whole map and some unmapped words
    for (int a = 0; a < 256; a += 4) begin
      check_read(8'(a) | 8'($urandom_range(0, 3)));
    end
    check_outputs();

    // Every RW register, full strobes, every order
    for (int w = 0; w < 11; w++) begin
      for (int order = 0; order < 3; order++) begin
        write(8'(4 * w), $urandom, 4'hF, order);
        check_read(8'(4 * w));
        check_outputs();
      end
    end

    // Byte enables, random traffic over the map and beyond it
    for (int i = 0; i < 600; i++) begin
      address = 8'($urandom_range(0, 15) * 4) | 8'($urandom_range(0, 3));
      status_table_ovf = 1'($urandom);
      status_list_ovf = 1'($urandom);
      status_busy = 1'($urandom);
      status_core_reset = 1'($urandom);
      status_row_range = 1'($urandom);
      count = $urandom;
      if ($urandom_range(0, 1) == 0) begin
        write(address, $urandom, 4'($urandom), $urandom_range(0, 2));
      end else begin
        check_read(address);
      end
      check_outputs();
    end

    // W1C: strobe 0 needed, zeros and bits 2 and 3 do nothing
    write(8'h24, 32'h0000_000C, 4'hF, 0);
    write(8'h24, 32'h0000_0013, 4'hE, 1);
    write(8'h24, 32'h0000_0001, 4'h1, 2);
    write(8'h24, 32'h0000_0002, 4'h1, 0);
    write(8'h24, 32'h0000_0010, 4'h1, 1);
    write(8'h24, 32'h0000_0013, 4'hF, 0);
    check_outputs();

    // A read that meets a write to the same register returns the old value
    model[7] = 32'h0012_3456;
    write(8'h1C, 32'h0012_3456, 4'hF, 0);
    fork
      write(8'h1C, 32'h00AB_CDEF, 4'hF, 0);
      begin
        @(negedge clk);
        read(8'h1C, data);
      end
    join
    if (data != 32'h0012_3456) $fatal(1, "read in the write's cycle gave %08h", data);
    check_read(8'h1C);

    // Reset in the middle of a write, then an access in the first cycle
    // after the reset ends
    write(8'h08, 32'h1111, 4'hF, 0);
    fork
      begin
        axil_awvalid <= 1'b1;
        axil_awaddr <= 8'h0C;
      end
      reset_for(6);
    join
    @(negedge clk);
    axil_arvalid <= 1'b1;
    axil_araddr <= 8'h08;
    do @(negedge clk); while (!axil_rvalid);
    axil_arvalid <= 1'b0;
    if (axil_rdata != 32'h2000) $fatal(1, "FX %08h after reset", axil_rdata);
    axil_rready <= 1'b1;
    @(negedge clk);
    axil_rready <= 1'b0;
    if (axil_bvalid) $fatal(1, "response of a write lost in reset");
    check_read(8'h0C);
    write(8'h0C, 32'h0000_7777, 4'h3, 1);
    check_read(8'h0C);
    check_outputs();

    // Held writes cut by the port enable, each after a write that the
    // reset must undo
    write(8'h24, 32'h0000_0013, 4'h1, 0);
    write(8'h1C, 32'h0012_3456, 4'hF, 0);
    write_cut_by_reset(8'h24, 32'h0000_0013, 4'h1);
    write(8'h24, 32'h0000_0013, 4'h1, 0);
    write(8'h1C, 32'h0012_3456, 4'hF, 0);
    write_cut_by_reset(8'h1C, 32'h00AB_CDEF, 4'hF);
    check_read(8'h1C);
    check_outputs();

    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "watchdog");
  end

endmodule
