Catamarca-WGA releases
======================

Every release of Catamarca-WGA builds from this repository, release 1.4
at this commit and the earlier releases at commit ff87afc. This page tells
what each release holds, how it was signed off, and what is known to be
weak in it. The README gives the current figures of both speed grades.

Release 1.4, not released: electromigration closure
---------------------------------------------------

Release 1.4 lays out both grades again from release 1.3's sources to close
release 1.3.1's EM misses, with the outlines, signal pins, modes, power
window and ceilings, EM limit and feeds of release 1.3 (section Release 1.4
of *Catamarca-WGA plan*), and mends two faults of release 1.1's RTL. It is
built and signed off (run 30, sources of commit ea4e514) but not released,
and release 1.3.1 stays the latest.

What changed:

- The top's drop and EM check draw each tile's current at its landings,
  through an analysis abstract with a pin for each share of a landing's
  current in the tile's own run, and the top's layout joining those pins.
  Sign-off's solver ties all shapes of one pin of an instance to one node
  through ideal links, so release 1.3's runs drew each tile's current
  along its centre line and passed current through the tile as through a
  wire: landings took 0 to 107 times their own current. With the analysis
  views they take 0.70 to 1.19 times it (run 23).
- On release 1.3.1's databases, the correction moves the tops' figures:
  every M7 element over a tile passes, M8 falls from 2.04 and 2.33 to 1.62
  and 1.82 MA/cm\ :sup:`2`, M7 stays at 2.54 and 2.91 in the control
  strip near the bumps, and the bump-fed drop at the ceiling rises from
  0.829% and 0.935% to 0.866% and 0.984%, all within 2.0% (run 23).
- The cells that draw the most get stacks of their own: the grid's M2 to
  M4 vias at the cell's centre and an M4 shunt over the rail to the grid
  stacks at both ends of the span, or an M5 strap to an M6 strap where the
  span has one grid stack (``flow/common/cell_stacks.tcl``). Four designs
  were laid out (run 24).
- Each cell's stack takes the ten cuts of its rail's V1 array nearest its
  centre line as a via array of its own, and the rail's array is drawn in
  pieces either side of it; the layout's cuts stay where they were. Every
  stack then reaches M1 through the same cuts in the drop analysis,
  wherever its cell stands. ``checks/stack_cuts.py`` counts each stack's
  cuts as the EM check does and fails below ten (run 29).
- Over the control strip the top's M7 straps stand a fifth closer than
  over the tiles (``r14/grid.patch``), since they carry the strip's whole
  current up to M8 (run 29).
- Every clock cell whose own estimate is more than half the budget takes
  a stack, whatever its span's estimate, since the data cells' estimates
  can be several times low; a strap stack stands at its cell's centre; and
  each grid M4 to M5 via under a shunt has two rows of cuts (run 30).
- The 1.4 GHz top repairs hold with a margin of 10 ps, as the 1.6 GHz
  top does (``r14/grade_1g4/hold.patch``), which keeps its control strip
  within the floorplan check (run 30).
- With LANES below 4, each lane takes its logit from its own beat and is
  vocabulary row B + LANES*r + l, as *Catamarca-WGA ports and registers*
  states; the label compares stay inside the match vector, and a tile's
  drain ends after its 16*LANES words (``r14/rtl.patch``). At four lanes
  the logic is unchanged, and the tile's netlist is the same.
- The short-chunk count is taken at the edge that accepts beat 3 of a held
  final record, and a record that is cut or meets a core reset is not
  counted.
- The bench runs at two and three lanes against the model's cases for
  those lane counts (``tests/bench_lanes.sh``, ``make bench-lanes-r14``),
  and its short_chunks case holds a final record that is held and then
  cut (run 27).

Run 30 gave SIGNOFF PASS at all four levels and every own check passing but
the tops' EM; the drops at the ceilings are 0.061% and 0.077% at the
tiles' landings and 0.787% and 0.890% at the bumps. On EM, against release
1.3.1 under the same analysis, both tiles pass (1.32 and 1.34
MA/cm\ :sup:`2`, from 1.81 and 2.59), the 1.4 GHz top falls from 2.85 to
2.45 (98 elements over to 4, all M7 straps near the bumps) and the 1.6 GHz
top from 3.40 to 2.81 (209 to 12). Against run 25, the figures that
release 1.4 listed before the RTL mends, every figure of the 1.4 GHz top
is at or below its listed one, and so is every figure of the 1.6 GHz top
but one M8 element beside the first bump column, 1.82 against 1.81.

