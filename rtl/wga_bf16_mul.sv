// BF16 multiplier
module wga_bf16_mul (
  input  logic        core_clk,
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,

  output logic [9:0]  stage_exponent,
  output logic        stage_finite,
  output logic        stage_zero,
  output logic        carry,

  output logic        product_sign,
  output logic [7:0]  product_exponent,
  output logic [15:0] product_significand,
  output logic        product_infinite,
  output logic        product_nan
);

  logic       a_sign;
  logic [7:0] a_exponent;
  logic [6:0] a_fraction;
  logic       b_sign;
  logic [7:0] b_exponent;
  logic [6:0] b_fraction;

  assign a_sign = multiplicand[15];
  assign a_exponent = multiplicand[14:7];
  assign a_fraction = multiplicand[6:0];
  assign b_sign = multiplier[15];
  assign b_exponent = multiplier[14:7];
  assign b_fraction = multiplier[6:0];

  // classify inputs
  logic a_zero;
  logic a_infinite;
  logic a_nan;
  logic b_zero;
  logic b_infinite;
  logic b_nan;

  assign a_zero = (a_exponent == 8'd0);
  assign a_infinite = (a_exponent == 8'd255) & (a_fraction == 7'd0);
  assign a_nan = (a_exponent == 8'd255) & (a_fraction != 7'd0);
  assign b_zero = (b_exponent == 8'd0);
  assign b_infinite = (b_exponent == 8'd255) & (b_fraction == 7'd0);
  assign b_nan = (b_exponent == 8'd255) & (b_fraction != 7'd0);

  logic early_nan;
  logic early_infinite;
  logic early_zero;

  assign early_nan = a_nan | b_nan | (a_infinite & b_zero) | (b_infinite & a_zero);
  assign early_infinite = ~early_nan & (a_infinite | b_infinite);
  assign early_zero = ~early_nan & ~early_infinite & (a_zero | b_zero);

  // add exponents
  logic [9:0] early_exponent;

  assign early_exponent = {2'b00, a_exponent} + {2'b00, b_exponent} - 10'd127;

  // form partial products
  logic [7:0]  a_significand;
  logic [7:0]  b_significand;
  logic [15:0] rows [8];

  assign a_significand = {1'b1, a_fraction};
  assign b_significand = {1'b1, b_fraction};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rows[i] = b_significand[i] ? ({8'd0, a_significand} << i) : 16'd0;
    end
  end

  // reduce rows to three
  logic [15:0] sum_1a;
  logic [15:0] carry_1a;
  logic [15:0] sum_1b;
  logic [15:0] carry_1b;
  logic [15:0] sum_2a;
  logic [15:0] carry_2a;
  logic [15:0] sum_2b;

  // Only the row bits that can change are registered below.
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] carry_2b;
  logic [15:0] sum_3;
  logic [15:0] carry_3;
  // verilator lint_on UNUSEDSIGNAL

  assign sum_1a = rows[0] ^ rows[1] ^ rows[2];
  assign carry_1a = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
  assign sum_1b = rows[3] ^ rows[4] ^ rows[5];
  assign carry_1b = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;

  assign sum_2a = sum_1a ^ carry_1a ^ sum_1b;
  assign carry_2a = ((sum_1a & carry_1a) | (sum_1a & sum_1b) | (carry_1a & sum_1b)) << 1;
  assign sum_2b = carry_1b ^ rows[6] ^ rows[7];
  assign carry_2b = ((carry_1b & rows[6]) | (carry_1b & rows[7]) | (rows[6] & rows[7])) << 1;

  assign sum_3 = sum_2a ^ carry_2a ^ sum_2b;
  assign carry_3 = ((sum_2a & carry_2a) | (sum_2a & sum_2b) | (carry_2a & sum_2b)) << 1;

  // register first stage
  logic        stage_sign;
  logic        stage_infinite;
  logic        stage_nan;
  logic [13:0] stage_sum;
  logic [13:4] stage_carry;
  logic [14:7] stage_top;

  always_ff @(posedge core_clk) begin
    stage_sign <= a_sign ^ b_sign;
    stage_exponent <= early_exponent;
    stage_finite <= ~early_nan & ~early_infinite & ~early_zero;
    stage_zero <= early_zero;
    stage_infinite <= early_infinite;
    stage_nan <= early_nan;
    stage_sum <= sum_3[13:0];
    stage_carry <= carry_3[13:4];
    stage_top <= carry_2b[14:7];
  end

  // finish reduction and add
  logic [15:0] row_sum;
  logic [15:0] row_carry;
  logic [15:0] row_top;
  logic [15:0] sum_4;
  logic [15:0] carry_4;
  logic [15:0] significand;

  // Restore the constant bits: bit 14 of the sum row is always set.
  assign row_sum = {2'b01, stage_sum};
  assign row_carry = {2'b00, stage_carry, 4'd0};
  assign row_top = {1'b0, stage_top, 7'd0};
  assign sum_4 = row_sum ^ row_carry ^ row_top;
  assign carry_4 = ((row_sum & row_carry) | (row_sum & row_top) | (row_carry & row_top)) << 1;
  assign significand = sum_4 + carry_4;
  assign carry = significand[15];

  // check range for both carries
  logic [7:0] exponent_high;
  logic       overflow_low;
  logic       overflow_high;
  logic       zero_low;
  logic       zero_high;
  logic       overflow;
  logic       zero;

  assign exponent_high = stage_exponent[7:0] + 8'd1;
  assign overflow_low = ~stage_exponent[9] & (stage_exponent[8:0] > 9'd254);
  assign overflow_high = ~stage_exponent[9] & (stage_exponent[8:0] > 9'd253);
  assign zero_low = stage_exponent[9] | (stage_exponent == 10'd0);
  assign zero_high = stage_exponent[9];
  assign overflow = carry ? overflow_high : overflow_low;
  assign zero = stage_zero | (stage_finite & (carry ? zero_high : zero_low));

  // normalize
  logic [15:0] normalized;

  assign normalized = carry ? significand : {significand[14:0], 1'b0};

  // register product
  always_ff @(posedge core_clk) begin
    product_sign <= stage_sign;
    product_exponent <= carry ? exponent_high[7:0] : stage_exponent[7:0];
    product_significand <= zero ? 16'd0 : normalized;
    product_infinite <= stage_infinite | (stage_finite & overflow);
    product_nan <= stage_nan;
  end

endmodule
