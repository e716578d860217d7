Run 25: release 1.4's four levels, signed off, with every own check
===================================================================

Made in the working tree of commit 91f2deb's sources, design D of run 24,
with build/ empty of release 1.4 before its first layout. The steps were
those of ``make signoff``, run as make targets or as the same commands,
side by side to save time:

- ``make route-top-r14`` and ``route-top-1g6-r14`` (both levels of both
  grades to GDS);
- the four sign-offs as ``signoff run -j 6 --record signoff/NAME.toml``,
  the commands of ``make signoff-tile-r14`` and the others, the two tiles
  side by side (about 21 minutes) and then the two tops side by side (about
  45 minutes), in place of one at a time as the targets wait for;
- ``make checks-r14 checks-1g6-r14``, ``make check-lef-r14
  check-lef-1g6-r14 check-lef-grades-r14``, ``make ir-bumps-r14
  ir-bumps-1g6-r14`` (which run the tiles' drops at their landings, the
  landing currents and the analysis views first), ``make -k em-r14
  em-1g6-r14``, ``make em-faults-r14`` and ``make handoff-r14
  handoff-1g6-r14``.

It is not the clean ``make signoff`` of a checkout that a release asks for,
and the release bars were not run; release 1.3.1 stays the latest release
(*Catamarca-WGA releases*, section Release 1.4, not released).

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
     - +90.0, +11.9
     - 118.75, 123
     - 27,828
   * - ``wga_tile_1g6_r14``
     - SIGNOFF PASS, 27 passed
     - +17.7, +7.9
     - 9.081, 9.5
     - 11,472
   * - ``wga_top_1g6_r14``
     - SIGNOFF PASS, 29 passed
     - +31.8, +7.3
     - 134.63, 140
     - 27,264

Against release 1.3.1 (run 22): the tiles' setup slack is 3.9 and 0.8 ps
lower, the 1.4 GHz top's 2.9 ps higher and the 1.6 GHz top's 8.1 ps lower;
hold is 0.3 and 0.4 ps lower at the tiles, and 1.3 and 2.7 ps lower at the
1.4 and 1.6 GHz tops. Every level caught 30 of 30 mutants, and at the control bar 20 of
20 (tiles) or 16 of 20 (tops), as in every release, and covered 100% of
lines and branches. The lock item passed: the working tree holds the
locked limits. Excerpt (``build/signoff/wga_top_1g6_r14.log``)::

    PASS  ir           2 of 2 items passed, 1307 s
    PASS  gatesim      24 of 24 items passed, 1374 s
    PASS  drc          3 of 3 items passed, 2525 s
    PASS  mutants      2 of 2 items passed, 2648 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS wga_top_1g6_r14: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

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
     - PASS: tile 70.8%, control strip 67.7%
     - PASS: tile 71.9%, control strip 66.9%
   * - SLVT share
     - PASS: tile 11.2%, top 6.4%
     - PASS: tile 11.2%, top 14.6%
   * - flat timing, both modes, SS and FF
     - PASS: setup +65.9, hold +6.1 ps, skew 36.5 ps
     - PASS: setup +10.9, hold +5.6 ps, skew 46.1 ps
   * - scan shift, four-state checks
     - PASS
     - PASS
   * - drop of the tile at its landings, at the ceiling
     - PASS: VDD 0.098%, VSS 0.090% (limit 1.0)
     - PASS: VDD 0.098%, VSS 0.105%
   * - drop of the top at 50 um bumps through the tile's analysis views,
       at the ceiling
     - PASS: VDD 0.846%, VSS 0.758% (limit 2.0)
     - PASS: VDD 0.944%, VSS 0.832%
   * - hand-off views and their read-back
     - PASS
     - PASS
   * - LEF match against release 1.1, and between the grades
     - PASS (tile, top)
     - PASS (tile, top, grades)
   * - EM fault cases
     - PASS, 9 cases as expected
     - n/a
   * - EM of the tile, fed at its 192 landings a net
     - **PASS**: worst V1 1.69, M2 1.68
     - FAIL: V1 1.99 (2); M2 1.70
   * - EM of the top, fed at 50 um bumps
     - FAIL: V1 2.84 (4), M7 2.52 (4), M2 2.08 (7), M6 1.82 (1)
     - FAIL: V1 3.27 (11), M7 2.91 (14), M2 2.41 (12), M1 1.93 (1), M6
       1.91 (2), M8 1.81 (1)

