Run 27: release 1.4 with the lane and short-chunk mends
=======================================================

Made in the working tree on a new machine with build/ empty, from the
sources of commit a01cb01: release 1.4 with the mends of ``r14/rtl.patch``
and the bench cases of ``r14/bench.patch``. The steps were those of ``make
signoff``, run as make targets or as the same commands side by side: both
levels of both grades to GDS, the four sign-offs as ``signoff run -j 6
--record signoff/NAME.toml`` (the two tiles side by side, then the two
tops), ``make checks-r14 checks-1g6-r14``, ``make ir-landings-r14
ir-bumps-r14`` and the same for the 1.6 GHz grade, ``make handoff-r14
handoff-1g6-r14``, the LEF match checks, ``make em-faults-r14`` and ``make
-k em-r14 em-1g6-r14``. It is not one clean ``make signoff`` of a
checkout, and the release bars were not run.

The faults
----------

Both faults were shown on release 1.3's copy (``build/r13/src``, the same
RTL as release 1.4 before the mends) and then on release 1.4's.

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mends
     - After the mends
   * - ``tests/bench_lanes.sh``, 12 bench runs at two and at three lanes, in
       Verilator and the simulator, release 1.4's case sets
     - 4 passed, 44 failed
     - 46 passed, 2 failed (the resets run in the simulator)
   * - short_chunks run at four lanes, simulator
     - FAIL: STATUS reads 00040100, expected 00030100
     - PASS
   * - the other runs that read the short_chunks case (bubbles, regport,
       reset_beats), four lanes
     - FAIL, STATUS one short chunk too many
     - PASS

At two lanes, before the mends (``build/bench_lanes/r13/lanes2``)::

    MISMATCH [172.788 ns] edge 242: labels slice 0 word 4 row 0 (tile c3 lane 1 acc 0, v = base + 1, d = 12): expected 3ebb8779, got bfaacf19

Only the reset_transfer run passed before the mends, at both lane counts.
Row 2's last lane read past the match vector and gave unknown drain words
in the simulator. The two runs still failing after the mends are the
released bench's resets run (+seed=7) in the four-state simulator, which
fails at four lanes too, on release 1.4's and on release 1.3's RTL: it
reads SLICE_BASE before any write, whose bits 16:0 are unknown, and fails
on an unknown reg_rdata (``signoff/pending``, ``bench-lanes-r14``).
Verilator's two-state run of it passes.

The tile's drain length was a third place where the lane count was taken
as four: a tile stopped after 64 shifts, so a tile alone at two or three
lanes went on shifting after its 16*LANES words and the blocks run failed.
The mend ends the drain after ``SLICE_WORDS``; at four lanes the tile's
netlist is the same byte for byte, and its layout with it.

Layout
------

The tops were synthesized and laid out again in both grades. A first form
of the match select, a loop over the lanes, gave the 1.4 GHz top 442 more
cells than run 25 and a control strip of 68.3%, over the floorplan
check's 66% within 2 points: after global routing, repair buffered 335
long wires where run 25 had 189, 267 more slew buffers in the strip. The
form taken keeps the select as an index, ``LANES*row + beat mod LANES``,
which at four lanes is release 1.3's expression. Both forms synthesize to
a netlist different from run 25's (20,731 and 20,584 cells against
20,700), so the strip's fill, near its bound in every release, moves with
the netlist:

.. list-table::
   :header-rows: 1

   * - Top
     - Run 25
     - Loop select
     - Index select (taken)
   * - 1.4 GHz, placed cells
     - 27,828
     - 28,270
     - 28,116
   * - 1.4 GHz, control strip
     - 67.7%
     - 68.3% (FAIL)
     - 67.9%
   * - 1.6 GHz, placed cells
     - 27,264
     - 27,142
     - 27,478
   * - 1.6 GHz, control strip
     - 66.9%
     - 67.2%
     - 67.5%

Equivalence of all four final netlists with release 1.4's RTL: EQUIVALENT.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - Setup, hold (ps)
     - Power over the stream (mW), ceiling
     - Placed cells
   * - ``wga_tile_r14``
     - SIGNOFF PASS, 27 passed
     - +35.2, +9.8
     - 8.000, 8.3
     - 11,210
   * - ``wga_top_r14``
     - SIGNOFF PASS, 29 passed
     - +90.2, +14.2
     - 118.63, 123
     - 28,116
   * - ``wga_tile_1g6_r14``
     - SIGNOFF PASS, 27 passed
     - +17.7, +7.9
     - 9.081, 9.5
     - 11,472
   * - ``wga_top_1g6_r14``
     - SIGNOFF PASS, 29 passed
     - +33.4, +9.1
     - 134.86, 140
     - 27,478

