// FP32 to fixed point operand
module wga_fixed_point
  import wga_pkg::*;
(
  input  logic [FP32_W-1:0] value,
  input  logic              upper_sign,
  output logic [35:0]       operand,
  output logic              negative,
  output logic              nan
);

  logic [7:0]  exponent;
  logic [33:0] magnitude;

  // truncate to 24 fraction bits, saturate just under 1024
  always_comb begin
    exponent = value[30:23];
    if (exponent >= 8'd137) begin
      magnitude = '1;
    end else if (exponent < 8'd103) begin
      magnitude = '0;
    end else begin
      magnitude = {1'b1, value[22:0], 10'b0} >> (8'd136 - exponent);
    end
  end

  // Complement a positive value, so that the subtraction d = fx(lse) - fx(z)
  // needs no operand multiplexer and only a carry in. The upper half takes
  // the sign from a copy of the sign register, which halves its fan-out.
  assign operand = {2'b0, magnitude} ^ {{18{!upper_sign}}, {18{!value[31]}}};
  assign negative = value[31];
  assign nan = (exponent == 8'hFF) && (value[22:0] != '0);

endmodule
