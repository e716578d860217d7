// Stream record unpacker
module wga_unpacker
  import wga_pkg::*;
#(
  parameter int BUFFER_DEPTH = 4,
  localparam int ENTRY_W = $clog2(BUFFER_DEPTH)
) (
  input  logic                              clk,
  input  logic                              rst,

  input  logic                              stream_valid,
  input  logic [BEAT_W-1:0]                 stream_data,
  input  logic                              stream_ready,

  output logic                              final_beat_next,
  output logic                              final_beat_accept,

  output logic                              beat_start,
  output logic                              beat_cut,
  output logic                              beat_drop,
  output logic                              beat_logit,
  output logic [1:0]                        beat_lane,
  output logic                              beat_complete,
  output logic                              beat_first_flag,
  output logic                              beat_last_flag,
  input  logic                              record_first,
  input  logic [LABEL_W-1:0]                slice_base,

  output logic [TILE_ROWS-1:0][FP32_W-1:0]  logit,
  output logic [TILE_ROWS-1:0]              logit_sign,
  output logic [35:0]                       lse_operand,
  output logic                              lse_negative,
  output logic                              lse_nan,
  input  logic [1:0]                        match_lane,
  output logic [TILE_ROWS-1:0]              match,

  input  logic [ENTRY_W-1:0]                read_entry,
  input  logic [1:0]                        read_step,
  output logic [H_W-1:0]                    read_h
);

  localparam int MARK = BEAT_W - 1;
  localparam int LSE_LO = 96;
  localparam int LABEL_LO = 128;
  localparam int FIRST_FLAG = 145;
  localparam int LAST_FLAG = 146;
  localparam int H0_LO = 147;
  localparam int H_LO = 96;
  localparam int HIDDEN = 4 * TILE_COLS;
  localparam int BEAT_HIDDEN = 5;
  localparam int USED_W = H_LO + BEAT_HIDDEN * BF16_W;

  // stream side framing, ahead of the beat register
  logic       accept;
  logic [1:0] expect_beat;
  logic [1:0] expect_next;
  logic       last_in;
  logic       last_next;

  assign accept = stream_valid && stream_ready;

  always_comb begin
    expect_next = expect_beat;
    last_next = last_in;
    if (accept) begin
      if (stream_data[MARK]) begin
        expect_next = 2'd1;
        last_next = stream_data[LAST_FLAG];
      end else if (expect_beat != 2'd0) begin
        expect_next = expect_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_beat <= 2'd0;
    end else begin
      expect_beat <= expect_next;
    end
    last_in <= last_next;
  end

  // Prepare the final beat tests from registers, so that the stream inputs
  // pass only a gate or two on their way to the ready register.
  logic final_beat_pending;
  logic final_beat_after;

  assign final_beat_pending = (expect_beat == 2'd3) && last_in;
  assign final_beat_after = (expect_beat == 2'd2) && last_in;
  assign final_beat_next = accept ? (final_beat_after && !stream_data[MARK]) : final_beat_pending;
  assign final_beat_accept = accept && final_beat_pending && !stream_data[MARK];

  // beat register
  logic [USED_W-1:0] beat_data;
  logic              beat_marked;
  logic              beat_valid;
  logic [1:0]        beat_expect;

  // Keep a second register of each logit's sign, because the sign feeds the
  // whole fixed-point operand of its pipeline.
  always_ff @(posedge clk) begin
    beat_data <= stream_data[USED_W-1:0];
    for (int row = 0; row < TILE_ROWS; row++) begin
      logit_sign[row] <= stream_data[FP32_W*row+FP32_W-1];
    end
    beat_marked <= stream_data[MARK];
    beat_expect <= expect_beat;
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // classify the registered beat
  assign beat_start = beat_valid && beat_marked;
  assign beat_cut = beat_start && (beat_expect != 2'd0);
  assign beat_drop = beat_valid && !beat_marked && (beat_expect == 2'd0);
  assign beat_logit = beat_valid && (beat_marked || (beat_expect != 2'd0));
  assign beat_lane = beat_marked ? 2'd0 : beat_expect;
  assign beat_complete = beat_valid && !beat_marked && (beat_expect == 2'd3);
  assign beat_first_flag = beat_data[FIRST_FLAG];
  assign beat_last_flag = beat_data[LAST_FLAG];

  // logits to the regeneration pipelines
  always_comb begin
    for (int row = 0; row < TILE_ROWS; row++) begin
      logit[row] = beat_data[FP32_W*row+:FP32_W];
    end
  end

  // lse of the record, held for its four logits
  logic [35:0] lse_operand_next;
  logic        lse_negative_next;
  logic        lse_nan_next;

  wga_fixed_point u_fixed_point (
    .value      (beat_data[LSE_LO+:FP32_W]),
    .upper_sign (beat_data[LSE_LO+FP32_W-1]),
    .operand    (lse_operand_next),
    .negative   (lse_negative_next),
    .nan        (lse_nan_next)
  );

  // Invert the operand, because lse is complemented where it is negative,
  // unlike z, which is complemented where it is positive.
  always_ff @(posedge clk) begin
    if (beat_start) begin
      lse_operand <= ~lse_operand_next;
      lse_negative <= lse_negative_next;
      lse_nan <= lse_nan_next;
    end
  end

  // label and the base of the record's chunk
  logic [LABEL_W-1:0] label;
  logic [LABEL_W-1:0] chunk_base;

  always_ff @(posedge clk) begin
    if (beat_start) begin
      label <= beat_data[LABEL_LO+:LABEL_W];
      if (record_first) begin
        chunk_base <= slice_base;
      end
    end
  end

  // match bits of the twelve logits
  logic [LABEL_W-1:0]             label_offset;
  logic [TILE_ROWS*LANES-1:0]     match_record;

  assign label_offset = label - chunk_base;

  always_ff @(posedge clk) begin
    for (int index = 0; index < TILE_ROWS * LANES; index++) begin
      match_record[index] <= label_offset == LABEL_W'(index);
    end
  end

  always_comb begin
    for (int row = 0; row < TILE_ROWS; row++) begin
      match[row] = match_record[LANES*row+32'(match_lane)];
    end
  end

  // hidden value buffer, one entry per record until its token issues
  logic [BF16_W-1:0]  hidden [BUFFER_DEPTH][HIDDEN];
  logic [ENTRY_W-1:0] write_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_entry <= '0;
    end else if (beat_complete) begin
      write_entry <= ENTRY_W'((32'(write_entry) + 1) % BUFFER_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_start) begin
      hidden[write_entry][0] <= beat_data[H0_LO+:BF16_W];
    end
    for (int beat = 1; beat < BEATS; beat++) begin
      if (beat_logit && !beat_marked && (beat_expect == 2'(beat))) begin
        for (int word = 0; word < BEAT_HIDDEN; word++) begin
          hidden[write_entry][BEAT_HIDDEN*(beat-1)+1+word] <= beat_data[H_LO+BF16_W*word+:BF16_W];
        end
      end
    end
  end

  // step k carries h[k], h[4+k], h[8+k], h[12+k], lowest first
  always_comb begin
    for (int column = 0; column < TILE_COLS; column++) begin
      read_h[BF16_W*column+:BF16_W] = hidden[read_entry][TILE_COLS*column+32'(read_step)];
    end
  end

endmodule
