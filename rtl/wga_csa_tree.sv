// Carry-save adder tree
module wga_csa_tree #(
  parameter int ROWS = 13,
  parameter int WIDTH = 56,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] reduced
);

  logic [ROWS-1:0][WIDTH-1:0] level;
  logic [ROWS-1:0][WIDTH-1:0] next;
  int count;
  int groups;

  // Compress three rows into two per group, layer by layer, until OUT_ROWS
  // remain. The row counts follow from the parameters alone, so every loop
  // unrolls to fixed wiring.
  always_comb begin
    level = rows;
    next = '0;
    count = ROWS;
    groups = 0;
    for (int layer = 0; layer < ROWS; layer++) begin
      if (count > OUT_ROWS) begin
        groups = count / 3;
        next = '0;
        for (int group = 0; group < ROWS / 3; group++) begin
          if (group < groups) begin
            next[2*group] = level[3*group] ^ level[3*group+1] ^ level[3*group+2];
            next[2*group+1] = ((level[3*group] & level[3*group+1])
                             | (level[3*group] & level[3*group+2])
                             | (level[3*group+1] & level[3*group+2])) << 1;
          end
        end
        for (int row = 0; row < ROWS; row++) begin
          if (row >= 3 * groups && row < count) begin
            next[row-groups] = level[row];
          end
        end
        count = count - groups;
        level = next;
      end
    end
    for (int row = 0; row < OUT_ROWS; row++) begin
      reduced[row] = level[row];
    end
  end

endmodule
