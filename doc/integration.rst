Catamarca-WGA integration notes
===============================

Catamarca-WGA (``wga_top``) is a hardened block that accumulates the output
layer's weight gradient for a slice of 12 vocabulary rows by 16 hidden
columns. It holds twelve copies of one logic-only tile in three rows of four,
a control strip on its west edge and a narrow drain strip on its east edge.
Records stream in on the west edge at core_clk (714 ps), the register port
runs on cfg_clk (5 ns, asynchronous), and each finished slice drains out of
the east edge. You place 32 copies of the block on the training die.
What the ports and registers do is specified in *Catamarca-WGA ports and
registers*, and the block's own plan is in *Catamarca-WGA plan*.

Every figure below names the run that it comes from. Run 09 is the latest
signed-off layout. The release layout is being made at a smaller outline, so
its outline, pin positions and several timing figures will change. Figures
and files that the release run will give are marked "from the release run".

Outline and placement
---------------------

.. list-table:: Outline (run 09)
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Value
   * - Outline (W x H)
     - 226.746 x 203.310 um (release: figure from the release run)
   * - Area
     - 46,100 um\ :sup:`2`
   * - Core margin on every side
     - 1.08 um
   * - Tiles
     - 12, each 42.012 x 63.180 um, all R0
   * - Standard cells of the top's own
     - 26,586 placed
   * - Signal pins
     - 302 on the west edge, 109 on the east edge, none north or south

Place each copy R0, or mirrored (MX, MY or R180) if your floorplan needs
it. The block's M9 supply straps then stay vertical, as the kit's M9 runs,
and its M4 and M6 edge pins stay on horizontal tracks. MY and R180 swap the
west and east edges. A copy turned by 90 degrees would put straps and pins
against the kit's preferred directions. Only R0 was laid out and analysed.
Put each
copy's origin on the site grid (0.054 um) in x and on a multiple of 0.192 um
in y, where the M4 and M6 tracks coincide, as the tiles are placed inside the
block. Its edge pins then stay on your tracks.

Pins
----

Every signal pin sits on the west or east edge. Pins alternate between M4
and M6 from one track to the next, 0.192 um apart along the edge (0.188 or
0.196 um where they snap to tracks), so each layer carries a pin every
0.384 um. An M4 pin is 0.084 um long into the block and 0.024 um wide, and
an M6 pin 0.070 um by 0.032 um. Each tile row's data enters and leaves at
that row's height, so the stream pins of row r face the drain pins of the
same row across the block.

