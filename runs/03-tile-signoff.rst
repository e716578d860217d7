Run 03: first whole sign-off of the tile
========================================

Made from commit b09fdd5 with ``make signoff-tile`` (236 s).

All layout, timing and logic checks passed: placement, grid, routing,
parasitics, electrical, slack, corners, clocks, sdc, constrained,
exceptions, crossings, structure, size, equiv, rtl, drc and lvs. From the
report:

.. code-block:: text

   setup_slack_func_SS_ns   0.0206     hold_slack_func_FF_ns   0.0058
   setup_slack_shift_SS_ns  2.2021     hold_slack_shift_FF_ns  0.0058
   clock_skew_ns            0.0097     port_skew_ns            0.0055
   clock_slew_ps            27.3       utilisation_pct         68.3
   placed_cells             10769      router_violations       0
   drc_violations           0

The verdict was FAIL. The bench failed its workload run on the register
port ("reg_ack rose without a request", a race in the bench's monitor when a
request is dropped on the edge that samples the acknowledge), and coverage,
mutants, gatesim, power and ir failed with it, since each needs a passing
run. ``record`` failed because ``runs/signoff.csv`` did not exist yet.

Fixes that followed: the bench's monitor, and a recorded run (see the
latest record).

Weak points seen: hold at FF has 5.8 ps of margin, and the top's flat
timing reads hold inside a tile a few ps worse than the tile alone.
