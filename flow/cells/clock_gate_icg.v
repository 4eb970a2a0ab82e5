// ======================================================================
// clock_gate_icg.v
// Maps the clock_gate wrapper onto the ASAP7 ICG cell
// ======================================================================

module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  ICGx2_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
