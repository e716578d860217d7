Run 30: stacks for every large clock cell, two V4 rows at the shunts' landings, and the 1.4 GHz top's hold margin
=================================================================================================================

Made in the working tree from run 29's build folder, from the sources of
commit ea4e514: release 1.4 as run 29 had it, with every clock cell of more
than half the budget given a stack, strap stacks standing at their cell's
centre and the grid's M4 to M5 vias under the shunts drawn with two rows
of cuts (``r14/stacks.patch``), and the 1.4 GHz top's hold repaired with a
margin of 10 ps, as the 1.6 GHz top's (``r14/grade_1g4/hold.patch``). The
steps were those of ``make signoff``, run as make targets or as the same
commands side by side: both levels of both grades to GDS, the four
sign-offs as ``signoff run -j 6 --record signoff/NAME.toml`` for the tiles
and ``-j 5`` for the tops (two side by side each time), ``make checks-r14
checks-1g6-r14``, ``make ir-bumps-r14 ir-bumps-1g6-r14`` (with the drops
at the landings), ``make handoff-r14 handoff-1g6-r14``, the LEF match
checks, ``make em-faults-r14``, ``make -k em-r14 em-1g6-r14`` and ``make
stack-cuts-r14 stack-cuts-1g6-r14``. It is not one clean ``make signoff``
of a checkout, and the release bars were not run.

The causes of run 29's M2 and V4 figures
----------------------------------------

``checks/em.py --elements`` listed every element of run 29's tops over the
limit, and each M2 rail element was read against the cells of its span,
with each cell's current in sign-off's run (the bump-fed run's power per
instance) beside the stack script's estimate:

- At 1.4 GHz four of the seven M2 elements, and at 1.6 GHz seven of the
  eleven, lay in a span whose clock leaf (BUFx4 or BUFx6f of 15 to 19 uA,
  estimated within 4%) took no stack, because the span's estimate stood
  under the budget of 15 uA. Beside each leaf stood data cells far above
  their estimates: the worst 1.4 GHz element (2.09, VDD at y = 98.550 um
  beside the grid stack at x = 17.964 um) took the leaf's 17.0 uA and
  rebuffered BUFx3s of 3.2 and 5.7 uA, each estimated at 0.7.
- Over the whole 1.4 GHz top the clock cells' estimates came to 5.3 mA
  against sign-off's 5.0, none under half its cell's current; of the
  buffers and inverters, 1,152 drew more than twice their estimate and
  more than 2 uA. Neither the density nor the layout session's power
  (the flow's activities, 5.4 times sign-off's for these cells) follows
  them: each left 865 or more of them under half their current.
- One element at each grade (1.96 and 2.29, VSS at y = 100.980 um) lay
  beside the strap stack of the clock_tiles buffer, a BUFx12f of 28 and
  33 uA whose stack stood a quarter of its width from its east end, so
  three quarters of its current ran along the rail to the stack from one
  side.
- The others lay in spans of buffers and inverters alone, of up to 4.8 uA
  each against estimates of 0.7 to 1.2 uA.
- The V4 array at (23.364, 136.890), one row of five cuts of a grid stack
  under the strip's hottest M7 crossing, carried 54 uA: the shunts of
  neighbouring spans meet over the grid stacks and form one M4 line, and
  34 uA of it came along the shunt.

The mends (``r14/stacks.patch``, commit 7a03498): every clock cell whose
own estimate is more than half the budget takes a stack, whatever its
span's sum; a strap stack stands as near its cell's centre as a free place
allows, as a shunt stack does; and once the stacks are final, each grid M4
to M5 via that a shunt covers is drawn again with a second row, the rows
one cut spacing apart within the shunt's width. The 1.4 GHz top has 774
stacks with their own V1 cuts (run 29: 286) and 1,371 two-row vias, the
1.6 GHz top 870 and 1,429. The tiles take the same rules (274 and 346
stacks, 513 and 621 two-row vias). Every level routes with no violation,
and sign-off's DRC passes at all four levels with the two-row arrays.

The 1.6 GHz top's M8
--------------------

