Run 24: the cells' own stacks, four designs laid out in full
=============================================================

Each design was laid out in full at both grades from release 1.3's sources
with ``r14/stacks.patch`` of its day (``make route-top-r14`` and
``route-top-1g6-r14``, a few minutes a grade), the tile judged fed at its
landings (``make ir-landings-r14``, then the EM check at its ceiling) and
the top fed at 50 um bumps through the tile's analysis abstract (run 23's
model c) at its ceiling. For these trial runs the top took each tile's
power from the tile's landing-fed run in place of its sign-off report,
which did not exist yet; the two differ by nothing, since both come from
the same power check on the same layout. Layout is quick against a judged
run, so the designs were judged on the routed layout rather than at
placement. Every figure is the worst element of both nets in
MA/cm\ :sup:`2`, an estimate on assumed process data, with the elements
over the limit of 1.8 in brackets; release 1.3.1's figures are run 22's for
the tiles and run 23's model c for the tops.

The designs
-----------

- A, strap, as the plan first had it: the grid's M2 to M5 vias within the
  cell's pin span and an M5 strap of the grid's width to an M6 strap of
  the net, drawn for the cells whose span ends took more than 15 uA, with
  clock cells' currents from the layout session and a density for the
  rest. Clock cells stand in columns, since release 1.3 moves each to the
  point between two grid straps farthest from them, and a strap crossing
  rows met the other net's stack of the next cell: 8 and 33 of the tiles'
  chosen stacks and 106 of the 1.6 GHz top's found no place. Placing the
  stack at the cell's end, away from the grid stacks, moved the current
  into the V1 cuts beside it.
- B, shunt: the grid's M2 to M4 vias at the cell's centre and an M4 shunt
  0.12 um wide over the rail line between the span's two grid stacks, which
  never leaves its rail line, so no stack meets another.
- C: B with the registers of more than the smallest drive taken at their
  power in the layout session (an SDFHx4 flop of 10.5 uA had counted as
  3.8 uA), cells over 25 uA given two stacks a quarter of their width from
  each end, and a cell whose span has one grid stack only given a strap.
- D, taken: C with one stack at the centre of every cell, since a cell's
  current enters its M1 pin at the pin's centre and the V1 cuts beside a
  stack off the centre carried C's worst figures, and a cell whose strap
  finds no place given a shunt to its span's one stack.

Tiles
-----

.. list-table::
   :header-rows: 1

   * - Design
     - 1.4 GHz M2
     - 1.4 GHz V1
     - 1.6 GHz M2
     - 1.6 GHz V1
     - 1.6 GHz M1
   * - release 1.3.1
     - 1.81 (1)
     - 1.48
     - 2.59 (45)
     - 2.38 (5)
     - 1.75
   * - A
     - 1.80 (1)
     - 2.11 (3)
     - 3.03 (14)
     - 3.04 (4)
     - 2.46 (3)
   * - B
     - 1.69
     - 1.69
     - 2.28 (2)
     - 1.98 (3)
     - below 1.8
   * - C
     - 1.79
     - 1.87 (1)
     - 1.65
     - 2.23 (7)
     - 1.56
   * - D (run 25)
     - 1.68
     - 1.69
     - 1.70
     - 1.99 (2)
     - 1.34

Tops
----

.. list-table::
   :header-rows: 1

   * - Design
     - 1.4 GHz rails M1, M2, V1
     - 1.4 GHz M6, M7, M8
     - 1.6 GHz rails M1, M2, V1
     - 1.6 GHz M6, M7, M8
   * - release 1.3.1 (run 23, c)
     - 2.10 (8), 2.85 (54), 2.65 (29)
     - 1.77, 2.54 (4), 1.62
     - 2.36 (23), 3.40 (119), 2.85 (47)
     - 1.92 (2), 2.91 (14), 1.82 (1)
   * - B
     - 2.06 (1), 2.31 (8), 3.49 (6)
     - 1.86 (1), 2.56 (4), below 1.8
     - below 1.8, 2.21 (11), 2.36 (18)
     - 1.93 (2), 2.91 (14), 1.82 (1)
   * - C
     - 2.55 (5), 3.29 (14), 2.19 (3)
     - 1.82 (1), 2.54 (4), below 1.8
     - 1.89 (3), 2.54 (19), 2.48 (14)
     - 1.91 (2), 2.90 (14), 1.82 (1)
   * - D (run 25)
     - 1.68, 2.08 (7), 2.84 (4)
     - 1.82 (1), 2.52 (4), 1.63
     - 1.93 (1), 2.41 (12), 3.27 (11)
     - 1.91 (2), 2.91 (14), 1.81 (1)

A top's design A was not judged: the tiles had already shown that the
straps leave the hardest cells without a stack and make the rails worse.
In C the tops' clock trunk buffers in the channel beside the control strip
lost B's shunt and found no place for a strap, which brought their rail
back to 3.29; D gives them the shunt again. The M6, M7 and M8 elements
over the limit are the strip's straps near the bumps of run 23, unchanged
by any design of the rails, and the 1.6 GHz top's V4 under the strip's
last grid stack beside the trunk (1.96 and 2.17 in B, 1.92 and 2.18 in
release 1.3.1) carries the trunk's current as it did there. The 1.6 GHz
top's M5 strap beside a bump reads 1.81 to 1.84 in B and C, and 1.77 in
release 1.3.1.

D passes the EM check on the 1.4 GHz tile and leaves two V1 cuts of the
1.6 GHz tile at 1.99 and 1.91, under the stacks of BUFx12f clock leaves of
33 to 39 uA. In the tops, D brings the strips' rails from 2.85 and 3.40 on
M2 to 2.08 and 2.41, while the V1 cuts under the stacks of cells that draw
the most, clock trunk buffers of 24 to 33 uA at the strip's east edge and
pairs of BUFx6f leaves, reach 2.84 and 3.27, more than release 1.3.1's 2.65
and 2.85 under the same analysis: a stack takes the current of its cell off
the rails, and the cuts beside it carry M1's share of all of it at once.

Every layout of every design routed with no router violation, at the
utilization of release 1.3.1 (70.8% and 71.9% for the tiles in D, 79.7%
and 79.6% for the tops).
