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
   * - 05
     - both
     - own checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 06
     - tile
     - SIGNOFF PASS
     - +20.6
     - 0
     - +5.8
     - 0
     - 0
     - 1,718.8
   * - 07
     - both
     - flat timing, func mode
     - +16.7
     - n/a
     - +6.1
     - n/a
     - n/a
     - n/a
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
   * - 12
     - tile
     - SIGNOFF PASS, release
     - +58.0
     - 0
     - +10.8
     - 0
     - 0
     - 1,755.2
   * - 12
     - top
     - SIGNOFF PASS, release
     - +88.6
     - 0
     - +10.6
     - 0
     - 0
     - 3,792.5 (top's own cells)
   * - 13
     - top, release 1.1 ECO
     - SIGNOFF PASS, release
     - +89.1
     - 0
     - +10.8
     - 0
     - 0
     - 3,822.5 (top's own cells)
   * - 14
     - 1.6 GHz grade, both
     - 6_final, own checks
     - tile +19.8, top +30.2 (flow)
     - 0
     - tile +11.6, top +14.3 (flow)
     - 0
     - 0
     - tile 1,777.2 with taps, control strip 3,717.1
   * - 15
     - 1.6 GHz grade, both
     - sign-off (record and levels open)
     - tile +25.5, top +34.3
     - 0
     - tile +8.9, top +13.5
     - 0
     - 0
     - tile 1,760.6, top 3,793.4 (top's own cells)
   * - 16
     - 1.6 GHz grade, both
     - SIGNOFF PASS, release
     - tile +25.5, top +34.3
     - 0
     - tile +8.9, top +13.5
     - 0
     - 0
     - tile 1,760.6, top 3,793.4 (top's own cells)
   * - 17
     - released levels, both grades
     - power and drop over the stream
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tops drop 2.040% and 2.357% at 50 um bumps
   * - 18
     - released levels, both grades
     - EM check at the ceilings
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - worst 5.22 (tile V3), 11.6 MA/cm2 (top V5)
   * - 19
     - release 1.3 grid designs
     - grid stage, 6_final of the tiles
     - tile +27.1, top +81.6 (flow)
     - 0
     - tile +11.2, top +13.4 (flow)
     - 0
     - 0 (P4: 228, not taken)
     - tile 70.9% (1.4 GHz), 72.0% (1.6 GHz)
   * - 20
     - release 1.3, both grades
     - sign-off, own checks, EM
     - 1.4 GHz tile +39.1, top +87.1; 1.6 GHz tile +18.5, top +29.7
     - 0
     - +10.1, +13.2; +8.3, +13.4
     - 0
     - 0
     - tile 70.9%, 72.0%; control strip 67.9%, 68.4% (miss)
   * - 21
     - 1.6 GHz top of release 1.3, five layouts
     - 6_final, own checks
     - +35.6 (flow, v4)
     - 0
     - +10.0 (flow, v4)
     - 0
     - 0
     - control strip 67.3% (v4; 68.4% base)
   * - 22
     - release 1.3.1, both grades
     - sign-off, own checks, EM
     - 1.4 GHz tile +39.1, top +87.1; 1.6 GHz tile +18.5, top +39.9
     - 0
     - +10.1, +13.2; +8.3, +10.0
     - 0
     - 0
     - tile 70.9%, 72.0%; control strip 67.9%, 67.3%
   * - 23
     - release 1.3.1's databases, the tops' analysis and the rails' cells
     - EM causes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 24
     - release 1.4, four designs of the cells' stacks, both grades
     - 6_final, EM
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - tile 70.8%, 71.9% (design D)
   * - 25
     - release 1.4, both grades
     - sign-off, own checks, EM
     - 1.4 GHz tile +35.2, top +90.0; 1.6 GHz tile +17.7, top +31.8
     - 0
     - +9.8, +11.9; +7.9, +7.3
     - 0
     - 0
     - tile 70.8%, 71.9%; control strip 67.7%, 66.9%
   * - 26
     - releases 1.0 to 1.3.1, built again
     - 6_final
     - as recorded
     - as recorded
     - as recorded
     - 0
     - 0
     - every layout equal to run 22's
   * - 27
     - release 1.4 with the lane and short-chunk mends, four levels
     - SIGNOFF PASS
     - 1.4 GHz tile +35.2, top +90.2; 1.6 GHz tile +17.7, top +33.4
     - 0
     - +9.8, +14.2; +7.9, +9.1
     - 0
     - 0
     - tile 70.8%, 71.9%; control strip 67.9%, 67.5%
   * - 28
     - release 1.4, one clean ``make signoff`` of a checkout
     - SIGNOFF PASS
     - as run 27
     - 0
     - as run 27
     - 0
     - 0
     - as run 27
   * - 29
     - release 1.4 with each stack's own V1 cuts, the strip's closer M7
       straps and the bench's SLICE_BASE mend, four levels
     - SIGNOFF PASS
     - 1.4 GHz tile +34.4, top +93.9; 1.6 GHz tile +18.5, top +37.3
     - 0
     - +9.7, +8.0; +7.7, +4.1
     - 0
     - 0
     - tile 70.8%, 71.9%; control strip 68.0%, 67.5%
   * - 30
     - release 1.4 with stacks for every large clock cell, two V4 rows
       under the shunts and the 1.4 GHz top's hold margin of 10 ps, four
       levels
     - SIGNOFF PASS
     - 1.4 GHz tile +29.1, top +90.3; 1.6 GHz tile +19.4, top +36.1
     - 0
     - +9.7, +9.2; +6.6, +9.6
     - 0
     - 0
     - tile 70.9%, 72.0%; control strip 67.3%, 67.6%

Layout pictures: ``images/wga_tile_routed.png`` and
``images/wga_top_routed.png``, both from run 12, drawn by ``make images``,
and ``images/wga_top_eco_routed.png`` and ``images/wga_top_eco_added.png``
(the added cells and rerouted nets alone), both from run 13, drawn by
``make images-eco``.
``images/wga_tile_1g6_routed.png`` and ``images/wga_top_1g6_routed.png``
show the 1.6 GHz grade's routed levels of run 16, drawn by
``make images-1g6``.
``images/wga_tile_r13_routed.png``, ``images/wga_top_r13_routed.png``,
``images/wga_tile_1g6_r13_routed.png`` and
``images/wga_top_1g6_r13_routed.png`` show release 1.3's routed levels,
drawn by ``make images-r13`` and ``make images-1g6-r13``: the 1.6 GHz top
of release 1.3.1 from run 22, the other three from run 20, whose databases
run 22 rebuilt unchanged.
``images/wga_tile_r14_routed.png``, ``images/wga_top_r14_routed.png``,
``images/wga_tile_1g6_r14_routed.png`` and
``images/wga_top_1g6_r14_routed.png`` show release 1.4's routed levels,
drawn by ``make images-r14`` and ``make images-1g6-r14`` from run 30. ``r23/``
holds run 23's tables: each landing's current in the tops' runs against the
tile's own, and the cells behind each failing rail element.
``stage_delay.txt`` and ``fanout.txt`` are the hand-over reports of run 12,
generated by ``make reports RUN=12``, and ``stage_delay_1g6.txt`` and
``fanout_1g6.txt`` those of the 1.6 GHz grade in run 16, generated by
``make reports-1g6 RUN=16``.
