Run 16: release 1.2, the 1.6 GHz grade
======================================

Made from a clean checkout of commit 283b93c with
``make signoff SIGNOFF_FLAGS=--record``, in a folder of its own with an
empty HOME. It rebuilt every level from the committed files to GDS: the
tile, the release 1.0 top and release 1.1's ECO on it, and the grade's copy
of the sources with both grade levels. It signed off the tile, the release
1.1 top and both grade levels, and ran the own checks, the IR drop fed at
bumps and the hand-off views of each. It took 111 minutes, the first 30 of
them beside a CI run. ``make release-1g6`` then judged both grade levels
against the release bars. The release 1.0 top was rebuilt as the ECO's start
but not signed off here (``make signoff-1.0``).

Release 1.4 GHz databases
-------------------------

The rebuilt tile, release 1.0 top and release 1.1 top were compared with the
SHA-256 digests kept in run 14 from a build of v1.1. The final DEF, netlist
and SPEF of each level and the tile's LEF and three Liberty views are equal
byte for byte. The GDS files differ only in the date fields of their library
and cell headers (1,320 bytes of 13.9 MB in the tile), and KLayout's
``strmcmp`` finds the layouts of all three identical. Their sign-off figures
equal runs 12 and 13.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS wga_tile: 26 passed; not applicable: lock, frozen, macros,
   antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wga_top_eco: 29 passed; not applicable: lock, antenna,
   rebuilt, faults, record
   SIGNOFF PASS wga_tile_1g6: 26 passed; not applicable: lock, frozen,
   macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=9393 die_area_um2=2608 cell_area_um2=1760.6
   power_mw=6.8366 period_ns=0.625 setup_slack_ns=0.025508 hold_slack_ns=0.008921
   SIGNOFF PASS wga_top_1g6: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, faults, record
   figures: synth_cells=20586 die_area_um2=45286 cell_area_um2=3793.4
   power_mw=101.14 period_ns=0.625 setup_slack_ns=0.034311 hold_slack_ns=0.013489
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared

``lock`` is not applicable in a checkout that has no lock folder beside it.
``signoff lock`` in the working tree compares the copies with the lock and
passes. The grade's databases came out equal byte for byte to run 15's
(DEF, netlists and SPEF of both levels), so run 15's paths and mutant
survivors hold here too.

The release run then judged both grade levels on the same databases
(``make release-1g6``, 30 minutes), with the figures compared against the
recorded rows:

.. code-block:: text

   SIGNOFF PASS wga_tile_1g6: 27 passed; not applicable: lock, frozen, macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS wga_top_1g6: 29 passed; not applicable: lock, frozen, antenna,
   rebuilt, faults
   PASS  record       18 of 18 items passed

A CI run of commit f521e07, which differs from 283b93c in run records,
documents and the folders that the grade's LEF-only build makes, passed 35
of 35 steps in 28 minutes beside the release run. An earlier CI run of
283b93c beside this run's first half failed only its LEF match step and the
step after it: built without the rest of the hand-off, the grade's views
had no work folder to be written in. Commit 9d37a4d makes it.

Own checks on the grade
-----------------------

.. code-block:: text

   CHECK stage_delay PASS          spread 107.4 ps, slowest 542.6 ps regen1
                                   mantissa, fastest 435.2 ps lane1 multiply_1
   CHECK fanout_wga_tile PASS      largest 24
   CHECK fanout_wga_top PASS       largest 24, above 24: 0
   CHECK floorplan_wga_tile PASS   utilization 71.2% (70.0% within 2.0 points)
   CHECK floorplan_wga_top PASS    control strip 67.2%, drain strip 17.8%
   CHECK vt_share_wga_tile PASS    SLVT 11.6%
   CHECK vt_share_wga_top PASS     SLVT 14.4%
   CHECK xprop PASS                and the four netlist runs
   CHECK flat_timing PASS          SS func setup +27.6, FF hold +11.8 (func)
                                   and +11.5 (shift), skew 29.6 ps SS
   CHECK scan_shift_wga_tile PASS
   CHECK scan_shift_wga_top PASS
   CHECK ir_bumps PASS             VDD 1.865%, VSS 1.603% at a 50 um pitch
   CHECK handoff_readback PASS     24 slacks within 1.8 ps of sign-off
   CHECK lef_match_wga_tile PASS
   CHECK lef_match_wga_top PASS
   CHECK lef_match_faults PASS

The release 1.1 checks passed as well, with the figures of run 13 (bump-fed
drop 1.641% on VDD and 1.521% on VSS).

Hand-off read-back of the grade's views by their names, against sign-off
(ps):

.. code-block:: text

   level        mode   corner check   hand-off  sign-off  diff
   wga_tile_1g6 func   SS     setup       27.3      25.5   1.8
   wga_tile_1g6 func   FF     hold         9.8       8.9   0.8
   wga_top_1g6  func   SS     setup       34.3      34.3   0.0
   wga_top_1g6  func   FF     hold        13.5      13.5   0.0
   wga_top_1g6  shift  FF     hold        13.5      13.5   0.0

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs 12 and 13)
     - Release 1.2 (run 16)
   * - Period
     - 714 ps
     - 625 ps
   * - Tile setup, hold at FF
     - +58.0 ps, +10.8 ps
     - +25.5 ps, +8.9 ps
   * - Top setup, hold at FF
     - +89.1 ps, +10.8 ps
     - +34.3 ps, +13.5 ps
   * - Power, tile and top
     - 6.44 mW, 94.4 mW
     - 6.84 mW, 101.1 mW (goals 7.7 and 112)
   * - Tile placed cells, utilization, SLVT
     - 11,189, 71.0%, 11.8%
     - 11,287, 71.2%, 11.6%
   * - Top's own placed cells, control strip, SLVT
     - 27,640, 67.6%, 6.9%
     - 27,500, 67.2%, 14.4%
   * - Stage spread (routed, SS)
     - 123.2 ps
     - 107.4 ps
   * - Flat skew at SS
     - 34.5 ps
     - 29.6 ps
   * - IR drop at 50 um bumps, VDD
     - 1.64%
     - 1.87%

The grade lays out release 1.1's transport net from the drain strip to the
count in one piece with the rest of the top. Repair spread six repeaters
along it, the worst slew is 34 ps at SS, and the path keeps +246 ps of
setup.

.. image:: images/wga_top_1g6_routed.png
   :width: 400
   :alt: routed 1.6 GHz top

Not run or not judged: as in run 12 (antenna rules, electromigration, the
top's DRC outside its 97 sampled windows, glitch power), and the bump model
has ideal bumps and no package. At the top's power goal of 112 mW, rather
than the measured 101.1 mW, the VDD drop at 50 um bumps would scale to
about 2.07%, over the 2.0% share.