.. list-table:: Pin groups (run 09, y from the outline's lower edge)
   :header-rows: 1
   :widths: 36 10 14 22

   * - Pins
     - Edge
     - Layers
     - y (um)
   * - ``stream_data[31:0]`` (row 0)
     - west
     - M4, M6
     - 29.964 to 35.920
   * - ``scan_in[3:0]``
     - west
     - M4, M6
     - 36.108 to 36.688
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``, ``cfg_clk``, ``cfg_rst_n``
     - west
     - M4, M6
     - 76.620 to 92.748
   * - ``scan_in[7:4]``
     - west
     - M4, M6
     - 93.904 to 94.524
   * - ``stream_data[63:32]`` (row 1)
     - west
     - M4, M6
     - 94.672 to 100.668
   * - ``core_clk``
     - west
     - M4
     - 101.676
   * - ``core_rst_n``, ``scan_en``, ``stream_valid``, ``stream_ready``
     - west
     - M4, M6
     - 102.636 to 103.248
   * - ``stream_data[191:96]`` (shared fields)
     - west
     - M4, M6
     - 103.404 to 121.680
   * - ``scan_in[15:12]``, ``scan_out[15:12]``
     - west
     - M4, M6
     - 121.836 to 123.216
   * - ``stream_data[95:64]`` (row 2)
     - west
     - M4, M6
     - 166.668 to 172.624
   * - ``scan_in[11:8]``
     - west
     - M4, M6
     - 172.812 to 173.392
   * - ``drain_data[31:0]`` (row 0)
     - east
     - M4, M6
     - 29.964 to 35.920
   * - ``scan_out[3:0]``
     - east
     - M4, M6
     - 36.108 to 36.688
   * - ``drain_data[63:32]`` (row 1)
     - east
     - M4, M6
     - 98.316 to 104.272
   * - ``scan_out[7:4]``
     - east
     - M4, M6
     - 104.460 to 105.040
   * - ``drain_valid``
     - east
     - M4
     - 106.236
   * - ``drain_data[95:64]`` (row 2)
     - east
     - M4, M6
     - 166.668 to 172.624
   * - ``scan_out[11:8]``
     - east
     - M4, M6
     - 172.812 to 173.392
   * - ``VDD``, ``VSS``
     - over the block
     - M9
     - 1.071 to 202.239 (21 straps each)

The exact pin of each bit is in the hand-off LEF abstract (see Hand-off views
and corners).

Routing over the block
----------------------

No routing layer is left free above the block. The block routes its signals
on M2 to M7 (M7 carries the north-south spines over the tiles), and its
supply grid covers the whole outline on M7, M8 and M9. The specification
bounds the block to M7 for signals and M9 for supplies. Route your signals
around each copy, or above M9 on the Pad layer where your bump and
redistribution plan leaves room. The 3.8 um gaps between the block's M9
straps were not planned as routing channels, and no wire of yours in them
was checked.

Power
-----

Supply pins and grid
~~~~~~~~~~~~~~~~~~~~

The block has one supply, VDD at 0.7 V nominal, and one ground, VSS. Its
pins are its M9 straps. They run vertically over the full height of the core
(y = 1.071 to 202.239 um), 1.6 um wide, 21 for each net. The same-net pitch
is 10.8 um, and VDD and VSS alternate 5.4 um apart.

.. list-table:: Supply grid (run 09)
   :header-rows: 1
   :widths: 12 14 16 18 40

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Centre lines
   * - M9 (pins)
     - vertical
     - 1.6
     - 10.8
     - VDD at x = 9.18 + 10.8k, VSS at x = 3.78 + 10.8k, k = 0 to 20
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - VDD at y = 9.18 + 10.8k (18 straps), VSS at y = 3.78 + 10.8k (19)
   * - M7
     - vertical
     - 0.544
     - 5.226
     - both nets over the whole outline, a VDD and a VSS strap in the
       channel west of each tile column
   * - M1, M2
     - horizontal
     - 0.018
     - row pitch
     - rails of the standard cell rows

M9 connects to M8 at every crossing of the same net, M8 to M7, and M7 down
to the tiles' M6 power pins and the strips' rails. Your grid must connect to
every VDD and VSS M9 strap of each copy. Connect from above, with V9 cuts from
the Pad layer of your bump pads or redistribution layer onto the straps, or
extend your own M9 straps onto their ends, which stop 1.071 um inside the
north and south edges. A strap that you leave unconnected is fed only through
the block's M8.

Current and IR drop
~~~~~~~~~~~~~~~~~~~

The block draws 91.5 mW at the typical corner on the sustained workload
(run 09 sign-off), which is 131 mA from 0.7 V or 2.84 A/mm\ :sup:`2` over its
outline. The twelve tiles draw 74.4 mW of it (6.2 mW each, from the tile's
own run) and the top's own cells 17.1 mW. The 32 copies together draw about
2.9 W.

The specification allows a static drop of 3% of the supply on each rail
inside the block and divides it between the levels, because their drops add.
A tile has 1.0% and the top 2.0%, which is 14 mV at 0.7 V. The top's share
covers the drop from the points where your grid feeds the block down to the
tiles' pins and the top's own cells. The drop ahead of those points, in your
bumps, package and board, is outside the block's budget.

Sign-off feeds the top over all of its M9 pin shapes, which is an ideal
feed. To see the drop at real feed points, the top was also analysed with
its supplies fed at a bump array (``make ir-bumps``, described in *Project
checks*, section IR drop fed at bumps). The bumps form a square array, VDD
and VSS alternating like a checkerboard, so each bump's four nearest
neighbours are on the other rail. Each bump has a 25 um pad that feeds every
M9 and M8 crossing of its rail under it. Only bumps whose pads lie over the
block feed it, since a neighbouring copy draws the same current from the
bumps around it. Bump positions below are from the block's lower left
corner.

The analysed pitch is 50 um. A 7 nm-class die for a training accelerator is
often mounted face down with copper micro-bumps, made at about 40 to 55 um
pitch, on an interposer or a fine-pitch substrate. Copper-pillar bumps on an
organic substrate run from about 60 to 150 um, and solder (C4) bumps from
150 to 250 um. 50 um lies in the micro-bump range and at the fine end of
copper pillars. At this pitch each rail has one bump for every
5,000 um\ :sup:`2`, about ten over each copy.

.. list-table:: Static IR drop of the top (typical, workload, 91.5 mW)
   :header-rows: 1
   :widths: 38 12 12 12 14

   * - Feed
     - VDD
     - VSS
     - Limit
     - Run
   * - Ideal, over all M9 pins (sign-off)
     - 0.37%
     - 0.45%
     - 2.0%
     - 09
   * - 50 um bumps, first VDD bump at (25, 25) um
     - 1.60%
     - 1.31%
     - 2.0%
     - 09
   * - 50 um bumps, first VDD bump at (0, 0) um
     - 1.35%
     - 1.04%
     - 2.0%
     - 09
   * - 60 um bumps, first VDD bump at (30, 30) um
     - 1.82%
     - 2.70%
     - 2.0%
     - 09
   * - 150 um bumps (C4 class), first VDD bump at (75, 75) um
     - 13.9%
     - 36.1%
     - 2.0%
     - 09

At 50 um the worst VDD drop is 11.2 mV, at a register in the control strip's
north-west corner, where the nearest VDD bump is furthest away. The worst
segment current in the grid is 2.4 mA on VDD. Inside each tile its own drop
adds to this, 0.27% against its 1.0% share (run 09, fed ideally at its M6
pins).

What your grid and bumps must provide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 50 um the block stays within its 2.0% share, with 0.4 points to spare at
the worse of the two alignments that were analysed. At 60 um only six bumps
of each rail land on a copy, and VSS drops 2.70%. The drop grows steeply with
the pitch, and at 150 um only one bump of each rail lands on a copy and the
drop is many times the share. Give each copy the following:

- VDD and VSS bumps alternating on a pitch of 50 um or less, so that each
  rail has a bump for every 5,000 um\ :sup:`2` of the block, about ten of
  each rail over each copy.
- Pads, or a redistribution layer under the bumps, at least 25 um across,
  with V9 cuts onto every M9 strap of the bump's rail that they cover.
- 14.2 mA for each bump, the block's 131 mA at the typical corner shared
  over the bumps of one rail in a full array (run 09). The current of a
  single bump varies with its place over the block, and no bump's own
  current was taken from the analysis.

The margin at 50 um is small, and the drop depends on where the array falls
on each copy. Only two alignments were analysed, so check the bump map of
your die against each copy with ``make ir-bumps`` and the copy's own offset
(``IR_BUMP_X0`` and ``IR_BUMP_Y0``).

With a coarser bump pitch, such as copper pillars at 100 um or more, your
grid above the block must spread the current before it reaches the M9
straps. A thick redistribution layer on the Pad layer, joined to every M9
strap of each copy, would do so. It feeds the block at many points, so the
top's drop falls toward the ideal-feed figure, and the layer's own drop is
yours to budget. No such grid was analysed.

Clocks
------

core_clk enters the west edge at mid-height (y = 101.676 um) on M4. Its
tree runs east in the channels between the tile rows and branches to each
tile's west clock pin and to both strips. cfg_clk enters at y = 92.560 um on
M6 and has a small tree in the control strip only.

Insertion delay
~~~~~~~~~~~~~~~

The figures are clock arrivals after the block's clock pin, midway between
early and late. The top's own registers are those outside the tiles, and its
port registers are those among them that face the block's ports.

.. list-table:: core_clk and cfg_clk insertion delay (ps)
   :header-rows: 1
   :widths: 46 12 12 12 10

   * - Level
     - SS
     - TT
     - FF
     - Run
   * - core_clk, mean over the top's own registers (sign-off)
     - 328.0
     - 240.1
     - 189.8
     - 09
   * - core_clk, control strip registers
     - 324.5 to 333.0
     -
     - 185.3 to 193.4
     - 09
   * - core_clk, drain strip registers
     - 312.1 to 315.0
     -
     - 187.0 to 188.7
     - 09
   * - core_clk, tile clock pins
     - 187.4 to 205.3
     -
     - 109.8 to 125.3
     - 09
   * - core_clk, tile registers (pin arrival and the tile view's insertion)
     - 296.9 to 339.1
     -
     - 176.7 to 203.9
     - 09
   * - cfg_clk, mean over its registers (sign-off)
     - 88.1
     - 65.0
     - 52.0
     - 09

The control strip, drain strip and tile figures at SS and FF come from the
layout flow's final clock report. The flow reports no TT figure for them.

.. list-table:: Skew (ps)
   :header-rows: 1
   :widths: 50 14 14 10

   * - Figure
     - Value
     - Bar
     - Run
   * - core_clk skew across the hierarchy, flat timing, SS and FF
     - 26.9 and 22.0
     - 120
     - 09
   * - Adjacent tiles' boundary registers, flat timing
     - 1.3 at most
     - 40
     - 09
   * - Port registers from the mean arrival, SS (sign-off)
     - 14.7
     - 35.7
     - 09
   * - Spread of the top's own core_clk registers, SS (sign-off)
     - 18.6
     -
     - 09

Balancing your tree
~~~~~~~~~~~~~~~~~~~

The block's port budgets count from the mean clock arrival at the top's own
registers, not from its clock pin, and every port register lies within
14.7 ps of that mean (run 09). Treat each copy's core_clk pin as a sink
with an insertion delay of 328.0 ps at SS, 240.1 ps at TT and 189.8 ps at
FF (run 09), and balance the registers of yours that drive or capture the
block's ports to that arrival. Any skew between your registers and that
arrival comes out of the port budgets below, at setup and at hold. The
latency that the release run's timing views give at ``core_clk`` is (figure
from the release run).

cfg_clk is asynchronous to core_clk and needs no phase relation to it. The
register port's request and acknowledge levels each cross through a two-flop
synchronizer, and the address and data are held stable by the handshake while
they cross. Balance cfg_clk to 88.1 ps at SS, 65.0 ps at TT and 52.0 ps at FF
(run 09) for the register port's budgets, and keep its period at 5 ns or
more.

Clock gating
~~~~~~~~~~~~

The block gates its own clocks. Each tile has 32 integrated clock gates
(ICGx1_ASAP7_75t_R), one per 32-bit accumulator or shadow word, 384 in a
copy, and the top's own logic has none. The test enable of every gate is
``scan_en``, so scan shifts every flop. You need not gate the block's clocks.
Both clocks must run while either reset is asserted.

Resets
------

core_rst_n and cfg_rst_n are asynchronous and active low. Each passes a
two-flop synchronizer in its own clock domain (cfg_rst_n one in each domain),
so you may assert and release them at any time, as long as they are clean
of glitches. The block's constraints bound each reset's path from its pin to
its synchronizers to one core_clk period. Only control state is reset.
Accumulators, shadows, pipeline data and SLICE_BASE keep their values.

.. list-table:: Resets
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - core_rst_n
     - cfg_rst_n
   * - Minimum length
     - 8 core_clk cycles
     - 4 cfg_clk cycles
   * - Clocks
     - both running
     - both running
   * - Stream and drain
     - framing restarts, the open chunk is abandoned, a slice being drained
       stops, stream_ready is low until every core register has left reset
     - unaffected
   * - STATUS, RECORDS, CHUNKS
     - cleared to 0
     - unaffected
   * - SLICE_BASE
     - kept
     - kept
   * - Register handshake
     - unaffected, no access starts during the reset
     - restarts, reg_ack and reg_rdata go to 0

At power-up, start both clocks, assert both resets together, hold each for
at least its minimum length and release them in any order. Then write
SLICE_BASE, which has no reset, and wait for stream_ready before you send
the first record.

You can reset one domain alone. A core reset alone clears the stream side
and the counts and may lose a slice whose drain has not finished, while a
register access already performed is acknowledged normally. A cfg reset alone
restarts the handshake and changes no register, and a request still high
after it is performed again, which changes nothing. The resets may overlap in
any order, and each then does what it does alone. The full rules, including
requests that meet a reset, are in *Catamarca-WGA ports and registers*,
sections Resets and Requests that meet.

Scan
----

Every flop of the block is a scan flop, and the block has 16 chains. Each
tile has four chains, each ending in a lockup latch (DLLx1_ASAP7_75t_R) that
is open in the clock's low phase. The top joins chain i of the four tiles of
row r into chain 4r + i and re-registers its end on a rising-edge scan flop
in the drain strip, ahead of ``scan_out``. The top's own flops form three
core_clk chains and one cfg_clk chain. Every chain therefore leaves the block
from a rising-edge flop, and the block has no lockup latch at its ports.

.. list-table:: Scan chains (run 09, scan shift simulation)
   :header-rows: 1
   :widths: 22 14 12 12 12 28

   * - Chains
     - Clock
     - In, out
     - Shift cycles
     - Polarity
     - Made of
   * - 0 to 2, 4 to 6, 8 to 10
     - core_clk
     - west, east
     - 2,385
     - inverting
     - four tiles of 596 flops and the re-register flop
   * - 3, 7, 11
     - core_clk
     - west, east
     - 2,381
     - inverting
     - four tiles of 595 flops and the re-register flop
   * - 12
     - core_clk
     - west, west
     - 1,234
     - true
     - the top's own flops
   * - 13
     - core_clk
     - west, west
     - 1,231
     - inverting
     - the top's own flops
   * - 14
     - core_clk
     - west, west
     - 1,232
     - true
     - the top's own flops
   * - 15
     - cfg_clk
     - west, west
     - 72
     - true
     - the register port's cfg_clk flops

Shift both clocks at 10 ns (100 MHz). The block's mode ``shift`` times every
port at 50% of that period from the mean clock arrival, and a full load of
the longest chain takes 2,385 cycles, 23.9 us. In that mode the worst setup
slack is the path from ``scan_en`` to the tile of row 0, column 3, +3.84 ns
at SS, and the worst hold slack +7.4 ps at FF inside the top (run 09
sign-off).

``scan_en`` is buffered from its pin to every scan enable and clock gate
test enable pin and is never registered, as the scan shift check traced (run
09). With 5 ns of input delay it keeps 3.84 ns of setup slack at SS, so its
tree and the tiles' scan enable setup take about 1.2 ns. That is more than a core_clk
period, and no capture at 714 ps right after ``scan_en`` falls is timed:
change ``scan_en`` only with the clocks at the shift period. In mode ``func``
it must be 0.

If you join the chains of several copies into longer chains, each chain
leaves one copy from a rising-edge flop and enters the next on a rising-edge
flop. The skew between the copies' clock trees then falls on the hold of that
connection. A lockup latch of your own between the copies, open in the low
phase, gives that connection half a period of hold margin.

Port budgets and modes
----------------------

The block has two modes. In ``func``, core_clk runs at 714 ps and cfg_clk
at 5 ns, ``scan_en`` is held at 0, and the scan ports are not timed. In
``shift``, both clocks run at 10 ns and every port, ``scan_en`` included,
has 50% of the period. Every input is timed with a BUFx2_ASAP7_75t_R driver
and every output with 5 fF, and every minimum delay is 0. The budgets count
from the mean clock arrival at the top's own registers (see Balancing your
tree).

