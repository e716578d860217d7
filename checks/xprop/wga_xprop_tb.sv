// Four-state reset check of the top
module wga_xprop_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import wga_pkg::*;

  localparam time CORE_HALF = 357;
  localparam time CFG_HALF = 2500;
  localparam time CFG_START = 1111;
  localparam time CORE_LAUNCH = 100;
  localparam time CFG_LAUNCH = 300;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 16;
  localparam int CHECK_CYCLES = 64;
  localparam int RUN_LIMIT = 1000;

  // reset orders, each on its own copy of the design
  localparam int ORDERS = 2;
  localparam int TOGETHER = 0;
  localparam int CORE_LAST = 1;
  localparam string ORDER_NAMES [ORDERS] = '{"together", "core last"};

  logic                   core_clk;
  logic                   cfg_clk;
  logic                   core_rst_n [ORDERS];
  logic                   cfg_rst_n [ORDERS];
  logic                   stream_valid;
  logic [BEAT_W-1:0]      stream_data;
  logic                   reg_req;
  logic                   reg_write;
  logic [15:0]            reg_addr;
  logic [31:0]            reg_wdata;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;

  logic                   stream_ready [ORDERS];
  logic                   drain_valid [ORDERS];
  logic [3*FP32_W-1:0]    drain_data [ORDERS];
  logic                   reg_ack [ORDERS];
  logic [31:0]            reg_rdata [ORDERS];
  logic [SCAN_CHAINS-1:0] scan_out [ORDERS];

  for (genvar order = 0; order < ORDERS; order++) begin : g_order
    wga_top dut (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n[order]),
      .cfg_clk      (cfg_clk),
      .cfg_rst_n    (cfg_rst_n[order]),
      .stream_valid (stream_valid),
      .stream_data  (stream_data),
      .stream_ready (stream_ready[order]),
      .drain_valid  (drain_valid[order]),
      .drain_data   (drain_data[order]),
      .reg_req      (reg_req),
      .reg_write    (reg_write),
      .reg_addr     (reg_addr),
      .reg_wdata    (reg_wdata),
      .reg_ack      (reg_ack[order]),
      .reg_rdata    (reg_rdata[order]),
      .scan_en      (scan_en),
      .scan_in      (scan_in),
      .scan_out     (scan_out[order])
    );
  end

  // clocks, asynchronous to each other
  initial begin
    core_clk = 1'b0;
    forever #CORE_HALF core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #CFG_START;
    forever #CFG_HALF cfg_clk = ~cfg_clk;
  end

  // run settings
  string check_name = "xprop";
  string design_name = "RTL";
  string unknown_input;
  int core_reset_cycles = CORE_RESET_CYCLES;
  int cfg_reset_cycles = CFG_RESET_CYCLES;

  initial begin
    void'($value$plusargs("check=%s", check_name));
    void'($value$plusargs("design=%s", design_name));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles));
    $display("%s: wga_top from %s, with all state unknown", check_name, design_name);
  end

  // Hold every input idle. The data buses are unknown, because the host
  // need not drive them while valid or the request is low. An input named
  // by +unknown_input= is driven unknown instead, to show that the check
  // catches it.
  initial begin
    stream_valid = 1'b0;
    stream_data = 'x;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    scan_en = 1'b0;
    scan_in = '0;
    if ($value$plusargs("unknown_input=%s", unknown_input)) begin
      $display("%s: driving %s unknown", check_name, unknown_input);
      case (unknown_input)
        "stream_valid": stream_valid = 1'bx;
        "stream_data": stream_valid = 1'b1;
        "reg_req": reg_req = 1'bx;
        "scan_en": scan_en = 1'bx;
        "core_rst_n", "reg_wdata": ;
        default: begin
          $error("%s: no input %s to drive unknown", check_name, unknown_input);
          $display("CHECK %s FAIL: unknown plusarg value %s", check_name, unknown_input);
          $finish;
        end
      endcase
    end
  end

  // Together: both resets are asserted from the start and each is
  // released after its own length, by default its minimum, so core_rst_n
  // rises first. Core last: cfg_rst_n alone from the start, and core_rst_n
  // asserted after three cfg_clk cycles, so that it rises last.
  logic core_released [ORDERS];
  logic cfg_released [ORDERS];

  task automatic release_core(int order);
    repeat (core_reset_cycles) @(posedge core_clk);
    #CORE_LAUNCH;
    core_rst_n[order] = (unknown_input == "core_rst_n") ? 1'bx : 1'b1;
    core_released[order] = 1'b1;
    $display("%s: %s: core reset released at %0t ps after %0d core_clk cycles", check_name,
      ORDER_NAMES[order], $time, core_reset_cycles);
  endtask

  task automatic release_cfg(int order);
    repeat (cfg_reset_cycles) @(posedge cfg_clk);
    #CFG_LAUNCH;
    cfg_rst_n[order] = 1'b1;
    cfg_released[order] = 1'b1;
    $display("%s: %s: cfg reset released at %0t ps after %0d cfg_clk cycles", check_name,
      ORDER_NAMES[order], $time, cfg_reset_cycles);
  endtask

  initial begin
    core_rst_n = '{ORDERS{1'b0}};
    cfg_rst_n = '{ORDERS{1'b0}};
    core_released = '{ORDERS{1'b0}};
    cfg_released = '{ORDERS{1'b0}};
    core_rst_n[CORE_LAST] = 1'b1;
    fork
      release_core(TOGETHER);
      release_cfg(TOGETHER);
      release_cfg(CORE_LAST);
      begin
        repeat (3) @(posedge cfg_clk);
        @(posedge core_clk);
        #CORE_LAUNCH;
        core_rst_n[CORE_LAST] = 1'b0;
        $display("%s: %s: core reset asserted at %0t ps", check_name, ORDER_NAMES[CORE_LAST], $time);
        release_core(CORE_LAST);
      end
    join
  end

  // Each output is sampled from the release of its domain's reset, and must
  // never be unknown. After both resets and the idle cycles it must also
  // hold its idle value.
  localparam int OUTPUTS = 5;
  localparam string NAMES [OUTPUTS] = '{"stream_ready", "drain_valid", "drain_data", "reg_ack", "reg_rdata"};

  int samples [ORDERS][OUTPUTS];
  int unknown [ORDERS][OUTPUTS];
  int held [ORDERS][OUTPUTS];
  int wrong [ORDERS][OUTPUTS];
  string last [ORDERS][OUTPUTS];
  int settled_cycles [ORDERS];

  // Count one sample, and report the first bad one of each output.
  task automatic note(int order, int index, logic released, logic settled, logic is_unknown,
                      logic is_idle, string value);
    if (!released) begin
      return;
    end
    samples[order][index]++;
    last[order][index] = value;
    if (is_unknown) begin
      if (unknown[order][index] == 0) begin
        $display("%s: %s: %s is %s at %0t ps", check_name, ORDER_NAMES[order], NAMES[index], value,
          $time);
      end
      unknown[order][index]++;
    end
    if (settled) begin
      held[order][index]++;
      if (!is_idle) begin
        if (wrong[order][index] == 0) begin
          $display("%s: %s: %s is %s at %0t ps, not its idle value", check_name, ORDER_NAMES[order],
            NAMES[index], value, $time);
        end
        wrong[order][index]++;
      end
    end
  endtask

  // Sample one copy of the design.
  task automatic sample(int order);
    logic core = core_released[order];
    logic cfg = cfg_released[order];
    logic settled = settled_cycles[order] >= IDLE_CYCLES;

    note(order, 0, core, settled, $isunknown(stream_ready[order]), stream_ready[order] === 1'b1,
      $sformatf("%b", stream_ready[order]));
    note(order, 1, core, settled, $isunknown(drain_valid[order]), drain_valid[order] === 1'b0,
      $sformatf("%b", drain_valid[order]));
    note(order, 2, core, settled, $isunknown(drain_data[order]), drain_data[order] === '0,
      $sformatf("%h", drain_data[order]));
    note(order, 3, cfg, settled, $isunknown(reg_ack[order]), reg_ack[order] === 1'b0,
      $sformatf("%b", reg_ack[order]));
    note(order, 4, cfg, settled, $isunknown(reg_rdata[order]), reg_rdata[order] === '0,
      $sformatf("%h", reg_rdata[order]));
    if (core && cfg && settled_cycles[order] < IDLE_CYCLES + CHECK_CYCLES) begin
      if (settled_cycles[order] == IDLE_CYCLES) begin
        $display("%s: %s: checking idle values from %0t ps", check_name, ORDER_NAMES[order], $time);
      end
      settled_cycles[order]++;
    end
  endtask

  // First use: a SLICE_BASE write, one record that ends a chunk, and a read
  // of every register, while the datapath registers still hold their
  // unknown power-up state. Both copies take the same inputs.
  localparam int ACK_TIMEOUT = 20;
  localparam int DRAIN_CYCLES = 160;
  localparam int LABEL = 5;
  localparam logic [31:0] ID_VALUE = 32'h5747_0100 + LANES;
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_SLICE_BASE = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_RECORDS = 16'h000C;
  localparam logic [15:0] ADDRESS_CHUNKS = 16'h0010;
  localparam logic [FP32_W-1:0] LOGIT = 32'hBF80_0000;
  localparam logic [FP32_W-1:0] LSE = 32'h0000_0000;

  int use_samples [ORDERS];
  int use_unknown [ORDERS];
  int use_words [ORDERS];
  int use_unknown_words [ORDERS];
  int use_misses [ORDERS];
  longint unsigned use_sum [ORDERS];
  bit use_running;

  // Count a miss of the first use, and report the first one.
  task automatic miss(int order, string message);
    if (use_misses[order] == 0) begin
      $display("%s: %s: first use: %s at %0t ps", check_name, ORDER_NAMES[order], message, $time);
    end
    use_misses[order]++;
  endtask

  // Wait for reg_ack of every copy to reach a level.
  task automatic wait_ack(logic level);
    for (int cycle = 0; cycle < ACK_TIMEOUT; cycle++) begin
      bit all;

      @(posedge cfg_clk);
      #CFG_LAUNCH;
      all = 1'b1;
      for (int order = 0; order < ORDERS; order++) begin
        all &= reg_ack[order] === level;
      end
      if (all) begin
        return;
      end
    end
    for (int order = 0; order < ORDERS; order++) begin
      if (reg_ack[order] !== level) begin
        miss(order, $sformatf("reg_ack not %b within %0d cfg_clk cycles", level, ACK_TIMEOUT));
      end
    end
  endtask

  // One register access on both copies, with the read data it must return.
  task automatic access(logic write, logic [15:0] address, logic [31:0] data, logic [31:0] expected);
    @(posedge cfg_clk);
    #CFG_LAUNCH;
    reg_write = write;
    reg_addr = address;
    reg_wdata = (unknown_input == "reg_wdata") ? 'x : data;
    reg_req = 1'b1;
    wait_ack(1'b1);
    for (int order = 0; order < ORDERS; order++) begin
      if (reg_ack[order] === 1'b1 && reg_rdata[order] !== expected) begin
        miss(order, $sformatf("address %h returned %h, not %h", address, reg_rdata[order], expected));
      end
    end
    $display("%s: first use: %s %h, reg_rdata %h and %h", check_name, write ? "write" : "read", address,
      reg_rdata[TOGETHER], reg_rdata[CORE_LAST]);
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    wait_ack(1'b0);
  endtask

  // Send one record that starts and ends a chunk.
  task automatic send_record();
    logic [BF16_W-1:0] hidden [4*TILE_COLS];
    logic [BEAT_W-1:0] beat;

    for (int index = 0; index < 4 * TILE_COLS; index++) begin
      hidden[index] = 16'h3F80 + 16'(index * 16);
    end
    @(posedge core_clk);
    #CORE_LAUNCH;
    for (int number = 0; number < BEATS; number++) begin
      if (number == 0) begin
        beat = {1'b1, 28'd0, hidden[0], 1'b1, 1'b1, LABEL_W'(LABEL), LSE, LOGIT, LOGIT, LOGIT};
      end else begin
        beat = {1'b0, 15'd0, hidden[5*number], hidden[5*number-1], hidden[5*number-2], hidden[5*number-3],
          hidden[5*number-4], LOGIT, LOGIT, LOGIT};
      end
      stream_valid = 1'b1;
      stream_data = beat;
      @(negedge core_clk);
      for (int order = 0; order < ORDERS; order++) begin
        if (stream_ready[order] !== 1'b1) begin
          miss(order, $sformatf("stream_ready is %b for beat %0d", stream_ready[order], number));
        end
      end
      @(posedge core_clk);
      #CORE_LAUNCH;
    end
    stream_valid = 1'b0;
    stream_data = 'x;
    $display("%s: first use: record sent by %0t ps", check_name, $time);
  endtask

  // Sample every output of both copies while the first use runs.
  initial begin
    wait (use_running);
    while (use_running) begin
      @(negedge core_clk);
      for (int order = 0; order < ORDERS; order++) begin
        use_samples[order]++;
        if ($isunknown({stream_ready[order], drain_valid[order], reg_ack[order], reg_rdata[order]})) begin
          if (use_unknown[order] == 0) begin
            $display("%s: %s: first use: a control output is unknown at %0t ps", check_name,
              ORDER_NAMES[order], $time);
          end
          use_unknown[order]++;
        end
        if (drain_valid[order] === 1'b1) begin
          use_words[order]++;
          for (int row = 0; row < TILE_ROWS; row++) begin
            use_sum[order] = use_sum[order] * 31 + drain_data[order][FP32_W*row+:FP32_W];
          end
          if ($isunknown(drain_data[order])) begin
            if (use_unknown_words[order] == 0) begin
              $display("%s: %s: first use: drain_data is %h at %0t ps", check_name, ORDER_NAMES[order],
                drain_data[order], $time);
            end
            use_unknown_words[order]++;
          end
        end else if (drain_data[order] !== '0) begin
          miss(order, $sformatf("drain_data is %h while drain_valid is %b", drain_data[order],
            drain_valid[order]));
        end
      end
    end
  end

  task automatic first_use();
    $display("%s: first use from %0t ps", check_name, $time);
    use_running = 1'b1;
    access(1'b1, ADDRESS_SLICE_BASE, 32'd0, 32'd0);
    send_record();
    repeat (DRAIN_CYCLES) @(posedge core_clk);
    access(1'b0, ADDRESS_ID, 32'd0, ID_VALUE);
    access(1'b0, ADDRESS_SLICE_BASE, 32'd0, 32'd0);
    access(1'b0, ADDRESS_STATUS, 32'd0, 32'd0);
    access(1'b0, ADDRESS_RECORDS, 32'd0, 32'd1);
    access(1'b0, ADDRESS_CHUNKS, 32'd0, 32'd1);
    use_running = 1'b0;
    @(negedge core_clk);
  endtask

  initial begin
    int total;
    bit done;

    done = 1'b0;
    for (int cycle = 0; cycle < RUN_LIMIT && !done; cycle++) begin
      @(negedge core_clk);
      done = 1'b1;
      for (int order = 0; order < ORDERS; order++) begin
        if (settled_cycles[order] < IDLE_CYCLES + CHECK_CYCLES) begin
          sample(order);
          done = 1'b0;
        end
      end
    end

    first_use();

    // table
    $display("");
    $display("%10s %14s %8s %8s %8s %8s  %s", "order", "output", "samples", "unknown", "idle", "not idle",
      "last value");
    total = 0;
    for (int order = 0; order < ORDERS; order++) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        $display("%10s %14s %8d %8d %8d %8d  %s", ORDER_NAMES[order], NAMES[index],
          samples[order][index], unknown[order][index], held[order][index], wrong[order][index],
          last[order][index]);
        total += unknown[order][index] + wrong[order][index];
        if (held[order][index] != CHECK_CYCLES) begin
          total++;
        end
      end
    end
    $display("");
    $display("%10s %14s %8s %8s %8s %8s %8s  %s", "order", "first use", "samples", "unknown", "words", "unknown",
      "misses", "word sum");
    for (int order = 0; order < ORDERS; order++) begin
      $display("%10s %14s %8d %8d %8d %8d %8d  %h", ORDER_NAMES[order], "", use_samples[order],
        use_unknown[order], use_words[order], use_unknown_words[order], use_misses[order], use_sum[order]);
      total += use_unknown[order] + use_unknown_words[order] + use_misses[order];
      if (use_words[order] != SLICE_WORDS) begin
        $display("%s: %s: first use: drain_valid high for %0d cycles, not %0d", check_name, ORDER_NAMES[order],
          use_words[order], SLICE_WORDS);
        total++;
      end
    end
    $display("");

    // verdict
    if (total) begin
      $error("%s: outputs unknown or wrong after reset", check_name);
      $display("CHECK %s FAIL: %0d unknown, not idle or missed samples after both resets (%s)", check_name,
        total, design_name);
    end else begin
      $display("CHECK %s PASS", check_name);
    end
    $finish;
  end

endmodule
