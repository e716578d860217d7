Run 29: the stacks' own V1 cuts, the strip's M7 straps and the bench's SLICE_BASE read
======================================================================================

Made in the working tree from run 28's build folder, from the sources of
commit a742b87: release 1.4 as run 27 had it, with the released
testbench's SLICE_BASE mend taken into ``tb/``, each cell's stack given
V1 cuts of its own (``r14/stacks.patch``) and the control strip's M7
straps a fifth closer (``r14/grid.patch``). The steps were those of ``make
signoff``, run as make targets or as the same commands side by side: both
levels of both grades to GDS, the four sign-offs as ``signoff run -j 6
--record signoff/NAME.toml`` for the tiles and ``-j 5`` for the tops (two
side by side each time), ``make checks-r14 checks-1g6-r14``, ``make
ir-bumps-r14 ir-bumps-1g6-r14`` (with the drops at the landings),
``make handoff-r14 handoff-1g6-r14``, the LEF match checks, ``make
em-faults-r14``, ``make -k em-r14 em-1g6-r14`` and ``make stack-cuts-r14
stack-cuts-1g6-r14``. It is not one clean ``make signoff`` of a checkout,
and the release bars were not run.

The testbench
-------------

The released testbench's bus monitor failed on the unknown bits 16:0 of a
SLICE_BASE read before its first write, which the ports document allows.
Its locked copy accepts them now and still fails on an unknown bit 31:17;
``tb/`` takes it unchanged. ``make bench-lanes-r14``, which failed the
resets run (+seed=7) in the simulator at two and three lanes in run 27,
gave::

    48 passed, 0 failed

Sign-off runs the bench at four lanes at every level (below).

The cause of the stacks' V1 figures
-----------------------------------

The rails' M1 to M2 cuts stand in one long via array a rail, 6,177 cuts
on the rail of the 1.6 GHz trunk buffer. The drop analysis joins such an
array to the rails node by node: its M1 and M2 nodes stand about every
0.216 um, and a stack's V2 via adds an M2 node where it stands. The EM
check gives each V1 element the cuts whose two ends fall nearest its two
nodes, so the element that joins a stack's M2 node to the M1 node west of
it held between one and six cuts, by how far the stack stood from that M1
node. In run 27's 1.6 GHz top the two BUFx12f trunk buffers at the strip's
east edge share the VDD rail at y = 134.730 um and their stack at
x = 32.634 um, 0.180 um east of the M1 node at 32.454 um: one cut, which
carried 12.8 uA at the run's power and 4.10 MA/cm\ :sup:`2` at the
ceiling. In run 25 the stack stood 0.036 um from its M1 node.

The stacks' cuts, as ``checks/stack_cuts.py`` counts them (``make
stack-cuts-1g6-r14``) on run 27's 1.6 GHz top, before the mend::

    stack_cuts: stacks by the fewest cuts of a V1 element into their M2 node (0: none found): 1: 218, 2: 137, 3: 55, 6: 62
    CHECK stack_cuts_wga_top_bumps FAIL: 472 of 472 stacks have a V1 element of fewer than 10 cuts, fewest 1 at VDD (2.790, 109.890)

The mend: once the cells are final, the route stage gives each cell's
stack the ten cuts of its rail's array nearest its centre line as a via
array of its own, and draws the rail's array again in pieces either side
(``draw_cell_stack_cuts``). The layout's cuts stay where they were: on run
27's 1.6 GHz top the split gave the same 599,950 V1 cuts a net, none drawn
twice. After it, on this run's layouts::

    stack_cuts: stacks by the fewest cuts of a V1 element into their M2 node (0: none found): 10: 444, 11: 14
    CHECK stack_cuts_wga_top_bumps PASS

(1.6 GHz top; the 1.4 GHz top gives 10: 272, 11: 14, and the tiles 10: 104,
11: 6 and 10: 61, 11: 1, all PASS.)

Designs tried
-------------

