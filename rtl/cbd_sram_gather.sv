// Gather buffer macro, 256 rows of 128 bits

module cbd_sram_gather #(
  parameter bit CLOCK_GATE = 0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Macro clock gate
  // The gate opens on the edges where the macro samples ce, so the macro
  // pays its clock pin energy only when enabled. Read data then holds
  // after an idle cycle, which no logic relies on.
  logic macro_clk;

  if (CLOCK_GATE) begin : g_clock_gate
    cbd_macro_clock_gate u_gate (
      .clk        (clk),
      .enable     (ce),
      .test_enable(scan_en),
      .gated_clk  (macro_clk)
    );
  end else begin : g_free_clock
    assign macro_clk = clk;
  end

  fakeram_256x128 u_macro (
    .clk    (macro_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
