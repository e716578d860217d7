// Chunk sequencer
module wga_sequencer
  import wga_pkg::*;
#(
  parameter int STAGES = 8,
  parameter int BUFFER_DEPTH = 4,
  localparam int ENTRY_W = $clog2(BUFFER_DEPTH)
) (
  input  logic                              clk,
  input  logic                              rst_sync,
  input  logic                              rst_last,
  input  logic                              rst_control,
  input  logic                              rst_token,
  input  logic [1:0]                        rst_records,
  input  logic [1:0]                        rst_chunks,
  input  logic                              rst_status,

  input  logic                              final_beat_next,
  input  logic                              final_beat_accept,
  output logic                              stream_ready,

  input  logic                              beat_start,
  input  logic                              beat_cut,
  input  logic                              beat_drop,
  input  logic                              beat_logit,
  input  logic [1:0]                        beat_lane,
  input  logic                              beat_complete,
  input  logic                              beat_first_flag,
  input  logic                              beat_last_flag,
  output logic                              record_first,

  output logic [1:0]                        match_lane,
  output logic [TILE_ROWS-1:0][LANES-2:0]   collect,
  output logic [TILE_ROWS-1:0][LANES-1:0]   issue,

  output logic [ENTRY_W-1:0]                read_entry,
  output logic [1:0]                        read_step,
  input  logic [H_W-1:0]                    read_h,

  output logic [TILE_ROWS-1:0][H_W-1:0]     h_token,
  output logic [TILE_ROWS-1:0][CTL_W-1:0]   ctl_token,

  output logic [7:0]                        flag_errors,
  output logic [7:0]                        framing_errors,
  output logic [7:0]                        short_chunks,
  output logic [31:0]                       records,
  output logic [31:0]                       chunks
);

  // last position of the control line, which drives the final stage
  localparam int LINE = STAGES - 1;
  localparam int ELAPSED_W = 7;
  localparam logic [ELAPSED_W-1:0] DRAIN_GAP = ELAPSED_W'(68);

  // chunk start decision
  logic start_pending;
  logic record_last;
  logic record_first_flag;
  logic record_first_bit;

  assign record_first = start_pending || beat_cut;

  always_ff @(posedge clk) begin
    if (rst_control) begin
      start_pending <= 1'b1;
    end else if (beat_cut || beat_drop) begin
      start_pending <= 1'b1;
    end else if (beat_complete) begin
      start_pending <= record_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_start) begin
      record_first_bit <= record_first;
      record_first_flag <= beat_first_flag;
      record_last <= beat_last_flag;
    end
  end

  // control line beside the regeneration stages
  logic [LINE-1:1]       line_logit;
  logic [LINE-1:1][1:0]  line_lane;
  logic [LINE-1:1]       line_complete;
  logic [LINE-1:1]       line_first;
  logic [LINE-1:1]       line_last;

  always_ff @(posedge clk) begin
    line_logit[1] <= beat_logit;
    line_lane[1] <= beat_lane;
    line_first[1] <= record_first_bit;
    line_last[1] <= record_last;
    for (int stage = 2; stage < LINE; stage++) begin
      line_logit[stage] <= line_logit[stage-1];
      line_lane[stage] <= line_lane[stage-1];
      line_first[stage] <= line_first[stage-1];
      line_last[stage] <= line_last[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_control) begin
      line_complete <= '0;
    end else begin
      line_complete <= {line_complete[LINE-2:1], beat_complete};
    end
  end

  assign match_lane = line_lane[2];

  // Decode the final stage enables into registers, one copy per tile row
  // and one issue copy per lane word, to bound their fan-out.
  logic start;
  logic start_first;
  logic start_last;

  always_ff @(posedge clk) begin
    for (int row = 0; row < TILE_ROWS; row++) begin
      for (int lane = 0; lane < LANES - 1; lane++) begin
        collect[row][lane] <= line_logit[LINE-1] && (line_lane[LINE-1] == 2'(lane));
      end
      issue[row] <= {LANES{line_complete[LINE-1]}};
    end
    start_first <= line_first[LINE-1];
    start_last <= line_last[LINE-1];
  end

  always_ff @(posedge clk) begin
    if (rst_control) begin
      start <= 1'b0;
    end else begin
      start <= line_complete[LINE-1];
    end
  end

  // token of four steps
  logic [CTL_W-1:0]   ctl_state;
  logic [CTL_W-1:0]   ctl_next;
  logic [ENTRY_W-1:0] read_pointer;
  logic [ENTRY_W-1:0] token_entry;

  assign ctl_state = ctl_token[0];

  always_comb begin
    ctl_next = '0;
    if (start) begin
      ctl_next[CTL_VALID] = 1'b1;
      ctl_next[CTL_FIRST] = start_first;
      ctl_next[CTL_LAST] = start_last;
    end else if (ctl_state[CTL_VALID] && (ctl_state[CTL_STEP_HI:CTL_STEP_LO] != 2'd3)) begin
      ctl_next = ctl_state;
      ctl_next[CTL_STEP_HI:CTL_STEP_LO] = ctl_state[CTL_STEP_HI:CTL_STEP_LO] + 2'd1;
    end
  end

  assign read_step = ctl_next[CTL_STEP_HI:CTL_STEP_LO];
  assign read_entry = start ? read_pointer : token_entry;

  always_ff @(posedge clk) begin
    for (int row = 0; row < TILE_ROWS; row++) begin
      h_token[row] <= read_h;
    end
    if (start) begin
      token_entry <= read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_token) begin
      ctl_token <= '0;
      read_pointer <= '0;
    end else begin
      for (int row = 0; row < TILE_ROWS; row++) begin
        ctl_token[row] <= ctl_next;
      end
      if (start) begin
        read_pointer <= ENTRY_W'((32'(read_pointer) + 1) % BUFFER_DEPTH);
      end
    end
  end

  // Hold ready low ahead of beat 3 of a chunk's final record until 68 cycles
  // after beat 3 of the previous final record, so that the swap never meets
  // a tile that is still draining.
  logic                 final_seen;
  logic                 armed;
  logic [ELAPSED_W-1:0] elapsed;
  logic                 window;
  logic                 hold;
  logic                 hold_next;
  logic                 short_event;

  // The count restarts one edge after the final beat is accepted, so that
  // the stream inputs reach only a register. A ready loaded at edge A + k
  // lets a beat in at A + k + 1 and sees elapsed = k - 2, so the window ends
  // at elapsed = DRAIN_GAP - 3. The accepting edge itself leaves no final
  // beat pending, so the stale window before the restart is never used.
  assign window = armed && (elapsed < DRAIN_GAP - ELAPSED_W'(3));
  assign hold_next = final_beat_next && window;

  always_ff @(posedge clk) begin
    if (rst_control) begin
      final_seen <= 1'b0;
      armed <= 1'b0;
      elapsed <= '0;
      hold <= 1'b0;
      short_event <= 1'b0;
    end else begin
      final_seen <= final_beat_accept;
      if (final_seen) begin
        armed <= 1'b1;
        elapsed <= '0;
      end else if (elapsed < DRAIN_GAP - ELAPSED_W'(3)) begin
        elapsed <= elapsed + ELAPSED_W'(1);
      end
      hold <= hold_next;
      short_event <= hold_next && !hold;
    end
  end

  // Clear ready beside the first level of the reset tree and release it with
  // the boundary register of the last tile column.
  always_ff @(posedge clk) begin
    stream_ready <= !rst_sync && !rst_last && !hold_next;
  end

  // counted events
  logic record_event;
  logic flag_event;
  logic framing_event;
  logic chunk_event;

  assign chunk_event = start && start_last;

  always_ff @(posedge clk) begin
    if (rst_control) begin
      record_event <= 1'b0;
      flag_event <= 1'b0;
      framing_event <= 1'b0;
    end else begin
      record_event <= beat_complete;
      flag_event <= beat_complete && (record_first_flag != record_first_bit);
      framing_event <= beat_cut || beat_drop;
    end
  end

  // Counters, each half on its own reset leaf. The carry into an upper half
  // is taken from a registered test of the lower half, which is settled
  // because these events are at least four cycles apart.
  logic records_low_full;
  logic chunks_low_full;

  always_ff @(posedge clk) begin
    records_low_full <= records[15:0] == '1;
    chunks_low_full <= chunks[15:0] == '1;
  end

  always_ff @(posedge clk) begin
    if (rst_records[0]) begin
      records[15:0] <= '0;
    end else if (record_event) begin
      records[15:0] <= records[15:0] + 16'd1;
    end
    if (rst_records[1]) begin
      records[31:16] <= '0;
    end else if (record_event && records_low_full) begin
      records[31:16] <= records[31:16] + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_chunks[0]) begin
      chunks[15:0] <= '0;
    end else if (chunk_event) begin
      chunks[15:0] <= chunks[15:0] + 16'd1;
    end
    if (rst_chunks[1]) begin
      chunks[31:16] <= '0;
    end else if (chunk_event && chunks_low_full) begin
      chunks[31:16] <= chunks[31:16] + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_status) begin
      flag_errors <= '0;
      framing_errors <= '0;
      short_chunks <= '0;
    end else begin
      flag_errors <= flag_errors + 8'(flag_event);
      framing_errors <= framing_errors + 8'(framing_event);
      short_chunks <= short_chunks + 8'(short_event);
    end
  end

endmodule