With the mends the 1.6 GHz top's worst M8 element, VDD from
(16.219, 118.100) west to (15.070, 118.085), rose from 1.79 to 1.82
MA/cm\ :sup:`2`, above run 25's listed 1.81. The control strip west of the
first bump column (x = 25 um) has no bump of its own: its current comes
down that column's M9 straps and runs west along the M8 straps, each 2.0
um wide, the deck's widest, 1.125 um from the next. Two designs were laid
out on the 1.6 GHz top:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Design
     - 1.6 GHz top, worst element a layer over the limit, MA/cm\ :sup:`2`
   * - g, M9 straps over the M8 straps of their net west of the column, in
       place of the bump lattice's M9 there; the VSS ones stop short of the
       column's VDD strap
     - VSS M6 3.38 (13), M7 3.30 (7), M2 2.38 (6), M9 2.32 (3), M8 2.11
       (7); VDD M7 2.72 (7), M9 1.90 (6); drop 0.951% and 1.028%: the VSS
       straps, cut off from the column, send the current down to M6
   * - h, M8 straps 0.48 um wide, VDD and VSS alternating 48 times a bump
       pitch, 0.04 um apart as the LEF's spacing table allows under 0.5 um
     - VSS M2 2.15 (2) alone; drop 0.780% and 0.713%. Sign-off's DRC
       passes, but the deck marks 381 places under M8.S.6 (120 nm beside
       M8 120 to 500 nm wide) and 191 under M8.S.8 (1.0 um beside an M8
       edge of 1 um or more), rules that sign-off does not judge since
       stock blocks break them too; run 29's grid has none
   * - taken: neither
     - as below

Under M8.S.8 no pattern of long M8 straps gives a net more than a third
of M8, which the 2.0 um straps give (32%), so the strip's run west on M8
is as wide as the deck allows. Design h was not taken, since the layout
keeps M8.S.8 itself (*Catamarca-WGA design review*, section Release 1.4).
The element moves with the strip's power west of the column: 1.81 in run
25, 1.82 in run 27, 1.79 in run 29 and 1.82 here.

The 1.4 GHz control strip
-------------------------

Laid out with the mends, the 1.4 GHz top's control strip came to 68.5%,
over the floorplan check's 66% within 2 points (run 29: 68.0%, at the
bound). The top's synthesis gave the same 20,584 cells as in run 29, and
the strip held 290 clock cells against run 28's 275, 1,665 hold buffers
against 1,508, and 12 um\ :sup:`2` more rebuffering. With the clock-cell
rule left out at the top the strip was at 68.5% again, and with the tile
laid out as in run 29 (11,210 cells) at 68.0% (3,759.6 um\ :sup:`2`, just
over the bound), so the fill is the top's placement and repair moving
with the tile's timing views, not the stacks. The 1.4 GHz top's hold
repair, after the tree and after global routing, kept a margin of 16 ps,
against the 1.6 GHz grade's 10 ps since release 1.3.1; the layout at
16 ps signed off at +14.4 ps, with +11.4 ps flat at FF. With 10 ps
(``r14/grade_1g4/hold.patch``) the tree's repair inserted 453 hold
buffers, against 1,427 in a layout at 16 ps, and 681 after global
routing; the strip is at 67.3%, and the top signs off at +9.2 ps with
+6.2 ps flat.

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
     - +29.1, +9.7
     - 8.011, 8.3
     - 11,238
   * - ``wga_top_r14``
     - SIGNOFF PASS, 29 passed
     - +90.3, +9.2
     - 119.10, 123
     - 27,223
   * - ``wga_tile_1g6_r14``
     - SIGNOFF PASS, 27 passed
     - +19.4, +6.6
     - 9.108, 9.5
     - 11,478
   * - ``wga_top_1g6_r14``
     - SIGNOFF PASS, 29 passed
     - +36.1, +9.6
     - 135.54, 140
     - 27,186

