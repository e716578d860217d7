Run 06: the tile signs off
==========================

Made from commit def4dd6 (RTL and flow as in run 03, testbench with
its monitor fixed and the scan_en assertion) with
``signoff run -j 4 signoff/wga_tile.toml --record`` (11 min).

.. code-block:: text

   SIGNOFF PASS wga_tile: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record
   figures: bench_record_cycles=4 bench_chunk_latency_cycles=22 synth_cells=9404
   cell_area_um2=1718.8 power_mw=6.2004 setup_slack_ns=0.020615
   hold_slack_ns=0.005758

All eleven bench runs passed with the tile tested where it stands in the top,
and so did gate simulation of the synthesized and final netlists, coverage,
mutants, power and IR drop (static, fed over the tile's M6 pins: an ideal
feed).

Two mutants survived, within the bars:

- ``rtl/wga_fp32_normalize.sv:30``, ``u_add.sum[12]`` stuck at 0 as the
  condition of the leading-zero count in lane 1;
- ``rtl/wga_lane.sv:342``, ``shifting`` stuck at 1 as the condition of the
  shadow valid update in lane 0.

Each needs a better test: a sum whose leading one sits at bit 12, and a
check of the shadow valid bits outside a drain. Neither is written yet.

The first attempt of this run failed ``exceptions`` when the functional SDC
was edited while the run read it; a run on the unchanged file passed.
``runs/signoff.csv`` now holds the tile's recorded figures.
