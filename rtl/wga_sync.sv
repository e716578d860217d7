// Two-flop synchronizer
module wga_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic capture;

  always_ff @(posedge clk) begin
    capture <= data_in;
    data_out <= capture;
  end

endmodule
