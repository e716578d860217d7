// Reset synchronizer
module wga_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic released;

  wga_sync u_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (released)
  );

  assign rst = !released;

endmodule
