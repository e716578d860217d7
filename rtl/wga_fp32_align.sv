// FP32 operand alignment
module wga_fp32_align (
  input  logic        core_clk,
  input  logic [31:0] accumulators [4],
  input  logic [3:0]  read_select [2],

  input  logic        product_sign,
  input  logic [7:0]  product_exponent,
  input  logic [15:0] product_significand,
  input  logic        product_infinite,
  input  logic        product_nan,

  input  logic [1:0]  product_big,
  input  logic [4:0]  shift [3],
  input  logic        accumulator_zero,
  input  logic        accumulator_infinite,
  input  logic        accumulator_nan,

  output logic [23:0] big_significand,
  output logic [26:0] small_significand,
  output logic [7:0]  big_exponent,
  output logic        big_sign,
  output logic [1:0]  subtract,
  output logic        special_nan,
  output logic        special_infinite,
  output logic        special_sign
);

  // read accumulator
  logic [31:0] accumulator;

  always_comb begin
    accumulator = 32'd0;
    for (int k = 0; k < 4; k++) begin
      accumulator = accumulator | (accumulators[k] & {{16{read_select[1][k]}}, {16{read_select[0][k]}}});
    end
  end

  logic        accumulator_sign;
  logic [7:0]  accumulator_exponent;
  logic [23:0] accumulator_significand;
  logic [23:0] product_wide;

  assign accumulator_sign = accumulator[31];
  assign accumulator_exponent = accumulator[30:23];
  assign accumulator_significand = {~accumulator_zero, accumulator[22:0]};
  assign product_wide = {product_significand, 8'd0};

  // shift smaller operand
  logic [23:0] small_operand;
  logic [13:0] shifted_high;
  logic [12:0] shifted_low;
  logic [26:0] shifted;

  assign small_operand = product_big[0] ? accumulator_significand : product_wide;
  assign shifted_high = 14'({small_operand, 3'd0} >> shift[1] >> 13);
  assign shifted_low = 13'({small_operand, 3'd0} >> shift[0]);
  assign shifted = {shifted_high, shifted_low};

  // collect bits shifted out
  logic [23:0] lost;
  logic        sticky;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      lost[i] = (5'(i + 3) < shift[2]);
    end
  end

  assign sticky = |(small_operand & lost);

  // order equal exponents by significand
  logic level;
  logic accumulator_larger;
  logic big;

  assign level = (shift[2] == 5'd0);
  assign accumulator_larger = (accumulator_significand > product_wide);
  assign big = level ? ~accumulator_larger : product_big[1];

  // flag special results
  logic nan;
  logic infinite;

  assign nan = product_nan | accumulator_nan | (product_infinite & accumulator_infinite & (product_sign ^ accumulator_sign));
  assign infinite = ~nan & (product_infinite | accumulator_infinite);

  // register aligned operands
  always_ff @(posedge core_clk) begin
    big_significand <= big ? product_wide : accumulator_significand;
    if (level) begin
      small_significand <= {big ? accumulator_significand : product_wide, 3'd0};
    end else begin
      small_significand <= {shifted[26:1], shifted[0] | sticky};
    end
    big_exponent <= big ? product_exponent : accumulator_exponent;
    big_sign <= big ? product_sign : accumulator_sign;
    subtract <= {2{product_sign ^ accumulator_sign}};
    special_nan <= nan;
    special_infinite <= infinite;
    special_sign <= product_infinite ? product_sign : accumulator_sign;
  end

endmodule
