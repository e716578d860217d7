Run 08: the top signs off
=========================

Made from commit 75f1320 (design and flow as in run 04, testbench as in
run 06) with ``signoff run -j 6 signoff/wga_top.toml --record`` (23 min).

.. code-block:: text

   SIGNOFF PASS wga_top: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record
   figures: bench_record_cycles=4 bench_chunk_latency_cycles=22 synth_cells=20291
   cell_area_um2=3741.4 power_mw=91.53 setup_slack_ns=0.03768
   hold_slack_ns=0.008354 chunk_latency_spread_cycles=0

The ``levels`` check found the tile's passing run of run 06 on the same GDS
and RTL, and the three goals (record rate at most 4 cycles, latency at most
32 cycles, no spread between chunks) passed.

Mutant survivors within the bars, each needing a better test:

- ``rtl/wga_bf16_mul.sv:41``, ``a_exponent[5]`` stuck at 1 in the zero test;
- ``rtl/wga_fp32_prepare.sv:108``, ``stored_infinite`` stuck at 0;
- ``rtl/wga_bf16_mul.sv:52``, ``b_infinite`` stuck at 1 in the infinity
  times zero test;
- ``rtl/wga_fp32_normalize.sv:30``, a constant bit of the leading count.

Not checked here: DRC ran on 97 of the die's 483 windows (sign-off's
sample); IR drop is fed over all M9 pin shapes, and the tiles' power is only
what their Liberty states, so power and IR drop are estimates. The project's
fan-out check still fails at the top (signoff/pending), so the design is not
signed off as a whole.