.. list-table:: Port budgets, mode ``func``
   :header-rows: 1
   :widths: 36 12 22 30

   * - Ports
     - Clock
     - Budget (max)
     - Worst slack (run 09)
   * - ``stream_valid``, ``stream_data``
     - core_clk
     - 320 ps input delay
     - setup +31.0 ps at SS, the block's worst path
   * - ``stream_ready``
     - core_clk
     - 355 ps output delay
     - setup +120.5 ps at SS
   * - ``drain_valid``, ``drain_data``
     - core_clk
     - 285 ps output delay
     - hold +43.0 ps at FF
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - cfg_clk
     - 2.25 ns input delay
     - hold +9.2 ps at FF
   * - ``reg_ack``, ``reg_rdata``
     - cfg_clk
     - 2.25 ns output delay
     -
   * - ``core_rst_n``, ``cfg_rst_n``
     - none
     - one core_clk period to the synchronizers
     -
   * - ``scan_en``
     - both
     - 0 by case analysis
     -
   * - ``scan_in``, ``scan_out``
     - both
     - not timed
     -

Note that the block's worst setup path starts at ``stream_data[191]`` with
only +31.0 ps at SS (run 09), so the 320 ps input budget binds and leaves you
no more. Hold at the register port inputs is +9.2 ps at FF with a minimum
delay of 0, so the clock-to-output and wires of your launching registers are
your hold margin, less any skew between your cfg_clk tree and the block's
port registers.

