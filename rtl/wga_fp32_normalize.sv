// FP32 normalization
module wga_fp32_normalize (
  input  logic        core_clk,
  input  logic [27:0] sum,
  input  logic        sum_carry,
  input  logic [7:0]  sum_exponent,
  input  logic        sum_sign,
  input  logic        sum_nan,
  input  logic        sum_infinite,
  input  logic        sum_special_sign,

  output logic [22:0] fraction,
  output logic        guard,
  output logic        sticky,
  output logic [9:0]  exponent,
  output logic        sign,
  output logic        zero,
  output logic        special_nan,
  output logic        special_infinite,
  output logic        special_sign
);

  // count leading zeros
  logic [4:0] leading;

  always_comb begin
    leading = 5'd0;
    for (int i = 0; i < 27; i++) begin
      if (sum[i]) begin
        leading = 5'(26 - i);
      end
    end
  end

  // shift left or right by one
  logic [25:0] shifted;
  logic [22:0] next_fraction;
  logic        next_guard;
  logic        next_sticky;
  logic [9:0]  next_exponent;

  assign shifted = sum[25:0] << leading;

  always_comb begin
    if (sum[27]) begin
      next_fraction = sum[26:4];
    end else begin
      next_fraction = shifted[25:3];
    end
    if (sum_carry) begin
      next_guard = sum[3];
      next_sticky = |sum[2:0];
      next_exponent = {2'b00, sum_exponent} + 10'd1;
    end else begin
      next_guard = shifted[2];
      next_sticky = |shifted[1:0];
      next_exponent = {2'b00, sum_exponent} - {5'd0, leading};
    end
  end

  // register normalized sum
  always_ff @(posedge core_clk) begin
    fraction <= next_fraction;
    guard <= next_guard;
    sticky <= next_sticky;
    exponent <= next_exponent;
    sign <= sum_sign;
    zero <= (sum == 28'd0);
    special_nan <= sum_nan;
    special_infinite <= sum_infinite;
    special_sign <= sum_special_sign;
  end

endmodule
