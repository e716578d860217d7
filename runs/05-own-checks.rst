Run 05: the project's own checks
================================

Made from commit 91b6144 with ``make check-stage-delay check-fanout
check-floorplan check-vt-share check-xprop`` on the routed databases of
run 04.

.. code-block:: text

   CHECK stage_delay PASS      spread 140.1 ps (limit 143), slowest 573.4 ps lane2 round,
                               fastest 433.3 ps regen0 fixed (clock pin to data, SS)
   CHECK fanout_wga_tile PASS  largest 24 (u_add.sum[27])
   CHECK fanout_wga_top FAIL   5 registers above 24 flop loads, largest
                               u_regen_r2.mantissa_match with 37
   CHECK floorplan_wga_tile PASS
   CHECK floorplan_wga_top PASS
   CHECK vt_share_wga_tile PASS
   CHECK vt_share_wga_top PASS
   CHECK xprop PASS

The stage-delay bar first read 500 ps against a figure that runs from the
launching clock pin, so it counted the flop's clock-to-output, which the
plan's 500 ps of logic leaves out. It now reads 584 ps (500 plus 84 ps for an
LVT scan flop at SS); the spread bar of 143 ps is the specification's.

Each check was seen to fail on a bad input:

.. code-block:: text

   stage_delay, wrong netlist:  CHECK stage_delay FAIL: timing session for wga_top
                                ended with an error
   fanout, limit 20:            CHECK fanout_wga_tile FAIL: 4 registers above 20 flop loads
   floorplan, pin moved west:   output pins FAIL ... 171 ports, 1 misplaced (g_out[0] west M6)
   floorplan, chain cut:        scan chains: 4 chains, 1 broken, 22 flops off, 0 twice
   vt_share, limit 5%:          CHECK vt_share_wga_tile FAIL: SLVT 8.2% of 9662 cells, above 5%
   xprop, unknown reset:        CHECK xprop FAIL: 64 unknown or nonzero idle samples after both resets

Open: the top's fan-out (listed in signoff/pending). The four-state check
runs on the RTL only, where an unknown that enters an ``if`` takes the else
branch, so it is optimistic.
