// Handshake enable of one port group, low from the first edge of a reset
module port_enable (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic enable
);

  logic [1:0] sync_q;

  // The enable falls with the pin and rises two edges after it, ahead of
  // the retimed reset, so the port registers are still cleared by then.
  // It gates only handshakes and the AXI4-Lite slave's write, which their
  // own registers hold off until the retimed reset ends.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  assign enable = test_mode ? rst_in_n : sync_q[1];

endmodule
