// FP32 rounding
module wga_fp32_round (
  input  logic [22:0] fraction,
  input  logic        guard,
  input  logic        sticky,
  input  logic [9:0]  exponent,
  input  logic        sign,
  input  logic        zero,
  input  logic        special_nan,
  input  logic        special_infinite,
  input  logic        special_sign,

  output logic [31:0] result,
  output logic        carry,
  output logic        result_zero,
  output logic        result_infinite,
  output logic        result_nan
);

  // round to nearest even
  logic        round_up;
  logic [22:0] rounded;
  logic [9:0]  result_exponent;

  assign round_up = guard & (sticky | fraction[0]);
  assign rounded = fraction + {22'd0, round_up};
  assign carry = round_up & (&fraction);
  assign result_exponent = exponent + {9'd0, carry};

  // check range
  logic overflow;
  logic underflow;

  assign overflow = ~result_exponent[9] & (result_exponent[8:0] > 9'd254);
  assign underflow = result_exponent[9] | (result_exponent == 10'd0);

  assign result_nan = special_nan;
  assign result_infinite = ~special_nan & (special_infinite | (~zero & ~underflow & overflow));
  assign result_zero = ~special_nan & ~special_infinite & (zero | underflow);

  // select result
  always_comb begin
    if (special_nan) begin
      result = 32'h7FC0_0000;
    end else if (special_infinite) begin
      result = {special_sign, 31'h7F80_0000};
    end else if (zero | underflow) begin
      result = 32'd0;
    end else if (overflow) begin
      result = {sign, 31'h7F80_0000};
    end else begin
      result = {sign, result_exponent[7:0], rounded};
    end
  end

endmodule
