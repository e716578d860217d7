// Four-state reset check
module wga_xprop_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import wga_pkg::*;

  localparam time CORE_HALF = 357;
  localparam time CFG_HALF = 2500;
  localparam time CFG_START = 1111;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 16;
  localparam int CHECK_CYCLES = 64;

  logic                   core_clk;
  logic                   core_rst_n;
  logic                   cfg_clk;
  logic                   cfg_rst_n;
  logic                   stream_valid;
  logic [BEAT_W-1:0]      stream_data;
  logic                   stream_ready;
  logic                   drain_valid;
  logic [3*FP32_W-1:0]    drain_data;
  logic                   reg_req;
  logic                   reg_write;
  logic [15:0]            reg_addr;
  logic [31:0]            reg_wdata;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  wga_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .stream_valid (stream_valid),
    .stream_data  (stream_data),
    .stream_ready (stream_ready),
    .drain_valid  (drain_valid),
    .drain_data   (drain_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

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

  // Hold every input idle. An input named by +unknown_input= is driven
  // unknown instead, to show that the check catches it.
  string unknown_input;

  initial begin
    stream_valid = 1'b0;
    stream_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    if ($value$plusargs("unknown_input=%s", unknown_input)) begin
      $display("xprop: driving %s unknown", unknown_input);
      case (unknown_input)
        "stream_valid": stream_valid = 1'bx;
        "stream_data": begin
          stream_valid = 1'b1;
          stream_data = 'x;
        end
        "reg_req": reg_req = 1'bx;
        "scan_en": scan_en = 1'bx;
        "core_rst_n": ;
        default: begin
          $error("xprop: no input %s to drive unknown", unknown_input);
          $display("CHECK xprop FAIL: unknown plusarg value %s", unknown_input);
          $finish;
        end
      endcase
    end
  end

  // resets of their minimum lengths, asserted together
  logic core_released;
  logic cfg_released;

  initial begin
    core_rst_n = 1'b0;
    core_released = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #100;
    core_rst_n = (unknown_input == "core_rst_n") ? 1'bx : 1'b1;
    core_released = 1'b1;
    $display("xprop: core reset released at %0t ps after %0d core_clk cycles", $time, CORE_RESET_CYCLES);
  end

  initial begin
    cfg_rst_n = 1'b0;
    cfg_released = 1'b0;
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    #300;
    cfg_rst_n = 1'b1;
    cfg_released = 1'b1;
    $display("xprop: cfg reset released at %0t ps after %0d cfg_clk cycles", $time, CFG_RESET_CYCLES);
  end

  // count unknown samples of each control output
  int unknown_ready;
  int unknown_drain_valid;
  int unknown_drain_data;
  int nonzero_drain_data;
  int unknown_ack;
  int unknown_rdata;

  // Report the first bad sample of one output.
  task automatic note(input string name, inout int count, input logic bad, input string value);
    if (bad) begin
      if (count == 0) begin
        $display("xprop: %s is %s at %0t ps", name, value, $time);
      end
      count++;
    end
  endtask

  initial begin
    wait (core_released && cfg_released);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    $display("xprop: checking outputs for %0d core_clk cycles from %0t ps", CHECK_CYCLES, $time);
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      note("stream_ready", unknown_ready, $isunknown(stream_ready), $sformatf("%b", stream_ready));
      note("drain_valid", unknown_drain_valid, $isunknown(drain_valid), $sformatf("%b", drain_valid));
      note("drain_data", unknown_drain_data, $isunknown(drain_data), $sformatf("%h", drain_data));
      note("idle drain_data", nonzero_drain_data, drain_valid === 1'b0 && drain_data !== '0,
        $sformatf("%h", drain_data));
      note("reg_ack", unknown_ack, $isunknown(reg_ack), $sformatf("%b", reg_ack));
      note("reg_rdata", unknown_rdata, $isunknown(reg_rdata), $sformatf("%h", reg_rdata));
    end

    // table
    $display("");
    $display("%16s %8s %8s  %s", "output", "samples", "bad", "last value");
    $display("%16s %8d %8d  %b", "stream_ready", CHECK_CYCLES, unknown_ready, stream_ready);
    $display("%16s %8d %8d  %b", "drain_valid", CHECK_CYCLES, unknown_drain_valid, drain_valid);
    $display("%16s %8d %8d  %h", "drain_data", CHECK_CYCLES, unknown_drain_data, drain_data);
    $display("%16s %8d %8d  %h", "idle drain_data", CHECK_CYCLES, nonzero_drain_data, drain_data);
    $display("%16s %8d %8d  %b", "reg_ack", CHECK_CYCLES, unknown_ack, reg_ack);
    $display("%16s %8d %8d  %h", "reg_rdata", CHECK_CYCLES, unknown_rdata, reg_rdata);
    $display("");

    // verdict
    if (unknown_ready + unknown_drain_valid + unknown_drain_data + nonzero_drain_data + unknown_ack + unknown_rdata) begin
      $error("xprop: control outputs unknown after reset");
      $display("CHECK xprop FAIL: %0d unknown or nonzero idle samples after both resets",
        unknown_ready + unknown_drain_valid + unknown_drain_data + nonzero_drain_data + unknown_ack + unknown_rdata);
    end else begin
      $display("CHECK xprop PASS");
    end
    $finish;
  end

endmodule
