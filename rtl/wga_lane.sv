// Tile lane
module wga_lane
  import wga_pkg::*;
(
  input  logic              core_clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic [BF16_W-1:0] g,
  input  logic [BF16_W-1:0] h,
  input  logic [CTL_W-1:0]  control,

  input  logic              drain_last,
  input  logic [FP32_W-1:0] chain_in,
  input  logic              chain_valid_in,
  output logic [FP32_W-1:0] chain_out,
  output logic              chain_valid_out,
  output logic              swap
);

  // carry token control along
  logic       valid_1;
  logic [1:0] step_1;
  logic [3:0] select_1;
  logic       first_1;
  logic       last_1;
  logic       valid_2;
  logic [1:0] step_2;
  logic       last_2;
  logic [3:0] read_select [2];
  logic       valid_3;
  logic [1:0] step_3;
  logic       last_3;
  logic       valid_4;
  logic [1:0] step_4;
  logic       last_4;
  logic       valid_5;
  logic [1:0] step_5;
  logic       last_5;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
    end else begin
      valid_1 <= control[CTL_VALID];
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
    end
  end

  always_ff @(posedge core_clk) begin
    step_1 <= control[CTL_STEP_HI:CTL_STEP_LO];
    select_1 <= 4'd1 << control[CTL_STEP_HI:CTL_STEP_LO];
    first_1 <= control[CTL_FIRST];
    last_1 <= control[CTL_LAST];
    step_2 <= step_1;
    last_2 <= last_1;
    // copy the read select for each half word
    read_select[0] <= first_1 ? 4'd0 : select_1;
    read_select[1] <= first_1 ? 4'd0 : select_1;
    step_3 <= step_2;
    last_3 <= last_2;
    step_4 <= step_3;
    last_4 <= last_3;
    step_5 <= step_4;
    last_5 <= last_4;
  end

  // multiply
  logic [9:0]  stage_exponent;
  logic        stage_finite;
  logic        stage_zero;
  logic        carry;
  logic        product_sign;
  logic [7:0]  product_exponent;
  logic [15:0] product_significand;
  logic        product_infinite;
  logic        product_nan;

  wga_bf16_mul u_mul (
    .core_clk            (core_clk),
    .multiplicand        (g),
    .multiplier          (h),
    .stage_exponent      (stage_exponent),
    .stage_finite        (stage_finite),
    .stage_zero          (stage_zero),
    .carry               (carry),
    .product_sign        (product_sign),
    .product_exponent    (product_exponent),
    .product_significand (product_significand),
    .product_infinite    (product_infinite),
    .product_nan         (product_nan)
  );

  // accumulators and rounded sum
  logic [FP32_W-1:0] accumulators [STEPS];
  logic [STEPS-1:0]  write;
  logic [FP32_W-1:0] result;
  logic              round_carry;
  logic              result_zero;
  logic              result_infinite;
  logic              result_nan;

  // normalized sum
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;
  logic [9:0]  exponent;
  logic        sign;
  logic        zero;
  logic        normal_nan;
  logic        normal_infinite;
  logic        normal_sign;

  // read the accumulator the product meets
  logic [7:0] stored_exponent;
  logic       stored_quiet;
  logic       forward;

  always_comb begin
    stored_exponent = 8'd0;
    stored_quiet = 1'b0;
    for (int k = 0; k < STEPS; k++) begin
      stored_exponent = stored_exponent | (accumulators[k][30:23] & {8{select_1[k]}});
      stored_quiet = stored_quiet | (accumulators[k][22] & select_1[k]);
    end
  end

  assign forward = |(write & select_1);

  // set up alignment
  logic [1:0] product_big;
  logic [4:0] shift [3];
  logic       accumulator_zero;
  logic       accumulator_infinite;
  logic       accumulator_nan;

  wga_fp32_prepare u_prepare (
    .core_clk         (core_clk),
    .product_exponent (stage_exponent),
    .carry            (carry),
    .product_finite   (stage_finite),
    .product_zero     (stage_zero),
    .first            (first_1),
    .stored_exponent  (stored_exponent),
    .stored_zero      (stored_exponent == 8'd0),
    .stored_infinite  ((stored_exponent == 8'd255) & ~stored_quiet),
    .stored_nan       ((stored_exponent == 8'd255) & stored_quiet),
    .forward          (forward),
    .forward_exponent (exponent),
    .forward_carry    (round_carry),
    .forward_zero     (result_zero),
    .forward_infinite (result_infinite),
    .forward_nan      (result_nan),
    .product_big      (product_big),
    .shift            (shift),
    .operand_zero     (accumulator_zero),
    .operand_infinite (accumulator_infinite),
    .operand_nan      (accumulator_nan)
  );

  // align
  logic [23:0] big_significand;
  logic [26:0] small_significand;
  logic [7:0]  big_exponent;
  logic        big_sign;
  logic [1:0]  subtract;
  logic        align_nan;
  logic        align_infinite;
  logic        align_sign;

  wga_fp32_align u_align (
    .core_clk             (core_clk),
    .accumulators         (accumulators),
    .read_select          (read_select),
    .product_sign         (product_sign),
    .product_exponent     (product_exponent),
    .product_significand  (product_significand),
    .product_infinite     (product_infinite),
    .product_nan          (product_nan),
    .product_big          (product_big),
    .shift                (shift),
    .accumulator_zero     (accumulator_zero),
    .accumulator_infinite (accumulator_infinite),
    .accumulator_nan      (accumulator_nan),
    .big_significand      (big_significand),
    .small_significand    (small_significand),
    .big_exponent         (big_exponent),
    .big_sign             (big_sign),
    .subtract             (subtract),
    .special_nan          (align_nan),
    .special_infinite     (align_infinite),
    .special_sign         (align_sign)
  );

  // add
  logic [27:0] sum;
  logic        sum_carry;
  logic [7:0]  sum_exponent;
  logic        sum_sign;
  logic        sum_nan;
  logic        sum_infinite;
  logic        sum_special_sign;

  wga_fp32_add u_add (
    .core_clk          (core_clk),
    .big_significand   (big_significand),
    .small_significand (small_significand),
    .big_exponent      (big_exponent),
    .big_sign          (big_sign),
    .subtract          (subtract),
    .special_nan       (align_nan),
    .special_infinite  (align_infinite),
    .special_sign      (align_sign),
    .sum               (sum),
    .sum_carry         (sum_carry),
    .sum_exponent      (sum_exponent),
    .sum_sign          (sum_sign),
    .sum_nan           (sum_nan),
    .sum_infinite      (sum_infinite),
    .sum_special_sign  (sum_special_sign)
  );

  // normalize
  wga_fp32_normalize u_normalize (
    .core_clk         (core_clk),
    .sum              (sum),
    .sum_carry        (sum_carry),
    .sum_exponent     (sum_exponent),
    .sum_sign         (sum_sign),
    .sum_nan          (sum_nan),
    .sum_infinite     (sum_infinite),
    .sum_special_sign (sum_special_sign),
    .fraction         (fraction),
    .guard            (guard),
    .sticky           (sticky),
    .exponent         (exponent),
    .sign             (sign),
    .zero             (zero),
    .special_nan      (normal_nan),
    .special_infinite (normal_infinite),
    .special_sign     (normal_sign)
  );

  // round
  wga_fp32_round u_round (
    .fraction         (fraction),
    .guard            (guard),
    .sticky           (sticky),
    .exponent         (exponent),
    .sign             (sign),
    .zero             (zero),
    .special_nan      (normal_nan),
    .special_infinite (normal_infinite),
    .special_sign     (normal_sign),
    .result           (result),
    .carry            (round_carry),
    .result_zero      (result_zero),
    .result_infinite  (result_infinite),
    .result_nan       (result_nan)
  );

  // decode writes
  logic [STEPS-1:0] capture;
  logic             shifting;

  always_comb begin
    for (int k = 0; k < STEPS; k++) begin
      write[k] = valid_5 & (step_5 == 2'(k));
      capture[k] = write[k] & last_5;
    end
  end

  assign swap = capture[STEPS-1];

  // write accumulators through gated clocks
  logic [FP32_W-1:0] shadows [STEPS];
  logic [FP32_W-1:0] shift_source [STEPS];
  logic [STEPS-1:0]  accumulator_clock;
  logic [STEPS-1:0]  shadow_clock;

  always_comb begin
    for (int k = 0; k < STEPS - 1; k++) begin
      shift_source[k] = shadows[k + 1];
    end
    shift_source[STEPS-1] = chain_in;
  end

  for (genvar k = 0; k < STEPS; k++) begin : g_word
    wga_clock_gate u_accumulator_gate (
      .clock       (core_clk),
      .enable      (write[k]),
      .test_enable (scan_en),
      .gated_clock (accumulator_clock[k])
    );

    logic [FP32_W-1:0] accumulator;
    logic [FP32_W-1:0] shadow;

    always_ff @(posedge accumulator_clock[k]) begin
      accumulator <= result;
    end

    assign accumulators[k] = accumulator;

    wga_clock_gate u_shadow_gate (
      .clock       (core_clk),
      .enable      (capture[k] | shifting),
      .test_enable (scan_en),
      .gated_clock (shadow_clock[k])
    );

    // A swap never meets a running shift, because the stream port holds back
    // a chunk that would end within 68 cycles of the previous one.
    always_ff @(posedge shadow_clock[k]) begin
      if (capture[k]) begin
        shadow <= result;
      end else begin
        shadow <= shift_source[k];
      end
    end

    assign shadows[k] = shadow;
  end

  // shift shadows east after the swap
  logic [STEPS-1:0] shadow_valid;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      shifting <= 1'b0;
      shadow_valid <= '0;
    end else if (swap) begin
      shifting <= 1'b1;
      shadow_valid <= '1;
    end else if (shifting) begin
      shifting <= ~drain_last;
      shadow_valid <= {chain_valid_in, shadow_valid[STEPS-1:1]};
    end
  end

  assign chain_out = shadows[0];
  assign chain_valid_out = shadow_valid[0];

endmodule
