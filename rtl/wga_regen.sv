// Softmax gradient regeneration
module wga_regen
  import wga_pkg::*;
(
  input  logic              clk,
  input  logic [FP32_W-1:0] logit,
  input  logic              logit_sign,
  input  logic [35:0]       lse_operand,
  input  logic              lse_negative,
  input  logic              lse_nan,
  input  logic              match,
  input  logic [LANES-2:0]  collect,
  input  logic [LANES-1:0]  issue,
  output logic [G_W-1:0]    g_token
);

  // log2(e) with 24 fraction bits
  localparam logic [24:0] LOG2E = 25'd24204406;

  // 2^(-j/32) with 24 fraction bits, j = 0..32
  localparam logic [24:0] EXP2_TABLE [33] = '{
    25'd16777216, 25'd16417715, 25'd16065917, 25'd15721658,
    25'd15384775, 25'd15055111, 25'd14732511, 25'd14416824,
    25'd14107901, 25'd13805598, 25'd13509772, 25'd13220286,
    25'd12937002, 25'd12659789, 25'd12388516, 25'd12123055,
    25'd11863283, 25'd11609078, 25'd11360319, 25'd11116891,
    25'd10878679, 25'd10645571, 25'd10417458, 25'd10194234,
    25'd9975792, 25'd9762032, 25'd9552851, 25'd9348154,
    25'd9147842, 25'd8951823, 25'd8760003, 25'd8572295,
    25'd8388608
  };

  localparam logic [15:0] ONE_G = 16'h3F80;
  localparam logic [15:0] MINUS_ONE_G = 16'hBF80;
  localparam logic [15:0] QUIET_NAN_G = 16'h7FC0;

  // segment slope, its odd multiples, and the interpolation base row
  function automatic logic [31:0][18:0] slope_table();
    for (int j = 0; j < 32; j++) begin
      slope_table[j] = 19'(EXP2_TABLE[j] - EXP2_TABLE[j+1]);
    end
  endfunction

  function automatic logic [31:0][21:0] multiple_table(input int factor);
    for (int j = 0; j < 32; j++) begin
      multiple_table[j] = 22'(factor * 22'(EXP2_TABLE[j] - EXP2_TABLE[j+1]));
    end
  endfunction

  // The base row folds T[s+1], the slope and the rounding constant of
  // m = T[s+1] + ceil(slope * (2^19 - r) / 2^19) into one table entry.
  function automatic logic [31:0][43:0] base_table();
    for (int j = 0; j < 32; j++) begin
      base_table[j] = (44'(EXP2_TABLE[j+1]) << 19) + 44'(EXP2_TABLE[j] - EXP2_TABLE[j+1]) + 44'h7FFFF;
    end
  endfunction

  localparam logic [31:0][18:0] SLOPE = slope_table();
  localparam logic [31:0][21:0] SLOPE_3 = multiple_table(3);
  localparam logic [31:0][21:0] SLOPE_5 = multiple_table(5);
  localparam logic [31:0][21:0] SLOPE_7 = multiple_table(7);
  localparam logic [31:0][43:0] BASE = base_table();

  // count leading zeros of a 24-bit word
  function automatic logic [4:0] leading_zeros(input logic [23:0] value);
    leading_zeros = 5'd24;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (value[bit_index]) begin
        leading_zeros = 5'(23 - bit_index);
      end
    end
  endfunction

  // stage 1: fixed point logit
  logic [35:0] fixed_operand_next;
  logic        fixed_negative_next;
  logic        fixed_nan_next;
  logic [35:0] fixed_operand;
  logic        fixed_negative;
  logic        fixed_nan;

  wga_fixed_point u_fixed_point (
    .value      (logit),
    .upper_sign (logit_sign),
    .operand    (fixed_operand_next),
    .negative   (fixed_negative_next),
    .nan        (fixed_nan_next)
  );

  always_ff @(posedge clk) begin
    fixed_operand <= fixed_operand_next;
    fixed_negative <= fixed_negative_next;
    fixed_nan <= fixed_nan_next;
  end

  // stage 2: d = fx(lse) - fx(z)
  // One adder with a carry in covers every sign case but negative lse with
  // positive z, whose difference can never be above zero. The clamp is not
  // applied here: a clamped d gives a constant g, which stage 7 selects.
  logic        delta_carry;
  logic [35:0] delta_raw;
  logic [30:0] delta;
  logic        delta_low;
  logic        delta_high;
  logic        delta_nan;

  always_comb begin
    delta_carry = lse_negative || !fixed_negative;
    delta_raw = lse_operand + fixed_operand + 36'(delta_carry);
  end

  always_ff @(posedge clk) begin
    delta <= delta_raw[30:0];
    delta_low <= (lse_negative && !fixed_negative) || delta_raw[35];
    delta_high <= delta_raw[35:31] != '0;
    delta_nan <= fixed_nan || lse_nan;
  end

  // stage 3: d * log2(e) in carry-save form
  logic [12:0][55:0] scaled_rows;
  logic [55:0]       scaled_sum_next;
  logic [55:0]       scaled_carry_next;
  logic [55:0]       scaled_sum;
  logic [55:0]       scaled_carry;
  logic              scaled_low;
  logic              scaled_high;
  logic              scaled_nan;
  logic              scaled_match;

  // select one shifted copy of d per set bit of the constant
  always_comb begin
    scaled_rows = '0;
    for (int row = 0, bit_index = 0; bit_index < 25; bit_index++) begin
      if (LOG2E[bit_index]) begin
        scaled_rows[row] = 56'(delta) << bit_index;
        row++;
      end
    end
  end

  wga_csa_tree #(
    .ROWS     (13),
    .WIDTH    (56),
    .OUT_ROWS (2)
  ) u_scaled_tree (
    .rows    (scaled_rows),
    .reduced ({scaled_carry_next, scaled_sum_next})
  );

  always_ff @(posedge clk) begin
    scaled_sum <= scaled_sum_next;
    scaled_carry <= scaled_carry_next;
    scaled_low <= delta_low;
    scaled_high <= delta_high;
    scaled_nan <= delta_nan;
    scaled_match <= match;
  end

  // stage 4: t = (d * L) >> 24, split into integer, segment and remainder
  logic [31:0] power_total;
  logic [7:0]  power_integer;
  logic [4:0]  power_segment;
  logic [18:0] power_remainder;
  logic        power_low;
  logic        power_high;
  logic        power_nan;
  logic        power_match;

  assign power_total = 32'((scaled_sum + scaled_carry) >> 24);

  always_ff @(posedge clk) begin
    power_integer <= power_total[31:24];
    power_segment <= power_total[23:19];
    power_remainder <= power_total[18:0];
    power_low <= scaled_low;
    power_high <= scaled_high;
    power_nan <= scaled_nan;
    power_match <= scaled_match;
  end

  // stage 5: slope times the complement of r, radix 8, plus the base row
  logic [18:0]      interp_slope;
  logic [21:0]      interp_slope_3;
  logic [21:0]      interp_slope_5;
  logic [21:0]      interp_slope_7;
  logic [20:0]      interp_multiplier;
  logic [7:0][43:0] interp_rows;
  logic [2:0][43:0] interp_reduced;
  logic [2:0][43:0] interp_partial;
  logic             interp_small;
  logic             interp_zero;
  logic [2:0]       interp_offset;
  logic [9:0]       interp_exponent;
  logic [9:0]       interp_exponent_below;
  logic             interp_low;
  logic             interp_high;
  logic             interp_nan;
  logic             interp_match;

  always_comb begin
    interp_slope = SLOPE[power_segment];
    interp_slope_3 = SLOPE_3[power_segment];
    interp_slope_5 = SLOPE_5[power_segment];
    interp_slope_7 = SLOPE_7[power_segment];
    interp_multiplier = {2'b0, ~power_remainder};
    interp_rows = '0;
    interp_rows[7] = BASE[power_segment];
    for (int digit = 0; digit < 7; digit++) begin
      case (interp_multiplier[3*digit+:3])
        3'd1: interp_rows[digit] = 44'(interp_slope) << (3 * digit);
        3'd2: interp_rows[digit] = 44'(interp_slope) << (3 * digit + 1);
        3'd3: interp_rows[digit] = 44'(interp_slope_3) << (3 * digit);
        3'd4: interp_rows[digit] = 44'(interp_slope) << (3 * digit + 2);
        3'd5: interp_rows[digit] = 44'(interp_slope_5) << (3 * digit);
        3'd6: interp_rows[digit] = 44'(interp_slope_3) << (3 * digit + 1);
        3'd7: interp_rows[digit] = 44'(interp_slope_7) << (3 * digit);
        default: interp_rows[digit] = '0;
      endcase
    end
  end

  wga_csa_tree #(
    .ROWS     (8),
    .WIDTH    (44),
    .OUT_ROWS (3)
  ) u_interp_tree (
    .rows    (interp_rows),
    .reduced (interp_reduced)
  );

  // Decode the integer part i for stage 7 while it has time to spare.
  always_ff @(posedge clk) begin
    interp_partial <= interp_reduced;
    interp_small <= power_integer <= 8'd8;
    interp_zero <= power_integer == '0;
    interp_offset <= 3'(4'd8 - power_integer[3:0]);
    interp_exponent <= 10'd127 - 10'(power_integer);
    interp_exponent_below <= 10'd126 - 10'(power_integer);
    interp_low <= power_low;
    interp_high <= power_high;
    interp_nan <= power_nan;
    interp_match <= power_match;
  end

  // stage 6: m = T[s] - floor(slope * r / 2^19)
  logic [43:0] mantissa_sum;
  logic [43:0] mantissa_carry;
  logic [24:0] mantissa_total;
  logic [24:0] mantissa;
  logic        mantissa_small;
  logic        mantissa_zero;
  logic [2:0]  mantissa_offset;
  logic [9:0]  mantissa_exponent;
  logic [9:0]  mantissa_exponent_below;
  logic        mantissa_low;
  logic        mantissa_high;
  logic        mantissa_nan;
  logic        mantissa_match;
  logic [2:0]  mantissa_match_copy;

  wga_csa_tree #(
    .ROWS     (3),
    .WIDTH    (44),
    .OUT_ROWS (2)
  ) u_mantissa_tree (
    .rows    (interp_partial),
    .reduced ({mantissa_carry, mantissa_sum})
  );

  assign mantissa_total = 25'((mantissa_sum + mantissa_carry) >> 19);

  always_ff @(posedge clk) begin
    mantissa <= mantissa_total;
    mantissa_small <= interp_small;
    mantissa_zero <= interp_zero;
    mantissa_offset <= interp_offset;
    mantissa_exponent <= interp_exponent;
    mantissa_exponent_below <= interp_exponent_below;
    mantissa_low <= interp_low;
    mantissa_high <= interp_high;
    mantissa_nan <= interp_nan;
    mantissa_match <= interp_match;
    mantissa_match_copy <= {3{interp_match}};
  end

  // stage 7: gx = m * 2^(-24-i) - match as a significand, its left shift and
  // exponent, with the shift done here in whole bytes
  // With match, 1 - p for i of 1 to 8 is {i ones, 2^24 - m} in units of
  // 2^-(24+i), and for i = 0 it is 2^24 - m alone. The leading zeros of
  // 2^24 - m = ~m + 1 are those of ~m, less one where ~m is a run of low ones,
  // so they are counted beside the increment rather than after it.
  logic [23:0] norm_inverse;
  logic [23:0] norm_complement;
  logic        norm_run;
  logic [4:0]  norm_zeros;
  logic [31:0] norm_match_source;
  logic [4:0]  norm_match_shift;
  logic [9:0]  norm_match_exponent;
  logic [31:0] norm_plain_source;
  logic [31:0] norm_source;
  logic [4:0]  norm_shift_total;
  logic [9:0]  norm_exponent_next;
  logic        norm_special_next;
  logic [15:0] norm_special_value_next;
  logic [31:0] norm_coarse;
  logic [2:0]  norm_shift;
  logic [9:0]  norm_exponent;
  logic        norm_negative;
  logic        norm_special;
  logic [15:0] norm_special_value;

  always_comb begin
    norm_inverse = ~mantissa[23:0];
    norm_complement = norm_inverse + 24'd1;
    norm_run = ((norm_inverse >> 1) & ~norm_inverse) == '0;
    norm_zeros = leading_zeros(norm_inverse) - 5'(norm_run);
    if (mantissa_zero) begin
      norm_match_source = {norm_complement, 8'b0};
      norm_match_shift = norm_zeros;
      norm_match_exponent = 10'd126 - 10'(norm_zeros);
    end else begin
      norm_match_source = {8'hFF, norm_complement};
      norm_match_shift = 5'(mantissa_offset);
      norm_match_exponent = 10'd126;
    end

    // Select each half of the source, and the shift with the exponent, by a
    // copy of match of its own, which keeps each copy under 24 loads.
    norm_plain_source = {mantissa, 7'b0};
    norm_source[31:16] = mantissa_match_copy[0] ? norm_match_source[31:16] : norm_plain_source[31:16];
    norm_source[15:0] = mantissa_match_copy[1] ? norm_match_source[15:0] : norm_plain_source[15:0];
    if (mantissa_match_copy[2]) begin
      norm_shift_total = norm_match_shift;
      norm_exponent_next = norm_match_exponent;
    end else begin
      norm_shift_total = 5'(!mantissa[24]);
      norm_exponent_next = mantissa[24] ? mantissa_exponent : mantissa_exponent_below;
    end
    norm_special_next = 1'b0;
    norm_special_value_next = '0;
    // d below 0 gives gx = 1 - match, d above 2^31 - 1 flushes p to zero
    if (mantissa_nan) begin
      norm_special_next = 1'b1;
      norm_special_value_next = QUIET_NAN_G;
    end else if (mantissa_low) begin
      norm_special_next = 1'b1;
      norm_special_value_next = mantissa_match ? 16'h0000 : ONE_G;
    end else if (mantissa_high) begin
      norm_special_next = 1'b1;
      norm_special_value_next = mantissa_match ? MINUS_ONE_G : 16'h0000;
    end else if (mantissa_match && !mantissa_small) begin
      norm_special_next = 1'b1;
      norm_special_value_next = MINUS_ONE_G;
    end
  end

  always_ff @(posedge clk) begin
    norm_coarse <= norm_source << {norm_shift_total[4:3], 3'b0};
    norm_shift <= norm_shift_total[2:0];
    norm_exponent <= norm_exponent_next;
    norm_negative <= mantissa_match;
    norm_special <= norm_special_next;
    norm_special_value <= norm_special_value_next;
  end

  // stage 8: finish the shift, round to nearest even, flush, and collect the lanes
  logic [31:0] round_normalized;
  logic        round_up;
  logic [7:0]  round_fraction;
  logic [9:0]  round_exponent;
  logic [15:0] round_g;
  logic [LANES-2:0][BF16_W-1:0] lane_g;

  always_comb begin
    round_normalized = norm_coarse << norm_shift;
    round_up = round_normalized[23] && (round_normalized[24] || (round_normalized[22:0] != '0));
    round_fraction = {1'b0, round_normalized[30:24]} + 8'(round_up);
    round_exponent = norm_exponent + 10'(round_fraction[7]);
    if (norm_special) begin
      round_g = norm_special_value;
    end else if (!round_normalized[31] || round_exponent[9] || round_exponent == '0) begin
      round_g = '0;
    end else begin
      round_g = {norm_negative, round_exponent[7:0], round_fraction[6:0]};
    end
  end

  // Store lanes 0 to 2 as they finish and load the token with lane 3, one
  // issue copy per lane word to bound the enable fan-out.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES - 1; lane++) begin
      if (collect[lane]) begin
        lane_g[lane] <= round_g;
      end
    end
    for (int lane = 0; lane < LANES - 1; lane++) begin
      if (issue[lane]) begin
        g_token[BF16_W*lane+:BF16_W] <= lane_g[lane];
      end
    end
    if (issue[LANES-1]) begin
      g_token[BF16_W*(LANES-1)+:BF16_W] <= round_g;
    end
  end

endmodule
