Run 23: causes of release 1.3.1's EM misses, on run 22's databases
===================================================================

Cause-finding on the routed databases of run 22, release 1.3.1 (a clean
clone of commit 9852985, whose layouts, sign-off runs, landing-fed tile runs
and bump-fed top runs were kept), with the checks of this commit: the EM
check with ``--elements`` and ``--landing-currents``, ``checks/em_cells.py``,
``checks/ir_landings.py abstract``, ``checks/ir_bumps.py config --replace``
and ``checks/landing_compare.py``. The tops' bump-fed runs were repeated as
``signoff run ... --only grid,power,ir -j 4`` on configurations written by
``checks/ir_bumps.py`` at 50 um bumps with 25 um pads, as in release 1.3;
nothing else of run 22 was rebuilt. Every EM figure is an estimate on
assumed process data, in MA/cm\ :sup:`2` at the level's ceiling.

The top's analysis (C1)
-----------------------

The solver builds one node a supply pin of an instance, ties it to the
centre of every shape of the pin through 1 mOhm, and splits the instance's
current evenly over its pins of the net. Three models of the tile were run
on each top:

- a: run 22's, the tile's abstract, twelve M6 shapes a pin spanning the
  tile;
- b: the same pins cut down to the 192 landings of each net, in one pin;
- c: a pin for each share of a landing's current in the tile's own run fed
  at its landings, eight a landing on average (1,534 to 1,539 pins a net),
  with the top's layout joining them to VDD and VSS.

Current into each landing, over all twelve tiles, against the tile's own
landing-fed run at the top's power (``r23/landings_top.txt``,
``r23/landings_top_1g6.txt``):

.. list-table::
   :header-rows: 1

   * - Grade, model
     - Largest landing (uA)
     - Tile's own largest (uA)
     - Landing / own, range
     - Sum a tile, top / own (mA)
   * - 1.4 GHz, a
     - 603 to 889
     - 107.4
     - 0.00 to 33.9
     - 12.2 to 13.2 / 11.9
   * - 1.4 GHz, b
     - 534 to 1,501
     - 107.4
     - 0.00 to 103
     - 11.8 to 22.3 / 11.9
   * - 1.4 GHz, c
     - 100 to 108
     - 107.4
     - 0.72 to 1.14
     - 11.8 / 11.9
   * - 1.6 GHz, a
     - 684 to 1,008
     - 115.5
     - 0.00 to 107
     - 13.9 to 15.0 / 13.6
   * - 1.6 GHz, b
     - 607 to 1,705
     - 115.5
     - 0.00 to 47.5
     - 13.4 to 25.6 / 13.6
   * - 1.6 GHz, c
     - 114
     - 115.5
     - 0.70 to 1.19
     - 13.4 / 13.6

In a and b a tile's current enters at the landings with the lowest path to
the bumps, and current passes from one strap to another through the ideal
tile (sums over a tile above its own current). Model c puts each landing
within 0.70 to 1.19 times its own current; the top's tile power is 1% under
the tile's ceiling, since the top takes the tile's sign-off power times the
top's ceiling ratio. Release 1.4 takes model c.

The tops' EM, worst of VDD and VSS a layer, elements over the limit in
brackets:

.. list-table::
   :header-rows: 1

   * - Layer
     - 1.4 GHz a
     - 1.4 GHz b
     - 1.4 GHz c
     - 1.6 GHz a
     - 1.6 GHz b
     - 1.6 GHz c
   * - M1
     - 2.11 (8)
     - 2.14 (7)
     - 2.10 (8)
     - 2.37 (23)
     - 2.28 (21)
     - 2.36 (23)
   * - M2
     - 2.84 (56)
     - 2.77 (54)
     - 2.85 (54)
     - 3.39 (122)
     - 3.33 (122)
     - 3.40 (119)
   * - M5
     - 1.41
     - 1.10
     - 1.46
     - 1.74
     - 1.40
     - 1.77
   * - M6
     - 1.75
     - 1.48
     - 1.77
     - 1.88 (2)
     - 1.58
     - 1.92 (2)
   * - M7
     - 2.62 (43)
     - 3.98 (76)
     - 2.54 (4)
     - 2.97 (96)
     - 4.52 (121)
     - 2.91 (14)
   * - M8
     - 2.04 (6)
     - 1.37
     - 1.62
     - 2.33 (18)
     - 1.56
     - 1.82 (1)
   * - M9
     - 1.43
     - 0.95
     - 1.49
     - 1.64
     - 1.10
     - 1.71
   * - V1
     - 2.66 (26)
     - 2.58 (26)
     - 2.65 (29)
     - 2.86 (47)
     - 2.87 (50)
     - 2.85 (47)
   * - V2, V3, V4
     - 2.14, 2.14, 1.93 (1 each)
     - 2.18, 2.18, 1.97
     - 2.14, 2.14, 1.92
     - 2.43, 2.43, 2.19 (1 each)
     - 2.48, 2.48, 2.23
     - 2.43, 2.43, 2.18
   * - V5 to V8
     - 0.95 at most
     - 0.93
     - 0.95
     - 1.10
     - 1.05
     - 1.11

