Run 07: flat timing across the hierarchy
========================================

Made from commit 874873a with ``make check-flat-timing`` on the routed
databases of runs 04 and 06 (about 5 minutes, func mode only).

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - FF
   * - Setup WNS
     - +16.7
     - +190.4
   * - Hold WNS
     - +10.1
     - +6.1
   * - Hold, control strip to column 0
     - +183.9 to +194.9
     - +86.3 to +93.8
   * - Hold, tile to tile (nine boundaries)
     - +186.5 to +194.6
     - +91.3 to +97.7
   * - Hold, column 3 to drain aligner
     - +93.8 to +106.9
     - +40.7 to +47.2
   * - core_clk skew across the hierarchy (bar 120)
     - 34.7
     - 22.7
   * - Largest adjacent-tile skew (bar 40)
     - 1.8
     - 2.4

The check failed as it should with a 1 ps bar on adjacent-tile skew:

.. code-block:: text

   flat_timing: FF func skew 2.4 ps on r2_c1-r2_c2, above 1 ps
   CHECK flat_timing FAIL: 3 figures out of bounds, first: FF func skew 1.2 ps on r0_c1-r0_c2, above 1 ps

Not run: the shift mode, and setup on the tile boundaries (only hold is
broken down by boundary). Launching registers of a boundary are collected
from at most 100 hold paths each, which can undercount them in the skew
means; the worst slacks are not affected.