Why it is not released:

- The release bars were not run.

Known weaknesses of release 1.4:

- The tops fail the EM limit in the control strip: its M7 straps near the
  bumps (2.45 and 2.81), and at 1.6 GHz one M8 element beside the first
  bump column (1.82, above run 25's listed 1.81) and one M2 rail element
  (1.80). The strip west of that column has no bump, its current runs
  west on M8 straps of the deck's widest, and the deck's M8.S.8 allows no
  denser M8 (run 30 gives the designs tried). The M2 element lies beside
  six inverters of 3 to 6 uA whose currents the stack script estimates at
  about 1 uA from their area.
- A cell's stack has its own ten V1 cuts; the grid's own rail stacks keep
  the rail's array under them (run 29 gives the design tried).
- The control strips are filled to 67.3% and 67.6%, within 0.7 points of
  the floorplan check's 66% within 2 points, and the fill moves with the
  top's placement and repair, which follow the tile's timing views (runs
  29 and 30).
- The flat hold is +6.2 and +10.0 ps at FF, and the 1.6 GHz grade's flat
  setup +26.4 ps.
- A cell's current in the layout session comes from the flow's power at
  the slow corner times 1.30 for clock cells and larger registers, and
  from a density for the rest, calibrated on run 22's 1.6 GHz tile. Data
  cells draw up to eight times their estimate, so the budget holds only
  where no large data cell stands; the EM check, not the script, judges
  the result.
- The analysis abstract rounds each landing's share to whole pins, which
  leaves a landing within 0.70 to 1.19 times its own current.

Release 1.3.1: the 1.6 GHz top's control strip
-----------------------------------------------

Release 1.3 went out with one own check failed beside EM: the 1.6 GHz top
filled its control strip to 68.4%, over the floorplan check's 66% within 2
points (run 20). Run 21 traced the added area to release 1.3's tree,
bounded to 12 fF a cell, and to repair and hold buffers in the strip, after
release 1.3's straps took a third of M7's routing resource; of five
layouts of the top, hold repair to 10 ps instead of 16 ps after the tree
and after global routing removes the cause that may go: it placed 842 hold
buffers where 16 ps placed 1,741, and 613 of them in the strip where 16 ps
placed 1,491. Release 1.3.1 takes it for the 1.6 GHz top
(``r13/grade_1g6/hold.patch``). The 1.4 GHz grade and the 1.6 GHz tile are
unchanged, and a clean rebuild gave their figures again to the last digit.

Release 1.3.1 also times the flat timing check's sessions in the layout
tool (6 to 13 s a session against 145 to 191 s in OpenSTA, with the same
hold and skew figures within 0.1 ps and setup up to 0.8 ps lower, run 21),
and pins CI's checks, drops, early sign-off and proofs to 3 cores and its
two long bench runs to 7.

One run of ``make -k signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of commit 9852985 (run 22) gave:

- SIGNOFF PASS for all four levels, each within its power ceiling over the
  stream; the 1.6 GHz top at setup +39.9 ps, hold +10.0 ps and 135.06 mW;
- every own check passing on all four levels but the EM check: the 1.6 GHz
  top's control strip reads 67.3%, its SLVT share 16.6%, its stage spread
  103.5 ps and its flat setup and hold +26.3 and +10.0 ps;
- the drop at 50 um bumps at the ceilings of 0.829% (1.4 GHz) and 0.935%
  (1.6 GHz) on VDD, against the top's 2.0% share, and each tile's drop at
  its landings 0.107% and 0.144%, against 1.0%;
- the hand-off views of both grades read back, and the LEF match of every
  signal pin against release 1.1 and between the grades;
- the EM check's fault cases, 9 of 9 as expected, and the EM check itself
  failing on all four levels, as in release 1.3; at the 1.6 GHz top the
  worst M2 element reads 3.39 MA/cm\ :sup:`2` (3.44 in run 20) and the
  worst V1 cut 2.86 (2.56), and M7 and M8 are unchanged.

``signoff run --release`` then passed the release bars on all four levels
(run 22). The release is tagged ``v1.3.1`` with the EM misses listed in
``signoff/pending``. It differs from 9852985 only in the run records and
their recorded figures, the layout picture of the 1.6 GHz top, the
documents and ``signoff/pending``, which no longer lists the floorplan
miss; the build reads none of these, and CI reads ``signoff/pending`` only
to tell listed misses from failures.

Release 1.3: supply grids for electromigration
----------------------------------------------

Release 1.3 lays out both speed grades again from release 1.1's RTL with
supply grids designed for electromigration (EM), and takes its power, drop
and EM currents over the workload's stream at ceilings 4% above release
1.1's energy per accumulate (section Release 1.3 of *Catamarca-WGA plan*).
The tile's grid has M5 straps 0.312 um wide in 16 pairs, and the clock
cells stand between its stacks. The top's grid has M5 and M6 straps in its
strips and channels, twice the M7 straps, and 2.0 um M8 and M9 straps on
the 50 um bump array, which are now its supply pins. The outline, every
signal pin and the pin order are release 1.1's in both grades, and the LEF
match check holds them so. Each grade is built from its own patched copy,
``build/r13/src`` and ``build/1g6_r13/src`` (``r13/*.patch``).

One run of ``make -k signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of commit 7b00a6a (run 20) gave:

- SIGNOFF PASS for all four levels: the 1.4 GHz tile and top
  (``wga_tile_r13``, ``wga_top_r13``) and the 1.6 GHz tile and top
  (``wga_tile_1g6_r13``, ``wga_top_1g6_r13``), each within its power
  ceiling over the stream;
- every own check passing on the 1.4 GHz databases, and on the 1.6 GHz
  ones all but the floorplan check, which reads 68.4% in the top's control
  strip against 66% within 2 points;
- the drop at 50 um bumps at the ceilings of 0.829% (1.4 GHz) and 0.931%
  (1.6 GHz) on VDD, against the top's 2.0% share, and each tile's drop at
  its landings 0.107% and 0.144%, against 1.0%;
- the hand-off views of both grades read back, and the LEF match of every
  signal pin against release 1.1 and between the grades;
- the EM check's fault cases, 9 of 9 as expected, and the EM check itself
  failing on all four levels (below).

``make release`` then passed the release bars on all four levels (run 20).
The release is tagged ``v1.3`` with the misses above listed in
``signoff/pending``.

.. list-table:: Release 1.3, worst supply current density at the ceilings
   (MA/cm\ :sup:`2`, limit 1.8), and in brackets the segments or vias over
   the limit (run 20)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer or via
     - 1.4 GHz tile, 8.3 mW
     - 1.6 GHz tile, 9.5 mW
     - 1.4 GHz top, 123 mW
     - 1.6 GHz top, 140 mW
   * - M1
     - 1.56
     - 1.75
     - 2.11 (8)
     - 2.36 (18)
   * - M2
     - 1.81 (1)
     - 2.59 (45)
     - 2.84 (56)
     - 3.44 (125)
   * - M5
     - 0.50
     - 0.55
     - 1.41
     - 1.75
   * - M6
     - 0.58
     - 0.70
     - 1.75
     - 1.90 (2)
   * - M7
     - n/a
     - n/a
     - 2.62 (43)
     - 2.97 (96)
   * - M8
     - n/a
     - n/a
     - 2.04 (6)
     - 2.33 (18)
   * - M9
     - n/a
     - n/a
     - 1.43
     - 1.64
   * - V1
     - 1.48
     - 2.38 (5)
     - 2.66 (26)
     - 2.56 (36)
   * - V2
     - 0.90
     - 1.03
     - 2.14 (1)
     - 2.37 (2)
   * - V3
     - 0.90
     - 1.03
     - 2.14 (1)
     - 2.37 (2)
   * - V4
     - 0.81
     - 0.93
     - 1.93 (1)
     - 2.14 (1)
   * - V5
     - 0.28
     - 0.35
     - 0.93
     - 1.09
   * - V6 to V8
     - n/a
     - n/a
     - 0.95
     - 1.08

The tiles carry no M3 or M4 supply metal, and the tops' M3 and M4 carry
only their short landings. Against the released grids of run 18 the worst
tile stack fell from 5.22 to 0.90 MA/cm\ :sup:`2` (V3, 1.4 GHz) and the
top's M8 from 5.56 to 2.04. What is left is the M1 and M2 rails beside the
largest clock buffers, in the tiles and the top's strips, and the top's M7
and M8 next to the bumps, where the kit's M8 and M9 width and spacing rules
leave each net at most a third of the area. ``signoff/pending`` lists each
miss with its figure.

Known weaknesses of release 1.3 and 1.3.1:

- The EM check fails on all four levels, as above. The densities are
  estimates on assumed process data, since the kit gives no current limits.
- In release 1.3, the 1.6 GHz top's control strip was filled to 68.4%,
  over the floorplan check's 68.0% (run 20); release 1.3.1 fills it to
  67.3% (run 22), 1.3 points from the bound.
- The top's clock trunk moved off the stacks delays tile r2_c2's branch:
  flat skew between r2_c1 and r2_c2, and between r2_c2 and r2_c3, reads
  7.7 to 8.5 ps in both grades, against 0.9 ps or less in release 1.1
  (run 13). After legalization the trunk buffers of row r2 stand 2.7 um
  east of row r1's (``clock_half_r2_east`` at x = 148.23 um against
  145.53, ``clock_row_r2`` at 102.33 against 99.63), a likely share of the
  cause that was not measured apart. The skew is within the 40 ps limit,
  and the flat skew of the whole hierarchy reads 35.7 ps (1.4 GHz) and
  46.5 ps (1.6 GHz) against 120 ps (run 22).
- The top's clock nets are screened at 2 C V f against the DC limit, and
  most exceed it. They are listed, not judged.
- The 1.6 GHz tile's clock leaves of at most 16 sinks were tried only at
  the tile, and the top's 12 fF bound only at the top (run 19).
- The release 1.1 and 1.2 weaknesses below hold for release 1.3 as well,
  except those of the bump-fed drop, which release 1.3 meets at its
  ceilings.

Power of releases 1.0 to 1.2
----------------------------

Releases 1.0 to 1.2 were signed off on their power over the whole workload
run, about 1,050 ns, of which the stream of 208 records fills about 600 ns.
Over the stream alone they draw 24% to 30% more (run 17). The figures below
and in the earlier run records are whole-run averages.

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run, as signed off
     - Over the stream (run 17)
     - Drop at 50 um bumps over the stream, VDD and VSS
   * - 1.4 GHz tile (releases 1.0 and 1.1)
     - 6.44 mW
     - 8.01 mW
     - n/a
   * - release 1.1 top
     - 94.4 mW
     - 118.3 mW
     - 2.04%, 1.87%
   * - 1.6 GHz tile (release 1.2)
     - 6.84 mW
     - 8.87 mW
     - n/a
   * - release 1.2 top
     - 101.1 mW
     - 131.6 mW
     - 2.36%, 2.04%

Releases 1.1 and 1.2 meet the top's 2.0% share of the static drop only at
the whole-run power, and release 1.2's power goals of 7.7 and 112 mW hold on
the whole-run average only. ``signoff/pending`` lists the two drops. The
releases keep their sign-off as configured.

Figures of releases 1.1 and 1.2
-------------------------------

The 1.4 GHz column gives the tile of run 12, which release 1.1 keeps, and
the release 1.1 top of run 13. The 1.6 GHz column comes from run 16. Power
is the whole-run average (section Power of releases 1.0 to 1.2).

.. list-table::
   :header-rows: 1
   :widths: 24 18 29 29

   * - Target
     - Limit (1.4 / 1.6 GHz)
     - 1.4 GHz grade, release 1.1 (runs 12 and 13)
     - 1.6 GHz grade, release 1.2 (run 16)
   * - core_clk setup at SS, 5% OCV, 25 ps uncertainty
     - 714 / 625 ps, slack >= 0
     - tile +58.0 ps, top +89.1 ps (sign-off); flat +72.7 ps
     - tile +25.5 ps, top +34.3 ps (sign-off); flat +27.6 ps
   * - Hold at SS and FF, 8 ps uncertainty
     - slack >= 0
     - tile +10.8 ps, top +10.8 ps (FF); flat +10.8 ps
     - tile +8.9 ps, top +13.5 ps (FF); flat +11.5 ps
   * - Port budgets (stream in, stream_ready out, drain out)
     - 320, 355, 285 ps in both
     - met (sign-off)
     - met; stream inputs +35.5 ps (sign-off)
   * - Record rate
     - one record per 4 cycles
     - 4.000 cycles (bench workload)
     - 4.000 cycles
   * - Latency, last beat to first drain word
     - at most 32 cycles, identical
     - 22 cycles, every chunk
     - 22 cycles, every chunk
   * - Stage balance, regeneration and lanes, routed at SS
     - spread <= 143 / 125 ps
     - 123.2 ps
     - 107.4 ps (slowest 542.6, fastest 435.2 ps)
   * - Register fan-out after routing
     - <= 24 flop loads
     - 24
     - 24
   * - core_clk skew across the hierarchy, flat
     - 120 ps
     - 34.5 ps SS; adjacent tiles <= 0.9 ps
     - 29.6 ps SS; adjacent tiles <= 0.4 ps
   * - SLVT share
     - <= 25% of cells
     - tile 11.8%, top 6.9%
     - tile 11.6%, top 14.4%
   * - Utilization
     - tile 70%, top control strip 66%
     - tile 71.0%, control strip 67.6%
     - tile 71.2%, control strip 67.2%
   * - Outline
     - tile <= 2,620 um2, top <= 45,500 um2
     - tile 41.634 x 62.640 um (2,608 um2), top 224.532 x 201.690 um
       (45,286 um2)
     - the same, every pin the same (LEF match check)
   * - Power, typical, whole bench run
     - no goal / tile 7.7 mW, top 112 mW
     - tile 6.44 mW, top 94.4 mW
     - tile 6.84 mW, top 101.1 mW
   * - Static IR drop (typical, workload)
     - tile 1.0%, top 2.0%
     - tile 0.25%, top 0.43% ideal; top 1.64% fed at 50 um bumps
     - tile 0.36%, top 0.47% ideal; top 1.87% fed at 50 um bumps
   * - Placed cells
     - about 320,000 (specification's estimate)
     - 161,908 (12 x 11,189 + 27,640), with LANES at 4, the top of its
       range
     - 162,944 (12 x 11,287 + 27,500)
   * - Coverage, all bench runs
     - 90% of lines and branches
     - 100% and 100%
     - 100% and 100%
   * - Mutants caught
     - sign-off's bars
     - tile 30 of 30 and 20 of 20 (control), top 30 of 30 and 16 of 20
     - tile 30 of 30 and 20 of 20, top 30 of 30 and 16 of 20
   * - Scan chains
     - 4 per tile, 16 at the top, first bit on the first shift edge
     - every chain traced and shifted (scan shift simulation)
     - every chain traced and shifted
   * - Layers
     - tiles M1-M6, top M1-M7, power M8-M9
     - as required
     - as required
   * - Router and DRC violations
     - 0
     - 0
     - 0

Release 1.2: the 1.6 GHz grade
------------------------------

Release 1.2 is release 1.1 closed at core_clk 625 ps (1.6 GHz) on the same
tile and block outlines and pins, as the levels ``wga_tile_1g6`` and
``wga_top_1g6``. It has no RTL change of its own. Its sources are a copy of
the release sources with release 1.1's patches and then the grade's
(``grade_1g6/*.patch``) applied under ``build/1g6/src``, and the copy's own
Makefile builds both levels into ``build/1g6``. The grade's patches set the
period in the constraints and design files, hold the 1.4 GHz tile outline
and control strip in the floorplans, repair setup at 30 and 25 ps instead of
75 and 70, end the global-route repair with a power recovery pass, and
rename the macros in the hand-off views. Section Release 1.2 of
*Catamarca-WGA plan* gives the budgets and the closure, and runs 14 to 16
record it.

One run of ``make signoff`` from a clean checkout of commit 283b93c
gave SIGNOFF PASS for the tile, the release 1.1 top and both levels of the
grade, every project check passed on the grade's databases, the bump-fed IR
drop and the hand-off read-back included, and ``signoff run --release``
passed on both grade levels (run 16). The same run rebuilt the release 1.0
and 1.1 databases from their unchanged sources. Their final DEF, netlist
and SPEF came out byte for byte as built from v1.1, and their GDS differ
only in header dates (run 16).
The release is tagged ``v1.2``. It differs from 283b93c in the run
records, the documents and the folders that ``make lef-views-1g6`` makes
before it builds the LEF abstracts alone, as CI does. ``make signoff`` builds
the whole hand-off first and does not take that step.

Release 1.1: the non-finite slice count
---------------------------------------

Release 1.1 is signed off. It adds the register NONFINITE (0x0014), a count
of the drained slices that held an infinity or a NaN, and ID version 0x02,
as an ECO on the routed top of release 1.0 (``eco/``). One run of
``make signoff`` from a clean checkout of commit afe16a9 gave SIGNOFF PASS
for the tile, the release 1.0 top and the release 1.1 top, every project
check passed on the release 1.1 database, and ``signoff run --release``
passed on the tile and the release 1.1 top (run 13). The release is tagged
``v1.1``. It differs from afe16a9 only in the run records and their
recorded figures, the documents and the ``make images-eco`` target, none of
which the build reads.

Release 1.0
-----------

Release 1.0 is signed off. Both levels give SIGNOFF PASS on the design of
commit c922c35, in the recorded run of ``make signoff`` from a clean checkout
and in ``signoff run --release`` (run 12), and every project check passes on
the same routed databases. The release is tagged ``v1.0``. It differs from
c922c35 only in the run records and their recorded figures, the documents
(``doc/``, the README and ``tools/README.rst``) and the ``make release``
target, none of which the build reads.

The release 1.0 RTL is frozen at commit c8c29b3, its last change, which
split the fan-out of the regeneration pipelines' match registers and of the
logits' sign bits. None has been made since. Release 1.1 leaves the release
1.0 RTL, constraints and layout scripts as they are, so that make still
rebuilds the release 1.0 databases. Its RTL, testbench, model, cases and
check changes are patches in ``eco/`` that make applies to a copy under
``build/eco/src``, and ``make route-eco`` runs the ECO stage on the release
1.0 routed top.

Figures of releases 1.0 and 1.1
-------------------------------

Release 1.0 figures come from run 12, made by ``make signoff`` from a clean
checkout of commit c922c35. Release 1.1 figures come from run 13, made by
``make signoff`` from a clean checkout of commit afe16a9. Where the two
releases share a figure (the tile, the outline) it is given once.

.. list-table::
   :header-rows: 1
   :widths: 26 16 29 29

   * - Target
     - Limit
     - Release 1.0 (run 12)
     - Release 1.1 (run 13)
   * - core_clk setup at SS, 5% OCV, 25 ps uncertainty
     - 714 ps, slack >= 0
     - tile +58.0 ps, top +88.6 ps (sign-off); flat +72.7 ps
     - top +89.1 ps (sign-off); flat +72.7 ps
   * - Hold at SS and FF, 8 ps uncertainty
     - slack >= 0
     - tile +10.8 ps, top +10.6 ps (FF); flat +10.8 ps (FF)
     - top +10.8 ps (FF); flat +10.8 ps (FF)
   * - Record rate
     - one record per 4 cycles
     - 4.000 cycles (bench workload)
     - 4.000 cycles
   * - Latency, last beat to first drain word
     - at most 32 cycles, identical
     - 22 cycles, every chunk
     - 22 cycles, every chunk
   * - Stage balance, regeneration and lanes, routed at SS
     - spread <= 143 ps
     - 123.2 ps (slowest 588.7 ps, fastest 465.5 ps)
     - 123.2 ps
   * - Register fan-out after routing
     - <= 24 flop loads
     - 24 at both levels
     - 24, the new reset leaves included
   * - core_clk skew across the hierarchy
     - 120 ps
     - 34.8 SS, 26.3 FF ps flat; adjacent tiles <= 0.9 ps
     - 34.5 SS, 26.0 FF ps flat; adjacent tiles <= 0.9 ps
   * - SLVT share
     - <= 25% of cells
     - tile 11.8%, top 6.8%
     - top 6.9%
   * - Utilization
     - tile 70%, top control strip 66%
     - tile 71.0%, control strip 67.1%
     - control strip 67.6%
   * - Outline (goals at RTL freeze)
     - tile <= 2,620 um2, top <= 45,500 um2
     - tile 41.634 x 62.640 um (2,608 um2), top 224.532 x 201.690 um
       (45,286 um2)
     - unchanged (frozen check)
   * - Placed cells
     - about 320,000 (specification's estimate)
     - 161,704 (12 x 11,189 + 27,436), with LANES at 4, the top
       of its range; see *Catamarca-WGA plan*
     - 161,908 (the top's own 27,640)
   * - Static IR drop (typical, workload)
     - tile 1.0%, top 2.0%
     - tile 0.25%, top 0.42% with ideal feeds over the top pins;
       top 1.66% fed at 50 um bumps
     - top 0.43% ideal; top 1.64% (VDD) and 1.52% (VSS)
       fed at 50 um bumps
   * - Coverage, all bench runs
     - 90% of lines and branches
     - tile 100% and 100%, top 100% and 100%
     - top 100% and 100%
   * - Mutants caught
     - sign-off's bars
     - tile 30 of 30 and 20 of 20 (control), top 30 of 30 and
       16 of 20
     - top 30 of 30 and 16 of 20
   * - Scan chains
     - 4 per tile, 16 at the top, first bit on the first shift edge
     - every chain traced and shifted, lengths equal to the synthesized
       flop counts (scan shift simulation)
     - chain 12 has 1,270 flops (+36), chain 13 1,233 (+2); all shifted
   * - Layers
     - tiles M1-M6, top M1-M7, power M8-M9
     - as required (sign-off routing check)
     - as required
   * - ECO size against its goals
     - added <= 352, removed <= 130, rerouted <= 900, moved 0
     - n/a
     - 322 added, 118 removed, 747 nets rerouted, 0 moved
   * - Router and DRC violations
     - 0
     - 0 at both levels
     - 0

Closed in releases 1.0 and 1.1
------------------------------

- Release 1.1 (issue of the non-finite slice count): the specification of
  NONFINITE and of the ID version of each release, the plan of the new
  logic, the design review's rows E1 to E5, the RTL, model, cases,
  testbench and four-state check changes as patches in ``eco/``, the
  scripted ECO stage on the release 1.0 routed top, equivalence of the ECO
  netlist with the patched RTL, sign-off of the ECO top with its frozen
  table and goals, every project check on the ECO database, and the ECO
  top's hand-off views (``make handoff-eco``).
- The specification (``doc/``), the bit-exact reference model and its
  cases, the full RTL (frozen), and the testbench with the throughput and
  latency figures, a tile driven alone and the sequencer's counters near
  their wrap.
- Constraints for both modes, synthesis, floorplans at the outline of RTL
  freeze, power grids, scan chains with their shift simulation, clock trees,
  routing and GDS at both levels.
- Equivalence of both levels' final netlists with their RTL, and sign-off
  of both levels (SIGNOFF PASS in the recorded run and in the release run).
- The project's own checks on the routed databases: stage delay (routed,
  extracted, SS), fan-out, floorplan and scan, SLVT share, the four-state
  reset check on the RTL and on the synthesized and routed netlists, flat
  timing in both modes at SS and FF, and the scan shift simulation.
- The hand-off views of both levels (``make handoff``), read back in the
  layout tool and the timer, the per-stage delay table
  (``runs/stage_delay.txt``), the fan-out report (``runs/fanout.txt``) and
  the integration notes (*Catamarca-WGA integration notes*).

Known weaknesses
----------------

Releases 1.0 to 1.3.1:

- Built with two or three lanes, the last lane takes beat 3's logit and
  the label compares use the beat number, so the weight gradients are
  wrong; row 2's last lane matches no label. Four lanes, the only count
  that was laid out, are right.
- The short-chunk count rises when the hold starts, up to 64 cycles before
  the held record's beat 3 is accepted, and counts a held record that is
  then cut.

Release 1.4 mends both.

Release 1.2:

- At the top's power goal of 112 mW the bump-fed drop would scale to about
  2.07% on VDD, over the top's 2.0% share. The goal was set from release
  1.1's 1.64% at 94.4 mW, and the grade's layout drops 1.87% at its 101.1 mW
  (run 16), so the share holds at the measured workload but not at the
  goal itself.
- The margin and aim trials of run 14 ran on the tile alone, and the top
  took the tile's margins without trials of its own.
- The grade tile's hold at FF in sign-off is +8.9 ps, below release 1.1's
  +10.8 ps. Flat timing across the hierarchy reads +11.5 ps.
- The grade's RTL is release 1.1's, and its benches run through sign-off in
  Verilator at 625 ps and in the four-state reset check. The runs of
  ``make bench-rtl`` in the four-state simulator, with random start states,
  are not repeated for the grade, since ``tb/run.sh`` runs the release 1.0
  sources at the root.
- The grade's hand-off first writes its views under the database names in
  ``build/1g6/handoff/work/`` and then renames them. Those copies are no
  hand-off views, and only the renamed ones are read back.
- The four control mutants of release 1.1's top survive in the grade too.

Releases 1.0 and 1.1:

- Release 1.1: five mutants of the count's upper half, which only 65,536
  counted slices reach from the ports, survive where sign-off's draw lands
  on them. The bench tests the count's carries on its own copy of the
  count module, as for RECORDS and CHUNKS. Sign-off's own draw passes the
  bars, but two of five other seeds tried on the patched sources missed the
  26 of 30 bar, one of them by a survivor in the count and one as release
  1.0 does.
- Release 1.1: repair buffered the transport net with a chain of five
  buffers at the drain strip's west edge and one in the control strip, so
  one BUFx2 drives the 214 um wire (132 ps slew at SS). It meets timing by
  291.6 ps, but one strong driver would do.
- The top's sign-off IR figure feeds the grid ideally over all of its M9
  pin shapes. Fed at a 50 um bump pitch it drops 1.66%, within the 2.0%
  share, but at 60 um it exceeds it (run 09 layout); the chip's bumps must
  meet section Power of *Catamarca-WGA integration notes*. The bump model has ideal bumps and no
  package, and electromigration is not judged, since the kit's LEF gives no
  current limits.
- The sign-off DRC at the top samples 97 of 483 windows.
- Sign-off times the tiles at the top through their timing views. Flat
  timing of the whole hierarchy reads the top's setup 15.9 ps lower
  (+72.7 ps against +88.6 ps), still met, and the flat timing check judges
  it.
- The east 10 um of the top has no VDD strap on M9, since the outline ends
  before the next one, and is fed on VDD through M8 alone.
- ASAP7 has one set of extraction rules, so the SS and FF parasitics of
  sign-off and of the hand-off are the same extraction.
- The sequencer's RECORDS and CHUNKS carries into their upper halves are
  tested on a copy of the sequencer in the bench, preloaded near the wrap,
  not inside the design under sign-off, which forbids a bench to reach
  into it. Sign-off's mutant of the CHUNKS upper half (wga_sequencer.sv:280)
  survives within the bars.
- The top's drain count mutants of tile columns 0 and 1 (wga_tile.sv:68,
  75, 78) survive within the bars. They are equivalent at the top's ports:
  column 0's drain_in is tied to 0 and each column passes on only 48 words,
  so a drain of column 0 that stops after 16 to 65 shifts, or of column 1
  after 32 to 65, changes only invalid zero words or state that no later
  column takes, and stream_ready keeps swaps at least 68 edges apart. The
  tile alone catches them as mutants of the tile.
- The scan shift simulation has no timing, and the four-state checks no
  timing or metastability.
- The bench's Verilator build runs without C++ optimization, because the
  optimized build took 33 minutes.
- The tile's timing view for the top is written from the flow's
  extraction, which reads 11% more wire capacitance than sign-off's.
