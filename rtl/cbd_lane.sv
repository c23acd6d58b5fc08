// Decode lane that turns one pair of codebook vectors and a block scale into eight BF16 weights.
// Eight datapaths share the four pipeline stages (scale, add, normalize, round), so a vector
// sampled at one edge leaves the round stage registers three edges later. The lane never
// stalls. Each stage's data registers run on a clock gated by the valid bit entering that stage.
// In the final revision the outlier slots that reach the round stage replace matching weights.
module cbd_lane #(
  parameter bit OUTLIERS = 1'b0,
  parameter bit SPEED_1G2 = 1'b0,
  parameter int LANE = 0,
  parameter int INDEX_WIDTH = 4,
  parameter int SLOT_WIDTH = 21
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [16*(SPEED_1G2 ? 8 : 1)-1:0] in_scale,
  input  logic [127:0] in_a,
  input  logic [127:0] in_b,
  input  logic [4*SLOT_WIDTH-1:0] round_outliers,
  output logic         out_valid,
  output logic [127:0] out_weights
);

  // Stage valid bits
  logic scale_valid;
  logic add_valid;
  logic normalize_valid;
  logic round_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      add_valid <= 1'b0;
      normalize_valid <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      scale_valid <= in_valid;
      add_valid <= scale_valid;
      normalize_valid <= add_valid;
      round_valid <= normalize_valid;
    end
  end

  assign out_valid = round_valid;

  // Stage clock gates
  logic scale_clk;
  logic add_clk;
  logic normalize_clk;
  logic round_clk;

  cbd_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  cbd_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (scale_valid),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  cbd_clock_gate u_normalize_gate (
    .clk         (clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gated_clk   (normalize_clk)
  );

  cbd_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (normalize_valid),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  // Outlier match
  // Each weight takes the highest-numbered valid slot whose index names it.
  // The slots come straight from registers, so the match runs beside the
  // rounding and adds only the final select to the round stage.
  logic [7:0]  patch;
  logic [15:0] patch_value [8];

  always_comb begin
    for (int weight = 0; weight < 8; weight++) begin
      patch[weight] = 1'b0;
      patch_value[weight] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (OUTLIERS && round_outliers[SLOT_WIDTH * slot + SLOT_WIDTH - 1]
            && round_outliers[SLOT_WIDTH * slot + 16 +: INDEX_WIDTH] == INDEX_WIDTH'(8 * LANE + weight)) begin
          patch[weight] = 1'b1;
          patch_value[weight] = round_outliers[SLOT_WIDTH * slot +: 16];
        end
      end
    end
  end

  // Datapaths
  for (genvar i = 0; i < 8; i++) begin : g_datapath
    cbd_lane_datapath #(
      .OUTLIERS (OUTLIERS),
      .SPEED_1G2(SPEED_1G2)
    ) u_datapath (
      .scale_clk     (scale_clk),
      .add_clk       (add_clk),
      .normalize_clk (normalize_clk),
      .round_clk     (round_clk),
      .scale         (in_scale[16 * (SPEED_1G2 ? i : 0) +: 16]),
      .value_a       (in_a[16*i +: 16]),
      .value_b       (in_b[16*i +: 16]),
      .patch         (patch[i]),
      .patch_value   (patch_value[i]),
      .weight        (out_weights[16*i +: 16])
    );
  end

endmodule
