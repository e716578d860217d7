Run 14: the 1.6 GHz grade at placement and through routing
==========================================================

Made from commit aa9ab7f and the grade's patches that followed it, with
``make route-tile-1g6 route-top-1g6`` and ``make checks-1g6``. It decided
the grade's constraints, synthesis aims and repair margins. Sign-off of the
grade follows in run 15.

The release 1.4 GHz databases were first rebuilt from a clean checkout of
v1.1 (``make route-tile route-top route-eco``). Their flow figures equal run
13's to the last digit (release 1.1 top: WNS 82.6 ps, hold 12.7 ps at FF,
27,640 cells), and the SHA-256 digests of every final DEF, netlist, GDS and
SPEF, and of the tile's LEF and Liberty views, were kept to compare with
later rebuilds.

Release flow at 625 ps
----------------------

The first trial changed only ``core_period`` in the constraints and ran the
1.4 GHz flow unchanged (repair margins 75 and 70 ps, synthesis aimed at the
same share of the shorter period). Both levels met timing in the flow, but
the floorplans grew with the synthesized area:

.. code-block:: text

   floorplan: cells 1452.2 um2, scan growth 174.6 um2, core 40.93 x 62.10 um, die 42.01 x 63.18 um
   6_final: WNS 18.0 ps, TNS 0.0 ps at ss, hold 10.5 ps at ff, ... 11867 cells, SLVT 15.4%, utilization 71.5%
   floorplan: control strip 28.998 um wide (28.944 at 0.66 with 16% growth), drain strip 3.024 um wide
   floorplan: die 227.340 x 203.310 um
   spread     105.1 ps  (limit 125 ps)

The grade must keep the 1.4 GHz outlines, so its patches fix the tile's
core at 751 sites by 228 rows and the top's control strip at 27.702 um.
At that outline the same flow filled the tile to 72.4%, over the 72% that
the floorplan check allows around the specification's 70%:

.. code-block:: text

   6_final: WNS 19.5 ps, TNS 0.0 ps at ss, hold 11.3 ps at ff, ... 11572 cells, SLVT 15.3%, utilization 72.4%

Diagnosis
---------

The 1.4 GHz margins were chosen for the stage balance at 714 ps (run 11): a
stage that repair stops at margin M ends near the period less uncertainty,
setup and M. At 625 ps the same margin of 75 ps pushes the slowest stages
down to about 500 ps, far below what the 125 ps spread needs, and pays for
it in upsized cells and buffers. The spread needs the slowest stage within
125 ps of the fastest, which lie near 425 ps in the lanes and 445 ps in
regeneration, so a margin of about 25 ps after routing is enough.

Synthesis aimed at the same share of a shorter period also built faster and
larger logic (the tile 1,452.2 against 1,422.2 um\ :sup:`2`). Aimed at the
1.4 GHz aims in picoseconds (668 ps for the tile, 571 ps for the top, given
as shares 1.069 and 0.914 of 625 ps), the tile synthesizes to release
1.1's area, and at placement, with SS, scan flops, clock gates, OCV and
uncertainty in, every stage of the tile already meets 625 ps.

Trials
------

Each trial changed the margins or the aim in a scratch copy of the grade's
sources and ran the tile through routing at the held outline. The figures
are the flow's, routed and extracted at SS (setup) and FF (hold).

.. list-table::
   :header-rows: 1

   * - Trial
     - Aim (ps)
     - Margins (ps)
     - Recovery
     - WNS (ps)
     - Hold (ps)
     - Cells
     - SLVT
     - Utilization
   * - release flow
     - 585
     - 75, 70
     - no
     - +19.5
     - +11.3
     - 11,572
     - 15.3%
     - 72.4%
   * - A
     - 585
     - 30, 25
     - no
     - +18.8
     - +10.4
     - 11,366
     - 12.3%
     - 71.7%
   * - B
     - 585
     - 45, 40
     - no
     - +20.2
     - +11.0
     - 11,523
     - 14.2%
     - 72.3%
   * - C
     - 585
     - 30, 25
     - yes
     - +16.5
     - +10.4
     - 11,367
     - 9.2%
     - 71.6%
   * - D
     - 585
     - 75, 70
     - yes
     - +19.7
     - +10.3
     - 11,555
     - 9.5%
     - 72.3%
   * - E
     - 668
     - 30, 25
     - yes
     - +19.7
     - +11.0
     - 11,314
     - 11.4%
     - 71.2%
   * - F
     - 625
     - 30, 25
     - yes
     - +12.9
     - +8.8
     - 11,286
     - 10.7%
     - 71.2%
   * - G
     - 668
     - 20, 15
     - yes
     - +19.6
     - +4.5
     - 11,210
     - 15.0%
     - 70.9%

