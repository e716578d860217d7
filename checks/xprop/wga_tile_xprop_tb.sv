// Four-state reset check of the tile
module wga_tile_xprop_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import wga_pkg::*;

  localparam time CORE_HALF = 357;
  localparam time LAUNCH = 100;
  localparam int RESET_CYCLES = 8;
  localparam int UNKNOWN_CYCLES = 2;
  localparam int IDLE_CYCLES = 16;
  localparam int CHECK_CYCLES = 64;

  logic                   core_clk;
  logic                   rst_in;
  logic                   rst_out;
  logic [G_W-1:0]         g_in;
  logic [G_W-1:0]         g_out;
  logic [H_W-1:0]         h_in;
  logic [H_W-1:0]         h_out;
  logic [CTL_W-1:0]       ctl_in;
  logic [CTL_W-1:0]       ctl_out;
  logic [DRAIN_W-1:0]     drain_in;
  logic [DRAIN_W-1:0]     drain_out;
  logic                   scan_en;
  logic [TILE_CHAINS-1:0] scan_in;
  logic [TILE_CHAINS-1:0] scan_out;

  wga_tile dut (
    .core_clk  (core_clk),
    .rst_in    (rst_in),
    .rst_out   (rst_out),
    .g_in      (g_in),
    .g_out     (g_out),
    .h_in      (h_in),
    .h_out     (h_out),
    .ctl_in    (ctl_in),
    .ctl_out   (ctl_out),
    .drain_in  (drain_in),
    .drain_out (drain_out),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    core_clk = 1'b0;
    forever #CORE_HALF core_clk = ~core_clk;
  end

  // run settings
  string check_name = "xprop_wga_tile";
  string design_name = "RTL";
  string unknown_input;
  int reset_cycles = RESET_CYCLES;

  initial begin
    void'($value$plusargs("check=%s", check_name));
    void'($value$plusargs("design=%s", design_name));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    $display("%s: wga_tile from %s, with all state unknown", check_name, design_name);
  end

  // Drive the inputs as the top's reset leaves them. g and h are data
  // that no reset clears, so they stay unknown. The west neighbour's
  // control and drain valid are unknown until its own registers have seen
  // the reset, and its drain word stays unknown while valid is low.
  // rst_in comes from a register, so it changes just after an edge.
  initial begin
    rst_in = 1'b1;
    g_in = 'x;
    h_in = 'x;
    ctl_in = 'x;
    drain_in = 'x;
    scan_en = 1'b0;
    scan_in = '0;
    if ($value$plusargs("unknown_input=%s", unknown_input)) begin
      $display("%s: driving %s unknown", check_name, unknown_input);
      if (!(unknown_input inside {"rst_in", "ctl_in", "drain_in", "scan_en", "g_in"})) begin
        $error("%s: no input %s to drive unknown", check_name, unknown_input);
        $display("CHECK %s FAIL: unknown plusarg value %s", check_name, unknown_input);
        $finish;
      end
      scan_en = (unknown_input == "scan_en") ? 1'bx : 1'b0;
    end
    repeat (UNKNOWN_CYCLES) @(posedge core_clk);
    #LAUNCH;
    ctl_in = (unknown_input == "ctl_in") ? 'x : '0;
    drain_in = {(unknown_input == "drain_in") ? 1'bx : 1'b0, {FP32_W{1'bx}}};
  end

  logic released;

  initial begin
    released = 1'b0;
    repeat (reset_cycles) @(posedge core_clk);
    #LAUNCH;
    rst_in = (unknown_input == "rst_in") ? 1'bx : 1'b0;
    released = 1'b1;
    $display("%s: rst_in released at %0t ps after %0d core_clk cycles", check_name, $time, reset_cycles);
  end

  // The outputs are sampled from the release of rst_in and must never be
  // unknown. After the idle cycles they must also hold their idle value.
  // The drain word is left out, because it is defined only while its
  // valid bit is set.
  localparam int OUTPUTS = 3;
  localparam string NAMES [OUTPUTS] = '{"rst_out", "ctl_out", "drain_out[32]"};

  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  int held [OUTPUTS];
  int wrong [OUTPUTS];
  string last [OUTPUTS];

  // Count one sample, and report the first bad one of each output.
  task automatic note(int index, logic settled, logic is_unknown, logic is_idle, string value);
    samples[index]++;
    last[index] = value;
    if (is_unknown) begin
      if (unknown[index] == 0) begin
        $display("%s: %s is %s at %0t ps", check_name, NAMES[index], value, $time);
      end
      unknown[index]++;
    end
    if (settled) begin
      held[index]++;
      if (!is_idle) begin
        if (wrong[index] == 0) begin
          $display("%s: %s is %s at %0t ps, not its idle value", check_name, NAMES[index], value, $time);
        end
        wrong[index]++;
      end
    end
  endtask

  // First token: one token that starts and ends a chunk, while every
  // accumulator still holds its unknown power-up state, then the drain of
  // the tile's own words. The drain word must be known while it is valid.
  localparam int TOKEN_CYCLES = 150;
  localparam int OWN_WORDS = LANES * STEPS;

  int token_samples;
  int token_unknown;
  int token_words;
  int token_unknown_words;
  longint unsigned token_sum;

  task automatic first_token();
    $display("%s: first token from %0t ps", check_name, $time);
    @(posedge core_clk);
    #LAUNCH;
    g_in = (unknown_input == "g_in") ? 'x : {16'h3F80, 16'hBF22, 16'h3EBC, 16'h4000};
    for (int step = 0; step < STEPS; step++) begin
      ctl_in = {1'b1, 1'b1, 2'(step), 1'b1};
      h_in = {16'h3F80, 16'h4040, 16'hC000, 16'h3F00 + 16'(step)};
      @(posedge core_clk);
      #LAUNCH;
    end
    ctl_in = '0;
    g_in = 'x;
    h_in = 'x;

    // sample the drain
    for (int cycle = 0; cycle < TOKEN_CYCLES; cycle++) begin
      @(negedge core_clk);
      token_samples++;
      if ($isunknown({rst_out, ctl_out, drain_out[FP32_W]})) begin
        if (token_unknown == 0) begin
          $display("%s: first token: rst_out %b, ctl_out %b, drain_out[32] %b at %0t ps", check_name, rst_out,
            ctl_out, drain_out[FP32_W], $time);
        end
        token_unknown++;
      end
      if (drain_out[FP32_W] === 1'b1) begin
        token_words++;
        token_sum = token_sum * 31 + drain_out[FP32_W-1:0];
        if ($isunknown(drain_out[FP32_W-1:0])) begin
          if (token_unknown_words == 0) begin
            $display("%s: first token: drain word %h at %0t ps", check_name, drain_out[FP32_W-1:0], $time);
          end
          token_unknown_words++;
        end
      end
    end
  endtask

  initial begin
    int total;

    wait (released);
    $display("%s: sampling outputs from %0t ps", check_name, $time);
    for (int cycle = 0; cycle < IDLE_CYCLES + CHECK_CYCLES; cycle++) begin
      logic settled;

      @(negedge core_clk);
      settled = cycle >= IDLE_CYCLES;
      if (cycle == IDLE_CYCLES) begin
        $display("%s: checking idle values from %0t ps", check_name, $time);
      end
      note(0, settled, $isunknown(rst_out), rst_out === 1'b0, $sformatf("%b", rst_out));
      note(1, settled, $isunknown(ctl_out), ctl_out === '0, $sformatf("%b", ctl_out));
      note(2, settled, $isunknown(drain_out[FP32_W]), drain_out[FP32_W] === 1'b0,
        $sformatf("%b", drain_out[FP32_W]));
    end

    first_token();

    // table
    $display("");
    $display("%14s %8s %8s %8s %8s  %s", "output", "samples", "unknown", "idle", "not idle", "last value");
    total = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%14s %8d %8d %8d %8d  %s", NAMES[index], samples[index], unknown[index], held[index],
        wrong[index], last[index]);
      total += unknown[index] + wrong[index];
    end
    $display("");
    $display("%14s %8s %8s %8s %8s  %s", "first token", "samples", "unknown", "words", "unknown", "word sum");
    $display("%14s %8d %8d %8d %8d  %h", "", token_samples, token_unknown, token_words, token_unknown_words,
      token_sum);
    $display("");
    total += token_unknown + token_unknown_words;
    if (token_words != OWN_WORDS) begin
      $display("%s: first token: drain_out[32] high for %0d cycles, not %0d", check_name, token_words, OWN_WORDS);
      total++;
    end

    // verdict
    if (total) begin
      $error("%s: outputs unknown or wrong after reset", check_name);
      $display("CHECK %s FAIL: %0d unknown, not idle or missed samples after rst_in (%s)", check_name, total,
        design_name);
    end else begin
      $display("CHECK %s PASS", check_name);
    end
    $finish;
  end

endmodule
