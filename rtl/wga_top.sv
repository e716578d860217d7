// Catamarca-WGA top
// The reserved stream bits, the upper write data bits and the top's own scan
// inputs are not read.
// verilator lint_off UNUSEDSIGNAL
module wga_top
  import wga_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 cfg_clk,
  input  logic                 cfg_rst_n,

  input  logic                 stream_valid,
  input  logic [BEAT_W-1:0]    stream_data,
  output logic                 stream_ready,

  output logic                 drain_valid,
  output logic [3*FP32_W-1:0]  drain_data,

  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [15:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,

  input  logic                 scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);
// verilator lint_on UNUSEDSIGNAL

  // regeneration stages from the beat register to the token's g
  localparam int STAGES = 8;

  // Keep each record's hidden values until its last token step, at the
  // earliest rate of one record every four cycles.
  localparam int BUFFER_DEPTH = (STAGES + 4) / 4 + 1;
  localparam int ENTRY_W = $clog2(BUFFER_DEPTH);

  // reset leaves, at most 24 loads each
  localparam int LEAF_ROW = 0;
  localparam int LEAF_UNPACKER = 3;
  localparam int LEAF_CONTROL = 4;
  localparam int LEAF_TOKEN = 5;
  localparam int LEAF_RECORDS = 6;
  localparam int LEAF_CHUNKS = 8;
  localparam int LEAF_STATUS = 10;
  localparam int LEAF_DRAIN = 11;
  localparam int LEAVES = 12;

  // resets
  logic              core_rst;
  logic              cfg_rst;
  logic              cfg_rst_core;
  logic              rst_last;
  logic [LEAVES-1:0] rst_leaf;

  wga_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  wga_reset_sync u_cfg_reset_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .rst   (cfg_rst)
  );

  wga_reset_sync u_cfg_reset_core_sync (
    .clk   (core_clk),
    .rst_n (cfg_rst_n),
    .rst   (cfg_rst_core)
  );

  wga_reset_tree #(
    .LEAVES        (LEAVES),
    .COLUMNS_AHEAD (TILE_COLS - 1)
  ) u_reset_tree (
    .clk       (core_clk),
    .rst_in    (core_rst),
    .rst_leaf  (rst_leaf),
    .rst_last  (rst_last)
  );

  // unpacker
  logic                             final_beat_next;
  logic                             final_beat_accept;
  logic                             beat_start;
  logic                             beat_cut;
  logic                             beat_drop;
  logic                             beat_logit;
  logic [1:0]                       beat_lane;
  logic                             beat_complete;
  logic                             beat_first_flag;
  logic                             beat_last_flag;
  logic                             record_first;
  logic [LABEL_W-1:0]               slice_base;
  logic [TILE_ROWS-1:0][FP32_W-1:0] logit;
  logic [TILE_ROWS-1:0]             logit_sign;
  logic [35:0]                      lse_operand;
  logic                             lse_negative;
  logic                             lse_nan;
  logic [1:0]                       match_lane;
  logic [TILE_ROWS-1:0]             match;
  logic [ENTRY_W-1:0]               read_entry;
  logic [1:0]                       read_step;
  logic [H_W-1:0]                   read_h;

  wga_unpacker #(
    .BUFFER_DEPTH (BUFFER_DEPTH)
  ) u_unpacker (
    .clk               (core_clk),
    .rst               (rst_leaf[LEAF_UNPACKER]),
    .stream_valid      (stream_valid),
    .stream_data       (stream_data),
    .stream_ready      (stream_ready),
    .final_beat_next   (final_beat_next),
    .final_beat_accept (final_beat_accept),
    .beat_start        (beat_start),
    .beat_cut          (beat_cut),
    .beat_drop         (beat_drop),
    .beat_logit        (beat_logit),
    .beat_lane         (beat_lane),
    .beat_complete     (beat_complete),
    .beat_first_flag   (beat_first_flag),
    .beat_last_flag    (beat_last_flag),
    .record_first      (record_first),
    .slice_base        (slice_base),
    .logit             (logit),
    .logit_sign        (logit_sign),
    .lse_operand       (lse_operand),
    .lse_negative      (lse_negative),
    .lse_nan           (lse_nan),
    .match_lane        (match_lane),
    .match             (match),
    .read_entry        (read_entry),
    .read_step         (read_step),
    .read_h            (read_h)
  );

  // sequencer
  logic [TILE_ROWS-1:0][LANES-2:0] collect;
  logic [TILE_ROWS-1:0][LANES-1:0] issue;
  logic [TILE_ROWS-1:0][H_W-1:0]   h_token;
  logic [TILE_ROWS-1:0][CTL_W-1:0] ctl_token;
  logic [TILE_ROWS-1:0][G_W-1:0]   g_token;
  logic [7:0]                      flag_errors;
  logic [7:0]                      framing_errors;
  logic [7:0]                      short_chunks;
  logic [31:0]                     records;
  logic [31:0]                     chunks;

  wga_sequencer #(
    .STAGES       (STAGES),
    .BUFFER_DEPTH (BUFFER_DEPTH)
  ) u_sequencer (
    .clk               (core_clk),
    .rst_sync          (core_rst),
    .rst_last          (rst_last),
    .rst_control       (rst_leaf[LEAF_CONTROL]),
    .rst_token         (rst_leaf[LEAF_TOKEN]),
    .rst_records       (rst_leaf[LEAF_RECORDS+:2]),
    .rst_chunks        (rst_leaf[LEAF_CHUNKS+:2]),
    .rst_status        (rst_leaf[LEAF_STATUS]),
    .final_beat_next   (final_beat_next),
    .final_beat_accept (final_beat_accept),
    .stream_ready      (stream_ready),
    .beat_start        (beat_start),
    .beat_cut          (beat_cut),
    .beat_drop         (beat_drop),
    .beat_logit        (beat_logit),
    .beat_lane         (beat_lane),
    .beat_complete     (beat_complete),
    .beat_first_flag   (beat_first_flag),
    .beat_last_flag    (beat_last_flag),
    .record_first      (record_first),
    .match_lane        (match_lane),
    .collect           (collect),
    .issue             (issue),
    .read_entry        (read_entry),
    .read_step         (read_step),
    .read_h            (read_h),
    .h_token           (h_token),
    .ctl_token         (ctl_token),
    .flag_errors       (flag_errors),
    .framing_errors    (framing_errors),
    .short_chunks      (short_chunks),
    .records           (records),
    .chunks            (chunks)
  );

  // regeneration, one pipeline per tile row
  wga_regen u_regen_r0 (
    .clk          (core_clk),
    .logit        (logit[0]),
    .logit_sign   (logit_sign[0]),
    .lse_operand  (lse_operand),
    .lse_negative (lse_negative),
    .lse_nan      (lse_nan),
    .match        (match[0]),
    .collect      (collect[0]),
    .issue        (issue[0]),
    .g_token      (g_token[0])
  );

  wga_regen u_regen_r1 (
    .clk          (core_clk),
    .logit        (logit[1]),
    .logit_sign   (logit_sign[1]),
    .lse_operand  (lse_operand),
    .lse_negative (lse_negative),
    .lse_nan      (lse_nan),
    .match        (match[1]),
    .collect      (collect[1]),
    .issue        (issue[1]),
    .g_token      (g_token[1])
  );

  wga_regen u_regen_r2 (
    .clk          (core_clk),
    .logit        (logit[2]),
    .logit_sign   (logit_sign[2]),
    .lse_operand  (lse_operand),
    .lse_negative (lse_negative),
    .lse_nan      (lse_nan),
    .match        (match[2]),
    .collect      (collect[2]),
    .issue        (issue[2]),
    .g_token      (g_token[2])
  );

  // tile array, g, h, control, reset and drain passed west to east
  logic [TILE_ROWS-1:0][TILE_COLS-2:0][G_W-1:0]         g_link;
  logic [TILE_ROWS-1:0][TILE_COLS-2:0][H_W-1:0]         h_link;
  logic [TILE_ROWS-1:0][TILE_COLS-2:0][CTL_W-1:0]       ctl_link;
  logic [TILE_ROWS-1:0][TILE_COLS-2:0]                  rst_link;
  logic [TILE_ROWS-1:0][TILE_COLS-1:0][DRAIN_W-1:0]     drain_link;
  logic [TILE_ROWS-1:0][TILE_COLS-2:0][TILE_CHAINS-1:0] scan_link;
  logic [TILE_ROWS-1:0][G_W-1:0]                        g_east_unused;
  logic [TILE_ROWS-1:0][H_W-1:0]                        h_east_unused;
  logic [TILE_ROWS-1:0][CTL_W-1:0]                      ctl_east_unused;
  logic [TILE_ROWS-1:0]                                 rst_east_unused;

  wga_tile u_tile_r0_c0 (
    .core_clk  (core_clk),
    .rst_in    (rst_leaf[LEAF_ROW+0]),
    .rst_out   (rst_link[0][0]),
    .g_in      (g_token[0]),
    .g_out     (g_link[0][0]),
    .h_in      (h_token[0]),
    .h_out     (h_link[0][0]),
    .ctl_in    (ctl_token[0]),
    .ctl_out   (ctl_link[0][0]),
    .drain_in  ('0),
    .drain_out (drain_link[0][0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TILE_CHAINS*0+:TILE_CHAINS]),
    .scan_out  (scan_link[0][0])
  );

  wga_tile u_tile_r0_c1 (
    .core_clk  (core_clk),
    .rst_in    (rst_link[0][0]),
    .rst_out   (rst_link[0][1]),
    .g_in      (g_link[0][0]),
    .g_out     (g_link[0][1]),
    .h_in      (h_link[0][0]),
    .h_out     (h_link[0][1]),
    .ctl_in    (ctl_link[0][0]),
    .ctl_out   (ctl_link[0][1]),
    .drain_in  (drain_link[0][0]),
    .drain_out (drain_link[0][1]),
    .scan_en   (scan_en),
    .scan_in   (scan_link[0][0]),
    .scan_out  (scan_link[0][1])
  );

  wga_tile u_tile_r0_c2 (
    .core_clk  (core_clk),
    .rst_in    (rst_link[0][1]),
    .rst_out   (rst_link[0][2]),
    .g_in      (g_link[0][1]),
    .g_out     (g_link[0][2]),
    .h_in      (h_link[0][1]),
    .h_out     (h_link[0][2]),
    .ctl_in    (ctl_link[0][1]),
    .ctl_out   (ctl_link[0][2]),
    .drain_in  (drain_link[0][1]),
    .drain_out (drain_link[0][2]),
    .scan_en   (scan_en),
    .scan_in   (scan_link[0][1]),
    .scan_out  (scan_link[0][2])
  );

  wga_tile u_tile_r0_c3 (
    .core_clk  (core_clk),
    .rst_in    (rst_link[0][2]),
    .rst_out   (rst_east_unused[0]),
    .g_in      (g_link[0][2]),
    .g_out     (g_east_unused[0]),
    .h_in      (h_link[0][2]),
    .h_out     (h_east_unused[0]),
    .ctl_in    (ctl_link[0][2]),
    .ctl_out   (ctl_east_unused[0]),
    .drain_in  (drain_link[0][2]),
    .drain_out (drain_link[0][3]),
    .scan_en   (scan_en),
    .scan_in   (scan_link[0][2]),
    .scan_out  (scan_out[TILE_CHAINS*0+:TILE_CHAINS])
  );

  wga_tile u_tile_r1_c0 (
    .core_clk  (core_clk),
    .rst_in    (rst_leaf[LEAF_ROW+1]),
    .rst_out   (rst_link[1][0]),
    .g_in      (g_token[1]),
    .g_out     (g_link[1][0]),
    .h_in      (h_token[1]),
    .h_out     (h_link[1][0]),
    .ctl_in    (ctl_token[1]),
    .ctl_out   (ctl_link[1][0]),
    .drain_in  ('0),
    .drain_out (drain_link[1][0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TILE_CHAINS*1+:TILE_CHAINS]),
    .scan_out  (scan_link[1][0])
  );

  wga_tile u_tile_r1_c1 (
    .core_clk  (core_clk),
    .rst_in    (rst_link[1][0]),
    .rst_out   (rst_link[1][1]),
    .g_in      (g_link[1][0]),
    .g_out     (g_link[1][1]),
    .h_in      (h_link[1][0]),
    .h_out     (h_link[1][1]),
    .ctl_in    (ctl_link[1][0]),
    .ctl_out   (ctl_link[1][1]),
    .drain_in  (drain_link[1][0]),
    .drain_out (drain_link[1][1]),
    .scan_en   (scan_en),
    .scan_in   (scan_link[1][0]),
    .scan_out  (scan_link[1][1])
  );

  wga_tile u_tile_r1_c2 (
    .core_clk  (core_clk),
    .rst_in    (rst_link[1][1]),
    .rst_out   (rst_link[1][2]),
    .g_in      (g_link[1][1]),
    .g_out     (g_link[1][2]),
    .h_in      (h_link[1][1]),
    .h_out     (h_link[1][2]),
    .ctl_in    (ctl_link[1][1]),
    .ctl_out   (ctl_link[1][2]),
    .drain_in  (drain_link[1][1]),
    .drain_out (drain_link[1][2]),
    .scan_en   (scan_en),
    .scan_in   (scan_link[1][1]),
    .scan_out  (scan_link[1][2])
  );

  wga_tile u_tile_r1_c3 (
    .core_clk  (core_clk),
    .rst_in    (rst_link[1][2]),
    .rst_out   (rst_east_unused[1]),
    .g_in      (g_link[1][2]),
    .g_out     (g_east_unused[1]),
    .h_in      (h_link[1][2]),
    .h_out     (h_east_unused[1]),
    .ctl_in    (ctl_link[1][2]),
    .ctl_out   (ctl_east_unused[1]),
    .drain_in  (drain_link[1][2]),
    .drain_out (drain_link[1][3]),
    .scan_en   (scan_en),
    .scan_in   (scan_link[1][2]),
    .scan_out  (scan_out[TILE_CHAINS*1+:TILE_CHAINS])
  );

  wga_tile u_tile_r2_c0 (
    .core_clk  (core_clk),
    .rst_in    (rst_leaf[LEAF_ROW+2]),
    .rst_out   (rst_link[2][0]),
    .g_in      (g_token[2]),
    .g_out     (g_link[2][0]),
    .h_in      (h_token[2]),
    .h_out     (h_link[2][0]),
    .ctl_in    (ctl_token[2]),
    .ctl_out   (ctl_link[2][0]),
    .drain_in  ('0),
    .drain_out (drain_link[2][0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TILE_CHAINS*2+:TILE_CHAINS]),
    .scan_out  (scan_link[2][0])
  );

  wga_tile u_tile_r2_c1 (
    .core_clk  (core_clk),
    .rst_in    (rst_link[2][0]),
    .rst_out   (rst_link[2][1]),
    .g_in      (g_link[2][0]),
    .g_out     (g_link[2][1]),
    .h_in      (h_link[2][0]),
    .h_out     (h_link[2][1]),
    .ctl_in    (ctl_link[2][0]),
    .ctl_out   (ctl_link[2][1]),
    .drain_in  (drain_link[2][0]),
    .drain_out (drain_link[2][1]),
    .scan_en   (scan_en),
    .scan_in   (scan_link[2][0]),
    .scan_out  (scan_link[2][1])
  );

  wga_tile u_tile_r2_c2 (
    .core_clk  (core_clk),
    .rst_in    (rst_link[2][1]),
    .rst_out   (rst_link[2][2]),
    .g_in      (g_link[2][1]),
    .g_out     (g_link[2][2]),
    .h_in      (h_link[2][1]),
    .h_out     (h_link[2][2]),
    .ctl_in    (ctl_link[2][1]),
    .ctl_out   (ctl_link[2][2]),
    .drain_in  (drain_link[2][1]),
    .drain_out (drain_link[2][2]),
    .scan_en   (scan_en),
    .scan_in   (scan_link[2][1]),
    .scan_out  (scan_link[2][2])
  );

  wga_tile u_tile_r2_c3 (
    .core_clk  (core_clk),
    .rst_in    (rst_link[2][2]),
    .rst_out   (rst_east_unused[2]),
    .g_in      (g_link[2][2]),
    .g_out     (g_east_unused[2]),
    .h_in      (h_link[2][2]),
    .h_out     (h_east_unused[2]),
    .ctl_in    (ctl_link[2][2]),
    .ctl_out   (ctl_east_unused[2]),
    .drain_in  (drain_link[2][2]),
    .drain_out (drain_link[2][3]),
    .scan_en   (scan_en),
    .scan_in   (scan_link[2][2]),
    .scan_out  (scan_out[TILE_CHAINS*2+:TILE_CHAINS])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1:TILE_ROWS*TILE_CHAINS] = '0;

  // drain aligner
  logic [TILE_ROWS-1:0][DRAIN_W-1:0] drain_row;

  always_comb begin
    for (int row = 0; row < TILE_ROWS; row++) begin
      drain_row[row] = drain_link[row][TILE_COLS-1];
    end
  end

  wga_drain_align u_drain_align (
    .clk         (core_clk),
    .rst         (rst_leaf[LEAF_DRAIN]),
    .drain_row   (drain_row),
    .drain_valid (drain_valid),
    .drain_data  (drain_data)
  );

  // Hold register accesses off from the synchronizer output until the last
  // tile column leaves reset.
  logic core_busy;

  assign core_busy = core_rst || rst_leaf[LEAF_UNPACKER] || rst_last;

  // register port
  wga_reg_port u_reg_port (
    .cfg_clk        (cfg_clk),
    .cfg_rst        (cfg_rst),
    .core_clk       (core_clk),
    .cfg_rst_core   (cfg_rst_core),
    .core_busy      (core_busy),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata[LABEL_W-1:0]),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .slice_base     (slice_base),
    .flag_errors    (flag_errors),
    .framing_errors (framing_errors),
    .short_chunks   (short_chunks),
    .records        (records),
    .chunks         (chunks)
  );

endmodule