The worst setup endpoints of every trial are the tile's ports (scan_out and
the g inputs, budgeted at half the period), not the lane stages, which keep
25 to 35 ps. Trial G bought 0.3 points of utilization with 6 ps of hold at
FF, which sign-off and flat timing read a few ps worse again, so E's
settings were taken.

Fix
---

The grade's patches synthesize both levels at the 1.4 GHz aims, repair
setup with margins of 30 ps after the clock tree and 25 ps on the global
routes, and end the global-route repair with a power recovery pass
(``repair_timing -recover_power 50 -setup_margin 25``), which returns SLVT
cells and upsized cells on paths with slack to LVT and smaller sizes.

Closure steps
-------------

The grade's plan closes in four steps, each judged at placement.

1. Constraints at 625 ps, with the margins above. Every tile stage met
   625 ps at placement, and every regeneration stage of the top:

   .. code-block:: text

      tile 3_place:  multiply_1 +94.4  multiply_2 +22.9  prepare +10.3  align +32.2
                     add +10.1  normalize +21.0  round +58.0 ps
      top 3_place:   fixed +65.6  delta +26.1  scale +40.9  power +33.5
                     interpolate +20.1  mantissa +29.3  normalize +51.4  round +52.7 ps

   A first placement of the top with an earlier tile's views left release
   1.1's transport net, from the drain strip to the count in the control
   strip, at -118.4 ps before repair buffered it.
2. Moving work between existing registers was not needed, since no stage
   lay above the line at placement. The grade has no RTL patch.
3. Cell choice: repair put SLVT cells on the worst paths (the tile at
   13.6% and the top at 18.2% after the clock tree), and the recovery pass
   returned those with slack, to 11.6% and 14.4% routed.
4. No register was added.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release flow at 625 ps, outline held
     - Run 14
   * - Tile WNS, hold at FF (flow)
     - +19.5 ps, +11.3 ps
     - +19.8 ps, +11.6 ps
   * - Tile cells, SLVT, utilization
     - 11,572, 15.3%, 72.4%
     - 11,287, 11.6%, 71.2%
   * - Top WNS, hold at FF (flow)
     - not run
     - +30.2 ps, +14.3 ps
   * - Top's own cells, SLVT
     - not run
     - 27,500, 14.4%
   * - Control strip utilization
     - not run
     - 67.2% (floorplan check)
   * - Stage spread, slowest, fastest (routed, SS)
     - not run
     - 107.4 ps, 542.6 ps regen1 mantissa, 435.2 ps lane1 multiply_1
   * - Skew across the hierarchy, adjacent tiles (flow, SS)
     - not run
     - 46.7 ps, 0.9 ps

.. code-block:: text

   CHECK stage_delay PASS          spread 107.4 ps, stages 53, above 575 ps: 0
   CHECK fanout_wga_tile PASS      registers 2383, largest 24
   CHECK fanout_wga_top PASS       registers 32343, largest 24, above 24: 0
   CHECK floorplan_wga_tile PASS   utilization 71.2% (70.0% within 2.0 points)
   CHECK floorplan_wga_top PASS    control strip 67.2%, drain strip 17.8%
   CHECK vt_share_wga_tile PASS    SLVT 11.6%
   CHECK vt_share_wga_top PASS     SLVT 14.4%

Global routing ended with no overflow at either level. The tile's layers
are 25.2% used in all (M3 most, at 29.8%), and the top's 12.8%, its
tightest spot in the control strip at (9.1, 75.2) um at 87% of what
detailed routing can fill. The routed pictures show the same placement as
the 1.4 GHz grade's: the control strip's fences beside each tile row and
the drain strip along the east edge.

Not run here: sign-off, the flat timing and scan checks, and the hand-off
(run 15). The trials ran on the tile alone and are not repeatable from the
committed files, which hold only the settings chosen.