Every level caught 30 of 30 mutants and 16 of 20 control mutants at the
tops (20 of 20 at the tiles), with run 29's four survivors
(``wga_tile.sv`` lines 68, 75 and 78, and ``wga_sequencer.sv:293``), and
covered 100% of lines and branches. The 1.6 GHz top was signed off twice
on the same layout (its DEF's SHA-256 the same), once before the 1.4 GHz
grade's hold patch and once with it; the figures are the second run's.
Excerpt (``build/signoff/wga_top_r14.log``)::

    PASS  drc          3 of 3 items passed, 1226 s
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
     - PASS, spread 123.7 ps (limit 143)
     - PASS, spread 104.7 ps (limit 125)
   * - fan-out
     - PASS, 24 at both levels
     - PASS, 24
   * - floorplan
     - PASS: tile 70.9%, control strip 67.3%
     - PASS: tile 72.0%, control strip 67.6%
   * - SLVT share
     - PASS: tile 11.3%, top 8.6%
     - PASS: tile 11.2%, top 15.0%
   * - flat timing, both modes, SS and FF
     - PASS: setup +67.7, hold +6.2 ps, skew 36.8 ps; adjacent tiles
       within 8.9 ps
     - PASS: setup +26.4, hold +10.0 ps, skew 45.2 ps; adjacent tiles
       within 8.8 ps
   * - scan shift, four-state checks
     - PASS
     - PASS
   * - drop of the tile at its landings, at the ceiling
     - PASS: VDD 0.061%, VSS 0.058% (limit 1.0)
     - PASS: VDD 0.074%, VSS 0.077%
   * - drop of the top at 50 um bumps through the tile's analysis views,
       at the ceiling
     - PASS: VDD 0.787%, VSS 0.721% (limit 2.0)
     - PASS: VDD 0.890%, VSS 0.822%
   * - hand-off views and their read-back
     - PASS
     - PASS
   * - LEF match against release 1.1, and between the grades
     - PASS (tile, top, grades)
     - PASS (tile, top)
   * - EM fault cases
     - PASS
     - n/a
   * - V1 cuts of the stacks, tile and top
     - PASS, PASS
     - PASS, PASS
   * - EM of the tile, fed at its 192 landings a net
     - **PASS**: worst M1 1.32, M2 1.25, V1 1.03
     - **PASS**: worst M2 1.34, V1 1.25
   * - EM of the top, fed at 50 um bumps
     - FAIL: M7 2.45 (4)
     - FAIL: M7 2.81 (10), M8 1.82 (1), M2 1.80 (1)

EM
--

Worst element a layer over the limit, in MA/cm\ :sup:`2` at the
ceilings, estimates on assumed process data, with the elements over the
limit of 1.8 in brackets, against the figures that release 1.4 listed
before the RTL mends (run 25) and run 29's:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Top
     - Run 25, listed
     - Run 29
     - Run 30
   * - 1.4 GHz
     - V1 2.84 (4), M7 2.52 (4), M2 2.08 (7), M6 1.82 (1)
     - M7 2.49 (4), M2 2.09 (7), V4 1.88 (1)
     - M7 2.45 (4)
   * - 1.6 GHz
     - V1 3.27 (11), M7 2.91 (14), M2 2.41 (12), M1 1.93 (1), M6 1.91
       (2), M8 1.81 (1)
     - M7 2.76 (10), M2 2.29 (11), M1 1.90 (1)
     - M7 2.81 (10), M8 1.82 (1), M2 1.80 (1)

Every figure of the 1.4 GHz top is at or below its listed one, and its M2,
V4, V1 and M6 pass. At 1.6 GHz every figure is at or below its listed one
but M8, 1.822 against 1.81 (section The 1.6 GHz top's M8), and the strip's
M7, 2.81, is above run 29's 2.76. The last M2 element at 1.6 GHz, VSS at
(11.970, 94.500), takes six INVx4 to INVx8 of 3.2 to 6.0 uA beside the
grid stack, estimated at 0.8 to 1.3 uA each. Both tiles pass, at 1.32
and 1.34 against run 29's 1.69 and 1.70. Excerpt
(``build/1g6_r14/checks/em_wga_top_bumps.log``)::

    VDD  M7            19030  (23.132, 136.523)-(23.132, 136.913)     0.6423  0.544 um                 2.813   0.64x FAIL        7
    VDD  M8            45760  (15.070, 118.085)-(16.219, 118.100)      1.812  2.000 um                 1.822   0.99x FAIL        1
    VSS  M2            99222  (11.970, 94.500)-(12.180, 94.500)       0.0102  0.018 um                 1.804   1.00x FAIL        1
    VSS  M7            18368  (20.021, 60.993)-(20.021, 63.088)       0.5002  0.544 um                 2.191   0.82x FAIL        3

The EM check of the tops fed over their M9 pins (``em_wga_top_ideal``),
the target's second step, does not run once the bump-fed check has
failed, in run 29 as here. Run by hand with the target's command line, it
fails at 2.43 and 2.76 on M7 over the tiles (55 and 79 elements), where
that feed draws each tile's current along its centre line (*Catamarca-WGA
design review*, row C1).

CI
--

``.ci/run`` in a fresh clone of commit d441014, this record's commit, with
an empty HOME, a copy of the shared folder beside it and nothing else
running, ran release 1.4's 31 steps in 12 min 26 s on 15 cores, the
layouts of both grades with this run's patches among them::

    ci: [10:03] bench-mutants-r14 passed in 603 s
    ci: [06:10] ir-landings-1g6-r14 passed in 233 s
    ci: 0 failed steps are listed misses
    31 passed, 0 failed
