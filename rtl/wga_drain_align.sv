// Drain aligner
module wga_drain_align
  import wga_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic [TILE_ROWS-1:0][DRAIN_W-1:0] drain_row,
  output logic                             drain_valid,
  output logic [TILE_ROWS*FP32_W-1:0]      drain_data
);

  logic [TILE_ROWS-1:0] take;

  // pass a row's word only while it is valid, so that idle data is zero
  always_comb begin
    for (int row = 0; row < TILE_ROWS; row++) begin
      take[row] = drain_row[row][FP32_W] && !rst;
    end
  end

  always_ff @(posedge clk) begin
    drain_valid <= |take;
    for (int row = 0; row < TILE_ROWS; row++) begin
      drain_data[FP32_W*row+:FP32_W] <= take[row] ? drain_row[row][FP32_W-1:0] : '0;
    end
  end

endmodule
