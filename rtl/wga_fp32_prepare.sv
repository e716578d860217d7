// FP32 alignment setup
module wga_fp32_prepare (
  input  logic       core_clk,
  input  logic [9:0] product_exponent,
  input  logic       carry,
  input  logic       product_finite,
  input  logic       product_zero,
  input  logic       first,

  input  logic [7:0] stored_exponent,
  input  logic       stored_zero,
  input  logic       stored_infinite,
  input  logic       stored_nan,

  input  logic       forward,
  input  logic [9:0] forward_exponent,
  input  logic       forward_carry,
  input  logic       forward_zero,
  input  logic       forward_infinite,
  input  logic       forward_nan,

  output logic [1:0] product_big,
  output logic [4:0] shift [3],
  output logic       operand_zero,
  output logic       operand_infinite,
  output logic       operand_nan
);

  // saturate a shift amount
  function automatic logic [4:0] saturate(input logic [8:0] value);
    if (value[8:5] != 4'd0) begin
      return 5'd31;
    end
    return value[4:0];
  endfunction

  // pick the larger operand and its distance
  // An empty accumulator gets no shift, so that its stale exponent, unknown
  // after power-up, never reaches the shifter.
  function automatic logic [5:0] setup(
    input logic [9:0] difference,
    input logic [8:0] negative,
    input logic       empty,
    input logic       flushed
  );
    logic big;
    big = empty | (~flushed & ~difference[9]);
    if (empty) begin
      return 6'b100000;
    end
    return {big, big ? saturate(difference[8:0]) : saturate(negative)};
  endfunction

  // flush a product below the range
  logic zero_low;
  logic zero_high;

  assign zero_low = product_zero | (product_finite & (product_exponent[9] | (product_exponent == 10'd0)));
  assign zero_high = product_zero | (product_finite & product_exponent[9]);

  // compare with the stored accumulator
  logic [9:0] stored_wide;
  logic       stored_empty;
  logic [5:0] stored_low;
  logic [5:0] stored_high;

  assign stored_wide = {2'b00, stored_exponent};
  assign stored_empty = first | stored_zero;
  assign stored_low = setup(product_exponent - stored_wide, 9'(stored_wide - product_exponent), stored_empty, zero_low);
  assign stored_high = setup(product_exponent + 10'd1 - stored_wide, 9'(stored_wide - product_exponent - 10'd1), stored_empty, zero_high);

  // compare with the sum being rounded
  logic       forward_empty;
  logic [5:0] forward_below;
  logic [5:0] forward_level_low;
  logic [5:0] forward_level_high;
  logic [5:0] forward_above;
  logic [5:0] forward_low;
  logic [5:0] forward_high;

  assign forward_empty = first | forward_zero;
  assign forward_below = setup(product_exponent - forward_exponent - 10'd1, 9'(forward_exponent - product_exponent + 10'd1), forward_empty, zero_low);
  assign forward_level_low = setup(product_exponent - forward_exponent, 9'(forward_exponent - product_exponent), forward_empty, zero_low);
  assign forward_level_high = setup(product_exponent - forward_exponent, 9'(forward_exponent - product_exponent), forward_empty, zero_high);
  assign forward_above = setup(product_exponent + 10'd1 - forward_exponent, 9'(forward_exponent - product_exponent - 10'd1), forward_empty, zero_high);
  assign forward_low = forward_carry ? forward_below : forward_level_low;
  assign forward_high = forward_carry ? forward_level_high : forward_above;

  // choose by source and product carry
  logic [5:0] choice_low;
  logic [5:0] choice_high;

  assign choice_low = forward ? forward_low : stored_low;
  assign choice_high = forward ? forward_high : stored_high;

  logic [5:0] choice;

  assign choice = carry ? choice_high : choice_low;

  // register alignment setup
  // Copies of product_big and shift keep each select within 24 loads.
  always_ff @(posedge core_clk) begin
    product_big <= {2{choice[5]}};
    for (int i = 0; i < 3; i++) begin
      shift[i] <= choice[4:0];
    end
    operand_zero <= first | (forward ? forward_zero : stored_zero);
    operand_infinite <= ~first & (forward ? forward_infinite : stored_infinite);
    operand_nan <= ~first & (forward ? forward_nan : stored_nan);
  end

endmodule
