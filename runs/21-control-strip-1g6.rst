Run 21: the 1.6 GHz top's control strip, and the flat timing check's timer
==========================================================================

Run 20 left release 1.3's 1.6 GHz top with its control strip filled to
68.4%, over the floorplan check's 66% within 2 points, where release 1.2's
top had 67.2% (run 16). This run found where the 65 um2 came from, laid the
top out again in five variants from run 20's placement, and took the one
that removes the cause. It also timed the flat timing check's sessions in
the layout tool beside OpenSTA. Every layout below was made from commit
84b1fdd's 1.6 GHz sources in its own build folder, with 4 threads, from the
clock tree stage on.

Where the strip's area came from
--------------------------------

The cells whose origin lies in the strip, summed by what placed them
(um2), from the routed databases of run 16 and run 20:

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 1.2 (run 16)
     - Release 1.3 (run 20)
     - Change
   * - clock tree
     - 22.4 (87 cells)
     - 41.2 (274)
     - +18.8
   * - repair buffers for slew, wire length and setup
     - 371.3
     - 401.4
     - +30.1
   * - hold buffers
     - 89.9 (1,370)
     - 96.0 (1,491)
     - +6.1
   * - logic, flops, taps, port buffers
     - 3,233.6
     - 3,243.5
     - +9.9
   * - total, and share of the strip's 5,527.4 um2
     - 3,717.1, 67.25%
     - 3,782.1, 68.42%
     - +65.0

Two changes of release 1.3 added the area. The top's tree, bounded to
12 fF a cell so that no clock buffer draws more than its rails carry, has
three times the cells. And release 1.3's M7 pairs and the M5 and M6 straps
in the strips took a third of M7's routing resource (605,746 to 394,717
in the global router's report), so that M7 carried half the wire it did
(5.5% to 4.3% of its resource) and M3 a fifth more (80,046 to 96,894):
vertical nets moved from M7 to the thinner M3, and repair after global
routing inserted 999 buffers in 779 nets where release 1.2 inserted 763 in
595, and 187 more for setup where release 1.2 needed 35.

Variants
--------

Each variant changed one setting of the top's flow against run 20's (the
base). The figures are the flow's after detailed routing, at SS for setup
and at FF for hold, and the floorplan check's.

.. list-table::
   :header-rows: 1

   * - Variant
     - Control strip
     - Setup, hold (ps)
     - Cells, SLVT
   * - base: setup margins 30 and 25 ps, hold 16 ps, tree bounded to 12 fF
     - 68.4% (3,782.1 um2), FAIL
     - +29.5, +13.8
     - 28,018, 10.4%
   * - v1: setup margins 20 and 15 ps
     - 68.0% (3,761.3 um2), FAIL
     - +25.0, +14.5
     - 28,018, 11.1%
   * - v2: the tree not bounded, as in release 1.2
     - 67.9% (3,751.4 um2)
     - +35.3, +13.8
     - 27,925, 19.7%
   * - v3: power recovery on every path with slack, not half
     - 68.4%, FAIL, every figure as the base's
     - +29.5, +13.8
     - 28,018, 10.4%
   * - v4: hold repaired to 10 ps after the tree and after global routing
     - 67.3% (3,718.3 um2)
     - +35.6, +10.0
     - 27,161, 16.6%

The hold margin is the cause that can go. Hold repair at 16 ps placed
1,741 hold buffers over the top, 1,491 of them in the strip; at 10 ps it
placed 842, 613 in the strip (42.9 um2 against 96.0). Sign-off read the top's
hold at FF 0.4 ps below the flow's in run 20 (+13.4 against +13.8 ps), so
10 ps above the constraints' 8 ps of hold uncertainty keeps a margin for
the hold that sign-off reads. The unbounded tree (v2) would pass too, but
it takes back the bound that keeps the clock leaves' current within what
the rails carry, and by 0.1 point only. Tighter setup margins (v1) fall
short, and power recovery on every path (v3) changed nothing.

Release 1.3 takes v4 at 1.6 GHz (``r13/grade_1g6/hold.patch``, commit
c40b468). The 1.4 GHz top, whose strip was 67.9%, keeps 16 ps. On the new
1.6 GHz top every own check of the grade passed (``make
checks-1g6-r13``): control strip 67.3%, stage spread 103.5 ps (limit 125),
SLVT 16.6% of the top's cells, flat setup +26.3 and hold +11.2 ps, and the
scan shift and four-state checks. Its sign-off is run 22's.

The flat timing check's timer
-----------------------------

``checks/flat_timing.tcl`` times each corner and mode in a session of its
own. The same check ran on release 1.3's routed 1.4 GHz databases (run
20's, rebuilt from the same sources to the same files) once with OpenSTA's
sessions, in CI on commit 2fddbeb, and once with the layout tool's. The
reports differ by no more than 0.1 ps in every hold, boundary and skew
figure; the worst setup read +67.8 ps in OpenSTA and +67.0 ps in the layout
tool at SS, and 213.4 and 207.1 ps at FF. The sessions took 145 to 191 s in
OpenSTA and 5 to 6 s in the layout tool. ``tools/tools.mk`` now names the
layout tool as the check's timer (commit ee4fd03); an unset ``FLAT_TIMER``
gives OpenSTA. The check failed, as it should, with a skew bar of 10 ps
(``CHECK flat_timing FAIL: 4 figures out of bounds, first: SS func skew
35.7 ps on flat, above 10 ps``) and with the top's parasitics cut off after
200 kB (``timing session for SS func ended with an error``).

CI's widths
-----------

CI pinned every long step to 4 or 8 cores, which on 15 cores packed as
three runs of 4 and left three cores to the one-core steps, while the
own-checks steps took 14 to 18 minutes each, most of it in the flat timing
check. With the layout tool as that check's timer, and the step widths
measured (beside a clean sign-off run, with 4 threads, which the machine's
shutdown cut off before it ended): the tile's drop at its
landings (``make ir-landings-r13``) took 171 s with 298 s of CPU, 1.8 cores
on average, and the 1.4 GHz top's early sign-off (``make early-top-r13``)
41 s with 131 s, 3.2 cores. The checks, drops, early sign-off and
equivalence proofs are now pinned to 3 cores and the two long bench runs to
7, so that the widths pack as 4, 4, 4 and 3, or 7, 4 and 3 (commit
1afb23e). THREADS stays 4, so every result is the same.

Timing views, one corner a session
----------------------------------

The kit notes now ask for each timing view of a partition to be written in
a session of its own, since with several corners loaded the fast view takes
the slow corner's delays and hides hold misses at the top. The flow already
does so: ``flow/wga_tile/abstract.tcl`` loads one corner's Liberty and is
run once for SS, FF and TT (``abstract-tile-ss``, ``-ff`` and ``-tt`` in
the layout logs), and the hand-off's ``flow/handoff/liberty.tcl`` likewise
(``handoff-lib-wga_tile-ss``, ``-tt``, ``-ff``). Both write the views from
constraints that give the clock no driving cell. Nothing changed.