The flat setup of the 1.6 GHz grade is +10.9 ps against +26.3 in run 22,
and the flat hold +5.6 and +6.1 ps against +10.0 and +11.2; every figure
stays within its limit. The flat skew between adjacent tiles reads 7.6 and
-6.6 ps at 1.4 GHz and 8.7 and -6.4 ps at 1.6 GHz, against 40.

EM figures are worst elements of both nets in MA/cm\ :sup:`2` at the
ceilings, estimates on assumed process data, with the elements over the
limit of 1.8 in brackets. The tops' figures are taken with the tile's
analysis views (run 23's model c). Excerpt of the 1.6 GHz top
(``build/1g6_r14/checks/em_wga_top_bumps.log``)::

    VDD  M7            18388  (16.389, 115.505)-(16.389, 116.213)     0.6647  0.544 um                 2.911   0.62x FAIL        9
    VDD  V1           168995  (32.490, 134.730)-(32.634, 134.730)    0.02116  2 x 0.018x0.018 um       3.266   0.55x FAIL        6
    VSS  M2            99215  (28.098, 131.760)-(28.314, 131.760)    0.01088  0.018 um                 1.924   0.94x FAIL        5
    VSS  M8            42935  (61.983, 27.460)-(63.094, 27.475)        1.804  2.000 um                 1.814   0.99x FAIL        1
    em: worst element VDD V1, 3.27 MA/cm2 at (32.490, 134.730), against 1.8 MA/cm2

The cells behind the tops' failing rail elements (``checks/em_cells.py``):
at 1.6 GHz, 24 elements in 20 spans, the largest cell of each a clock
buffer in 19, the worst two BUFx12f clock trunk buffers of 27.7 and
27.2 uA, each with its own stack, at the strip's east edge (y =
134.73 um); at 1.4 GHz, 11 elements in 8 spans, the worst two BUFx6f
leaves of 17.8 and 16.5 uA beside each other in the strip (y =
108.54 um).

Release 1.4 against release 1.3.1 on EM, worst element a level, the tops
both under the analysis of release 1.4 (run 23's model c for release
1.3.1):

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.3.1
     - Release 1.4
   * - 1.4 GHz tile
     - 1.81 (1 element over)
     - 1.69 (none)
   * - 1.6 GHz tile
     - 2.59 (50)
     - 1.99 (2)
   * - 1.4 GHz top
     - 2.85 (98 over the limit, 29 of them V1 at up to 2.65)
     - 2.84 (16, 4 of them V1 at up to 2.84)
   * - 1.6 GHz top
     - 3.40 (209, 47 of them V1 at up to 2.85)
     - 3.27 (41, 11 of them V1 at up to 3.27)

Every level's worst element and count fall, but the tops' worst V1 cut
rises, under the stacks of the cells that draw the most.

CI
--

``.ci/run`` in a fresh clone of commit 393190e with an empty HOME, a copy
of the shared folder beside it and release 1.4's hand-off runs beside it
for its first 20 minutes, ran release 1.4's 28 steps in 23 min 48 s on 15
cores: ``27 passed, 0 failed``, with the 1.6 GHz tile's EM check failed as
listed in ``signoff/pending``. The 1.4 GHz tile's EM check passed there as
here. The longest steps::

    ci: [16:06] bench-mutants-r14 passed in 966 s
    ci: [12:06] ir-landings-r14 passed in 462 s
    ci: [13:25] ir-landings-1g6-r14 passed in 463 s
    ci: [21:14] checks-r14 passed in 469 s
    ci: [23:48] checks-1g6-r14 passed in 462 s

Layout pictures
---------------

``images/wga_tile_r14_routed.png``, ``images/wga_top_r14_routed.png``,
``images/wga_tile_1g6_r14_routed.png`` and
``images/wga_top_1g6_r14_routed.png``, drawn by ``make images-r14`` and
``make images-1g6-r14``.
