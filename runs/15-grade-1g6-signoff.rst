Run 15: first sign-off of the 1.6 GHz grade
===========================================

Made on the databases of run 14 with ``make signoff-tile-1g6``,
``make signoff-top-1g6``, ``make checks-1g6``, ``make early-tile-1g6``,
``make early-top-1g6``, ``make bench-1g6`` and ``make equiv-tile-1g6
equiv-top-1g6``, without ``--record``. It showed that both grade levels
meet every limit that sign-off judges, so that the release run (run 16)
could follow without a change to the design.

Sign-off
--------

Every check of both levels passed but two that only the recorded run can
pass. ``record`` needs the level's row in ``runs/signoff.csv``, which only a
run with ``--record`` writes, and the top's ``levels`` reads the tile's
verdict, which was FAIL for that reason alone.

.. code-block:: text

   SIGNOFF FAIL wga_tile_1g6 (not signed off): 27 passed; failed: record;
   not applicable: frozen, macros, antenna, rebuilt, levels, faults
   ERROR record       error run: runs/signoff.csv has no row for wga_tile_1g6
   figures: synth_cells=9393 die_area_um2=2608 cell_area_um2=1760.6
   power_mw=6.8366 period_ns=0.625 setup_slack_ns=0.025508 hold_slack_ns=0.008921

   SIGNOFF FAIL wga_top_1g6 (not signed off): 28 passed; failed: levels, record;
   not applicable: frozen, antenna, rebuilt, faults
   FAIL  levels       fail wga_tile: build/signoff/wga_tile_1g6/report.json says FAIL
   PASS  goals        5 of 5 items passed
   PASS  mutants      2 of 2 items passed, 1338 s
         note: survivor 90 (control): rtl/wga_tile.sv:75
         note: survivor 95 (control): rtl/wga_tile.sv:68
         note: survivor 106 (control): rtl/wga_sequencer.sv:280
         note: survivor 108 (control): rtl/wga_tile.sv:78
   figures: synth_cells=20586 die_area_um2=45286 cell_area_um2=3793.4
   power_mw=101.14 period_ns=0.625 setup_slack_ns=0.034311 hold_slack_ns=0.013489
   chunk_latency_spread_cycles=0

The top's four control survivors are those of release 1.0 and 1.1 (the
drain count of tile columns 0 and 1, and the CHUNKS upper half), since the
grade's RTL is release 1.1's.

The top's worst setup paths at SS are a regeneration stage and the stream
inputs, whose budget stays at 320 ps:

.. code-block:: text

   +34.3 ps  u_regen_r1.interp_partial[11] -> u_regen_r1.mantissa[15]
   +35.5 ps  stream_valid (input, 320 ps outside) -> u_sequencer.short_event
   +37.2 ps  u_regen_r2.scaled_carry[3] -> u_regen_r2.power_integer[6]

Own checks
----------

.. code-block:: text

   CHECK stage_delay PASS          spread 107.4 ps, slowest 542.6 ps regen1
                                   mantissa, fastest 435.2 ps lane1 multiply_1
   CHECK fanout_wga_tile PASS      registers 2383, largest 24
   CHECK fanout_wga_top PASS       registers 32343, largest 24, above 24: 0
   CHECK floorplan_wga_tile PASS   utilization 71.2% (70.0% within 2.0 points)
   CHECK floorplan_wga_top PASS    control strip 67.2%, drain strip 17.8%
   CHECK vt_share_wga_tile PASS    SLVT 11.6%
   CHECK vt_share_wga_top PASS     SLVT 14.4%
   CHECK xprop PASS                and xprop_wga_tile, xprop_wga_top,
                                   xprop_wga_tile_final, xprop_wga_top_final
   CHECK flat_timing PASS          SS func setup +27.6, FF hold +11.8 (func)
                                   and +11.5 (shift), skew 29.6 ps SS, 26.3 FF,
                                   adjacent tiles within 0.4 ps
   CHECK scan_shift_wga_tile PASS  596, 596, 596, 595 flops and 4 latches
   CHECK scan_shift_wga_top PASS   2385 x 9, 2381 x 3, 1247, 1244, 1244, 72

The top is laid out whole, so its own three core_clk chains are stitched
anew by location and hold 1,247, 1,244 and 1,244 flops, where release
1.1's ECO added its new flops to chains 12 and 13 (1,270 and 1,233).

The first run of ``make checks-1g6`` failed in flat timing with
``couldn't read file "constraints/wga_top.budgets.sdc"``. Another make of a
grade target had re-created the grade's copy of the sources while the
check's timing sessions were reading it. The copy is now brought up to date
in place, file by file, and only where a file's content changed. The check
passed on the next run.

The early sign-off of both placed levels, the grade's testbench
(``--only lock,design,bench``: 15 and 16 runs, 4 cycles a record, 22 cycles
of latency for every chunk) and both equivalence proofs passed.

Not run here: the hand-off views and their read-back, the IR drop fed at
bumps and the release run, which run 16 covers.
