Run 02: tile placement and first route
======================================

Made from commit b09fdd5, ``make route-tile``, 4 threads.

The first tile placement with scan flops swapped in and the clock gates in
place met the placement bar (no worse than -36 ps at SS) with margin:
WNS +40.3 ps. The lane stages at placement, from
``build/wga_tile/reports/3_place_stages.rpt``:

.. code-block:: text

   multiply_1  546.6 ps arrival  slack 113.8  g_q[40] -> u_mul.stage_exponent[8]
   multiply_2  591.6             slack  67.1  stage_sum[4] -> product_infinite
   prepare     618.2             slack  40.3  normalize.exponent[0] -> prepare.shift[2]
   align       575.9             slack  83.5  accumulator[8] -> small_significand[24]
   add         601.8             slack  51.0  align.subtract[0] -> sum[27]
   normalize   605.4             slack  59.6  add.sum[3] -> normalize.exponent[5]
   round       543.1             slack 109.4  normalize.fraction[0] -> accumulator[22]

The spread of the lane stages is 75 ps, inside the 143 ps band.

The first routed tile failed two sign-off items that were flow faults:
``structure`` (the lockup latches and the constant top 16 bits of ``h_out``
were not listed) and ``electrical`` (``drain_in[32]`` and ``scan_out`` had no
port buffer). The latches and constant outputs are now allowed with reasons in
the tile's configuration, and placement buffers every port.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - Hold FF (ps)
     - Cells
     - Utilization
   * - 3_place
     - +42.8
     - -41.6 (ideal clocks)
     - 9,872
     - 65.2%
   * - 4_cts
     - +20.2
     - +8.0
     - 10,556
     - 67.8%
   * - 5_route
     - +15.0
     - +7.7
     - 10,769
     - 68.3%

Global route overflow fell from 75 tracks to 0; detailed routing went from
812 violations to 0 in eight passes. The clock tree has 94 LVT buffers,
125 to 134 ps of insertion delay and 8.5 ps of skew.
