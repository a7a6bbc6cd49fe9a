// Integrated clock gate as a level, for gated_dff.v
module ICGx2_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  assign GCLK = ENA | SE;
endmodule
