// Outlier side path of the final revision
//
// The outlier slots of each issued pair follow the pair along the strip in a
// shift register, one stage for each of the address, read, capture, scale,
// add and normalize stages, so that they reach the lanes' round stage in the
// same cycle as the pair's rounded results. The stages need no valid bit or
// enable, because the issue register holds its slots between issues.

module cbd_outlier_path #(
  parameter int SLOT_WIDTH = 21,
  parameter int STAGES = 6
) (
  input  logic                    clk,
  input  logic [4*SLOT_WIDTH-1:0] issue_outliers,
  output logic [4*SLOT_WIDTH-1:0] round_outliers
);

  logic [4*SLOT_WIDTH-1:0] stage_q [STAGES];

  always_ff @(posedge clk) begin
    stage_q[0] <= issue_outliers;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_q[stage] <= stage_q[stage - 1];
    end
  end

  assign round_outliers = stage_q[STAGES - 1];

endmodule