The tiles' figures equal run 25's. Every level caught 30 of 30 mutants and
16 of 20 control mutants at the tops (20 of 20 at the tiles), with the
same four survivors as before (``wga_tile.sv`` lines 68, 75 and 78, and
the upper half of CHUNKS, now ``wga_sequencer.sv:293``), and covered 100%
of lines and branches. Excerpt (``build/signoff/wga_top_r14.log``)::

    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS wga_top_r14: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - 1.4 GHz
     - 1.6 GHz
   * - stage delay, routed at SS
     - PASS, spread 124.2 ps (limit 143)
     - PASS, spread 107.8 ps (limit 125)
   * - fan-out
     - PASS, 24 at both levels
     - PASS, 24
   * - floorplan
     - PASS: tile 70.8%, control strip 67.9%
     - PASS: tile 71.9%, control strip 67.5%
   * - SLVT share
     - PASS: tile 11.2%, top 12.5%
     - PASS: tile 11.2%, top 14.7%
   * - flat timing, both modes, SS and FF
     - PASS: setup +68.1, hold +10.6 ps, skew 38.0 ps
     - PASS: setup +2.3, hold +9.3 ps, skew 45.9 ps
   * - scan shift, four-state checks
     - PASS
     - PASS
   * - drop of the tile at its landings, at the ceiling
     - PASS: VDD 0.098%, VSS 0.090% (limit 1.0)
     - PASS: VDD 0.098%, VSS 0.105%
   * - drop of the top at 50 um bumps through the tile's analysis views,
       at the ceiling
     - PASS: VDD 0.855%, VSS 0.740% (limit 2.0)
     - PASS: VDD 0.961%, VSS 0.845%
   * - hand-off views and their read-back
     - PASS
     - PASS
   * - LEF match against release 1.1, and between the grades
     - PASS (tile, top, grades)
     - PASS (tile, top)
   * - EM fault cases
     - PASS, 9 cases as expected
     - n/a
   * - EM of the tile, fed at its 192 landings a net
     - **PASS**: worst V1 1.69
     - FAIL: V1 1.99 (2)
   * - EM of the top, fed at 50 um bumps
     - FAIL: V1 2.77 (5), M7 2.57 (4), M2 1.86 (2)
     - FAIL: V1 4.10 (12), M2 2.72 (16), M7 2.90 (14), M1 2.42 (2),
       M6 2.07 (2), M8 1.82 (1)

The flat setup of the 1.6 GHz grade is +2.3 ps against +10.9 in run 25,
within its limit of 0. Adjacent tiles' flat skew is within 8.4 ps in both
grades, against 40.

EM figures are worst elements in MA/cm\ :sup:`2` at the ceilings,
estimates on assumed process data, with the elements over the limit of
1.8 in brackets. The 1.6 GHz top's worst V1 cut rises from 3.27 to 4.10
under the stack of the clock trunk buffer at the control strip's east
edge, which has one V1 cut at (32.454, 134.730) where run 25's had two at
(32.490, 134.730) (``build/1g6_r14/checks/em_wga_top_bumps.log``)::

    VDD  V1           169091  (32.454, 134.730)-(32.634, 134.730)    0.01328  1 x 0.018x0.018 um       4.098   0.44x FAIL        7
    VDD  M2            99215  (32.418, 134.730)-(32.634, 134.730)    0.01539  0.018 um                 2.721   0.66x FAIL        8
    VDD  M7            18388  (16.389, 115.505)-(16.389, 116.213)     0.6626  0.544 um                 2.902   0.62x FAIL        9

CI
--

``.ci/run`` in a fresh clone of commit a01cb01 with an empty HOME, a copy
of the shared folder beside it and nothing else running, ran release 1.4's
29 steps in 17 min 12 s on 15 cores: ``27 passed, 0 failed``, with the
1.6 GHz tile's EM check and the bench runs at two and three lanes failed
as listed in ``signoff/pending``. The longest steps::

    ci: [13:20] bench-mutants-r14 passed in 799 s
    ci: [08:13] ir-landings-r14 passed in 336 s
    ci: [08:45] ir-landings-1g6-r14 passed in 325 s
    ci: [12:32] bench-lanes-r14 failed in 227 s, listed in signoff/pending

Not done in this run: the clean ``make signoff`` of a checkout, which run
28 made, and the release bars.

Layout pictures
---------------

``images/wga_top_r14_routed.png`` and ``images/wga_top_1g6_r14_routed.png``,
drawn by ``make images-r14`` and ``make images-1g6-r14``; the tiles'
pictures of run 25 stand, as their layouts are the same.
