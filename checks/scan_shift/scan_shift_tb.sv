// Scan shift check
module scan_shift_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import scan_shift_design::*;

  localparam time HALF = 5000;
  localparam time SAMPLE = 4900;
  localparam int FUNCTIONAL_CYCLES = 4;
  localparam int WINDOW = 64;

  logic              core_clk;
  logic              cfg_clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] first_flop;

  scan_shift_design dut (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .first_flop (first_flop)
  );

  // both clocks at 10 ns, in phase
  initial begin
    core_clk = 1'b0;
    forever #HALF core_clk = ~core_clk;
  end

  assign cfg_clk = core_clk;

  // Draw each chain's pattern from its own xorshift generator, so that
  // chains swapped or joined show as mismatches.
  bit pattern [CHAINS][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state;
      state = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      for (int n = 0; n < CYCLES; n++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][n] = state[0];
      end
    end
  end

  // Sample scan_out and each chain's first flop just before every rising
  // edge, so that sample n follows n shift edges.
  logic observed [CHAINS][CYCLES];
  logic first_observed [CHAINS][CYCLES];

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    $display("scan_shift: %s, %0d chains, %0d shift cycles of 10 ns", CHECK, CHAINS, CYCLES);

    // functional cycles first
    repeat (FUNCTIONAL_CYCLES) @(posedge core_clk);

    // raise scan_en in the low phase and shift
    @(negedge core_clk);
    scan_en = 1'b1;
    $display("scan_shift: scan_en rises at %0t ps", $time);

    // Choose each chain's first bit so that its first flop must change on
    // the first edge. A flop that misses that edge cannot then pass by
    // holding its value.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$isunknown(first_flop[chain])) begin
        pattern[chain][0] = first_flop[chain] ^ FIRST_INVERTED[chain];
      end
    end
    for (int n = 0; n < CYCLES; n++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][n];
      end
      #SAMPLE;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][n] = scan_out[chain];
        first_observed[chain][n] = first_flop[chain];
      end
      @(posedge core_clk);
      @(negedge core_clk);
      if (n % 500 == 499) begin
        $display("scan_shift: %0d shift edges at %0t ps", n + 1, $time);
      end
    end
    analyse();
    $finish;
  end

  // Tell whether the output follows the pattern delayed by cycles and
  // inverted or not, from the delayed pattern's first bit to the end.
  function automatic bit follows(int chain, int cycles, bit inverted);
    for (int n = cycles; n < CYCLES; n++) begin
      if (observed[chain][n] !== (pattern[chain][n - cycles] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Find the delay and polarity at which the output follows the pattern.
  function automatic void measure(int chain, output int cycles, output int inverted);
    cycles = -1;
    inverted = -1;
    for (int delay = 0; delay <= CYCLES - WINDOW; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (follows(chain, delay, polarity[0])) begin
          cycles = delay;
          inverted = polarity;
          return;
        end
      end
    end
  endfunction

  // Count unknown samples after the walked flush.
  function automatic int unknown_after_flush(int chain);
    int count = 0;
    for (int n = WALK_LENGTH[chain]; n < CYCLES; n++) begin
      if ($isunknown(observed[chain][n])) begin
        count++;
      end
    end
    return count;
  endfunction

  // Count shift edges on which the first flop missed scan_in.
  function automatic int first_misses(int chain);
    int count = 0;
    for (int n = 1; n < CYCLES; n++) begin
      if (first_observed[chain][n] !== (pattern[chain][n - 1] ^ FIRST_INVERTED[chain] ^ 1'b1)) begin
        count++;
      end
    end
    return count;
  endfunction

  string faults [$];

  function automatic void fault(string text);
    faults.push_back(text);
  endfunction

  function automatic void analyse();
    string length_text;
    string polarity_text;
    string first_text;
    int cycles;
    int inverted;
    int unknown;
    int misses;
    bit first_edge;
    bit good;
    int walked_total = 0;
    int expected_total = 0;
    int routed_total = 0;

    $display("");
    $display("%12s %7s %8s %9s %9s %8s %11s %7s  %s", "chain", "walked", "latches", "measured",
      "polarity", "unknown", "first edge", "misses", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain, cycles, inverted);
      unknown = unknown_after_flush(chain);
      misses = first_misses(chain);
      first_edge = first_observed[chain][1] === (pattern[chain][0] ^ FIRST_INVERTED[chain] ^ 1'b1)
        && first_observed[chain][1] !== first_observed[chain][0];
      length_text = cycles < 0 ? "none" : $sformatf("%0d", cycles);
      polarity_text = inverted < 0 ? "none" : (inverted ? "inverted" : "true");
      first_text = $sformatf("%b to %b", first_observed[chain][0], first_observed[chain][1]);
      good = 1'b1;
      if (cycles < 0) begin
        fault($sformatf("scan_in[%0d] output follows the pattern at no length", chain));
        good = 1'b0;
      end else if (cycles != WALK_LENGTH[chain]) begin
        fault($sformatf("scan_in[%0d] shifts in %0d cycles, the walk gives %0d", chain, cycles, WALK_LENGTH[chain]));
        good = 1'b0;
      end else if (inverted != WALK_INVERTED[chain]) begin
        fault($sformatf("scan_in[%0d] polarity %s, the walk gives %s", chain, polarity_text,
          WALK_INVERTED[chain] ? "inverted" : "true"));
        good = 1'b0;
      end
      if (unknown != 0) begin
        fault($sformatf("scan_out[%0d] unknown on %0d cycles after the flush", chain, unknown));
        good = 1'b0;
      end
      if (!first_edge || misses != 0) begin
        fault($sformatf("scan_in[%0d] first flop missed scan_in on %0d edges, the first edge %s", chain, misses,
          first_edge ? "taken" : "missed"));
        good = 1'b0;
      end
      $display("%12s %7d %8d %9s %9s %8d %11s %7d  %s", $sformatf("scan_in[%0d]", chain), WALK_LENGTH[chain],
        WALK_LATCHES[chain], length_text, polarity_text, unknown, first_text, misses, good ? "pass" : "FAIL");
      walked_total += WALK_LENGTH[chain] + WALK_LATCHES[chain];
    end

    // Hold the flops and latches of each group, and the chains' sum, to the
    // counts from the synthesized netlists.
    $display("");
    $display("%21s %9s %7s %10s  %6s  %s", "group", "expected", "routed", "on chains", "result", "expected from");
    for (int group = 0; group < GROUPS; group++) begin
      good = GROUP_ROUTED[group] == GROUP_EXPECTED[group] && GROUP_ON_CHAINS[group] == GROUP_EXPECTED[group];
      if (!good) begin
        fault($sformatf("%s: %0d expected (%s), %0d routed, %0d on chains", GROUP_NAME[group],
          GROUP_EXPECTED[group], GROUP_BASIS[group], GROUP_ROUTED[group], GROUP_ON_CHAINS[group]));
      end
      $display("%21s %9d %7d %10d  %6s  %s", GROUP_NAME[group], GROUP_EXPECTED[group], GROUP_ROUTED[group],
        GROUP_ON_CHAINS[group], good ? "pass" : "FAIL", GROUP_BASIS[group]);
      expected_total += GROUP_EXPECTED[group];
      routed_total += GROUP_ROUTED[group];
    end
    good = walked_total == expected_total && routed_total == expected_total;
    if (!good) begin
      fault($sformatf("the chains walk %0d flops and latches, %0d expected, %0d routed", walked_total,
        expected_total, routed_total));
    end
    $display("%21s %9d %7d %10d  %6s  %s", "chain lengths", expected_total, routed_total, walked_total,
      good ? "pass" : "FAIL", "sum of the above");
    $display("");
    $display("scan_shift: flops and latches on no chain %0d, on two chains %0d", OFF_CHAIN, TWICE);
    $display("scan_shift: scan enable and clock gate test pins not fed by scan_en through buffers %0d", STRAY_ENABLES);
    if (OFF_CHAIN != 0 || TWICE != 0) begin
      fault($sformatf("%0d flops or latches on no chain, %0d on two", OFF_CHAIN, TWICE));
    end
    if (STRAY_ENABLES != 0) begin
      fault($sformatf("%0d scan enable or clock gate test pins not fed by scan_en through buffers", STRAY_ENABLES));
    end

    // verdict, on the first fault
    foreach (faults[index]) begin
      $display("scan_shift: fault: %s", faults[index]);
    end
    if (faults.size() != 0) begin
      $error("scan_shift: %0d faults", faults.size());
      $display("CHECK %s FAIL: %s%s", CHECK, faults[0],
        faults.size() > 1 ? $sformatf(" (and %0d more)", faults.size() - 1) : "");
    end else begin
      $display("CHECK %s PASS", CHECK);
    end
  endfunction

endmodule