Use one SDC for each mode. The block's own constraints read a helper of the
sign-off tool to find the mean clock arrival, so they are not meant for your
flow. The hand-off holds a stand-alone SDC for each mode:

.. list-table:: SDC for each mode
   :header-rows: 1
   :widths: 16 40 44

   * - Mode
     - Hand-off SDC
     - Use
   * - ``func``
     - (from the release run)
     - timing at 714 ps and 5 ns, ``scan_en`` held at 0
   * - ``shift``
     - (from the release run)
     - scan shift at 10 ns on both clocks

Hand-off views and corners
--------------------------

This section is completed from the release run.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 26 24 50

   * - View
     - File
     - How it was read back
   * - LEF abstract
     - (from the release run)
     - (from the release run)
   * - Liberty, SS (0.63 V, 100 C)
     - (from the release run)
     - (from the release run)
   * - Liberty, TT (0.70 V, 25 C)
     - (from the release run)
     - (from the release run)
   * - Liberty, FF (0.77 V, 0 C)
     - (from the release run)
     - (from the release run)
   * - Netlist
     - (from the release run)
     - (from the release run)
   * - GDS, tiles merged in
     - (from the release run)
     - (from the release run)
   * - Parasitics, per corner
     - (from the release run)
     - (from the release run)
   * - SDC, ``func`` and ``shift``
     - (from the release run)
     - (from the release run)

