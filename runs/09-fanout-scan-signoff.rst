Run 09: fan-out split, scan shift simulation, both levels sign off again
=======================================================================

Made from commit f975de6 with ``signoff run -j 6 --record`` on
``signoff/wga_tile.toml`` (8.5 min) and then ``signoff/wga_top.toml``
(about 20 min), and with ``make checks`` on the same routed databases.

Cause and fix
-------------

The fan-out check of run 05 found five top registers above the
specification's 24 flop loads after routing. Each regeneration pipeline's
``mantissa_match`` selected the whole normalize source, its shift and its
exponent, and each logit's sign bit complemented all 36 bits of its
fixed-point operand. The RTL now keeps three copies of match (one for each
half of the source, one for the shift and exponent) and a second register
of each logit sign in the unpacker for the operand's upper half. The top
was synthesized and laid out again; the tile is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - Largest top fan-out (flop loads, bar 24)
     - 37 (``u_regen_r2.mantissa_match``)
     - 24 (a tile adder bit), no top register above 24
   * - Top setup at SS (sign-off)
     - +37.7 ps
     - +31.0 ps
   * - Top hold at FF (sign-off)
     - +8.4 ps
     - +7.4 ps
   * - Top synthesized cells
     - 20,291
     - 20,519
   * - Control strip utilization
     - 64.3%
     - 63.7%
   * - Stage spread (bar 143 ps)
     - 140.1 ps
     - 140.2 ps
   * - Top mutants caught, all modules
     - 83% of a new draw (5 survivors)
     - 30 of 30
   * - Top power, workload, typical
     - 91.5 mW
     - 91.5 mW
   * - Top IR drop (ideal M9 feed)
     - 0.44%
     - 0.45%

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS wga_tile: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record
   PASS  ir        drop/VDD 0.27229 % (at most 1), 1.91 mV at clkbuf_leaf_25_core_clk
   PASS  coverage  lines 100 % (215 of 215), branches 100 % (74 of 74)
   PASS  mutants   all 30 of 30 caught; control 18 of 20 caught

   SIGNOFF PASS wga_top: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record
   figures: bench_record_cycles=4 bench_chunk_latency_cycles=22 synth_cells=20519
   cell_area_um2=3736.5 power_mw=91.547 setup_slack_ns=0.031031
   hold_slack_ns=0.007366 chunk_latency_spread_cycles=0
   PASS  levels    wga_tile: build/signoff/wga_tile/report.json says PASS
   PASS  coverage  lines 99.339 % (601 of 605), branches 99.052 % (209 of 211)
   PASS  mutants   all 30 of 30 caught; control 16 of 20 caught

The first top run of this commit's design, before the new bench cases,
failed ``mutants`` at 83.3% (25 of 30) and ``levels``, because the tile's
GDS had been written again by a rebuild of the tile and no tile run had yet
judged it. The tile was signed off again on that GDS, with the same figures
as run 06, and the new cases (``arith_paths``) and reset tests raised the top
to 30 of 30.

Uncovered at the top: ``rtl/wga_sequencer.sv`` lines 266, 267, 279 and 280,
the carries into the upper halves of the RECORDS and CHUNKS counters, which
need 65,536 records or chunks.

Own checks
----------

.. code-block:: text

   CHECK fanout_wga_tile PASS      largest 24
   CHECK fanout_wga_top PASS       32305 registers, largest 24, above 24: 0
   CHECK floorplan_wga_tile PASS
   CHECK floorplan_wga_top PASS    control strip 63.7%, drain strip 15.0%
   CHECK vt_share_wga_tile PASS
   CHECK vt_share_wga_top PASS     SLVT 2.3%
   CHECK stage_delay PASS          spread 140.2 ps, slowest 573.4 ps lane2 round
   CHECK xprop PASS
   CHECK scan_shift_wga_tile PASS  596, 596, 596, 595 shifts
   CHECK scan_shift_wga_top PASS   2385 x 9, 2381 x 3, 1234, 1231, 1232, 72 shifts
   CHECK flat_timing PASS          SS func setup +16.7, FF shift hold +7.2, skew 26.9 ps

Flat timing now runs in both modes; every session passed:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - SS func
     - +16.7
     - +23.4
   * - FF func
     - +189.2
     - +9.2
   * - SS shift
     - +3830.8
     - +21.0
   * - FF shift
     - +4354.4
     - +7.2

The scan shift check was seen to fail on bad inputs:

.. code-block:: text

   flop taken out of chain 2:   CHECK scan_shift_wga_tile FAIL: scan_in[2] shifts in 595 cycles, expected 596 (and 2 more)
   registered scan_en:          FAIL: scan_in[0] output follows the pattern at no length (and 2 more)
   length set one off:          CHECK scan_shift_wga_tile FAIL: scan_in[2] shifts in 596 cycles, expected 597 (and 1 more)
   new top chain lengths:       CHECK scan_shift_wga_top FAIL: scan_in[12] shifts in 1234 cycles, expected 1230 (and 8 more)

The last line is the check meeting this run's four added flops before its
table was updated. ``make equiv-top`` proved the top's routed netlist equal
to its RTL with the tiles as black boxes (4 s), and found a copy with one AND
gate swapped for an OR gate not equal.

Still open
----------

Mutant survivors within the bars, for which no test is written:

- tile ``rtl/wga_lane.sv:342``, ``shifting`` stuck at 1 in the shadow valid
  update. Outside a drain the shadow valid bits are already 0, and the
  drain input of column 0 is tied to 0, so the top's bench cannot see it; a
  bench of the tile alone that drives ``drain_in`` while the tile is idle
  could.
- tile ``rtl/wga_lane.sv:42``, ``valid_5`` set in reset. The control bus
  is 0 during reset, so the stray write lands in an accumulator that the
  next chunk's first token overwrites.
- top ``rtl/wga_tile.sv:68``, ``:75`` and ``:78`` (drain count and drain
  active in tiles of columns 0 and 1), which lengthen a drain shift that
  then carries only invalid zeros.
- top ``rtl/wga_sequencer.sv:280``, the upper half of CHUNKS, which needs
  65,536 chunks.

The sign-off DRC sampled 97 of the top's 483 windows; IR drop is fed ideally
over the top pins at both levels, so it is an estimate.
