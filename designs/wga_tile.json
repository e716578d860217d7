{
  "top": "wga_tile",
  "files": [
    "rtl/wga_pkg.sv",
    "rtl/wga_clock_gate.sv",
    "rtl/wga_bf16_mul.sv",
    "rtl/wga_csa_tree.sv",
    "rtl/wga_fp32_prepare.sv",
    "rtl/wga_fp32_align.sv",
    "rtl/wga_fp32_add.sv",
    "rtl/wga_fp32_normalize.sv",
    "rtl/wga_fp32_round.sv",
    "rtl/wga_lane.sv",
    "rtl/wga_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_in",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "wga_tb",
    "files": [
      "rtl/wga_drain_align.sv",
      "rtl/wga_fixed_point.sv",
      "rtl/wga_regen.sv",
      "rtl/wga_reg_port.sv",
      "rtl/wga_reset_sync.sv",
      "rtl/wga_reset_tree.sv",
      "rtl/wga_sequencer.sv",
      "rtl/wga_sync.sv",
      "rtl/wga_top.sv",
      "rtl/wga_unpacker.sv",
      "tb/wga_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_r0_c0",
    "plusargs": [
      "+test=workload",
      "+test=bubbles +seed=3",
      "+test=labels",
      "+test=flags",
      "+test=framing",
      "+test=short_chunks",
      "+test=arith_edges",
      "+test=regport +seed=5",
      "+test=resets +seed=7",
      "+test=reset_transfer +seed=11",
      "+test=reset_beats +seed=13",
      "+test=blocks +seed=19"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wga_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wga_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}