What was not checked
--------------------

- IR drop. Sign-off's figures feed the top over all of its M9 pins and are
  estimates. The bump-fed figures above model the bumps as feeds on the strap
  crossings under each pad, with ideal bumps and no package, and only the
  bumps over one copy, at two alignments of the 50 um array. Your own grid on
  the Pad layer, the bumps' own resistance and the current of neighbouring
  copies are not in them. All are static drops at the typical corner, and no
  dynamic drop was analysed.
- Power. The activity comes from the workload run without cell delays, so
  glitch power is left out. Each tile counts with the power of its own run.
  Power was analysed at the typical corner only.
- Electromigration. ASAP7's technology LEF gives no current limits, so no
  wire, via or pin of the grid was held to one. The largest segment currents
  are in the grid's current reports, 2.4 mA on VDD at the 50 um bump pitch
  (run 09).
- DRC of the whole block. Sign-off runs the kit's deck on 97 of the block's
  483 windows (run 09). The rest were not checked.
- Antennas. ASAP7 has no antenna rules, so none were checked.
- Placement other than R0, and signal wires of yours over the block, were
  not tried.
- Timing between copies, and any chain joined across copies, are yours to
  time. Flat timing covers one copy with its tiles.
- At-speed capture in scan. Only shift (10 ns) and the functional mode are
  timed.
- The scan shift simulation has no timing. It shows how the chains are
  connected and that they shift from the first edge.
- The four-state reset check runs on the RTL only, where an unknown that
  enters an ``if`` takes its else branch.
