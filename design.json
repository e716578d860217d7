{
  "top": "wga_top",
  "files": [
    "rtl/wga_pkg.sv",
    "rtl/wga_bf16_mul.sv",
    "rtl/wga_clock_gate.sv",
    "rtl/wga_csa_tree.sv",
    "rtl/wga_drain_align.sv",
    "rtl/wga_fixed_point.sv",
    "rtl/wga_fp32_add.sv",
    "rtl/wga_fp32_align.sv",
    "rtl/wga_fp32_normalize.sv",
    "rtl/wga_fp32_prepare.sv",
    "rtl/wga_fp32_round.sv",
    "rtl/wga_lane.sv",
    "rtl/wga_regen.sv",
    "rtl/wga_reg_port.sv",
    "rtl/wga_reset_sync.sv",
    "rtl/wga_reset_tree.sv",
    "rtl/wga_sequencer.sv",
    "rtl/wga_sync.sv",
    "rtl/wga_tile.sv",
    "rtl/wga_top.sv",
    "rtl/wga_unpacker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wga_tb",
    "files": [
      "tb/wga_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
  "macros": [
    "wga_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wga_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}