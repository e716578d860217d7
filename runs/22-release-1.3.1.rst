Run 22: release 1.3.1, both grades
==================================

Made by ``make -k signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 9852985 with an empty build folder and an empty HOME, on a machine
that replaced run 20's, in 224 min 39 s. Of that, about 25 minutes went in
waiting: the 1.6 GHz tile's sign-off waits while another sign-off runs,
and the 1.4 GHz grade's release-bar runs had been started beside the run
(below). Sign-off itself ran slower on this machine: the 1.4 GHz top's took
2,475 s, its drc ending 2,285 s in, against about 1,300 and 1,080 s in
run 20. The run built both
grades of release 1.3 from their patched copies, the 1.6 GHz top with hold
repaired to 10 ps (run 21), signed off the four levels, ran the own checks,
the drops at the landings and at the bumps, the hand-off views and their
LEF match, the EM check's fault cases and last the EM checks. ``make``
ended with ``Target 'signoff' not remade because of errors``: the four EM
checks failed, each listed in ``signoff/pending``, and every other target
passed. The figures below were read from that run's logs and reports.

The three levels that release 1.3.1 does not change, the 1.4 GHz tile and
top and the 1.6 GHz tile, gave every figure that run 20 recorded in
``runs/signoff.csv`` again, to the last digit, and the same own-check and
EM figures.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - Setup, hold (ps)
     - Power over the stream (mW), ceiling
     - Placed cells
   * - ``wga_tile_r13``
     - SIGNOFF PASS, 26 passed
     - +39.1, +10.1
     - 8.000, 8.3
     - 11,228
   * - ``wga_top_r13``
     - SIGNOFF PASS, 28 passed
     - +87.1, +13.2
     - 118.73, 123
     - 27,690
   * - ``wga_tile_1g6_r13``
     - SIGNOFF PASS, 26 passed
     - +18.5, +8.3
     - 9.073, 9.5
     - 11,513
   * - ``wga_top_1g6_r13``
     - SIGNOFF PASS, 28 passed
     - +39.9, +10.0
     - 135.06, 140
     - 27,161

Against run 20, the 1.6 GHz top gained 10.2 ps of setup (+29.7 to +39.9)
and gave up 3.4 ps of hold (+13.4 to +10.0, at FF), its cell area fell from
3,862.3 to 3,797.3 um2 and its wire from 160,721 to 160,181 um, and its
power over the stream is 135.06 mW against 135.07. Its stream inputs meet
their budget with +31.9 ps at SS (+29.7 in run 20). Every level routed
with 0 router and 0 DRC violations, caught 30 of 30 mutants and, at the
control bar, 20 of 20 (tiles) or 16 of 20 (tops), and covered 100% of
lines and branches. Excerpt of the 1.6 GHz top's report
(``build/signoff/wga_top_1g6_r13.log``)::

    PASS  equiv        6 of 6 items passed, 199 s
    PASS  grid         7 of 7 items passed, 233 s
    PASS  slack        36 of 36 items passed, 235 s
    PASS  lvs          7 of 7 items passed, 346 s
    PASS  clocks       16 of 16 items passed, 654 s
    PASS  power        4 of 4 items passed, 846 s
    PASS  routing      6 of 6 items passed, 880 s
    PASS  ir           2 of 2 items passed, 1036 s
    PASS  drc          3 of 3 items passed, 2051 s
    PASS  mutants      2 of 2 items passed, 2185 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS wga_top_1g6_r13: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock item is not applicable in a clean clone, which holds no copy of
the locked limits to compare; the configurations include them.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - 1.4 GHz
     - 1.6 GHz
   * - stage delay, routed at SS
     - PASS, spread 120.6 ps (limit 143)
     - PASS, spread 103.5 ps (limit 125)
   * - fan-out
     - PASS, 24 at both levels
     - PASS, 24
   * - floorplan
     - PASS: tile 70.9%, control strip 67.9%
     - PASS: tile 72.0%, control strip 67.3% (3,718.3 of 5,527.4 um2;
       68.4% in run 20)
   * - SLVT share
     - PASS: tile 11.1%, top 4.1%
     - PASS: tile 10.5%, top 16.6% (4,519 of 27,161)
   * - flat timing, both modes, SS and FF
     - PASS: setup +67.0, hold +11.2 ps, skew 35.7 ps
     - PASS: setup +26.3, hold +10.0 ps (FF, shift mode), skew 46.5 ps
   * - scan shift, four-state checks
     - PASS
     - PASS
   * - drop of the tile at its landings, at the ceiling
     - PASS: VDD 0.107%, VSS 0.118% (limit 1.0)
     - PASS: VDD 0.144%, VSS 0.127%
   * - drop of the top at 50 um bumps, at the ceiling
     - PASS: VDD 0.829%, VSS 0.743% (limit 2.0)
     - PASS: VDD 0.935%, VSS 0.830%
   * - hand-off read-back
     - PASS
     - PASS
   * - LEF match against release 1.1, and between the grades
     - PASS (tile, top)
     - PASS (tile, top, grades)
   * - EM fault cases
     - PASS, 9 cases as expected
     - n/a
   * - EM of the tile, fed at its 192 landings a net
     - FAIL: VDD M2 1.81 MA/cm2, 1 segment
     - FAIL: M2 2.59 (45), V1 2.38 (5)
   * - EM of the top, fed at 50 um bumps
     - FAIL: M2 2.84 (56), M7 2.62 (43), M8 2.04 (6)
     - FAIL: M2 3.39 (122), M7 2.97 (96), M8 2.33 (18)

