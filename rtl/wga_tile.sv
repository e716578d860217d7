// Catamarca-WGA tile
module wga_tile
  import wga_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_in,
  output logic                   rst_out,

  input  logic [G_W-1:0]         g_in,
  output logic [G_W-1:0]         g_out,
  input  logic [H_W-1:0]         h_in,
  output logic [H_W-1:0]         h_out,
  input  logic [CTL_W-1:0]       ctl_in,
  output logic [CTL_W-1:0]       ctl_out,
  input  logic [DRAIN_W-1:0]     drain_in,
  output logic [DRAIN_W-1:0]     drain_out,

  input  logic                   scan_en,
  // Scan chains are stitched after synthesis, so scan_in stays unread here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TILE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TILE_CHAINS-1:0] scan_out
);

  // register boundary
  logic                   rst_q;
  logic [G_W-1:0]         g_q;
  logic [H_W-1:BF16_W]    h_q;
  logic [CTL_W-1:0]       ctl_q;
  logic [FP32_W-1:0]      drain_word_q;

  always_ff @(posedge core_clk) begin
    rst_q <= rst_in;
    g_q <= g_in;
    h_q <= h_in[H_W-1:BF16_W];
    ctl_q <= ctl_in;
    drain_word_q <= drain_in[FP32_W-1:0];
  end

  assign rst_out = rst_q;
  assign g_out = g_q;
  assign h_out = {{BF16_W{1'b0}}, h_q};
  assign ctl_out = ctl_q;

  // copy lane inputs to limit fan-out
  logic              lane_reset [LANES];
  logic [BF16_W-1:0] lane_h [LANES];
  logic [CTL_W-1:0]  lane_control [LANES];
  logic              drain_reset;

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_reset[l] <= rst_in;
      lane_h[l] <= h_in[BF16_W-1:0];
      lane_control[l] <= ctl_in;
    end
    drain_reset <= rst_in;
  end

  // count drain shifts
  logic       drain_valid_q;
  logic       drain_active;
  logic [5:0] drain_count;
  logic       drain_last;
  logic       lane_swap [LANES];

  always_ff @(posedge core_clk) begin
    if (drain_reset) begin
      drain_valid_q <= 1'b0;
      drain_active <= 1'b0;
      drain_count <= 6'd0;
    end else begin
      drain_valid_q <= drain_in[FP32_W];
      if (lane_swap[0]) begin
        drain_active <= 1'b1;
        drain_count <= 6'd0;
      end else if (drain_active) begin
        drain_active <= ~drain_last;
        drain_count <= drain_count + 6'd1;
      end
    end
  end

  assign drain_last = drain_active & (drain_count == 6'd63);

  // lanes and shadow chain
  logic [FP32_W-1:0] chain_word [LANES+1];
  logic              chain_valid [LANES+1];

  assign chain_word[LANES] = drain_word_q;
  assign chain_valid[LANES] = drain_valid_q;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    wga_lane u_lane (
      .core_clk        (core_clk),
      .reset           (lane_reset[l]),
      .scan_en         (scan_en),
      .g               (g_q[BF16_W*l +: BF16_W]),
      .h               (lane_h[l]),
      .control         (lane_control[l]),
      .drain_last      (drain_last),
      .chain_in        (chain_word[l+1]),
      .chain_valid_in  (chain_valid[l+1]),
      .chain_out       (chain_word[l]),
      .chain_valid_out (chain_valid[l]),
      .swap            (lane_swap[l])
    );
  end

  assign drain_out = {chain_valid[0], chain_word[0]};

  // tie scan outputs until stitching
  assign scan_out = '0;

endmodule
