Run 12: release 1.0
===================

Made from a clean checkout of commit c922c35 with
``make signoff SIGNOFF_FLAGS=--record``, which rebuilt both levels from
the committed files to GDS, signed both off with ``--record``, ran the
project's own checks, the IR drop fed at 50 um bumps and the hand-off
build with its read-back. ``signoff run --release`` then judged both levels
on the same databases (the commands of ``make release``, which was added to
the Makefile afterwards), and ``make reports RUN=12`` wrote
``runs/stage_delay.txt`` and ``runs/fanout.txt``. ``make signoff`` took 47
minutes and the two release runs 26, partly beside a CI run of the same
commit, which passed 18 of 18 steps in 20 minutes.

Against run 09, the frozen design is laid out at the outline of RTL freeze
(run 10) with setup repaired to a 75 ps margin for the routed stage balance
(run 11), hold to 12 ps in the tile and 16 ps at the top, and the bench
holds the tile-alone and counter runs (``+test=blocks``).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS wga_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record
   figures: synth_cells=9404 die_area_um2=2608 core_area_um2=2496.5
   cell_area_um2=1755.2 power_mw=6.4442 setup_slack_ns=0.058
   hold_slack_ns=0.010766
   PASS  mutants      2 of 2 items passed, 412 s

   SIGNOFF PASS wga_top: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record
   figures: synth_cells=20519 die_area_um2=45286 core_area_um2=44370
   cell_area_um2=3792.5 power_mw=94.682 setup_slack_ns=0.08864
   hold_slack_ns=0.010638
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1113 s
         note: survivor 90 (control): rtl/wga_tile.sv:75
         note: survivor 95 (control): rtl/wga_tile.sv:68
         note: survivor 106 (control): rtl/wga_sequencer.sv:280
         note: survivor 108 (control): rtl/wga_tile.sv:78

   signoff run --release
   SIGNOFF PASS wga_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS wga_top: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 12
   * - Tile outline
     - 2,654.3 um2
     - 2,608.0 um2 (goal 2,620)
   * - Top die
     - 46,099.7 um2
     - 45,285.9 um2 (goal 45,500)
   * - Tile setup at SS, hold at FF
     - +20.6 ps, +5.8 ps
     - +58.0 ps, +10.8 ps
   * - Top setup at SS, hold at FF
     - +31.0 ps, +7.4 ps
     - +88.6 ps, +10.6 ps
   * - Tile placed cells, utilization
     - 10,769, 68.3%
     - 11,189, 71.0%
   * - Top's own placed cells, control strip
     - 26,586, 63.7%
     - 27,436, 67.1%
   * - Top power, workload, typical
     - 91.5 mW
     - 94.7 mW
   * - IR drop, ideal feed: tile, top
     - 0.27%, 0.45%
     - 0.25%, 0.42%
   * - Top IR drop at 50 um bumps
     - 1.60% (VDD)
     - 1.66% (VDD), 1.43% (VSS)
   * - Coverage, top
     - 99.3%, 99.1%
     - 100%, 100%
   * - Control mutants caught: tile, top
     - 18 of 20, 16 of 20
     - 20 of 20, 16 of 20
   * - Routed stage spread (SS, extracted)
     - 186.2 ps
     - 123.2 ps

The tile's two remaining control survivors of run 09 are caught by the
tile-alone run. The top's four survivors are the drain count of tile
columns 0 and 1, which is equivalent at the top's ports (the README gives
the argument), and the CHUNKS upper half, which the bench tests on a copy
of the sequencer.

Own checks
----------

.. code-block:: text

   CHECK stage_delay PASS          spread 123.2 ps, slowest 588.7 ps lane2
                                   normalize, fastest 465.5 ps lane1 multiply_1
   CHECK fanout_wga_tile PASS      registers 2383, largest 24
   CHECK fanout_wga_top PASS       registers 32305, largest 24, above 24: 0
   CHECK floorplan_wga_tile PASS   utilization 71.0% (70.0% within 2.0 points)
   CHECK floorplan_wga_top PASS    control strip 67.1%, drain strip 18.4%
   CHECK vt_share_wga_tile PASS    SLVT 11.8%
   CHECK vt_share_wga_top PASS     SLVT 6.8%
   CHECK xprop PASS                and xprop_wga_tile, xprop_wga_top,
                                   xprop_wga_tile_final, xprop_wga_top_final
   CHECK flat_timing PASS          SS func setup +72.7, FF hold +12.9 (func)
                                   and +10.8 (shift), skew 34.8 ps SS, 26.3 FF,
                                   adjacent tiles within 0.9 ps
   CHECK scan_shift_wga_tile PASS  596, 596, 596, 595 flops and 4 latches
   CHECK scan_shift_wga_top PASS   2385 x 9, 2381 x 3, 1234, 1231, 1232, 72
   CHECK ir_bumps PASS             VDD 1.663%, VSS 1.434% at a 50 um pitch
   CHECK handoff_readback PASS     24 slacks within 1.7 ps of sign-off

Hand-off read-back, against sign-off (ps):

.. code-block:: text

   level     mode   corner check   hand-off  sign-off  diff
   wga_tile  func   SS     setup       59.7      58.0   1.7
   wga_tile  func   FF     hold        12.2      11.9   0.2
   wga_tile  shift  SS     setup     2222.9    2221.2   1.7
   wga_tile  shift  FF     hold        10.8      10.8   0.0
   wga_top   func   SS     setup       88.6      88.6   0.0
   wga_top   func   FF     hold        10.6      10.6  -0.1
   wga_top   shift  SS     setup     3979.0    3979.0   0.0
   wga_top   shift  FF     hold        10.6      10.6  -0.1

Not run or not judged: antenna rules (the kit has none), electromigration
(no current limits in the kit's LEF), the top's DRC outside its 97 sampled
windows of 483, and glitch power. The IR drop at bumps uses ideal bumps
and no package model. The layout pictures in ``runs/images`` are this run's.
