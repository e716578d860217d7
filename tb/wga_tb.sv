// Catamarca-WGA top testbench
module wga_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import wga_pkg::*;

  // specification figures
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int LATENCY_LIMIT = 32;
  localparam int DRAIN_GAP = 68;
  localparam int ACK_CYCLES = 6;
  localparam int COUNT_DELAY = 32;
  localparam int MARKER = BEAT_W - 1;
  localparam int FIRST_FLAG = 145;
  localparam int LAST_FLAG = 146;
  localparam logic [31:0] ID_VALUE = 32'h5747_0100 + LANES;
  localparam logic [31:0] BASE_MASK = (32'd1 << LABEL_W) - 1;

  // register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_SLICE_BASE = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_RECORDS = 16'h000C;
  localparam logic [15:0] ADDRESS_CHUNKS = 16'h0010;

  // bench bounds
  localparam int RECOVERY_LIMIT = 64;
  localparam int LONG_CORE_RESET_CYCLES = 160;
  localparam int ACK_TIMEOUT = 64;
  localparam int STALL_LIMIT = 400;
  localparam int DRAIN_TIMEOUT = 400;
  localparam int QUIET_CYCLES = 80;
  localparam int HISTORY = 128;
  localparam int SHOW_LIMIT = 16;
  localparam int STOP_LIMIT = 40;
  localparam int WATCHDOG_EDGES = 120000;

  // ports
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic stream_valid = 1'b0;
  logic [BEAT_W-1:0] stream_data = '0;
  logic stream_ready;
  logic drain_valid;
  logic [3*FP32_W-1:0] drain_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  wga_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .stream_valid(stream_valid),
    .stream_data(stream_data),
    .stream_ready(stream_ready),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // a tile alone, driven through its own ports
  logic single_reset = 1'b1;
  logic [G_W-1:0] single_g = '0;
  logic [H_W-1:0] single_h = '0;
  logic [CTL_W-1:0] single_ctl = '0;
  logic [DRAIN_W-1:0] single_drain_in = '0;
  logic single_reset_out;
  logic [G_W-1:0] single_g_out;
  logic [H_W-1:0] single_h_out;
  logic [CTL_W-1:0] single_ctl_out;
  logic [DRAIN_W-1:0] single_drain_out;
  logic [TILE_CHAINS-1:0] single_scan_out;

  wga_tile u_single_tile (
    .core_clk(core_clk),
    .rst_in(single_reset),
    .rst_out(single_reset_out),
    .g_in(single_g),
    .g_out(single_g_out),
    .h_in(single_h),
    .h_out(single_h_out),
    .ctl_in(single_ctl),
    .ctl_out(single_ctl_out),
    .drain_in(single_drain_in),
    .drain_out(single_drain_out),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(single_scan_out)
  );

  // a sequencer alone, for the carries of its counts
  logic counter_reset = 1'b1;
  logic counter_start = 1'b0;
  logic counter_complete = 1'b0;
  logic counter_last = 1'b0;
  logic [31:0] counter_records;
  logic [31:0] counter_chunks;

  wga_sequencer u_counter_sequencer (
    .clk(core_clk),
    .rst_sync(counter_reset),
    .rst_last(counter_reset),
    .rst_control(counter_reset),
    .rst_token(counter_reset),
    .rst_records({2{counter_reset}}),
    .rst_chunks({2{counter_reset}}),
    .rst_status(counter_reset),
    .final_beat_next(1'b0),
    .final_beat_accept(1'b0),
    .stream_ready(),
    .beat_start(counter_start),
    .beat_cut(1'b0),
    .beat_drop(1'b0),
    .beat_logit(1'b0),
    .beat_lane(2'd0),
    .beat_complete(counter_complete),
    .beat_first_flag(counter_last),
    .beat_last_flag(counter_last),
    .record_first(),
    .match_lane(),
    .collect(),
    .issue(),
    .read_entry(),
    .read_step(),
    .read_h('0),
    .h_token(),
    .ctl_token(),
    .flag_errors(),
    .framing_errors(),
    .short_chunks(),
    .records(counter_records),
    .chunks(counter_chunks)
  );

  // run settings
  string test_name = "workload";
  string case_directory = "tests/cases";
  int seed = 1;
  int failures = 0;
  bit finishing = 1'b0;
  logic [31:0] stream_random = 32'h1;
  logic [31:0] register_random = 32'h1;
  logic [31:0] plan_random = 32'h1;

  // clocks
  real core_period = 0.714;
  real cfg_period = 5.0;
  int core_edge = 0;
  int cfg_edge = 0;

  initial begin : core_clock_source
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Start cfg_clk at a seed-dependent phase, so that seeds exercise the
  // crossings at different alignments.
  initial begin : cfg_clock_source
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(0.05 + 0.031 * (phase_seed % 67));
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  always @(posedge cfg_clk) cfg_edge = cfg_edge + 1;

  // reporting

  task automatic note(input string message);
    $display("[%t] %s", $realtime, message);
  endtask

  task automatic finish_bench();
    if (finishing)
      return;
    finishing = 1'b1;
    report_figures();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches in test %s", failures, test_name);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    failures = failures + 1;
    if (failures <= SHOW_LIMIT)
      $display("MISMATCH [%t] edge %0d: %s", $realtime, core_edge, message);
    if (failures == SHOW_LIMIT + 1)
      $display("further mismatches are counted, not shown");
    if (failures >= STOP_LIMIT)
      finish_bench();
  endtask

  // random numbers, one generator per stimulus stream

  function automatic logic [31:0] advance(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int draw_between(input logic [31:0] value, input int low, input int high);
    return low + int'(value % (high - low + 1));
  endfunction

  // case files

  typedef struct packed {
    logic is_write;
    logic [15:0] address;
    logic [31:0] data;
    logic [BEAT_W-1:0] beat;
  } case_item_t;

  string case_name = "";
  case_item_t case_items[$];
  logic [3*FP32_W-1:0] case_words[$];
  int meta_records;
  int meta_chunks;
  int meta_slices;
  int meta_flag_errors;
  int meta_framing_errors;
  int meta_short_chunks;

  function automatic bit is_space(input byte character);
    return character == 8'd32 || character == 8'd9 || character == 8'd10 || character == 8'd13;
  endfunction

  function automatic bit is_hex(input string text);
    byte character;
    for (int i = 0; i < text.len(); i++) begin
      character = text.getc(i);
      if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f")
            || (character >= "A" && character <= "F")))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string strip(input string text);
    int first;
    int last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && is_space(text.getc(first)))
      first++;
    while (last >= first && is_space(text.getc(last)))
      last--;
    if (last < first)
      return "";
    return text.substr(first, last);
  endfunction

  task automatic open_case_file(input string suffix, output int handle);
    string path;
    path = {case_directory, "/", case_name, suffix};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      finish_bench();
    end
  endtask

  task automatic load_case(input string name);
    int handle;
    string line;
    string key;
    int split;
    int value;
    case_item_t item;
    logic [3*FP32_W-1:0] word;
    logic [BEAT_W-1:0] beat;
    logic [15:0] address;
    logic [31:0] data;

    case_name = name;
    case_items.delete();
    case_words.delete();
    meta_records = -1;
    meta_chunks = -1;
    meta_slices = -1;
    meta_flag_errors = -1;
    meta_framing_errors = -1;
    meta_short_chunks = -1;

    // read beats and register writes
    open_case_file(".beats", handle);
    while ($fgets(line, handle) != 0) begin
      line = strip(line);
      if (line.len() == 0 || line.getc(0) == "#")
        continue;
      item = '0;
      if (line.getc(0) == "W") begin
        item.is_write = 1'b1;
        if ($sscanf(line, "W %h %h", address, data) != 2)
          fail({"unparsed line in ", name, ".beats: ", line});
        item.address = address;
        item.data = data;
      end else if (line.len() == BEAT_W / 4 && is_hex(line)) begin
        void'($sscanf(line, "%h", beat));
        item.beat = beat;
      end else begin
        fail({"unparsed line in ", name, ".beats: ", line});
      end
      case_items.push_back(item);
    end
    $fclose(handle);

    // read expected drain words
    open_case_file(".drain", handle);
    while ($fgets(line, handle) != 0) begin
      line = strip(line);
      if (line.len() == 0 || line.getc(0) == "#")
        continue;
      if (line.len() != 3 * FP32_W / 4 || !is_hex(line)) begin
        fail({"unparsed line in ", name, ".drain: ", line});
        continue;
      end
      void'($sscanf(line, "%h", word));
      case_words.push_back(word);
    end
    $fclose(handle);

    // read counts
    open_case_file(".meta", handle);
    while ($fgets(line, handle) != 0) begin
      line = strip(line);
      if (line.len() == 0 || line.getc(0) == "#")
        continue;
      split = -1;
      for (int i = 0; i < line.len(); i++)
        if (split < 0 && line.getc(i) == "=")
          split = i;
      if (split < 1 || split == line.len() - 1) begin
        fail({"unparsed line in ", name, ".meta: ", line});
        continue;
      end
      key = line.substr(0, split - 1);
      value = line.substr(split + 1, line.len() - 1).atoi();
      case (key)
        "records": meta_records = value;
        "chunks": meta_chunks = value;
        "slices": meta_slices = value;
        "flag_errors": meta_flag_errors = value;
        "framing_errors": meta_framing_errors = value;
        "short_chunks_full_rate": meta_short_chunks = value;
        default: fail({"unknown key in ", name, ".meta: ", line});
      endcase
    end
    $fclose(handle);

    // check the files agree
    if (meta_records < 0 || meta_chunks < 0 || meta_slices < 0 || meta_flag_errors < 0
        || meta_framing_errors < 0 || meta_short_chunks < 0)
      fail({"missing count in ", name, ".meta"});
    if (case_words.size() != meta_slices * SLICE_WORDS)
      fail($sformatf("%s.drain has %0d words for %0d slices", name, case_words.size(), meta_slices));
    if (finishing || failures > 0)
      finish_bench();
    note($sformatf("case %s: %0d items, %0d slices, %0d records", name, case_items.size(),
                   meta_slices, meta_records));
  endtask

  // core reset window and design state model

  // The window opens at the first core_clk edge that sees core_rst_n low and
  // closes at the first edge after the release where stream_ready is 1. The
  // model follows the unpacker, the chunk decisions and the counts from the
  // beats that the design accepts, and restarts when the window closes.

  bit core_window = 1'b0;
  int core_epoch = 0;
  int reset_low_edges = 0;
  int edges_after_release = 0;
  bit ready_fell = 1'b0;
  bit outputs_judged = 1'b0;
  int epoch_start_edge = 0;
  logic ready_seen = 1'b0;
  bit stream_accepted = 1'b0;

  int model_expect = 0;
  bit model_own_first = 1'b1;
  bit model_record_last = 1'b0;
  bit model_record_first = 1'b0;
  bit model_record_held = 1'b0;
  bit model_have_previous = 1'b0;
  int model_previous_edge = 0;
  int model_records = 0;
  int model_chunks = 0;
  int model_flag_errors = 0;
  int model_framing_errors = 0;
  int model_short_chunks = 0;
  int latency_queue[$];

  int history_records[HISTORY];
  int history_chunks[HISTORY];
  int history_flag_errors[HISTORY];
  int history_framing_errors[HISTORY];
  int history_short_chunks[HISTORY];

  task automatic model_reset();
    model_expect = 0;
    model_own_first = 1'b1;
    model_record_last = 1'b0;
    model_record_first = 1'b0;
    model_record_held = 1'b0;
    model_have_previous = 1'b0;
    model_records = 0;
    model_chunks = 0;
    model_flag_errors = 0;
    model_framing_errors = 0;
    model_short_chunks = 0;
    latency_queue.delete();
  endtask

  task automatic model_framing_error();
    model_framing_errors++;
    model_own_first = 1'b1;
  endtask

  task automatic model_accept(input logic [BEAT_W-1:0] beat, input int edge_number);
    if (beat[MARKER] === 1'b1) begin
      if (model_expect != 0)
        model_framing_error();
      model_expect = 1;
      model_record_last = beat[LAST_FLAG];
      model_record_first = beat[FIRST_FLAG];
      model_record_held = 1'b0;
    end else if (model_expect == 0) begin
      model_framing_error();
    end else if (model_expect < BEATS - 1) begin
      model_expect++;
    end else begin
      model_expect = 0;
      model_records++;
      if (model_record_first != model_own_first)
        model_flag_errors++;
      if (model_record_held)
        model_short_chunks++;
      if (model_record_last) begin
        model_chunks++;
        latency_queue.push_back(edge_number);
        model_have_previous = 1'b1;
        model_previous_edge = edge_number;
      end
      model_own_first = model_record_last;
    end
  endtask

  // Give the count of a kind as the model had it after an edge, or 0 for an
  // edge before the current reset epoch began.
  function automatic int count_at(input int kind, input int edge_number);
    int slot;
    if (edge_number < epoch_start_edge || edge_number <= core_edge - HISTORY)
      return 0;
    slot = edge_number % HISTORY;
    case (kind)
      0: return history_records[slot];
      1: return history_chunks[slot];
      2: return history_flag_errors[slot];
      3: return history_framing_errors[slot];
      default: return history_short_chunks[slot];
    endcase
  endfunction

  // drain scoreboard

  logic [3*FP32_W-1:0] expected_words[$];
  int expect_index = 0;
  bit scoreboard_armed = 1'b0;
  bit drain_active = 1'b0;
  int run_length = 0;
  int latency_value = -1;
  int latency_count = 0;
  int slices_checked = 0;

  task automatic scoreboard_load();
    expected_words = case_words;
    expect_index = 0;
    scoreboard_armed = 1'b1;
  endtask

  function automatic bit scoreboard_complete();
    return expect_index == expected_words.size() && latency_queue.size() == 0 && !drain_active;
  endfunction

  task automatic report_word(input logic [3*FP32_W-1:0] got, input logic [3*FP32_W-1:0] expected);
    int slice;
    int word;
    int column;
    int lane;
    int accumulator;
    slice = expect_index / SLICE_WORDS;
    word = expect_index % SLICE_WORDS;
    column = TILE_COLS - 1 - word / (LANES * STEPS);
    lane = (word % (LANES * STEPS)) / STEPS;
    accumulator = word % STEPS;
    for (int row = 0; row < TILE_ROWS; row++)
      if (got[FP32_W*row +: FP32_W] !== expected[FP32_W*row +: FP32_W])
        fail($sformatf("%s slice %0d word %0d row %0d (tile c%0d lane %0d acc %0d, v = base + %0d, d = %0d): expected %h, got %h",
                       case_name, slice, word, row, column, lane, accumulator, LANES * row + lane,
                       STEPS * column + accumulator, expected[FP32_W*row +: FP32_W],
                       got[FP32_W*row +: FP32_W]));
  endtask

  task automatic check_latency();
    int latency;
    if (latency_queue.size() == 0) begin
      fail("drain_valid rose with no finished chunk waiting");
      return;
    end
    latency = core_edge - latency_queue.pop_front();
    latency_count++;
    if (latency_value < 0)
      latency_value = latency;
    else if (latency != latency_value)
      fail($sformatf("chunk latency %0d cycles, earlier chunks took %0d", latency, latency_value));
    if (latency > LATENCY_LIMIT)
      fail($sformatf("chunk latency %0d cycles exceeds %0d", latency, LATENCY_LIMIT));
  endtask

  // Sample core outputs half a cycle after the edge that launched them, so
  // that netlists with buffered clocks give the same view as the RTL.
  always @(negedge core_clk) begin : drain_monitor
    ready_seen = stream_ready;
    if (outputs_judged && !finishing) begin
      if ($isunknown(stream_ready))
        fail("stream_ready is unknown");
      if ($isunknown(drain_valid)) begin
        fail("drain_valid is unknown");
      end else if (drain_valid) begin
        // L3: no unknown drain word
        if ($isunknown(drain_data))
          fail("drain_data is unknown while drain_valid is high");

        // slice start
        if (!drain_active) begin
          drain_active = 1'b1;
          run_length = 0;
          check_latency();
          if (!core_window && expect_index % SLICE_WORDS != 0)
            fail($sformatf("slice starts at expected word %0d", expect_index));
        end
        run_length++;
        if (run_length == SLICE_WORDS + 1)
          fail("drain_valid high for more than 64 consecutive cycles");

        // O2: compare every word by position
        if (!scoreboard_armed || expect_index >= expected_words.size()) begin
          fail($sformatf("unexpected drain word %h", drain_data));
        end else begin
          if (drain_data !== expected_words[expect_index])
            report_word(drain_data, expected_words[expect_index]);
          expect_index++;
          if (expect_index % SLICE_WORDS == 0)
            slices_checked++;
        end
      end else begin
        if (drain_data !== '0)
          fail($sformatf("drain_data %h while drain_valid is low", drain_data));
        if (drain_active) begin
          drain_active = 1'b0;
          if (run_length != SLICE_WORDS && !core_window)
            fail($sformatf("drain_valid high for %0d cycles", run_length));
        end
      end
    end
  end

  // stream monitor: reset window, ready rules, accepted beats

  always @(posedge core_clk) begin : stream_monitor
    bit accepted;
    bit hold;
    int slot;

    core_edge = core_edge + 1;
    accepted = stream_valid === 1'b1 && ready_seen === 1'b1;

    // open the reset window
    if (core_rst_n !== 1'b1) begin
      if (!core_window) begin
        core_window = 1'b1;
        core_epoch++;
        ready_fell = 1'b0;
        reset_low_edges = 0;
      end
      reset_low_edges++;
      edges_after_release = 0;
    end else if (core_window) begin
      edges_after_release++;
    end

    // L2: ready low from the reset taking effect until all core logic left it
    if (core_window && !finishing) begin
      if (core_rst_n !== 1'b1) begin
        if (ready_seen === 1'b0)
          ready_fell = 1'b1;
        else if (ready_fell && outputs_judged)
          fail("stream_ready rose while core_rst_n is still low");
      end else begin
        if (edges_after_release <= 3 && reset_low_edges >= CORE_RESET_CYCLES && ready_seen !== 1'b0)
          fail($sformatf("stream_ready not low %0d edges after a %0d-cycle core reset ended",
                         edges_after_release - 1, reset_low_edges));
        if (ready_seen === 1'b1) begin
          core_window = 1'b0;
          outputs_judged = 1'b1;
          epoch_start_edge = core_edge;
          model_reset();
          expect_index = 0;
        end else if (edges_after_release > RECOVERY_LIMIT) begin
          fail($sformatf("stream_ready still low %0d cycles after core_rst_n rose", RECOVERY_LIMIT));
          finish_bench();
        end
      end
    end

    // ready rules outside reset
    if (!core_window && !finishing) begin
      hold = model_expect == BEATS - 1 && model_record_last && model_have_previous
             && core_edge < model_previous_edge + DRAIN_GAP;
      if (hold) begin
        model_record_held = 1'b1;
        if (ready_seen !== 1'b0)
          fail($sformatf("stream_ready high for beat 3 of a final record %0d cycles after the previous final beat 3",
                         core_edge - model_previous_edge));
      end else if (ready_seen !== 1'b1) begin
        fail("stream_ready low outside reset and short-chunk hold");
      end
    end

    if (accepted)
      model_accept(stream_data, core_edge);
    stream_accepted = accepted;

    // keep count history
    slot = core_edge % HISTORY;
    history_records[slot] = model_records;
    history_chunks[slot] = model_chunks;
    history_flag_errors[slot] = model_flag_errors;
    history_framing_errors[slot] = model_framing_errors;
    history_short_chunks[slot] = model_short_chunks;

    // watchdog
    if (core_edge >= WATCHDOG_EDGES && !finishing) begin
      fail($sformatf("watchdog: test %s still running after %0d core_clk cycles", test_name, core_edge));
      finish_bench();
    end
  end

  // reset drivers, each called at a negative edge of its clock

  int cfg_epoch = 0;
  int cfg_release_edge = 0;
  bit cfg_judged = 1'b0;

  task automatic core_reset_now(input int cycles);
    core_rst_n <= 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic cfg_reset_now(input int cycles);
    cfg_epoch++;
    cfg_rst_n <= 1'b0;
    repeat (cycles) @(negedge cfg_clk);
    if (reg_ack !== 1'b0 || reg_rdata !== '0)
      fail($sformatf("reg_ack %b and reg_rdata %h at the end of a %0d-cycle cfg reset", reg_ack, reg_rdata,
                     cycles));
    cfg_rst_n <= 1'b1;
    cfg_release_edge = cfg_edge;
  endtask

  task automatic wait_core_ready();
    @(negedge core_clk);
    while (core_window)
      @(negedge core_clk);
  endtask

  task automatic core_reset_idle(input int cycles);
    @(negedge core_clk);
    core_reset_now(cycles);
    wait_core_ready();
  endtask

  task automatic cfg_reset_idle(input int cycles);
    @(negedge cfg_clk);
    cfg_reset_now(cycles);
    @(negedge cfg_clk);
  endtask

  // register port host and monitor

  bit register_busy = 1'b0;
  int hold_low = 0;
  int hold_high = 2;
  bit scramble_bus = 1'b0;
  bit drop_on_reset = 1'b0;
  logic [31:0] slice_base_value = '0;
  bit slice_base_known = 1'b0;
  bit base_read_unknown = 1'b0;
  int request_core_edge = 0;
  int done_core_edge = 0;
  bit request_in_core_reset = 1'b0;
  int request_reset_epoch = 0;
  event request_raised;

  // Perform one access. The host holds the bus until reg_ack rises, then
  // holds reg_req for a few cycles and waits for reg_ack to fall. A cfg
  // reset during the access makes it present the request again, either
  // holding reg_req through the reset or raising it in the first cycle
  // after the reset ends.
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 input bit immediate, output logic [31:0] read_data, output bit timed);
    int waited;
    int hold;
    int held;
    int phase;
    int epoch;
    int raise_edge;
    int fall_edge;
    int raise_core_epoch;
    int fall_core_epoch;
    logic [31:0] noise;

    while (register_busy)
      @(negedge cfg_clk);
    register_busy = 1'b1;
    read_data = 'x;

    // wait for the previous acknowledge to fall
    if (!immediate) begin
      @(negedge cfg_clk);
      waited = 0;
      while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
        @(negedge cfg_clk);
        waited++;
      end
      if (reg_ack !== 1'b0)
        fail("reg_ack still high before a new request");
    end
    register_random = advance(register_random);
    hold = draw_between(register_random, hold_low, hold_high);

    // raise the request
    reg_addr <= address;
    reg_write <= write;
    reg_wdata <= data;
    reg_req <= 1'b1;
    base_read_unknown = !write && address == ADDRESS_SLICE_BASE && !slice_base_known;
    epoch = cfg_epoch;
    raise_edge = cfg_edge;
    raise_core_epoch = core_epoch;
    timed = !core_window;
    request_core_edge = core_edge;
    request_in_core_reset = core_rst_n !== 1'b1 && reset_low_edges > 0;
    request_reset_epoch = core_epoch;
    -> request_raised;

    phase = 0;
    waited = 0;
    held = 0;
    fall_edge = 0;
    fall_core_epoch = core_epoch;
    while (phase < 3) begin
      @(negedge cfg_clk);
      waited++;

      // present the request again after a cfg reset
      if (cfg_epoch != epoch && phase < 2) begin
        epoch = cfg_epoch;
        reg_addr <= address;
        reg_write <= write;
        reg_wdata <= data;
        if (drop_on_reset) begin
          reg_req <= 1'b0;
          wait (cfg_rst_n === 1'b0);
          @(posedge cfg_rst_n);
          reg_req <= 1'b1;
        end
        phase = 0;
        waited = 0;
        timed = 1'b0;
        continue;
      end

      case (phase)
        0: begin
          if (reg_ack === 1'b1) begin
            read_data = reg_rdata;
            // Count from the end of a cfg reset that the request was raised in.
            timed = timed && !core_window && core_epoch == raise_core_epoch;
            if (cfg_release_edge > raise_edge)
              raise_edge = cfg_release_edge;
            if (timed && cfg_edge - raise_edge > ACK_CYCLES)
              fail($sformatf("reg_ack rose %0d cfg_clk cycles after reg_req", cfg_edge - raise_edge));
            done_core_edge = core_edge;

            // change the bus right after the acknowledge
            if (scramble_bus) begin
              register_random = advance(register_random);
              noise = register_random;
              reg_addr <= noise[15:0];
              reg_write <= noise[16];
              register_random = advance(register_random);
              reg_wdata <= register_random;
            end
            phase = 1;
          end else if (waited > ACK_TIMEOUT) begin
            fail($sformatf("no reg_ack for address %h within %0d cfg_clk cycles", address, ACK_TIMEOUT));
            finish_bench();
          end
        end
        1: held++;
        2: begin
          if (reg_ack === 1'b0) begin
            if (cfg_epoch == epoch && !core_window && core_epoch == fall_core_epoch
                && cfg_edge - fall_edge > ACK_CYCLES)
              fail($sformatf("reg_ack fell %0d cfg_clk cycles after reg_req", cfg_edge - fall_edge));
            phase = 3;
          end else if (waited > ACK_TIMEOUT) begin
            fail("reg_ack does not fall after reg_req fell");
            finish_bench();
          end
        end
        default: ;
      endcase

      // lower the request after the hold time
      if (phase == 1 && held >= hold) begin
        reg_req <= 1'b0;
        fall_edge = cfg_edge;
        fall_core_epoch = core_epoch;
        waited = 0;
        phase = 2;
      end
    end
    done_core_edge = core_edge;
    timed = timed && cfg_epoch == epoch;
    register_busy = 1'b0;
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    bit timed;
    register_access(1'b0, address, '0, 1'b0, value, timed);
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit timed;
    register_access(1'b1, address, data, 1'b0, value, timed);
    if (value !== '0)
      fail($sformatf("reg_rdata %h after a write to %h, expected 0", value, address));
    if (address == ADDRESS_SLICE_BASE) begin
      slice_base_value = data & BASE_MASK;
      slice_base_known = 1'b1;
    end
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("%s at %h reads %h, expected %h", name, address, value, expected));
  endtask

  // Check a read of a count against the model counts from COUNT_DELAY cycles
  // before the request (a chunk swaps up to LATENCY_LIMIT cycles after its
  // final beat) to the acknowledge.
  task automatic check_count_read(input logic [15:0] address, input logic [31:0] value);
    int low[5];
    int high[5];
    int got[5];
    int kinds;
    for (int kind = 0; kind < 5; kind++) begin
      low[kind] = count_at(kind, request_core_edge - COUNT_DELAY - (kind == 1 ? LATENCY_LIMIT : 0));
      high[kind] = count_at(kind, done_core_edge);
    end
    if (address == ADDRESS_RECORDS) begin
      got[0] = value;
      kinds = 1;
    end else if (address == ADDRESS_CHUNKS) begin
      got[0] = value;
      low[0] = low[1];
      high[0] = high[1];
      kinds = 1;
    end else begin
      if (value[31:24] !== 8'h00)
        fail($sformatf("STATUS bits 31:24 read %h", value[31:24]));
      got[0] = value[7:0];
      got[1] = value[15:8];
      got[2] = value[23:16];
      low[0] = low[2];
      high[0] = high[2];
      low[1] = low[3];
      high[1] = high[3];
      low[2] = low[4];
      high[2] = high[4];
      kinds = 3;
    end
    for (int kind = 0; kind < kinds; kind++)
      if (high[kind] < 256 && (got[kind] < low[kind] || got[kind] > high[kind]))
        fail($sformatf("count read at %h field %0d gives %0d, model had %0d to %0d", address, kind, got[kind],
                       low[kind], high[kind]));
  endtask

  bit background_stop = 1'b0;
  bit background_running = 1'b0;

  // Read registers at random while the stream runs.
  task automatic register_background();
    logic [15:0] address;
    logic [31:0] value;
    int start_epoch;
    bit timed;
    background_running = 1'b1;
    while (!background_stop && !finishing) begin
      register_random = advance(register_random);
      case (register_random % 7)
        0: address = ADDRESS_ID;
        1: address = ADDRESS_SLICE_BASE;
        2, 3: address = ADDRESS_RECORDS;
        4: address = ADDRESS_CHUNKS;
        5: address = ADDRESS_STATUS;
        default: address = 16'h0100 + {6'b0, register_random[11:4], 2'b00};
      endcase
      start_epoch = core_epoch;
      register_access(1'b0, address, '0, 1'b0, value, timed);
      case (address)
        ADDRESS_ID: if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
        ADDRESS_SLICE_BASE:
          if (slice_base_known ? value !== slice_base_value : value[31:LABEL_W] !== '0)
            fail($sformatf("SLICE_BASE reads %h, expected %h", value, slice_base_value));
        ADDRESS_RECORDS, ADDRESS_CHUNKS, ADDRESS_STATUS:
          if (start_epoch == core_epoch && !core_window)
            check_count_read(address, value);
        default: if (value !== '0) fail($sformatf("unmapped address %h reads %h", address, value));
      endcase
      register_random = advance(register_random);
      repeat (draw_between(register_random, 0, 3))
        @(negedge cfg_clk);
    end
    background_running = 1'b0;
  endtask

  // Check that scan_en stays 0. The functional constraints cut the paths
  // into scan inputs and out of lockup latches on that ground.
  always @(posedge core_clk) begin : scan_enable_held
    if (scan_en !== 1'b0)
      fail("scan_en left 0 in a functional run");
  end

  // L1: one acknowledge per request, reg_rdata stable while reg_ack is high,
  // and no acknowledge during the core reset that a request was raised in.
  // The host drives at the same edge, so judge reg_req by its value one
  // cycle earlier, which the design had seen.
  logic previous_ack = 1'b0;
  logic previous_request = 1'b0;
  logic [31:0] previous_rdata = '0;
  int monitor_epoch = 0;
  int ack_count = 0;

  always @(negedge cfg_clk) begin : register_monitor
    if (cfg_judged && !finishing) begin
      if (monitor_epoch != cfg_epoch) begin
        monitor_epoch = cfg_epoch;
        ack_count = 0;
      end
      if ($isunknown(reg_ack)) begin
        fail("reg_ack is unknown");
      end else if (cfg_rst_n === 1'b1 && cfg_edge > cfg_release_edge + 1) begin
        // Bits 16:0 of SLICE_BASE are unknown until its first write.
        if (reg_ack && (base_read_unknown ? $isunknown(reg_rdata[31:LABEL_W]) : $isunknown(reg_rdata)))
          fail("reg_rdata is unknown while reg_ack is high");
        if (reg_ack && previous_ack === 1'b1 && reg_rdata !== previous_rdata)
          fail($sformatf("reg_rdata changed from %h to %h while reg_ack is high", previous_rdata, reg_rdata));
        if (reg_ack && previous_ack !== 1'b1) begin
          if (previous_request !== 1'b1)
            fail("reg_ack rose without a request");
          else if (ack_count != 0)
            fail("one request acknowledged twice");
          ack_count++;
          if (request_in_core_reset && core_rst_n !== 1'b1 && core_epoch == request_reset_epoch)
            fail("reg_ack rose while core_rst_n is low, for a request raised in that core reset");
        end
        if (!reg_ack && previous_ack === 1'b1 && previous_request === 1'b1)
          fail("reg_ack fell while reg_req is high");
      end
    end
    if (reg_req === 1'b1 && previous_request !== 1'b1)
      ack_count = 0;
    previous_ack = reg_ack;
    previous_request = reg_req;
    previous_rdata = reg_rdata;
  end

  // stream driver

  typedef struct packed {
    int pass;
    int record;
    int position;
    int cycles;
  } planned_reset_t;

  planned_reset_t reset_plan[$];
  int pass_number = 0;
  bit case_playing = 1'b0;
  bit pass_clean = 1'b0;
  bit pass_in_window = 1'b0;
  int pass_records = 0;
  int pass_chunks = 0;
  int pass_flag_errors = 0;
  int pass_framing_errors = 0;
  int pass_short_chunks = 0;
  bit early_busy = 1'b0;
  int early_index = -1;
  int window_cycles = 0;
  int window_records = 0;
  int segment_start = -1;
  int segment_end = 0;
  int segment_records = 0;

  function automatic bit restart_due(input int epoch);
    return core_epoch != epoch && core_rst_n === 1'b1;
  endfunction

  // Count the records of one stretch of beats that no register write
  // interrupts, for the record rate.
  task automatic close_segment();
    if (segment_start >= 0 && model_records > segment_records) begin
      window_cycles += segment_end - segment_start + 1;
      window_records += model_records - segment_records;
    end
    segment_start = -1;
  endtask

  // O1: bubbles of 1, 8, 12 and 20 cycles after beat 0 in turn, random
  // bubbles elsewhere
  function automatic int bubble_length(input int position, input int record_number, input logic [31:0] value);
    if (position == 1 && record_number % 2 == 1)
      case ((record_number / 2) % 4)
        0: return 1;
        1: return 8;
        2: return 12;
        default: return 20;
      endcase
    case (value % 16)
      0, 1, 2: return 1;
      3: return 2 + int'(value[7:4] % 3);
      4: return 5 + int'(value[7:4] % 5);
      default: return 0;
    endcase
  endfunction

  task automatic start_early_write(input int index);
    early_index = index;
    early_busy = 1'b1;
    fork
      begin
        register_write(case_items[index].address, case_items[index].data);
        early_busy = 1'b0;
      end
    join_none
  endtask

  // Play the loaded case and wait for its slices. After a core reset the
  // beats still due of the cut record are offered, then the case restarts
  // from its first beat; leading register writes are skipped when
  // SLICE_BASE already holds their value, since it is kept through resets.
  task automatic play_case(input bit with_bubbles, input bit early_writes);
    case_item_t item;
    int index;
    int record_number;
    int position;
    int records_since_write;
    int epoch;
    int stalled;
    int waited;
    bit restart;
    bit done;
    bit leading;
    int planned_cycles;

    scoreboard_load();
    case_playing = 1'b1;
    pass_number = 0;
    done = 1'b0;
    while (!done) begin
      epoch = core_epoch;
      index = 0;
      record_number = -1;
      position = 0;
      records_since_write = 0;
      restart = 1'b0;
      leading = 1'b1;
      pass_in_window = core_window;
      pass_clean = model_expect == 0 && model_own_first && !model_have_previous;
      pass_records = model_records;
      pass_chunks = model_chunks;
      pass_flag_errors = model_flag_errors;
      pass_framing_errors = model_framing_errors;
      pass_short_chunks = model_short_chunks;

      while (index < case_items.size()) begin
        item = case_items[index];

        // register write before the following beats
        if (item.is_write) begin
          if (restart_due(epoch)) begin
            restart = 1'b1;
            break;
          end
          stream_valid <= 1'b0;
          close_segment();
          if (early_index == index) begin
            while (early_busy)
              @(negedge core_clk);
            early_index = -1;
          end else if (!(leading && pass_number > 0 && slice_base_known
                         && slice_base_value == (item.data & BASE_MASK)
                         && item.address == ADDRESS_SLICE_BASE)) begin
            register_write(item.address, item.data);
          end
          @(negedge core_clk);
          records_since_write = 0;
          index++;
          continue;
        end
        leading = 1'b0;

        // track the record position
        if (item.beat[MARKER]) begin
          if (restart_due(epoch)) begin
            restart = 1'b1;
            break;
          end
          record_number++;
          records_since_write++;
          position = 0;
        end else begin
          position++;
        end

        // insert bubbles
        if (with_bubbles) begin
          stream_random = advance(stream_random);
          repeat (bubble_length(position, record_number, stream_random)) begin
            stream_valid <= 1'b0;
            @(negedge core_clk);
          end
          if (item.beat[MARKER] && restart_due(epoch)) begin
            restart = 1'b1;
            break;
          end
        end

        // O1: write the next chunk's base while this chunk streams
        if (early_writes && item.beat[MARKER] && records_since_write == 2 && early_index < 0)
          for (int next = index + 1; next < case_items.size(); next++)
            if (case_items[next].is_write) begin
              start_early_write(next);
              break;
            end

        // L2: planned core reset with this beat offered
        if (reset_plan.size() > 0 && reset_plan[0].pass == pass_number && reset_plan[0].record == record_number
            && reset_plan[0].position == position && !core_window) begin
          note($sformatf("core reset of %0d cycles with beat %0d of record %0d offered", reset_plan[0].cycles,
                         position, record_number));
          planned_cycles = reset_plan[0].cycles;
          void'(reset_plan.pop_front());
          fork
            core_reset_now(planned_cycles);
          join_none
        end

        // offer the beat until it is accepted
        stream_valid <= 1'b1;
        stream_data <= item.beat;
        if (segment_start < 0) begin
          segment_start = core_edge + 1;
          segment_records = model_records;
        end
        stalled = 0;
        forever begin
          @(negedge core_clk);
          if (stream_accepted)
            break;
          if (item.beat[MARKER] && restart_due(epoch)) begin
            restart = 1'b1;
            break;
          end
          stalled++;
          if (stalled == STALL_LIMIT) begin
            fail($sformatf("beat %0d of %s not accepted in %0d cycles", index, case_name, STALL_LIMIT));
            finish_bench();
          end
        end
        if (restart)
          break;
        segment_end = core_edge;
        index++;
      end

      // wait for the slices
      stream_valid <= 1'b0;
      close_segment();
      waited = 0;
      while (!restart && !scoreboard_complete()) begin
        if (restart_due(epoch)) begin
          restart = 1'b1;
          break;
        end
        @(negedge core_clk);
        waited++;
        if (waited == DRAIN_TIMEOUT) begin
          fail($sformatf("%s: %0d of %0d drain words after the last beat, %0d finished chunks undrained",
                         case_name, expect_index, expected_words.size(), latency_queue.size()));
          finish_bench();
        end
      end
      if (!restart) begin
        repeat (QUIET_CYCLES)
          @(negedge core_clk);
        restart = core_epoch != epoch;
        if (restart)
          while (core_rst_n !== 1'b1)
            @(negedge core_clk);
      end
      if (restart) begin
        while (early_busy)
          @(negedge core_clk);
        early_index = -1;
        pass_number++;
        note($sformatf("restart %s after a core reset", case_name));
        continue;
      end
      done = 1'b1;
    end
    case_playing = 1'b0;
    scoreboard_armed = 1'b0;
  endtask

  // Check the counts against the model.
  task automatic check_counts();
    logic [31:0] status;
    status = {8'h00, 8'(model_short_chunks), 8'(model_framing_errors), 8'(model_flag_errors)};
    expect_register(ADDRESS_STATUS, status, "STATUS");
    expect_register(ADDRESS_RECORDS, model_records, "RECORDS");
    expect_register(ADDRESS_CHUNKS, model_chunks, "CHUNKS");
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    if (slice_base_known)
      expect_register(ADDRESS_SLICE_BASE, slice_base_value, "SLICE_BASE");
    note($sformatf("%s: records %0d, chunks %0d, flag errors %0d, framing errors %0d, short chunks %0d",
                   case_name, model_records, model_chunks, model_flag_errors, model_framing_errors,
                   model_short_chunks));
  endtask

  // Check the model against the case file over the last pass. A pass that
  // began before the reset window closed starts from a cleared model.
  task automatic check_case_counts(input bit full_rate);
    if (pass_in_window) begin
      pass_clean = 1'b1;
      pass_records = 0;
      pass_chunks = 0;
      pass_flag_errors = 0;
      pass_framing_errors = 0;
      pass_short_chunks = 0;
    end
    if (!pass_clean)
      return;
    if (model_records - pass_records != meta_records || model_chunks - pass_chunks != meta_chunks
        || model_flag_errors - pass_flag_errors != meta_flag_errors
        || model_framing_errors - pass_framing_errors != meta_framing_errors)
      fail($sformatf("%s: bench counts records %0d chunks %0d flag %0d framing %0d differ from the case file",
                     case_name, model_records - pass_records, model_chunks - pass_chunks,
                     model_flag_errors - pass_flag_errors, model_framing_errors - pass_framing_errors));
    if (full_rate && model_short_chunks - pass_short_chunks != meta_short_chunks)
      fail($sformatf("%s: %0d short chunks at full rate, the case file gives %0d", case_name,
                     model_short_chunks - pass_short_chunks, meta_short_chunks));
  endtask

  task automatic run_case(input string name, input bit with_bubbles, input bit early_writes);
    load_case(name);
    play_case(with_bubbles, early_writes);
    check_counts();
    check_case_counts(!with_bubbles && !early_writes);
  endtask

  // power-up

  // Hold both resets from time 0 for the given lengths. Optionally raise a
  // register request in the first cfg_clk cycle after cfg_rst_n rises and
  // offer an unmarked beat in the first core_clk cycle after core_rst_n
  // rises.
  task automatic power_up(input int core_cycles, input int cfg_cycles, input bit first_cycle_access);
    logic [31:0] value;
    bit timed;
    fork
      begin
        repeat (core_cycles) @(negedge core_clk);
        core_rst_n <= 1'b1;
        if (first_cycle_access) begin
          stream_random = advance(stream_random);
          stream_data <= {6{stream_random}} & ~({{(BEAT_W-1){1'b0}}, 1'b1} << MARKER);
          stream_valid <= 1'b1;
          @(negedge core_clk);
          while (!stream_accepted)
            @(negedge core_clk);
          stream_valid <= 1'b0;
        end
      end
      begin
        repeat (cfg_cycles) @(negedge cfg_clk);
        if (reg_ack !== 1'b0 || reg_rdata !== '0)
          fail($sformatf("reg_ack %b and reg_rdata %h at the end of the power-up cfg reset", reg_ack, reg_rdata));
        cfg_rst_n <= 1'b1;
        cfg_release_edge = cfg_edge;
        cfg_judged = 1'b1;
        if (first_cycle_access) begin
          register_access(1'b0, ADDRESS_ID, '0, 1'b1, value, timed);
          if (value !== ID_VALUE)
            fail($sformatf("ID read in the first cycle after the cfg reset gives %h", value));
        end
      end
    join
    wait_core_ready();
    note($sformatf("out of reset, core_clk %.3f ns, cfg_clk %.3f ns", core_period, cfg_period));
  endtask

  // tests

  task automatic test_workload();
    power_up(16, 6, 1'b0);
    run_case("workload", 1'b0, 1'b0);
  endtask

  // L3: the flags case after power-up, then again after a reset in mid-chunk
  // that leaves stale sums in the accumulators
  task automatic test_flags();
    power_up(16, 6, 1'b0);
    reset_plan.push_back('{pass: 0, record: 33, position: 2, cycles: CORE_RESET_CYCLES});
    run_case("flags", 1'b0, 1'b0);
  endtask

  // O1: every case with bubbles
  task automatic test_bubbles();
    string names[6];
    names = '{"labels", "arith_edges", "flags", "framing", "short_chunks", "workload"};
    power_up(16, 6, 1'b0);
    for (int i = 0; i < 6; i++) begin
      if (i > 0)
        core_reset_idle(CORE_RESET_CYCLES);
      run_case(names[(i + seed) % 6], 1'b1, names[(i + seed) % 6] == "labels");
    end
  endtask

  // register port: every register, read-only and unmapped addresses
  task automatic test_regport();
    logic [31:0] value;
    logic [15:0] unmapped[$];
    power_up(12, 5, 1'b0);
    hold_low = 0;
    hold_high = 5;
    scramble_bus = 1'b1;

    note("ID and SLICE_BASE");
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    for (int i = 0; i < 6; i++) begin
      register_random = advance(register_random);
      value = register_random;
      if (i == 0)
        value = 32'hFFFF_FFFF;
      register_write(ADDRESS_SLICE_BASE, value);
      expect_register(ADDRESS_SLICE_BASE, value & BASE_MASK, "SLICE_BASE");
    end
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS");
    expect_register(ADDRESS_RECORDS, 32'h0, "RECORDS");
    expect_register(ADDRESS_CHUNKS, 32'h0, "CHUNKS");

    note("counts while the stream runs");
    background_stop = 1'b0;
    fork
      register_background();
    join_none
    run_case("framing", 1'b0, 1'b0);
    run_case("short_chunks", 1'b0, 1'b0);
    background_stop = 1'b1;
    while (background_running)
      @(negedge cfg_clk);

    note("writes to read-only registers");
    for (int i = 0; i < 3; i++) begin
      register_random = advance(register_random);
      register_write(ADDRESS_ID, register_random);
      register_random = advance(register_random);
      register_write(ADDRESS_STATUS, register_random);
      register_random = advance(register_random);
      register_write(ADDRESS_RECORDS, register_random);
      register_random = advance(register_random);
      register_write(ADDRESS_CHUNKS, register_random);
    end
    check_counts();

    note("unmapped addresses");
    unmapped = '{16'h0001, 16'h0002, 16'h0003, 16'h0005, 16'h0006, 16'h0007, 16'h0014, 16'h0018, 16'h001C,
                 16'h0020, 16'h0040, 16'h0100, 16'h0404, 16'h1004, 16'h8000, 16'h8004, 16'h8008, 16'h800C,
                 16'h8010, 16'hFFFC, 16'hFFFF};
    for (int i = 0; i < 8; i++) begin
      register_random = advance(register_random);
      value = register_random;
      value[15:0] = value[15:0] | 16'h0020;
      unmapped.push_back(value[15:0]);
    end
    foreach (unmapped[i]) begin
      register_random = advance(register_random);
      register_write(unmapped[i], register_random);
      expect_register(unmapped[i], 32'h0, "unmapped address");
    end
    check_counts();
  endtask

  // Apply one core reset while the case plays and wait for the restart.
  task automatic core_reset_in_traffic(input int cycles);
    int start_pass;
    start_pass = pass_number;
    @(negedge core_clk);
    core_reset_now(cycles);
    while (pass_number == start_pass && case_playing)
      @(negedge core_clk);
  endtask

  // Apply a cfg reset while a register request is waiting or held.
  task automatic cfg_reset_in_access(input bit drop);
    drop_on_reset = drop;
    @(negedge cfg_clk);
    while (!(register_busy && reg_req === 1'b1))
      @(negedge cfg_clk);
    cfg_reset_now(CFG_RESET_CYCLES);
  endtask

  // Raise a SLICE_BASE write of another value some cycles into a cfg reset
  // of minimum length and lower it before the reset ends.
  task automatic cfg_reset_with_write(input int offset);
    logic [31:0] other;
    while (register_busy)
      @(negedge cfg_clk);
    register_busy = 1'b1;
    other = ~slice_base_value & BASE_MASK;
    @(negedge cfg_clk);
    fork
      cfg_reset_now(CFG_RESET_CYCLES);
      begin
        repeat (offset) @(negedge cfg_clk);
        reg_addr <= ADDRESS_SLICE_BASE;
        reg_write <= 1'b1;
        reg_wdata <= other;
        reg_req <= 1'b1;
        request_in_core_reset = 1'b0;
        repeat (CFG_RESET_CYCLES - 1 - offset) @(negedge cfg_clk);
        reg_req <= 1'b0;
      end
    join
    repeat (2 * ACK_CYCLES) begin
      @(negedge cfg_clk);
      if (reg_ack !== 1'b0)
        fail("reg_ack rose for a request withdrawn inside a cfg reset");
    end
    register_busy = 1'b0;
  endtask

  task automatic wait_core_cycles(input int low, input int high);
    stream_random = advance(stream_random);
    repeat (draw_between(stream_random, low, high))
      @(negedge core_clk);
  endtask

  // Apply resets alone and together while the flags case plays. The last
  // ones are cfg resets alone, so the final counts show that they clear
  // nothing.
  task automatic reset_events();
    wait_core_cycles(120, 200);
    note("core reset alone, minimum length, mid-traffic");
    core_reset_in_traffic(CORE_RESET_CYCLES);

    wait_core_cycles(100, 180);
    note("both resets together, minimum lengths, mid-traffic");
    drop_on_reset = 1'b0;
    @(negedge cfg_clk);
    while (!(register_busy && reg_req === 1'b1))
      @(negedge cfg_clk);
    fork
      cfg_reset_now(CFG_RESET_CYCLES);
      core_reset_in_traffic(CORE_RESET_CYCLES);
    join

    wait_core_cycles(100, 180);
    note("core reset, then cfg reset while it is low");
    fork
      core_reset_in_traffic(CORE_RESET_CYCLES + 4);
      begin
        repeat (3) @(negedge core_clk);
        cfg_reset_idle(CFG_RESET_CYCLES);
      end
    join

    wait_core_cycles(100, 180);
    note("cfg reset, then core reset while it is low");
    fork
      cfg_reset_in_access(1'b1);
      begin
        repeat (7) @(negedge core_clk);
        core_reset_in_traffic(CORE_RESET_CYCLES);
      end
    join
    drop_on_reset = 1'b0;

    wait_core_cycles(100, 180);
    note("core reset alone, longer");
    stream_random = advance(stream_random);
    core_reset_in_traffic(draw_between(stream_random, CORE_RESET_CYCLES + 1, 3 * CORE_RESET_CYCLES));

    wait_core_cycles(60, 100);
    note("cfg reset alone with the request held through it");
    cfg_reset_in_access(1'b0);

    wait_core_cycles(20, 60);
    note("cfg reset alone with the request raised in the first cycle after it");
    cfg_reset_in_access(1'b1);
    drop_on_reset = 1'b0;
  endtask

  // L5: resets of minimum length from the start state, alone and together,
  // each alone in mid-traffic, and an access in the first cycle after each
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] records;
    logic [31:0] data;
    bit timed;
    power_up(CORE_RESET_CYCLES, CFG_RESET_CYCLES, 1'b1);
    hold_low = 0;
    hold_high = 3;
    scramble_bus = 1'b1;
    if (model_framing_errors != 1)
      fail("the beat offered in the first cycle after the power-up reset was not taken as one framing error");
    expect_register(ADDRESS_STATUS, 32'h0000_0100, "STATUS");

    note("resets in mid-traffic");
    load_case("flags");
    background_stop = 1'b0;
    fork
      register_background();
    join_none
    fork
      play_case(1'b0, 1'b0);
      reset_events();
    join
    background_stop = 1'b1;
    while (background_running)
      @(negedge cfg_clk);
    check_counts();
    check_case_counts(1'b0);

    note("cfg reset alone while idle keeps the counts");
    cfg_reset_idle(CFG_RESET_CYCLES);
    check_counts();

    note("core reset alone while idle clears the counts and keeps SLICE_BASE");
    records = model_records;
    core_reset_idle(CORE_RESET_CYCLES);
    if (records == 0)
      fail("no records before the idle core reset");
    check_counts();

    note("request raised while the core is in reset");
    @(negedge core_clk);
    fork
      core_reset_now(2 * CORE_RESET_CYCLES);
    join_none
    repeat (4) @(negedge core_clk);
    register_access(1'b0, ADDRESS_SLICE_BASE, '0, 1'b0, value, timed);
    if (slice_base_known ? value !== slice_base_value : value[31:LABEL_W] !== '0)
      fail($sformatf("SLICE_BASE reads %h for a request raised in a core reset, expected %h", value,
                     slice_base_value));
    wait_core_ready();

    note("write raised in a long core reset waits for the reset to end");
    register_random = advance(register_random);
    data = register_random;
    @(negedge core_clk);
    fork
      core_reset_now(LONG_CORE_RESET_CYCLES);
    join_none
    repeat (4) @(negedge core_clk);
    register_write(ADDRESS_SLICE_BASE, data);
    if (!request_in_core_reset)
      fail("the write was not raised inside the long core reset");
    wait_core_ready();
    expect_register(ADDRESS_SLICE_BASE, slice_base_value, "SLICE_BASE");

    // A write raised while cfg_rst_n is low and lowered before it rises
    // meets a register port in reset, so it must change nothing.
    for (int offset = 0; offset < 2; offset++) begin
      note($sformatf("write raised %0d cfg_clk cycles into a cfg reset and lowered inside it", offset));
      cfg_reset_with_write(offset);
      expect_register(ADDRESS_SLICE_BASE, slice_base_value, "SLICE_BASE");
    end

    note("request raised in the first cfg_clk cycle after a core reset");
    @(negedge core_clk);
    fork
      core_reset_now(CORE_RESET_CYCLES);
    join_none
    @(posedge core_rst_n);
    @(negedge cfg_clk);
    register_access(1'b0, ADDRESS_RECORDS, '0, 1'b1, value, timed);
    if (value !== '0)
      fail($sformatf("RECORDS reads %h after a core reset", value));
    wait_core_ready();

    note("both resets together while idle, minimum lengths");
    @(negedge cfg_clk);
    fork
      cfg_reset_now(CFG_RESET_CYCLES);
      begin
        @(negedge core_clk);
        core_reset_now(CORE_RESET_CYCLES);
      end
    join
    wait_core_ready();
    check_counts();

    note("the flags case after the resets");
    run_case("flags", 1'b0, 1'b0);
  endtask

  // L1: a minimum core reset in each core_clk cycle of a register transfer
  task automatic test_reset_transfer();
    logic [31:0] value;
    logic [31:0] expected;
    logic [15:0] address;
    logic [31:0] data;
    logic write;
    int span;
    bit timed;
    power_up(16, 6, 1'b0);
    hold_low = 0;
    hold_high = 3;
    scramble_bus = 1'b1;
    register_random = advance(register_random);
    register_write(ADDRESS_SLICE_BASE, register_random);

    // measure a transfer
    hold_low = 3;
    register_read(ADDRESS_ID, value);
    span = done_core_edge - request_core_edge + 4;
    hold_low = 0;
    note($sformatf("a transfer spans %0d core_clk cycles; placing a reset in each", span - 4));

    for (int offset = 0; offset <= span; offset++)
      for (int kind = 0; kind < 3; kind++) begin
        register_random = advance(register_random);
        data = register_random;
        write = kind == 1;
        address = kind == 2 ? ADDRESS_ID : ADDRESS_SLICE_BASE;
        expected = write ? 32'h0 : (kind == 2 ? ID_VALUE : slice_base_value);
        fork
          begin
            register_access(write, address, data, 1'b0, value, timed);
            if (value !== expected)
              fail($sformatf("access to %h with a core reset %0d cycles after reg_req rose gives %h, expected %h",
                             address, offset, value, expected));
            if (write) begin
              slice_base_value = data & BASE_MASK;
              slice_base_known = 1'b1;
            end
          end
          begin
            @(request_raised);
            @(negedge core_clk);
            repeat (offset) @(negedge core_clk);
            core_reset_now(CORE_RESET_CYCLES);
          end
        join
        wait_core_ready();
      end
    expect_register(ADDRESS_SLICE_BASE, slice_base_value, "SLICE_BASE");
    check_counts();
  endtask

  // L2: a minimum core reset with stream_valid high at each beat position,
  // in mid-chunk and in held final records
  task automatic test_reset_beats();
    int pass;
    power_up(16, 6, 1'b0);
    pass = 0;
    for (int position = 0; position < BEATS; position++) begin
      reset_plan.push_back('{pass: pass, record: 24, position: position, cycles: CORE_RESET_CYCLES});
      pass++;
    end
    for (int position = 0; position < BEATS; position++) begin
      reset_plan.push_back('{pass: pass, record: 20, position: position, cycles: CORE_RESET_CYCLES});
      pass++;
    end
    reset_plan.push_back('{pass: pass, record: 45, position: 3, cycles: CORE_RESET_CYCLES});
    run_case("short_chunks", 1'b0, 1'b0);
    if (reset_plan.size() != 0)
      fail($sformatf("%0d planned resets not applied", reset_plan.size()));
  endtask

  // tile alone

  // The tile's drain_in is driven with a new random word every cycle, as a
  // west neighbour with its own west could send. Its ctl_in carries random
  // step and flag bits whenever valid is 0, step 3 and last during a reset.

  localparam int SINGLE_HISTORY = 256;
  localparam int SINGLE_WORDS = LANES * STEPS;
  localparam int SINGLE_LATENCY_LIMIT = 16;
  localparam int SINGLE_RESET_CYCLES = 10;

  typedef struct packed {
    logic first;
    logic last;
    logic [G_W-1:0] g;
    logic [STEPS*BF16_W-1:0] h;
  } single_token_t;

  single_token_t single_tokens[$];
  logic [FP32_W-1:0] single_words[$];
  logic [31:0] single_random = 32'h1;
  logic [31:0] west_random = 32'h1;
  bit single_driving = 1'b0;
  bit single_judged = 1'b0;
  logic [DRAIN_W-1:0] single_drain_at[SINGLE_HISTORY];
  logic single_reset_at[SINGLE_HISTORY];
  logic [DRAIN_W-1:0] single_previous;
  int single_latency = -1;
  int single_final_edges[$];
  int single_final_words[$];
  int single_drain_edge = -1;
  int single_drain_base = 0;
  int single_changed_edge = -1;
  int single_drains = 0;
  int single_reset_drains = 0;

  task automatic load_single_case(input string name);
    int handle;
    string line;
    string path;
    logic [1:0] flags;
    logic [G_W-1:0] g;
    logic [STEPS*BF16_W-1:0] h;
    single_token_t token;
    logic [FP32_W-1:0] word;
    int chunks;

    // read tokens
    path = {case_directory, "/", name, ".tokens"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      finish_bench();
    end
    chunks = 0;
    while ($fgets(line, handle) != 0) begin
      line = strip(line);
      if (line.len() == 0 || line.getc(0) == "#")
        continue;
      if (line.len() != 36 || $sscanf(line, "%b %h %h", flags, g, h) != 3) begin
        fail({"unparsed line in ", path, ": ", line});
        continue;
      end
      token.g = g;
      token.h = h;
      token.first = flags[1];
      token.last = flags[0];
      single_tokens.push_back(token);
      if (token.last)
        chunks++;
    end
    $fclose(handle);

    // read each chunk's own words
    path = {case_directory, "/", name, ".words"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      finish_bench();
    end
    while ($fgets(line, handle) != 0) begin
      line = strip(line);
      if (line.len() == 0 || line.getc(0) == "#")
        continue;
      if (line.len() != FP32_W / 4 || !is_hex(line)) begin
        fail({"unparsed line in ", path, ": ", line});
        continue;
      end
      void'($sscanf(line, "%h", word));
      single_words.push_back(word);
    end
    $fclose(handle);

    if (single_words.size() != chunks * SINGLE_WORDS)
      fail($sformatf("%s has %0d words for %0d chunks", name, single_words.size(), chunks));
    if (finishing || failures > 0)
      finish_bench();
    note($sformatf("tile case %s: %0d tokens, %0d chunks", name, single_tokens.size(), chunks));
  endtask

  // Take the inputs at each edge, and judge the outputs half a cycle later.
  logic single_reset_taken;
  logic [G_W-1:0] single_g_taken;
  logic [H_W-1:0] single_h_taken;
  logic [CTL_W-1:0] single_ctl_taken;
  logic [DRAIN_W-1:0] single_drain_taken;

  always @(posedge core_clk) begin : single_inputs
    single_reset_taken = single_reset;
    single_g_taken = single_g;
    single_h_taken = single_h;
    single_ctl_taken = single_ctl;
    single_drain_taken = single_drain_in;
  end

  always @(negedge core_clk) begin : single_monitor
    int n;
    int slot;
    bit reset_acted;
    logic [DRAIN_W-1:0] expected;

    slot = core_edge % SINGLE_HISTORY;
    single_drain_at[slot] = single_drain_taken;
    single_reset_at[slot] = single_reset_taken;
    reset_acted = single_reset_at[(core_edge + SINGLE_HISTORY - 1) % SINGLE_HISTORY] === 1'b1;
    if (reset_acted && single_driving)
      single_judged = 1'b1;

    if (single_judged && !finishing) begin
      // registered boundary outputs
      if (single_reset_out !== single_reset_taken || single_g_out !== single_g_taken
          || single_ctl_out !== single_ctl_taken
          || single_h_out !== {{BF16_W{1'b0}}, single_h_taken[H_W-1:BF16_W]})
        fail($sformatf("tile alone: rst_out %b g_out %h h_out %h ctl_out %h for rst_in %b g_in %h h_in %h ctl_in %h",
                       single_reset_out, single_g_out, single_h_out, single_ctl_out, single_reset_taken,
                       single_g_taken, single_h_taken, single_ctl_taken));

      if (reset_acted) begin
        // a reset ends any drain, and the last shift may still land
        if (single_drain_out[FP32_W] !== 1'b0)
          fail("tile alone: drain_out valid while the reset acts");
        if (single_drain_edge >= 0)
          single_reset_drains++;
        single_drain_edge = -1;
        single_final_edges.delete();
        single_final_words.delete();
      end else if (single_drain_edge >= 0) begin
        // own words, then the words from the west 16 edges earlier
        n = core_edge - single_drain_edge;
        if (n < SINGLE_WORDS)
          expected = {1'b1, single_words[single_drain_base + n]};
        else
          expected = single_drain_at[(core_edge + SINGLE_HISTORY - SINGLE_WORDS) % SINGLE_HISTORY];
        if (single_drain_out !== expected)
          fail($sformatf("tile alone: drain word %0d of chunk %0d is %h, expected %h", n,
                         single_drain_base / SINGLE_WORDS, single_drain_out, expected));
        if (n == SLICE_WORDS - 1) begin
          single_drain_edge = -1;
          single_changed_edge = core_edge + 1;
          single_drains++;
        end
      end else if (single_final_edges.size() > 0
                   && (single_latency < 0 ? single_drain_out[FP32_W] === 1'b1
                       : core_edge == single_final_edges[0] + single_latency)) begin
        // first word of a slice
        if (single_latency < 0) begin
          single_latency = core_edge - single_final_edges[0];
          note($sformatf("tile alone: first word %0d edges after the final token's step 3", single_latency));
        end
        single_drain_base = single_final_words.pop_front();
        void'(single_final_edges.pop_front());
        single_drain_edge = core_edge;
        if (single_drain_out !== {1'b1, single_words[single_drain_base]})
          fail($sformatf("tile alone: drain word 0 of chunk %0d is %h, expected %h", single_drain_base / SINGLE_WORDS,
                         single_drain_out, {1'b1, single_words[single_drain_base]}));
      end else if (core_edge != single_changed_edge && single_drain_out !== single_previous) begin
        // Between slices drain_out holds, but the data may show the next
        // slice's first word once that word is stored, ahead of its swap.
        if (!(single_final_edges.size() > 0 && single_drain_out[FP32_W] === single_previous[FP32_W]
              && single_drain_out[FP32_W-1:0] === single_words[single_final_words[0]]))
          fail($sformatf("tile alone: drain_out changed from %h to %h between slices", single_previous,
                         single_drain_out));
      end
      if (single_latency < 0 && single_final_edges.size() > 0
          && core_edge - single_final_edges[0] > SINGLE_LATENCY_LIMIT) begin
        fail("tile alone: no drain after a final token");
        finish_bench();
      end
    end
    single_previous = single_drain_out;
  end

  // Drive a new west word every cycle.
  task automatic drive_west();
    while (single_driving) begin
      west_random = advance(west_random);
      single_drain_in[FP32_W-1:0] <= west_random;
      west_random = advance(west_random);
      single_drain_in[FP32_W] <= west_random[7];
      @(negedge core_clk);
    end
  endtask

  // Drive one cycle with no token: random step, flags and data.
  task automatic single_idle(input bit reset);
    logic [CTL_W-1:0] control;
    single_random = advance(single_random);
    control = single_random[CTL_W-1:0];
    control[CTL_VALID] = 1'b0;
    if (reset) begin
      control[CTL_STEP_HI:CTL_STEP_LO] = 2'd3;
      control[CTL_LAST] = 1'b1;
    end
    single_reset <= reset;
    single_ctl <= control;
    single_random = advance(single_random);
    single_g <= {2{single_random}};
    single_random = advance(single_random);
    single_h <= {single_random, ~single_random};
    @(negedge core_clk);
  endtask

  task automatic single_reset_now(input int cycles);
    repeat (cycles)
      single_idle(1'b1);
  endtask

  // Issue one token in four steps, and give the edge that takes step 3.
  task automatic single_token(input single_token_t token, output int final_edge);
    for (int step = 0; step < STEPS; step++) begin
      single_random = advance(single_random);
      single_reset <= 1'b0;
      single_ctl <= {token.last, token.first, 2'(step), 1'b1};
      single_g <= token.g;
      single_h <= {single_random, single_random[15:0], token.h[BF16_W*step +: BF16_W]};
      final_edge = core_edge + 1;
      @(negedge core_clk);
    end
  endtask

  // Play the tile case with random gaps, final tokens at least 68 edges
  // apart. Chunk 5 meets a reset in its drain, and chunk 7 one after its
  // fourth token once chunk 6 has drained, so chunk 7 is never drained.
  task automatic test_single_tile();
    int chunk;
    int index;
    int final_edge;
    int previous_final;
    int gap;
    int position;
    int tight;
    single_token_t token;

    load_single_case("tile_alone");
    single_random = 32'h3C6E_F372 ^ (seed * 17);
    west_random = 32'hA54F_F53A ^ (seed * 19);
    @(negedge core_clk);
    single_driving = 1'b1;
    fork
      drive_west();
    join_none
    single_reset_now(SINGLE_RESET_CYCLES);

    chunk = 0;
    index = 0;
    position = 0;
    tight = 0;
    previous_final = -DRAIN_GAP;
    while (index < single_tokens.size()) begin
      token = single_tokens[index];

      // random gap, then hold the final token to the drain gap
      single_random = advance(single_random);
      gap = single_random % 8 < 5 ? 0 : draw_between(single_random >> 3, 1, 6);
      repeat (gap)
        single_idle(1'b0);
      if (token.last)
        while (core_edge + STEPS - previous_final < DRAIN_GAP)
          single_idle(1'b0);

      // reset in mid-chunk: skip the rest of the chunk
      position = token.first ? 0 : position + 1;
      if (chunk == 7 && position == 4) begin
        while (single_final_edges.size() > 0 || single_drain_edge >= 0)
          single_idle(1'b0);
        note("tile alone: reset in the middle of a chunk");
        single_reset_now(SINGLE_RESET_CYCLES);
        previous_final = -DRAIN_GAP;
        while (!single_tokens[index].last)
          index++;
        index++;
        chunk++;
        continue;
      end

      single_token(token, final_edge);
      index++;
      if (token.last) begin
        if (final_edge - previous_final == DRAIN_GAP)
          tight++;
        single_final_edges.push_back(final_edge);
        single_final_words.push_back(chunk * SINGLE_WORDS);
        previous_final = final_edge;
        if (chunk == 5) begin
          note("tile alone: reset in a drain");
          repeat (SINGLE_LATENCY_LIMIT + 30)
            single_idle(1'b0);
          single_reset_now(SINGLE_RESET_CYCLES);
          previous_final = -DRAIN_GAP;
        end
        chunk++;
      end
    end

    // wait for the drains, then watch the held output
    while (single_final_edges.size() > 0 || single_drain_edge >= 0)
      single_idle(1'b0);
    repeat (QUIET_CYCLES)
      single_idle(1'b0);
    single_driving = 1'b0;
    @(negedge core_clk);
    if (single_drains != 7 || single_reset_drains != 1)
      fail($sformatf("tile alone: %0d whole drains and %0d cut by a reset, expected 7 and 1", single_drains,
                     single_reset_drains));
    if (tight == 0)
      fail("tile alone: no final token came exactly 68 edges after the previous one");
    note($sformatf("tile alone: %0d drains checked, %0d of them %0d edges after the previous", single_drains, tight,
                   DRAIN_GAP));
  endtask

  // sequencer alone

  localparam int COUNT_SETTLE = 16;

  // One record of four cycles, a final one when last is set.
  task automatic counter_record(input bit last);
    counter_start <= 1'b1;
    counter_last <= last;
    @(negedge core_clk);
    counter_start <= 1'b0;
    repeat (2) @(negedge core_clk);
    counter_complete <= 1'b1;
    @(negedge core_clk);
    counter_complete <= 1'b0;
  endtask

  task automatic counter_expect(input logic [31:0] records, input logic [31:0] chunks);
    repeat (COUNT_SETTLE) @(negedge core_clk);
    if (counter_records !== records || counter_chunks !== chunks)
      fail($sformatf("sequencer alone: RECORDS %h and CHUNKS %h, expected %h and %h", counter_records,
                     counter_chunks, records, chunks));
  endtask

  // Load both counts through the bench's copy, the only way to reach
  // their upper halves in a short run.
  logic [31:0] counter_load_records;
  logic [31:0] counter_load_chunks;

  task automatic counter_preload(input logic [31:0] records, input logic [31:0] chunks);
    counter_load_records = records;
    counter_load_chunks = chunks;
    force u_counter_sequencer.records = counter_load_records;
    force u_counter_sequencer.chunks = counter_load_chunks;
    @(negedge core_clk);
    release u_counter_sequencer.records;
    release u_counter_sequencer.chunks;
    @(negedge core_clk);
    counter_expect(records, chunks);
  endtask

  // Carry into each upper half from 0, 0x5555, 0xAAAA, 0x7FFF, 0xFFFE and
  // 0xFFFF, and none while a lower half is short of full.
  task automatic test_counter_carries();
    @(negedge core_clk);
    counter_reset <= 1'b1;
    repeat (4) @(negedge core_clk);
    counter_reset <= 1'b0;
    counter_expect(32'd0, 32'd0);
    counter_record(1'b1);
    counter_expect(32'd1, 32'd1);
    counter_record(1'b0);
    counter_expect(32'd2, 32'd1);

    counter_preload(32'h0000_FFFE, 32'h1234_FFFF);
    counter_record(1'b0);
    counter_expect(32'h0000_FFFF, 32'h1234_FFFF);
    counter_record(1'b1);
    counter_expect(32'h0001_0000, 32'h1235_0000);
    counter_record(1'b1);
    counter_expect(32'h0001_0001, 32'h1235_0001);

    counter_preload(32'h5555_FFFF, 32'hAAAA_FFFF);
    counter_record(1'b1);
    counter_expect(32'h5556_0000, 32'hAAAB_0000);
    counter_preload(32'hAAAA_FFFF, 32'h5555_FFFF);
    counter_record(1'b1);
    counter_expect(32'hAAAB_0000, 32'h5556_0000);
    counter_preload(32'h7FFF_FFFF, 32'h007F_FFFF);
    counter_record(1'b1);
    counter_expect(32'h8000_0000, 32'h0080_0000);
    counter_preload(32'h0080_FFFF, 32'hFFFE_FFFF);
    counter_record(1'b1);
    counter_expect(32'h0081_0000, 32'hFFFF_0000);
    counter_preload(32'hFFFF_FFFF, 32'hFFFF_FFFF);
    counter_record(1'b1);
    counter_expect(32'h0000_0000, 32'h0000_0000);
    counter_preload(32'hFFFF_FFFE, 32'h0000_FFFF);
    counter_record(1'b0);
    counter_expect(32'hFFFF_FFFF, 32'h0000_FFFF);
    counter_record(1'b1);
    counter_expect(32'h0000_0000, 32'h0001_0000);

    // reset clears both halves
    counter_preload(32'h1234_5678, 32'h9ABC_DEF0);
    counter_reset <= 1'b1;
    @(negedge core_clk);
    counter_reset <= 1'b0;
    counter_expect(32'd0, 32'd0);
    note("sequencer alone: count carries checked");
  endtask

  // the tile and the sequencer's counts alone, beside an idle top
  task automatic test_blocks();
    power_up(16, 6, 1'b0);
    fork
      test_single_tile();
      test_counter_carries();
    join
    case_name = "idle top";
    check_counts();
  endtask

  // figures

  task automatic report_figures();
    if (test_name == "workload" && window_records > 0)
      $display("FIGURE record_cycles %.3f", real'(window_cycles) / real'(window_records));
    if (latency_count > 0)
      $display("FIGURE chunk_latency_cycles %0d", latency_value);
    $display("slices checked %0d, chunk latencies measured %0d, records %0d, chunks %0d, core_clk cycles %0d",
             slices_checked, latency_count, model_records, model_chunks, core_edge);
  endtask

  // main

  initial begin : main
    $timeformat(-9, 3, " ns", 10);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_directory));
    stream_random = 32'h2545_F491 ^ seed;
    register_random = 32'h9E37_79B9 ^ (seed * 7);
    plan_random = 32'h6A09_E667 ^ (seed * 13);
    note($sformatf("test %s seed %0d", test_name, seed));

    // hold the lone tile idle in the other runs
    if (test_name != "blocks")
      fork
        begin
          repeat (CORE_RESET_CYCLES) @(negedge core_clk);
          single_reset <= 1'b0;
        end
      join_none

    case (test_name)
      "workload": test_workload();
      "labels": begin
        power_up(16, 6, 1'b0);
        run_case("labels", 1'b0, 1'b1);
      end
      "flags": test_flags();
      "framing": begin
        power_up(16, 6, 1'b0);
        run_case("framing", 1'b0, 1'b0);
      end
      "short_chunks": begin
        power_up(16, 6, 1'b0);
        run_case("short_chunks", 1'b0, 1'b0);
      end
      "arith_edges": begin
        power_up(16, 6, 1'b0);
        run_case("arith_edges", 1'b0, 1'b0);
        core_reset_idle(CORE_RESET_CYCLES);
        run_case("arith_paths", 1'b0, 1'b0);
      end
      "bubbles": test_bubbles();
      "regport": test_regport();
      "resets": test_resets();
      "reset_transfer": test_reset_transfer();
      "reset_beats": test_reset_beats();
      "blocks": test_blocks();
      default: fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
