// Behavioural clock gate for simulation outside sign-off

module ICGx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable <= ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule
