// FP32 significand add
module wga_fp32_add (
  input  logic        core_clk,
  input  logic [23:0] big_significand,
  input  logic [26:0] small_significand,
  input  logic [7:0]  big_exponent,
  input  logic        big_sign,
  input  logic [1:0]  subtract,
  input  logic        special_nan,
  input  logic        special_infinite,
  input  logic        special_sign,

  output logic [27:0] sum,
  output logic        sum_carry,
  output logic [7:0]  sum_exponent,
  output logic        sum_sign,
  output logic        sum_nan,
  output logic        sum_infinite,
  output logic        sum_special_sign
);

  logic [27:0] big_operand;
  logic [27:0] small_operand;

  assign big_operand = {1'b0, big_significand, 3'd0};
  assign small_operand = {1'b0, small_significand};

  // add or subtract
  logic [27:0] addend;
  logic [27:0] total;

  assign addend[27:14] = subtract[1] ? ~small_operand[27:14] : small_operand[27:14];
  assign addend[13:0] = subtract[0] ? ~small_operand[13:0] : small_operand[13:0];
  assign total = big_operand + addend + {27'd0, subtract[0]};

  // register sum
  // The carry is registered twice to split the load of the normalize selects.
  always_ff @(posedge core_clk) begin
    sum <= total;
    sum_carry <= total[27];
    sum_exponent <= big_exponent;
    sum_sign <= big_sign;
    sum_nan <= special_nan;
    sum_infinite <= special_infinite;
    sum_special_sign <= special_sign;
  end

endmodule
