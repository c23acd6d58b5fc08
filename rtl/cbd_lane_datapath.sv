// One BF16 datapath of a decode lane, computing round(s*a + s*b) in four stages.
// Both products are formed exactly, ordered by the magnitude of a and b, and added
// with the smaller one aligned and its shifted-out bits kept as a sticky bit.
// The sum is then normalized and rounded once to nearest even, and special inputs
// travel beside the datapath as flags that override the packed result.
// In the final revision an outlier value can take the place of the result.
module cbd_lane_datapath #(
  parameter bit OUTLIERS = 1'b0,
  parameter bit SPEED_1G2 = 1'b0
) (
  input  logic        scale_clk,
  input  logic        add_clk,
  input  logic        normalize_clk,
  input  logic        round_clk,
  input  logic [15:0] scale,
  input  logic [15:0] value_a,
  input  logic [15:0] value_b,
  input  logic        patch,
  input  logic [15:0] patch_value,
  output logic [15:0] weight
);

  // Operand fields
  logic       sign_a;
  logic       sign_b;
  logic       sign_s;
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic [7:0] exponent_s;
  logic       zero_a;
  logic       zero_b;
  logic       zero_s;
  logic       infinite_a;
  logic       infinite_b;
  logic       infinite_s;
  logic       nan_a;
  logic       nan_b;
  logic       nan_s;

  assign sign_a = value_a[15];
  assign sign_b = value_b[15];
  assign sign_s = scale[15];
  assign exponent_a = value_a[14:7];
  assign exponent_b = value_b[14:7];
  assign exponent_s = scale[14:7];
  assign zero_a = exponent_a == 8'h00;
  assign zero_b = exponent_b == 8'h00;
  assign zero_s = exponent_s == 8'h00;
  assign infinite_a = exponent_a == 8'hFF && value_a[6:0] == 7'd0;
  assign infinite_b = exponent_b == 8'hFF && value_b[6:0] == 7'd0;
  assign infinite_s = exponent_s == 8'hFF && scale[6:0] == 7'd0;
  assign nan_a = exponent_a == 8'hFF && value_a[6:0] != 7'd0;
  assign nan_b = exponent_b == 8'hFF && value_b[6:0] != 7'd0;
  assign nan_s = exponent_s == 8'hFF && scale[6:0] != 7'd0;

  // Special cases
  logic invalid_a;
  logic invalid_b;
  logic infinite_product_a;
  logic infinite_product_b;
  logic sign_product_a;
  logic sign_product_b;
  logic special_nan;
  logic special_infinity;
  logic special_sign;

  assign invalid_a = (zero_a && infinite_s) || (infinite_a && zero_s);
  assign invalid_b = (zero_b && infinite_s) || (infinite_b && zero_s);
  assign infinite_product_a = infinite_a || infinite_s;
  assign infinite_product_b = infinite_b || infinite_s;
  assign sign_product_a = sign_a ^ sign_s;
  assign sign_product_b = sign_b ^ sign_s;
  assign special_nan = nan_a || nan_b || nan_s || invalid_a || invalid_b
                       || (infinite_product_a && infinite_product_b && sign_product_a != sign_product_b);
  assign special_infinity = infinite_product_a || infinite_product_b;
  assign special_sign = infinite_product_a ? sign_product_a : sign_product_b;

  // Exact products
  // The hidden bits are taken as 1 here, and zero operands are masked in the add stage
  // together with the swap, which keeps both off the multiplier path.
  logic [15:0] product_a;
  logic [15:0] product_b;

  assign product_a = {8'd0, 1'b1, value_a[6:0]} * {8'd0, 1'b1, scale[6:0]};
  assign product_b = {8'd0, 1'b1, value_b[6:0]} * {8'd0, 1'b1, scale[6:0]};

  // Order by magnitude
  // A zero or subnormal operand needs no masking here, because its exponent field
  // already orders it below every normal operand.
  logic       a_is_larger;
  logic [7:0] exponent_difference;
  logic [4:0] shift_distance;

  assign a_is_larger = value_a[14:0] >= value_b[14:0];
  assign exponent_difference = a_is_larger ? exponent_a - exponent_b : exponent_b - exponent_a;
  assign shift_distance = exponent_difference > 8'd31 ? 5'd31 : exponent_difference[4:0];

  // Result exponent base
  // The biased result exponent is the base minus the leading-zero count of the 20-bit
  // sum, whose bit 3 has the weight of the larger product's LSB.
  logic [9:0] exponent_base_a;
  logic [9:0] exponent_base_b;
  logic [9:0] exponent_base;

  assign exponent_base_a = {2'b00, exponent_a} + {2'b00, exponent_s} - 10'd125;
  assign exponent_base_b = {2'b00, exponent_b} + {2'b00, exponent_s} - 10'd125;
  assign exponent_base = a_is_larger ? exponent_base_a : exponent_base_b;

  // Early sticky and zero operand
  // In the 1.2 GHz grade the add stage gets both from the scale stage. A product
  // of two significands has as many trailing zeros as the two together, so the
  // aligned-out bits are nonzero exactly when those zeros are fewer than the
  // shift distance minus the two bits kept below the window. A zero smaller
  // operand takes the full shift instead of a mask, and a zero larger operand
  // means that both are zero, which the normalize stage reads as a zero sum.
  logic [2:0] trailing_zeros_a;
  logic [2:0] trailing_zeros_b;
  logic [2:0] trailing_zeros_s;
  logic [2:0] trailing_zeros_small;
  logic       zero_small;
  logic       early_sticky;
  logic [4:0] early_shift_distance;

  always_comb begin
    trailing_zeros_a = 3'd7;
    trailing_zeros_b = 3'd7;
    trailing_zeros_s = 3'd7;
    for (int i = 6; i >= 0; i--) begin
      if (value_a[i])
        trailing_zeros_a = 3'(i);
      if (value_b[i])
        trailing_zeros_b = 3'(i);
      if (scale[i])
        trailing_zeros_s = 3'(i);
    end
  end

  assign trailing_zeros_small = a_is_larger ? trailing_zeros_b : trailing_zeros_a;
  assign zero_small = (a_is_larger ? zero_b : zero_a) || zero_s;
  assign early_sticky = !zero_small
                        && {2'b00, trailing_zeros_small} + {2'b00, trailing_zeros_s} + 5'd2 < shift_distance;
  assign early_shift_distance = zero_small ? 5'd31 : shift_distance;

  // Scale stage registers
  logic [15:0] product_a_scaled;
  logic [15:0] product_b_scaled;
  logic        zero_product_a_scaled;
  logic        zero_product_b_scaled;
  logic        a_is_larger_scaled;
  logic [4:0]  shift_distance_scaled;
  logic [9:0]  exponent_base_scaled;
  logic        sign_scaled;
  logic        subtract_scaled;
  logic        zero_sign_scaled;
  logic        special_nan_scaled;
  logic        special_infinity_scaled;
  logic        special_sign_scaled;

  always_ff @(posedge scale_clk) begin
    product_a_scaled <= product_a;
    product_b_scaled <= product_b;
    zero_product_a_scaled <= zero_a || zero_s;
    zero_product_b_scaled <= zero_b || zero_s;
    a_is_larger_scaled <= a_is_larger;
    shift_distance_scaled <= SPEED_1G2 ? early_shift_distance : shift_distance;
    exponent_base_scaled <= exponent_base;
    sign_scaled <= a_is_larger ? sign_product_a : sign_product_b;
    subtract_scaled <= sign_product_a ^ sign_product_b;
    zero_sign_scaled <= sign_product_a && sign_product_b && (zero_a || zero_s) && (zero_b || zero_s);
    special_nan_scaled <= special_nan;
    special_infinity_scaled <= special_infinity;
    special_sign_scaled <= special_sign;
  end

  logic sticky_scaled;
  logic zero_sum_scaled;

  if (SPEED_1G2) begin : g_early_sticky
    always_ff @(posedge scale_clk) begin
      sticky_scaled <= early_sticky;
      zero_sum_scaled <= (zero_a || zero_s) && (zero_b || zero_s);
    end
  end else begin : g_late_sticky
    assign sticky_scaled = 1'b0;
    assign zero_sum_scaled = 1'b0;
  end

  // Swap and mask zeros
  logic [15:0] masked_product_a;
  logic [15:0] masked_product_b;
  logic [15:0] large_product;
  logic [15:0] small_product;

  assign masked_product_a = !SPEED_1G2 && zero_product_a_scaled ? 16'd0 : product_a_scaled;
  assign masked_product_b = !SPEED_1G2 && zero_product_b_scaled ? 16'd0 : product_b_scaled;
  assign large_product = a_is_larger_scaled ? masked_product_a : masked_product_b;
  assign small_product = a_is_larger_scaled ? masked_product_b : masked_product_a;

  // Align the smaller product
  logic [49:0] aligned;
  logic [17:0] aligned_window;
  logic        sticky;
  logic [19:0] operand_large;
  logic [19:0] operand_small;
  logic [19:0] sum;

  assign aligned = {small_product, 34'd0} >> shift_distance_scaled;
  assign aligned_window = aligned[49:32];
  assign sticky = SPEED_1G2 ? sticky_scaled : |aligned[31:0];

  // Add or subtract
  // Bits are shifted out only when the exponents differ by three or more, and the sum
  // then loses at most one leading bit, so one sticky bit below the window rounds correctly.
  assign operand_large = {1'b0, large_product, 3'b000};
  assign operand_small = {1'b0, aligned_window, sticky};
  assign sum = subtract_scaled ? operand_large - operand_small : operand_large + operand_small;

  // Add stage registers
  logic [19:0] sum_added;
  logic [9:0]  exponent_base_added;
  logic        sign_added;
  logic        zero_sign_added;
  logic        special_nan_added;
  logic        special_infinity_added;
  logic        special_sign_added;

  always_ff @(posedge add_clk) begin
    sum_added <= sum;
    exponent_base_added <= exponent_base_scaled;
    sign_added <= sign_scaled;
    zero_sign_added <= zero_sign_scaled;
    special_nan_added <= special_nan_scaled;
    special_infinity_added <= special_infinity_scaled;
    special_sign_added <= special_sign_scaled;
  end

  logic zero_sum_added;

  if (SPEED_1G2) begin : g_zero_sum_added
    always_ff @(posedge add_clk) begin
      zero_sum_added <= zero_sum_scaled;
    end
  end else begin : g_no_zero_sum_added
    assign zero_sum_added = 1'b0;
  end

  // Leading-zero count
  logic [4:0] leading_zeros;

  always_comb begin
    leading_zeros = 5'd19;
    for (int i = 0; i < 19; i++) begin
      if (sum_added[i + 1])
        leading_zeros = 5'(18 - i);
    end
  end

  // Normalize
  logic [18:0] normalized;
  logic        round_bit;
  logic        sticky_bit;
  logic        round_up;
  logic [9:0]  exponent_shifted;

  assign normalized = sum_added[18:0] << leading_zeros;
  assign round_bit = normalized[11];
  assign sticky_bit = |normalized[10:0];
  assign round_up = round_bit && (sticky_bit || normalized[12]);
  assign exponent_shifted = exponent_base_added - {5'd0, leading_zeros};

  // Normalize stage registers
  logic [6:0] fraction_normalized;
  logic       round_up_normalized;
  logic [9:0] exponent_normalized;
  logic       sum_zero_normalized;
  logic       sign_normalized;
  logic       zero_sign_normalized;
  logic       special_nan_normalized;
  logic       special_infinity_normalized;
  logic       special_sign_normalized;

  always_ff @(posedge normalize_clk) begin
    fraction_normalized <= normalized[18:12];
    round_up_normalized <= round_up;
    exponent_normalized <= exponent_shifted;
    sum_zero_normalized <= sum_added == 20'd0 || zero_sum_added;
    sign_normalized <= sign_added;
    zero_sign_normalized <= zero_sign_added;
    special_nan_normalized <= special_nan_added;
    special_infinity_normalized <= special_infinity_added;
    special_sign_normalized <= special_sign_added;
  end

  // Round to nearest even
  logic [7:0] fraction_rounded;
  logic [9:0] exponent_final;
  logic       overflow;
  logic       underflow;
  logic [15:0] result;

  assign fraction_rounded = {1'b0, fraction_normalized} + {7'd0, round_up_normalized};
  assign exponent_final = exponent_normalized + {9'd0, fraction_rounded[7]};
  assign overflow = !exponent_final[9] && exponent_final[8:0] >= 9'd255;
  assign underflow = exponent_final[9] || exponent_final == 10'd0;

  // Pack with specials
  always_comb begin
    if (special_nan_normalized)
      result = 16'h7FC0;
    else if (special_infinity_normalized)
      result = {special_sign_normalized, 15'h7F80};
    else if (sum_zero_normalized)
      result = {zero_sign_normalized, 15'd0};
    else if (overflow)
      result = {sign_normalized, 15'h7F80};
    else if (underflow)
      result = {sign_normalized, 15'd0};
    else
      result = {sign_normalized, exponent_final[7:0], fraction_rounded[6:0]};
  end

  // Round stage registers
  always_ff @(posedge round_clk) begin
    weight <= OUTLIERS && patch ? patch_value : result;
  end

endmodule
