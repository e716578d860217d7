Run 01: trial synthesis and the lane count
==========================================

Made from commit 7c4634f (tile RTL 867497a), ``make synth-tile synth-top``
at the slow corner with LVT named first.

The first synthesis of the full design gave far fewer cells than planned.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Area (um2)
     - SLVT share
   * - Tile (``wga_tile``)
     - 24,000
     - 9,442
     - 1,422.7
     - 11.0%
   * - Top's own logic (``wga_top``)
     - 32,000
     - 20,406 (20,418 with the 12 tiles)
     - 2,823.6
     - 13.2%

Decision
--------

The accepted lane range is 2 to 4, and the count nearest the planned size
is the largest, so ``LANES`` stays at 4. A larger tile would need logic that
serves no function. The whole block then places about 154,000 cells
(12 x 10,769 + 24,442 at the first placements) against the planned 320,000.
The gap comes from the plan's estimates, which assumed about 0.10 um2 a cell
and a heavier lane: the lane's registers (1,024 accumulator and shadow flops
a tile) are as planned, and the arithmetic maps to about 2,000 cells a lane.

The floorplan is re-derived from this synthesis in the layout scripts: the
tile outline follows the synthesized area at 70% and 1.5:1, and the top's
control strip follows the top's own area at 66%.

Not checked in this run: timing with wires (see run 02).
