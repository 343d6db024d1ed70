// ALU lane

module ralu_alu_lane
  import ralu_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    operand_valid,
  input  logic                    operand_first,
  input  logic [1:0]              operand_op,
  input  logic                    operand_integer,
  input  logic                    select_low,
  input  logic                    select_high,
  input  logic                    select_forward,
  input  logic [ELEMENT_BITS-1:0] staged_value,
  input  logic [ELEMENT_BITS-1:0] low_value,
  input  logic [ELEMENT_BITS-1:0] high_value,
  input  logic [ELEMENT_BITS-1:0] forward_value,
  output logic [ELEMENT_BITS-1:0] result
);

  // size fields and adder (significand, guard, round, sticky, carry)
  localparam int EXPONENT_BITS = 8;
  localparam int FRACTION_BITS = 23;
  localparam int SIGNIFICAND_BITS = FRACTION_BITS + 1;
  localparam int ROUND_BITS = 3;
  localparam int ALIGNED_BITS = SIGNIFICAND_BITS + ROUND_BITS;
  localparam int SUM_BITS = ALIGNED_BITS + 1;
  localparam int UPPER_BITS = SUM_BITS - ROUND_BITS;
  localparam int SHIFT_BITS = 5;
  localparam logic [EXPONENT_BITS-1:0] EXPONENT_ONES = '1;
  localparam logic [EXPONENT_BITS-1:0] EXPONENT_TOP = EXPONENT_ONES - 1'b1;

  // select operands
  logic [ELEMENT_BITS-1:0] stage3_a;
  logic [ELEMENT_BITS-1:0] stage3_b;

  assign stage3_a = staged_value;
  assign stage3_b = ({ELEMENT_BITS{select_low}} & low_value)
                  | ({ELEMENT_BITS{select_high}} & high_value)
                  | ({ELEMENT_BITS{select_forward}} & forward_value);

  // split fields
  logic                     stage3_a_sign;
  logic                     stage3_b_sign;
  logic [EXPONENT_BITS-1:0] stage3_a_exponent;
  logic [EXPONENT_BITS-1:0] stage3_b_exponent;
  logic [FRACTION_BITS-1:0] stage3_a_fraction;
  logic [FRACTION_BITS-1:0] stage3_b_fraction;

  assign stage3_a_sign = stage3_a[ELEMENT_BITS-1];
  assign stage3_b_sign = stage3_b[ELEMENT_BITS-1];
  assign stage3_a_exponent = stage3_a[FRACTION_BITS +: EXPONENT_BITS];
  assign stage3_b_exponent = stage3_b[FRACTION_BITS +: EXPONENT_BITS];
  assign stage3_a_fraction = stage3_a[FRACTION_BITS-1:0];
  assign stage3_b_fraction = stage3_b[FRACTION_BITS-1:0];

  // classify operands
  logic stage3_a_exponent_zero;
  logic stage3_b_exponent_zero;
  logic stage3_a_exponent_ones;
  logic stage3_b_exponent_ones;
  logic stage3_a_fraction_zero;
  logic stage3_b_fraction_zero;
  logic stage3_a_nan;
  logic stage3_b_nan;
  logic stage3_a_infinity;
  logic stage3_b_infinity;
  logic stage3_a_zero;
  logic stage3_b_zero;

  assign stage3_a_exponent_zero = stage3_a_exponent == '0;
  assign stage3_b_exponent_zero = stage3_b_exponent == '0;
  assign stage3_a_exponent_ones = stage3_a_exponent == EXPONENT_ONES;
  assign stage3_b_exponent_ones = stage3_b_exponent == EXPONENT_ONES;
  assign stage3_a_fraction_zero = stage3_a_fraction == '0;
  assign stage3_b_fraction_zero = stage3_b_fraction == '0;
  assign stage3_a_nan = stage3_a_exponent_ones & ~stage3_a_fraction_zero;
  assign stage3_b_nan = stage3_b_exponent_ones & ~stage3_b_fraction_zero;
  assign stage3_a_infinity = stage3_a_exponent_ones & stage3_a_fraction_zero;
  assign stage3_b_infinity = stage3_b_exponent_ones & stage3_b_fraction_zero;
  assign stage3_a_zero = stage3_a_exponent_zero & stage3_a_fraction_zero;
  assign stage3_b_zero = stage3_b_exponent_zero & stage3_b_fraction_zero;

  // form significands and effective exponents
  logic [SIGNIFICAND_BITS-1:0] stage3_a_significand;
  logic [SIGNIFICAND_BITS-1:0] stage3_b_significand;
  logic [EXPONENT_BITS-1:0]    stage3_a_effective;
  logic [EXPONENT_BITS-1:0]    stage3_b_effective;

  assign stage3_a_significand = {~stage3_a_exponent_zero, stage3_a_fraction};
  assign stage3_b_significand = {~stage3_b_exponent_zero, stage3_b_fraction};
  assign stage3_a_effective = {stage3_a_exponent[EXPONENT_BITS-1:1], stage3_a_exponent[0] | stage3_a_exponent_zero};
  assign stage3_b_effective = {stage3_b_exponent[EXPONENT_BITS-1:1], stage3_b_exponent[0] | stage3_b_exponent_zero};

  // compare magnitudes
  logic stage3_a_above;
  logic stage3_b_above;

  assign stage3_a_above = stage3_a[ELEMENT_BITS-2:0] > stage3_b[ELEMENT_BITS-2:0];
  assign stage3_b_above = stage3_b[ELEMENT_BITS-2:0] > stage3_a[ELEMENT_BITS-2:0];

  // measure exponent distance
  // The borrow of one difference orders the exponents, which is quicker than the full magnitude compare.
  logic [EXPONENT_BITS:0]   stage3_difference_ab;
  logic [EXPONENT_BITS-1:0] stage3_difference_ba;
  logic [EXPONENT_BITS-1:0] stage3_distance;

  assign stage3_difference_ab = {1'b0, stage3_a_effective} - {1'b0, stage3_b_effective};
  assign stage3_difference_ba = stage3_b_effective - stage3_a_effective;
  assign stage3_distance = stage3_difference_ab[EXPONENT_BITS] ? stage3_difference_ba : stage3_difference_ab[EXPONENT_BITS-1:0];

  // order adder operands by magnitude
  logic                        stage3_big_sign;
  logic [EXPONENT_BITS-1:0]    stage3_big_exponent;
  logic [SIGNIFICAND_BITS-1:0] stage3_big_significand;
  logic [SIGNIFICAND_BITS-1:0] stage3_small_significand;
  logic                        stage3_subtract;

  assign stage3_big_sign = stage3_a_above ? stage3_a_sign : stage3_b_sign;
  assign stage3_big_exponent = stage3_a_above ? stage3_a_effective : stage3_b_effective;
  assign stage3_big_significand = stage3_a_above ? stage3_a_significand : stage3_b_significand;
  assign stage3_small_significand = stage3_a_above ? stage3_b_significand : stage3_a_significand;
  assign stage3_subtract = stage3_a_sign ^ stage3_b_sign;

  // order for maximum and minimum
  // Opposite signs decide alone, which puts -0 below +0.
  logic                    stage3_a_greater_float;
  logic                    stage3_a_greater_integer;
  logic                    stage3_a_greater;
  logic [ELEMENT_BITS-1:0] stage3_maximum;
  logic [ELEMENT_BITS-1:0] stage3_minimum;

  always_comb begin
    if (stage3_a_sign != stage3_b_sign) begin
      stage3_a_greater_float = stage3_b_sign;
    end else if (stage3_a_sign) begin
      stage3_a_greater_float = stage3_b_above;
    end else begin
      stage3_a_greater_float = stage3_a_above;
    end
  end

  assign stage3_a_greater_integer = (stage3_a_sign != stage3_b_sign) ? stage3_b_sign : stage3_a_above;
  assign stage3_a_greater = operand_integer ? stage3_a_greater_integer : stage3_a_greater_float;
  assign stage3_maximum = stage3_a_greater ? stage3_a : stage3_b;
  assign stage3_minimum = stage3_a_greater ? stage3_b : stage3_a;

  // add integers
  logic [ELEMENT_BITS-1:0] stage3_integer_sum;

  assign stage3_integer_sum = stage3_a + stage3_b;

  // settle special sums outside the adder
  logic                    stage3_any_nan;
  logic                    stage3_invalid_sum;
  logic                    stage3_special_sum;
  logic [ELEMENT_BITS-1:0] stage3_special_value;

  assign stage3_any_nan = stage3_a_nan | stage3_b_nan;
  assign stage3_invalid_sum = stage3_any_nan | (stage3_a_infinity & stage3_b_infinity & stage3_subtract);
  assign stage3_special_sum = stage3_any_nan | stage3_a_infinity | stage3_b_infinity | (stage3_a_zero & stage3_b_zero);

  always_comb begin
    if (stage3_invalid_sum) begin
      stage3_special_value = FP32_QNAN;
    end else if (stage3_a_infinity) begin
      stage3_special_value = stage3_a;
    end else if (stage3_b_infinity) begin
      stage3_special_value = stage3_b;
    end else begin
      stage3_special_value = {stage3_a_sign & stage3_b_sign, {(ELEMENT_BITS - 1){1'b0}}};
    end
  end

  // decode operation
  logic stage3_maximum_op;
  logic stage3_minimum_op;
  logic stage3_add_path;

  assign stage3_maximum_op = operand_op == OP_MAX;
  assign stage3_minimum_op = operand_op == OP_MIN;
  assign stage3_add_path = ~operand_first & ~operand_integer & ~stage3_maximum_op & ~stage3_minimum_op & ~stage3_special_sum;

  // select results outside the adder
  logic [ELEMENT_BITS-1:0] stage3_direct_value;

  always_comb begin
    if (operand_first) begin
      stage3_direct_value = stage3_a;
    end else if (stage3_maximum_op | stage3_minimum_op) begin
      if (~operand_integer & stage3_any_nan) begin
        stage3_direct_value = FP32_QNAN;
      end else if (stage3_maximum_op) begin
        stage3_direct_value = stage3_maximum;
      end else begin
        stage3_direct_value = stage3_minimum;
      end
    end else if (operand_integer) begin
      stage3_direct_value = stage3_integer_sum;
    end else begin
      stage3_direct_value = stage3_special_value;
    end
  end

  // register stage 4
  logic stage4_add_enable;
  logic stage4_direct_enable;
  logic stage4_add_clk;
  logic stage4_direct_clk;
  logic stage4_add;
  logic stage4_direct;

  logic                        stage4_sign;
  logic                        stage4_subtract;
  logic [EXPONENT_BITS-1:0]    stage4_exponent;
  logic [SIGNIFICAND_BITS-1:0] stage4_big_significand;
  logic [SIGNIFICAND_BITS-1:0] stage4_small_significand;
  logic [EXPONENT_BITS-1:0]    stage4_distance;
  logic [ELEMENT_BITS-1:0]     stage4_direct_value;

  assign stage4_add_enable = operand_valid & stage3_add_path;
  assign stage4_direct_enable = operand_valid & ~stage3_add_path;

  ralu_clock_gate u_gate_stage4_add (
    .clk(clk),
    .enable(stage4_add_enable),
    .scan_en(scan_en),
    .gated_clk(stage4_add_clk)
  );

  ralu_clock_gate u_gate_stage4_direct (
    .clk(clk),
    .enable(stage4_direct_enable),
    .scan_en(scan_en),
    .gated_clk(stage4_direct_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage4_add <= 1'b0;
      stage4_direct <= 1'b0;
    end else begin
      stage4_add <= stage4_add_enable;
      stage4_direct <= stage4_direct_enable;
    end
  end

  always_ff @(posedge stage4_add_clk) begin
    stage4_sign <= stage3_big_sign;
    stage4_subtract <= stage3_subtract;
    stage4_exponent <= stage3_big_exponent;
    stage4_big_significand <= stage3_big_significand;
    stage4_small_significand <= stage3_small_significand;
    stage4_distance <= stage3_distance;
  end

  always_ff @(posedge stage4_direct_clk) begin
    stage4_direct_value <= stage3_direct_value;
  end

  // align smaller significand
  // A distance of 32 or more clears the aligned value, and every distance from 27 up leaves only the sticky bit.
  logic                        stage4_far;
  logic [ALIGNED_BITS-2:0]     stage4_shifted;
  logic [ALIGNED_BITS-2:0]     stage4_kept;
  logic [SIGNIFICAND_BITS-1:0] stage4_sticky_mask;
  logic                        stage4_sticky;
  logic [ALIGNED_BITS-1:0]     stage4_aligned;

  assign stage4_far = |stage4_distance[EXPONENT_BITS-1:SHIFT_BITS];
  assign stage4_shifted = {stage4_small_significand, {(ROUND_BITS - 1){1'b0}}} >> stage4_distance[SHIFT_BITS-1:0];

  // form sticky bit beside the shifter
  always_comb begin
    for (int bit_index = 0; bit_index < SIGNIFICAND_BITS; bit_index++) begin
      stage4_sticky_mask[bit_index] = stage4_far | (SHIFT_BITS'(bit_index + ROUND_BITS) <= stage4_distance[SHIFT_BITS-1:0]);
    end
  end

  assign stage4_sticky = |(stage4_small_significand & stage4_sticky_mask);
  assign stage4_kept = stage4_far ? '0 : stage4_shifted;
  assign stage4_aligned = {stage4_kept, stage4_sticky};

  // add or subtract magnitudes
  // The big operand has zero round bits, so the late sticky bit reaches the upper sum only as the borrow of a
  // subtraction. Both upper sums are formed and the borrow picks one, to keep the sticky bit off the carry chain.
  logic [UPPER_BITS-1:0] stage4_big_upper;
  logic [UPPER_BITS-1:0] stage4_addend_upper;
  logic [UPPER_BITS-1:0] stage4_upper_sum;
  logic [UPPER_BITS-1:0] stage4_upper_sum_carry;
  logic [ROUND_BITS-1:0] stage4_low;
  logic [ROUND_BITS-1:0] stage4_low_negated;
  logic                  stage4_borrow_free;
  logic [SUM_BITS-1:0]   stage4_sum;

  assign stage4_big_upper = {1'b0, stage4_big_significand};
  assign stage4_addend_upper = {1'b0, stage4_aligned[ALIGNED_BITS-1:ROUND_BITS]} ^ {UPPER_BITS{stage4_subtract}};
  assign stage4_upper_sum = stage4_big_upper + stage4_addend_upper;
  assign stage4_upper_sum_carry = stage4_big_upper + stage4_addend_upper + 1'b1;
  assign stage4_low = stage4_aligned[ROUND_BITS-1:0];
  assign stage4_low_negated = ~stage4_low + 1'b1;
  assign stage4_borrow_free = stage4_subtract & (stage4_low == '0);

  always_comb begin
    if (stage4_subtract) begin
      stage4_sum = {stage4_borrow_free ? stage4_upper_sum_carry : stage4_upper_sum, stage4_low_negated};
    end else begin
      stage4_sum = {stage4_upper_sum, stage4_low};
    end
  end

  // mark exponent floor for subnormal results
  // The marker sits where the leading one lands at exponent 1, so normalization never shifts below it.
  logic [ALIGNED_BITS-1:0] stage4_marker;

  always_comb begin
    for (int bit_index = 0; bit_index < ALIGNED_BITS; bit_index++) begin
      stage4_marker[bit_index] = stage4_exponent == EXPONENT_BITS'(ALIGNED_BITS - bit_index);
    end
  end

  // register stage 5
  logic stage5_add_clk;
  logic stage5_direct_clk;
  logic stage5_add;
  logic stage5_direct;

  logic                     stage5_sign;
  logic [EXPONENT_BITS-1:0] stage5_exponent;
  logic [SUM_BITS-1:0]      stage5_sum;
  logic [ALIGNED_BITS-1:0]  stage5_marker;
  logic [ELEMENT_BITS-1:0]  stage5_direct_value;

  ralu_clock_gate u_gate_stage5_add (
    .clk(clk),
    .enable(stage4_add),
    .scan_en(scan_en),
    .gated_clk(stage5_add_clk)
  );

  ralu_clock_gate u_gate_stage5_direct (
    .clk(clk),
    .enable(stage4_direct),
    .scan_en(scan_en),
    .gated_clk(stage5_direct_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage5_add <= 1'b0;
      stage5_direct <= 1'b0;
    end else begin
      stage5_add <= stage4_add;
      stage5_direct <= stage4_direct;
    end
  end

  always_ff @(posedge stage5_add_clk) begin
    stage5_sign <= stage4_sign;
    stage5_exponent <= stage4_exponent;
    stage5_sum <= stage4_sum;
    stage5_marker <= stage4_marker;
  end

  always_ff @(posedge stage5_direct_clk) begin
    stage5_direct_value <= stage4_direct_value;
  end

  // count leading zeros down to the floor marker
  logic [5:0] stage5_leading_zeros;

  ralu_leading_zero_count u_leading_zeros (
    .value({stage5_sum[SUM_BITS-1], stage5_sum[ALIGNED_BITS-1:0] | stage5_marker, {(32 - SUM_BITS){1'b0}}}),
    .count(stage5_leading_zeros)
  );

  // normalize
  logic [SUM_BITS-1:0]      stage5_normalized;
  logic [EXPONENT_BITS-1:0] stage5_normalized_exponent;
  logic                     stage5_zero;
  logic                     stage5_overflow;

  assign stage5_normalized = stage5_sum << stage5_leading_zeros;
  assign stage5_normalized_exponent = stage5_exponent + 1'b1 - EXPONENT_BITS'(stage5_leading_zeros);
  assign stage5_zero = stage5_sum == '0;
  assign stage5_overflow = stage5_sum[SUM_BITS-1] & (stage5_exponent == EXPONENT_TOP);

  // register stage 6
  logic stage6_add_clk;
  logic stage6_direct_clk;
  logic stage6_add;
  logic stage6_direct;

  logic                     stage6_sign;
  logic                     stage6_overflow;
  logic [EXPONENT_BITS-1:0] stage6_exponent;
  logic [SUM_BITS-1:0]      stage6_normalized;
  logic [ELEMENT_BITS-1:0]  stage6_direct_value;

  ralu_clock_gate u_gate_stage6_add (
    .clk(clk),
    .enable(stage5_add),
    .scan_en(scan_en),
    .gated_clk(stage6_add_clk)
  );

  ralu_clock_gate u_gate_stage6_direct (
    .clk(clk),
    .enable(stage5_direct),
    .scan_en(scan_en),
    .gated_clk(stage6_direct_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage6_add <= 1'b0;
      stage6_direct <= 1'b0;
    end else begin
      stage6_add <= stage5_add;
      stage6_direct <= stage5_direct;
    end
  end

  // force +0 on exact cancellation
  always_ff @(posedge stage6_add_clk) begin
    stage6_sign <= stage5_sign & ~stage5_zero;
    stage6_overflow <= stage5_overflow;
    stage6_exponent <= stage5_normalized_exponent;
    stage6_normalized <= stage5_normalized;
  end

  always_ff @(posedge stage6_direct_clk) begin
    stage6_direct_value <= stage5_direct_value;
  end

  // round to nearest even
  // The rounding increment runs through the exponent field, so a carry out of the fraction raises the exponent
  // and a carry out of the largest finite value gives infinity.
  logic [EXPONENT_BITS-1:0]                 stage6_field;
  logic                                     stage6_round_up;
  logic [EXPONENT_BITS+FRACTION_BITS-1:0]   stage6_rounded;
  logic [ELEMENT_BITS-1:0]                  stage6_sum_value;
  logic [ELEMENT_BITS-1:0]                  stage6_result;

  assign stage6_field = stage6_normalized[SUM_BITS-1] ? stage6_exponent : '0;
  assign stage6_round_up = stage6_normalized[ROUND_BITS] & (stage6_normalized[ROUND_BITS+1] | (|stage6_normalized[ROUND_BITS-1:0]));
  assign stage6_rounded = {stage6_field, stage6_normalized[SUM_BITS-2 -: FRACTION_BITS]} + (EXPONENT_BITS + FRACTION_BITS)'(stage6_round_up);

  always_comb begin
    if (stage6_overflow) begin
      stage6_sum_value = {stage6_sign, EXPONENT_ONES, {FRACTION_BITS{1'b0}}};
    end else begin
      stage6_sum_value = {stage6_sign, stage6_rounded};
    end
  end

  assign stage6_result = stage6_direct ? stage6_direct_value : stage6_sum_value;

  // register result
  logic stage7_clk;

  ralu_clock_gate u_gate_stage7 (
    .clk(clk),
    .enable(stage6_add | stage6_direct),
    .scan_en(scan_en),
    .gated_clk(stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    result <= stage6_result;
  end

endmodule