Each design was laid out at both grades from the same sources, both tops
fed at 50 um bumps through the tile's analysis abstract, the tiles fed at
their landings, all at the ceilings. Worst element a layer in
MA/cm\ :sup:`2`, over 1.8 only; elements over the limit in brackets.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Design
     - 1.4 GHz top
     - 1.6 GHz top
   * - run 25, as listed
     - V1 2.84 (4), M7 2.52 (4), M2 2.08 (7), M6 1.82 (1)
     - V1 3.27 (11), M7 2.91 (14), M2 2.41 (12), M1 1.93 (1), M6 1.91
       (2), M8 1.81 (1)
   * - run 27
     - V1 2.77 (5), M7 2.57 (4), M2 1.86 (2)
     - V1 4.10 (12), M2 2.72 (16), M7 2.90 (14), M1 2.42 (2), M6 2.07
       (2), M8 1.82 (1)
   * - a, the stacks' own V1 cuts
     - M7 2.55 (4), M2 2.13 (5)
     - M7 2.90 (15), M2 2.29 (5), M6 2.16 (2), M1 1.90 (1), M8 1.82 (1)
   * - b, a with the top's M6 straps at 0.544 um and the 1.4 GHz top's
       other cells at 9.0 uA/um2
     - M7 2.75 (6), M2 2.18 (7)
     - M7 3.11 (15), M2 2.26 (8), M1 1.87 (1), M8 1.82 (1)
   * - c, a with the strip's M7 straps every sixth of the pitch and the
       tops' stack budget at 13.5 uA
     - M2 2.16 (3), M7 2.09 (2)
     - M7 2.36 (8), M2 2.28 (7), M6 1.91 (1), M1 1.89 (1)
   * - d, c at a budget of 15 uA, with the grid's own rail stacks given
       their V1 cuts too
     - M1 3.06 (3), M2 1.96 (6), M7 2.09 (2); tile M2 1.87 (1)
     - M1 3.32 (4), M2 2.55 (18), M7 2.35 (7), M6 1.87 (1); tile M2 1.97
       (6)
   * - e, a with the strip's M7 straps every sixth of the pitch
     - M2 2.09 (8), M7 2.10 (2)
     - M7 2.35 (8), M2 2.28 (6), M6 1.91 (1), M1 1.89 (1)
   * - f (taken), a with the strip's M7 straps every fifth of the pitch
     - M7 2.49 (4), M2 2.09 (7), V4 1.88 (1)
     - M7 2.76 (10), M2 2.29 (11), M1 1.90 (1)

In every design but d both tiles pass (in f 1.69 and 1.70 at most, on
M2).
The M7 straps over the strip carried its whole current from an M6 strap
to the nearest M8 strap of their net; closer straps share it. Wider M6
straps drew more of the strip's current into the M6 strap nearest an M8
strap, and so into its hottest M7 crossing (b). The grid's own stacks
with their own cuts took M1's share of the rails' current across at the
stack, which moved it onto the drain strip's M1 rails and the tiles' M2
rails (d). A lower budget gave the 1.4 GHz top 170 more stacks and no
better rail (c).

Design e gave the 1.4 GHz top a control strip of 68.2%, over the
floorplan check's 66% within 2 points, and a flat hold of -7.7 ps at SS
on the stream inputs: its strip M7 straps left three signal tracks
between them, the strip's signal wire on M7 fell from 14.3 to 9.9 mm, the
wire on M3 and M5 grew by 4.5 mm, the unpackers' clock arrived 23 ps later
at SS (369.0 to 391.9 ps at the latest register), and the route stage
inserted 660 hold buffers where run 28 had 467. Both of its tops gave
SIGNOFF PASS (1.4 GHz hold +3.0 ps). Design f leaves six tracks between
the straps and passes every own check.

The taken design keeps every figure of the 1.6 GHz top at or below run
25's. At 1.4 GHz two are above: the worst M2 rail element, 2.09 against
2.08, beside the grid's stack at x = 17.964 um on the VDD rail at
y = 98.550 um, where a BUFx3 of 6.6 uA (its own sign-off power; the stack
script estimates 0.7 uA from its area) too narrow for a stack of its own
stands 0.14 um from the grid's stack; and one V4 array of a grid stack,
1.88, at (23.364, 136.890) under the hottest M7 crossing of the strip,
which no earlier run had over the limit.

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
     - +34.4, +9.7
     - 7.999, 8.3
     - 11,210
   * - ``wga_top_r14``
     - SIGNOFF PASS, 29 passed
     - +93.9, +8.0
     - 118.92, 123
     - 28,181
   * - ``wga_tile_1g6_r14``
     - SIGNOFF PASS, 27 passed
     - +18.5, +7.7
     - 9.081, 9.5
     - 11,472
   * - ``wga_top_1g6_r14``
     - SIGNOFF PASS, 29 passed
     - +37.3, +4.1
     - 134.88, 140
     - 27,434

