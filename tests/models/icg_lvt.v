// The kit models the clock gate under its RVT name only. LVT and RVT cells have
// the same function, so the LVT name used in the RTL maps onto the RVT model.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx1_ASAP7_75t_R icg (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule
