// The kit ships simulation models of its RVT cells only, and the gate is
// the same function in every threshold flavour.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK(GCLK),
    .ENA (ENA),
    .SE  (SE),
    .CLK (CLK)
  );

endmodule