The flat timing check timed each corner and mode in the layout tool in 10
to 13 s a session. At 1.4 GHz it read setup +67.0 ps where run 20, timed in
OpenSTA, read +67.8 (run 21 compares the two timers); every hold and skew
figure is within 0.1 ps of run 20's. The 1.6 GHz top's flat hold is
+11.2 ps in the functional mode and +10.0 ps in shift mode, both at FF. The flat skew between tiles r2_c1 and r2_c2, and r2_c2
and r2_c3, reads 8.2 and -8.5 ps at 1.4 GHz and 7.7 and -8.3 ps at
1.6 GHz, against the 40 ps limit (8.3 and -8.5 ps at 1.4 GHz in run 20).

The 1.6 GHz top's EM, at its 140 mW ceiling (``build/1g6_r13/checks/
em_wga_top_bumps.log``), worst of VDD and VSS a layer, and in brackets the
elements over the limit of 1.8 MA/cm2 on both nets:

.. list-table::
   :header-rows: 1

   * - Layer or via
     - Run 22
     - Run 20
   * - M1
     - 2.37 (23)
     - 2.36 (18)
   * - M2
     - 3.39 (122)
     - 3.44 (125)
   * - M5
     - 1.74
     - 1.75
   * - M6
     - 1.88 (2)
     - 1.90 (2)
   * - M7
     - 2.97 (96)
     - 2.97 (96)
   * - M8
     - 2.33 (18)
     - 2.33 (18)
   * - M9
     - 1.64
     - 1.64
   * - V1
     - 2.86 (47)
     - 2.56 (36)
   * - V2, V3, V4
     - 2.43, 2.43, 2.19 (1 each)
     - 2.37, 2.37, 2.14
   * - V5
     - 1.10
     - 1.09
   * - V6 to V8
     - 1.08
     - 1.08

The M7 and M8 figures are those of run 20 to the digit, since the grid and
the blocks that draw from it are unchanged. The rails and their V1 and V2
to V4 cuts in the control strip carry what the cells beside them draw, and
those moved with the new hold repair: the worst V1 rose from 2.56 to
2.86 MA/cm2, and the worst M2 fell from 3.44 to 3.39. Excerpt::

    VSS  M2            99215  (14.490, 64.260)-(14.706, 64.260)      0.01919  0.018 um                 3.393   0.53x FAIL       61
    VSS  M7            17952  (53.973, 18.981)-(53.973, 19.338)       0.6789  0.544 um                 2.973   0.61x FAIL       39
    VSS  M8            42935  (61.983, 27.460)-(63.094, 27.475)        2.316  2.000 um                 2.329   0.77x FAIL       10
    VSS  V1           162439  (31.086, 100.980)-(30.906, 100.980)   0.009254  1 x 0.018x0.018 um       2.856   0.63x FAIL       29
    em: clock nets over 1.8 MA/cm2: 322 of 331, listed and not judged

Release bars
------------

The release bars ran in the same clone on the recorded databases, as the
two runs of ``make release`` would, but side by side with the sign-off run
to save time: ``make release-r13`` once the 1.4 GHz top was recorded
(1,115 and 2,449 s), and the two ``signoff run --release`` commands of
``make release-1g6-r13``, with the same options and folders, once each
1.6 GHz level was recorded (1,015 and 2,504 s)::

    SIGNOFF PASS wga_tile_r13: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS wga_top_r13: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS wga_tile_1g6_r13: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS wga_top_1g6_r13: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The release bars judge sign-off's items only; the EM checks stay failed as
above.

CI
--

``.ci/run`` in a fresh clone of commit 9852985 with an empty HOME ran 60
steps in 44 min 24 s on 15 cores, the first 13 minutes beside the 1.6 GHz
top's release-bar run: ``58 passed, 0 failed``, with the tiles' EM checks
failed as listed in ``signoff/pending``. Run 21's plan of about 27 minutes
assumed run 20's machine. Here the 1.4 GHz tile's drop at its landings
took 588 s, against 171 s measured on that machine, and release 1.1's
bench run 736 s. Each step's time by the cores it is pinned to adds to
35,078 core-seconds, 39 minutes of all 15 cores, so no order of the steps
brings CI near 30 minutes on this machine; only less work would. The
longest steps::

    ci: [12:17] bench-eco passed in 736 s
    ci: [16:49] ir-landings-r13 passed in 588 s
    ci: [26:21] bench-top passed in 572 s
    ci: [19:02] ir-landings-1g6-r13 passed in 526 s
    ci: [26:42] checks-1g6 passed in 460 s
    ci: [40:23] checks-r13 passed in 445 s

Layout picture
--------------

``images/wga_top_1g6_r13_routed.png`` now shows the 1.6 GHz top of this
run, drawn by ``make images-1g6-r13`` in the run's clone. The other three
pictures of release 1.3 stand as drawn from run 20, whose databases this
run rebuilt unchanged.
