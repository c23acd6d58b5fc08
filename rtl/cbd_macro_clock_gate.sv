// Clock gate for one macro clock pin
// The x4 cell keeps the edge at the 25 fF pin inside the macro view's slew
// limit, where the x1 of the register gates is far too slow.

module cbd_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx4_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