With model c every M7 element over a tile passes. The M7, M8 and V6 to V8
elements still over the limit are these (1.6 GHz, model c): M7 straps in
the control strip, x = 15.1 to 29.3 um, where the strip's M6 straps meet
the M8 straps over the bumps at y = 61 to 63, 115.5 to 116.2, 130.7 to
131.7, 136.5 to 136.9 and 169.0 to 169.3 um, 0.43 to 0.66 mA each (worst
VDD at x = 16.389 um, 0.664 mA, 2.91), the strip's M6 straps at 1.89 and
1.92 beside them, and one M8 element at (62.0, 27.5) um, 1.81 mA, 1.82. At
1.4 GHz four strip M7 elements remain, the worst 2.54 at the same place. No
V6 to V8 via fails. They carry the strip's own current up to the bumps, not
the tiles', so landing zones of M8 and M9 would not relieve them.

The bump-fed drop at the ceiling:

.. list-table::
   :header-rows: 1

   * - Grade
     - a (run 22)
     - b
     - c
   * - 1.4 GHz, VDD and VSS
     - 0.829%, 0.743%
     - 0.550%, 0.480%
     - 0.866%, 0.776%
   * - 1.6 GHz, VDD and VSS
     - 0.935%, 0.830%
     - 0.587%, 0.519%
     - 0.984%, 0.873%

Models a and b read low because the tile joins the top's straps as an ideal
conductor; c leaves only the top's grid to spread the current, and every
figure stays within the top's 2.0%.

The rails (C2)
--------------

Each span is the rail of one net between the two grid stacks that bracket a
failing element; the cells are those on that rail in the span, with their
current from sign-off's power report at the ceiling and their distance to
the nearer stack (``r23/cells_*.txt``, made by ``checks/em_cells.py``; the
tops' from model c). Excerpt, the 1.6 GHz tile::

    net   rail y        span (um) over      worst MA/cm2 span uA  largest cells (kind, uA, um to the nearer stack)
    VDD   35.370      11.83-14.45    5  M2@11.76    2.59    46.2  BUFx12f_L clock buffer 33.0 1.13; SDFHx1_L flop 4.7 0.98; ...
    VDD   12.150      11.83-14.45    8  M2@11.76    2.51    41.4  BUFx12f_L clock buffer 33.4 1.13; SDFHx1_L flop 3.0 0.24; ...
    VDD   20.790      32.82-35.44    2  M2@35.27    2.42    15.0  SDFHx1_L flop 8.3 0.06; SDFHx1_L flop 3.3 0.64; ...
    VSS   20.520      35.06-37.68    5  M2@37.40    2.36    45.4  BUFx6f_L clock buffer 18.3 0.80; BUFx4_L clock buffer 16.2 1.26; ...
    VSS   51.840      35.06-37.68    2  M2@37.40    2.26    37.5  BUFx4_L clock buffer 16.4 1.10; SDFHx4_L flop 10.5 0.39; ...

.. list-table::
   :header-rows: 1

   * - Level
     - Spans with a miss
     - Largest cell of the span
     - Its current (uA)
     - To the nearer stack (um)
   * - 1.4 GHz tile
     - 1
     - clock buffer (BUFx12f)
     - 29.2
     - 1.11
   * - 1.6 GHz tile
     - 15
     - clock buffer 14, flop 1
     - 8.3 to 38.9
     - 0.06 to 1.18
   * - 1.4 GHz top
     - 22
     - clock buffer 20, data cell 1
     - 3.1 to 32.2
     - 0.62 to 1.54
   * - 1.6 GHz top
     - 49
     - clock buffer 43, flop 4
     - 3.0 to 36.9
     - 0.01 to 1.54

The worst element of a span is the M2 segment beside the stack that takes
most of its current, and the span's cells add up to 28 to 64 uA where the
pair carries about 17 uA before M2 fails. A BUFx12f of 33 to 39 uA half-way
between two stacks puts about 20 uA on each pair by itself; two or three
BUFx6f or BUFx4 leaves of 16 to 21 uA in one span do the same in the tops'
strips and in the 1.6 GHz tile. The top's clock trunk buffers stand in the
channels beside the strip, where the next stack is 46 um away (spans
31.08 to 76.98). The spans where the largest cell is a flop lie beside a
stack whose other side holds a clock buffer.

The flow's own power estimate of a cell, at the slow corner with the
flow's activities, read 0.75 to 0.79 of sign-off's ceiling current for all
102 clock buffers of the 1.6 GHz tile, and 11.1 mW against 2.8 mW for the
data cells together; the cells' current densities at the ceilings over
sign-off's report were 5.7 to 8.7 uA a um\ :sup:`2` for all but the clock
cells, 7.2 to 8.6 at the flops' median.

What follows
------------

- The top's drop and EM runs take model c (``checks/ir_landings.py
  abstract``, ``checks/ir_bumps.py config --replace``).
- Each cell whose span's ends take more than a rail pair carries gets a
  stack of its own (run 24).
- The strip's M7 straps near the bumps are the top's remaining upper-grid
  miss; landing zones are not drawn (design review, row C3).