The tiles' placed cells and utilization equal run 27's; the tops'
netlists differ, since the top's synthesis reads the tiles' timing views.
Every level caught 30 of 30 mutants and 16 of 20 control mutants at the
tops (20 of 20 at the tiles), with run 27's four survivors
(``wga_tile.sv`` lines 68, 75 and 78, and ``wga_sequencer.sv:293``), and
covered 100% of lines and branches. The bench ran the mended SLICE_BASE
read at every level. Excerpt (``build/signoff/wga_top_1g6_r14.log``)::

    PASS  drc          3 of 3 items passed, 1397 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS wga_top_1g6_r14: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The 1.6 GHz top's hold at sign-off is +4.1 ps, against +9.1 in run 27.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - 1.4 GHz
     - 1.6 GHz
   * - stage delay, routed at SS
     - PASS, spread 124.2 ps (limit 143)
     - PASS, spread 107.7 ps (limit 125)
   * - fan-out
     - PASS, 24 at both levels
     - PASS, 24
   * - floorplan
     - PASS: tile 70.8%, control strip 68.0%
     - PASS: tile 71.9%, control strip 67.5%
   * - SLVT share
     - PASS: tile 11.2%, top 9.9%
     - PASS: tile 11.2%, top 17.5%
   * - flat timing, both modes, SS and FF
     - PASS: setup +67.8, hold +4.0 ps, skew 37.4 ps; adjacent tiles
       within 8.5 ps
     - PASS: setup +23.0, hold +4.1 ps, skew 46.1 ps; adjacent tiles
       within 8.6 ps
   * - scan shift, four-state checks
     - PASS
     - PASS
   * - drop of the tile at its landings, at the ceiling
     - PASS: VDD 0.098%, VSS 0.090% (limit 1.0)
     - PASS: VDD 0.098%, VSS 0.106%
   * - drop of the top at 50 um bumps through the tile's analysis views,
       at the ceiling
     - PASS: VDD 0.831%, VSS 0.737% (limit 2.0)
     - PASS: VDD 0.933%, VSS 0.841%
   * - hand-off views and their read-back
     - PASS
     - PASS
   * - LEF match against release 1.1, and between the grades
     - PASS (tile, top, grades)
     - PASS (tile, top)
   * - EM fault cases
     - PASS, 9 cases as expected
     - n/a
   * - V1 cuts of the stacks, tile and top
     - PASS, PASS
     - PASS, PASS
   * - EM of the tile, fed at its 192 landings a net
     - **PASS**: worst M2 1.69, V1 1.36
     - **PASS**: worst M2 1.70, V1 1.35
   * - EM of the top, fed at 50 um bumps
     - FAIL: M7 2.49 (4), M2 2.09 (7), V4 1.88 (1); V1 1.49
     - FAIL: M7 2.76 (10), M2 2.29 (11), M1 1.90 (1); V1 1.67

EM figures are worst elements in MA/cm\ :sup:`2` at the ceilings,
estimates on assumed process data, with the elements over the limit of
1.8 in brackets (``build/r14/checks/em_wga_top_bumps.log``)::

    VDD  M2            99220  (17.730, 98.550)-(17.946, 98.550)      0.01182  0.018 um                 2.091   0.86x FAIL        3
    VDD  M7            19030  (23.132, 136.523)-(23.132, 136.913)     0.5676  0.544 um                 2.486   0.72x FAIL        3
    VDD  V4             8700  (23.364, 136.890)-(23.364, 136.890)    0.05412  5 x 0.024x0.024 um       1.879   0.96x FAIL        1

The flat hold is +4.0 and +4.1 ps at FF, against +10.6 and +9.3 in run
27, and the 1.4 GHz control strip is at the floorplan check's bound of
68.0%. The top's synthesis reads the tile's timing views, which the
tiles' new V1 vias changed, so both tops' netlists differ from run 27's.

CI
--

``.ci/run`` in a fresh clone of commit cd9922e with an empty HOME, a copy
of the shared folder beside it and nothing else running, ran release
1.4's 31 steps in 13 min 10 s on 15 cores, the two new steps
(``stack-cuts-tile-r14``, ``stack-cuts-tile-1g6-r14``) and the bench at
two and three lanes among them::

    ci: [10:53] bench-mutants-r14 passed in 653 s
    ci: [06:36] ir-landings-1g6-r14 passed in 249 s
    ci: 0 failed steps are listed misses
    31 passed, 0 failed

Layout pictures
---------------

``images/wga_tile_r14_routed.png``, ``images/wga_top_r14_routed.png``,
``images/wga_tile_1g6_r14_routed.png`` and
``images/wga_top_1g6_r14_routed.png``, drawn by ``make images-r14`` and
``make images-1g6-r14``.
