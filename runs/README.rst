Runs
====

One row a run that decided something; each has a record beside this file.
WNS and hold are at SS and FF after the stage reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tile 1,422.7, top 2,823.6
   * - 02
     - tile
     - 6_final
     - +15.0
     - 0
     - +7.7
     - 0
     - 0
     - 1,718.8
   * - 03
     - tile
     - sign-off
     - +20.6
     - 0
     - +5.8
     - 0
     - 0
     - 1,718.8
   * - 04
     - top
     - sign-off
     - +37.7
     - 0
     - +8.4
     - 0
     - 0
     - 3,741 (top's own cells)
   * - 06
     - tile
     - SIGNOFF PASS
     - +20.6
     - 0
     - +5.8
     - 0
     - 0
     - 1,718.8
   * - 08
     - top
     - SIGNOFF PASS
     - +37.7
     - 0
     - +8.4
     - 0
     - 0
     - 3,741.4 (top's own cells)
   * - 09
     - tile
     - SIGNOFF PASS
     - +20.6
     - 0
     - +5.8
     - 0
     - 0
     - 1,718.8
   * - 09
     - top
     - SIGNOFF PASS
     - +31.0
     - 0
     - +7.4
     - 0
     - 0
     - 3,736.5 (top's own cells)
   * - 10
     - tile
     - sign-off, layout groups
     - +18.2
     - 0
     - +11.0
     - 0
     - 0
     - 1,740.4
   * - 10
     - top
     - sign-off, layout groups
     - +53.9
     - 0
     - +11.2
     - 0
     - 0
     - 3,747.0 (top's own cells)
   * - 11
     - both
     - 6_final, own checks
     - tile +26.6, top +82.3 (flow)
     - 0
     - tile +10.8, top +9.0 (flow)
     - 0
     - 0
     - tile 1,771.8 with taps, control strip 3,661.4
   * - 05
     - both
     - own checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

Layout pictures: ``images/wga_tile_routed.png`` and
``images/wga_top_routed.png`` (the tile from run 06, the top from run 09).
