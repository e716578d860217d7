// Core reset tree
module wga_reset_tree #(
  parameter int LEAVES = 16,
  parameter int COLUMNS_AHEAD = 3
) (
  input  logic              clk,
  input  logic              rst_in,
  output logic [LEAVES-1:0] rst_leaf,
  output logic              rst_last
);

  logic                   first;
  logic [COLUMNS_AHEAD:0] mirror;

  // first level
  always_ff @(posedge clk) begin
    first <= rst_in;
  end

  // second level, one register per group of loads
  always_ff @(posedge clk) begin
    rst_leaf <= {LEAVES{first}};
  end

  // Copy the reset east through the tile columns ahead of the last one, so
  // that a register loaded from rst_last changes at the same edge as the
  // boundary reset register of the last tile column.
  always_ff @(posedge clk) begin
    mirror <= {mirror[COLUMNS_AHEAD-1:0], first};
  end

  assign rst_last = mirror[COLUMNS_AHEAD];

endmodule
