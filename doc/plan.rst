Catamarca-WGA plan
==================

Catamarca-WGA accumulates the output layer's weight gradient
dW[v,d] += g[t,v] * h[t,d] for a slice of 12 vocabulary rows by 16 hidden
columns. The softmax gradient g = exp(z - lse) - onehot(label) is regenerated
from the forward logits as each token record streams in, so probabilities are
never stored. The block runs on ASAP7 at 1.4 GHz in two levels: one
logic-only tile, hardened once and placed twelve times, under a top that
holds the control and regeneration logic. It places about 162,000 cells.

The ports, registers, record format and arithmetic are specified in
*Catamarca-WGA ports and registers*.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 10 12 28 14 14

   * - Level
     - Module
     - Instances
     - Synthesized cells
     - Placed cells, routed
   * - Tile
     - ``wga_tile``
     - 12, as ``u_tile_r{0..2}_c{0..3}`` (row r, column c)
     - 9,404
     - 11,189
   * - Top
     - ``wga_top``
     - 1
     - 20,519 of its own
     - 27,436 of its own

The lane count is the package parameter ``LANES``. It is 4, and 2 to 4 are
accepted. Every figure in this document is for 4 lanes.

The specification estimates about 320,000 placed cells. The design places
12 x 11,189 + 27,436 = 161,704 (run 12), half of that, with ``LANES`` at the
top of its accepted range. The first plan gave the tile 24,000 cells and the
top 32,000; the first synthesis replaced those estimates. The function at its
full size maps to about 2,350 synthesized cells a lane, the tile's boundary
registers included (9,404 for four lanes), and to 20,519 for the top's own
logic. The design is not padded to reach the estimate, and its function is
not cut.

The RTL is frozen at commit c8c29b3. Every RTL change after it needs a reason
from a report, a review or a failing test, named in its commit message and in
the run record that follows it.

Data flow
---------

A record arrives on the west edge in four 192-bit beats, one beat a cycle.
Beat k carries logit k of every tile row, so each regeneration pipeline takes
one logit a cycle straight from the port. Beat 0 also carries lse, the label
and the flags, so everything a logit needs arrives with it or before it.

The top contains five units:

- The record unpacker registers each beat, checks the framing, steers the
  three logits of a beat to the three regeneration pipelines and writes the
  hidden values into an h buffer that holds each record until its token
  issues. At beat 0 it decides whether the record starts a chunk, samples
  SLICE_BASE for a chunk's first record and computes the record's 12
  label-match bits. Each match bit travels down the pipeline with its logit,
  and no later stage reads the label or SLICE_BASE.
- Three regeneration pipelines, one beside each tile row, each take one logit
  a cycle and produce its BF16 g value in 8 stages.
- The chunk sequencer issues one token of four cycles per complete record to
  tile column 0 of every row, counts records and chunks, and drives
  stream_ready.
- The drain aligner, in the drain strip on the east edge, registers the three
  rows' drain words into drain_data and drain_valid.
- The register port takes the request/acknowledge handshake on cfg_clk and
  performs each access in the core_clk domain.

Each tile row is a chain of four tiles. Every tile registers g, h, the token
control, the core reset and the drain word once at its west boundary and
drives its east outputs straight from those registers (the drain from the end
of its shadow chain). A tile takes its own hidden value from the lowest 16 bits
of the h bus and forwards the bus shifted down by 16 bits, so all twelve tiles
are identical. No tile stalls. A cycle without a token is a bubble, and no
accumulator is written in it.

A lane holds one BF16 by BF16 multiplier of two register stages and one FP32
adder used by four accumulators, one for each of the tile's four hidden
columns. Step k of a token adds g * h[4c+k] into accumulator k. The loop from
reading accumulator k to writing it back is exactly four registers, the
accumulator being the fourth, so each accumulator takes an addend at most
every fourth cycle. The last token of a chunk writes each final sum into its
shadow word as well, so the swap costs no cycle. After its swap each tile
shifts its 16 shadow words east, one a cycle, and then passes on the 48 words
that reach it from the west, 64 cycles in all. The drain is started by each
tile's own swap, and no drain control crosses the array.

Latency
-------

Latency is counted in core_clk edges, from the edge that accepts beat 3 of a
chunk's final record to the edge that launches the first word of its slice on
drain_data. The limit is 32 edges, and the latency must be the same for every
chunk.

.. list-table:: Planned latency
   :header-rows: 1
   :widths: 40 10 14

   * - Step
     - Edges
     - Edge reached
   * - Beat 3 into the unpacker register
     - 0
     - 0
   * - Regeneration of the fourth logit
     - 8
     - 8
   * - Into tile column 0
     - 1
     - 9
   * - Across to tile column 3
     - 3
     - 12
   * - Fourth hidden value (step 3)
     - 3
     - 15
   * - Multiplier
     - 2
     - 17
   * - Adder loop to the last shadow write
     - 4
     - 21
   * - Drain aligner register
     - 1
     - 22

The plan uses 22 of the 32 edges. The 10 spare edges may be spent on
regeneration stages or boundary registers that the stage balance needs.
Distance across the array can't be bought with extra stages beyond that.

Throughput
----------

The design accepts one record every 4 cycles, which is 350 million records a
second. Each of the 48 lanes does one multiply-accumulate a cycle, 67.2
billion a second. The swap writes a lane's four shadow words over the four
steps of the last token, and the tile then drains for 64 cycles. The next
swap must wait for that, so the final records of two drained chunks must be
at least 4 + 64 = 68 cycles apart. A chunk of 17 records or more at full rate meets this
without backpressure, and the chunks of the intended workload have 64 records
or more.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 40

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Where
   * - core_clk
     - 714 ps
     - 25 ps, 8 ps
     - tiles and all of the top but the register port's cfg side
   * - cfg_clk
     - 5 ns
     - 150 ps, 8 ps
     - register port, cfg side, asynchronous to core_clk
   * - both, mode ``shift``
     - 10 ns
     - as in ``func``
     - every scan chain

Mode ``func`` holds scan_en at 0 by case analysis, and the paths into scan
inputs and out of lockup latches are false paths there, with that reason.
Mode ``shift`` runs both clocks at 10 ns with scan_en at 1. The flow's own
constraints leave scan_en free, because the timer passes no edge through a
clock gate whose test enable is held at 1, and about 12,300 gated flops would
get no hold repair.

The only crossings are the register port's handshake and the two reset
synchronizers. The request and acknowledge levels each pass a two-flop
synchronizer (``wga_sync``). The address, write data and read data are held
stable by the handshake while they cross. Every crossing keeps a maximum delay
of one core_clk period, less than the two synchronizer stages that the
handshake waits for.

Resets
------

core_rst_n and cfg_rst_n are asynchronous and active low. Each passes a
two-flop synchronizer in its own domain, and every register with a reset uses
it synchronously. Only control state is reset. Accumulators, shadows,
pipeline data and SLICE_BASE are not. The synchronized core reset is spread by
a registered tree of equal depth in which no register drives more than 24
flops. In each tile row it travels east with the token control, one register
per tile. stream_ready is cleared by the first level of that tree and released
by the last. The register port's handshake is reset by cfg_rst_n alone, in
both domains. What each reset does and its minimum length are given in
*Catamarca-WGA ports and registers*, section Resets.

Scan and clock gating
---------------------

Scan flops replace every flop. Each tile has four chains, each ending in a
lockup latch that launches on the falling edge. The top joins chain i of the
four tiles of row r into chain 4r + i and re-registers its end on a
rising-edge flop in the drain strip, ahead of scan_out. The top's own flops
form three core_clk chains and one cfg_clk chain, whose ports are on the west
edge. That makes 16 chains. scan_en is buffered from its port to every
scan-enable and clock-gate test-enable pin and is never registered.

.. list-table:: Scan chains (run 12)
   :header-rows: 1
   :widths: 26 14 20 30

   * - Chains
     - Count
     - Ports
     - Length
   * - Tile row r, chain i
     - 12
     - scan_in[4r+i], scan_out[4r+i]
     - 596 flops and a latch in each tile (595 for chain 3), 2,385 flops
       and 4 latches in all with the end flop (2,381 for chain 3)
   * - Top, core_clk
     - 3
     - scan_in[14:12], scan_out[14:12]
     - 1,234, 1,231 and 1,232
   * - Top, cfg_clk
     - 1
     - scan_in[15], scan_out[15]
     - 72

A tile holds 2,383 flops: 1,024 accumulator and shadow flops, the boundary
flops and the pipeline flops of each lane. At 10 ns a load of the longest
chain takes about 24 us. The scan shift check derives the expected lengths
from the flop counts of the synthesized netlists, not from the stitch.

The accumulator and shadow banks are clock gated per 32-bit word through
``wga_clock_gate``, which wraps ICGx1_ASAP7_75t_R. A tile has 32 gates (16
accumulator and 16 shadow words), and the array has 384. An accumulator word
is enabled in its token step. A shadow word is enabled at the swap and while
the tile drains. The test enable of every gate is scan_en.

Floorplan
---------

The block is a rectangle with the control strip on the west edge, three rows
of four tiles east of it and a narrow drain strip on the east edge. The
control strip holds the unpacker, the register port and the sequencer at
mid-height and one regeneration pipeline beside each tile row. The stream and
register port pins are on the west edge, each row's logits at that row's
height. Each row's drain word leaves the east edge at its row's height.

Every tile is placed R0. A tile is 1.5 times taller than it is wide, with its
inputs on the west edge and its outputs on the east edge, in the order of the
data flow, so each boundary bus crosses a channel as straight wires between
aligned pins. Channels hold routing and clock or repeater buffers only.

.. list-table:: Layers
   :header-rows: 1
   :widths: 12 20 58

   * - Level
     - Layers
     - Use
   * - Tile
     - M1 to M6
     - signal pins on M4 and M6, power rails on M1 and M2, straps on M5 and
       M6, power pins on M6
   * - Top
     - M1 to M7
     - M7 (vertical) carries the north-south spines over the tiles, and the
       west-to-east nets (clock trunk, scan_en, and the drain strip's clock,
       reset and enable) run in the two channels between tile rows on M4 and
       M6
   * - Power
     - M8, M9
     - M8 horizontal, M9 vertical over the whole die, down through M7 to
       the tiles' M6 power pins

Sizes and margins
~~~~~~~~~~~~~~~~~

The outline was fixed at RTL freeze from the synthesized design and the
growth that routing measured on it. The first plan sized both levels from
estimates of 24,000 tile cells and 32,000 top cells at about 0.10
um\ :sup:`2` a cell (a 48.6 x 72.9 um tile, a 21.22 um control strip and a
247.6 x 232.7 um die); the first synthesis replaced those estimates. The
placement grid is a site of 0.054 um by a row of 0.270 um. Routed figures
are from run 12, the release.

Tile outline:

- Synthesis gives 9,404 cells of 1,421.9 um\ :sup:`2`. Scan twins for the
  2,383 flops and the four lockup latches add 174.6 um\ :sup:`2`, which
  gives 1,596.5 um\ :sup:`2` before layout.
- Taps, port buffers, the clock tree and hold buffers grew the cells by
  8.7% through routing in run 09. The floorplan allows 8%, so the core is
  1,596.5 x 1.08 / 0.70 = 2,463 um\ :sup:`2`.
- At 1.5:1 that is 751 sites (40.554 um) by 228 rows (61.56 um). Two rows
  of margin on every side for the edge pins make the outline 41.634 x 62.640
  um, 2,607.9 um\ :sup:`2`, against the goal of 2,620 um\ :sup:`2`.
- The routed tile holds 11,189 cells of 1,771.8 um\ :sup:`2` with taps,
  71.0% of the core. Hold repair at a margin of 12 ps and setup repair at
  75 ps, which keeps the routed stages balanced, took the growth to 11.0%.
  A larger allowance would put the outline over its goal.
- Each side edge carries about 173 pins (core_clk, rst, g 64, h 64, ctl 5,
  drain 33, scan_en and scan 4). The 62.64 um edge has 1,305 M4 tracks and
  979 M6 tracks, so a pin on every fourth track of either layer leaves room
  for about 570 pins.

Control strip:

- The top's own logic synthesizes to 20,519 cells. With scan twins it takes
  3,194.9 um\ :sup:`2`, of which 3,141.8 um\ :sup:`2` lie in the control
  strip and 53.1 um\ :sup:`2` (the drain aligner) in the drain strip.
- Placement, the clock tree and repair grew the strip's cells by 16% through
  routing in run 09, and the strip is sized for that growth at 66%:
  3,141.8 x 1.16 / 0.66 = 5,522 um\ :sup:`2`.
- The strip spans the core height of 199.53 um, so it is 27.675 um wide,
  rounded to 513 sites (27.702 um).
- The routed strip holds 3,711.2 um\ :sup:`2` of cells with taps, 67.1% of
  its 5,527.4 um\ :sup:`2`. Hold repair at a margin of 16 ps took the
  growth to 18%.

Drain strip:

- The strip is 3.024 um by 199.53 um, about 603 um\ :sup:`2`. It holds 97
  aligner flops, the 12 scan re-register flops and their buffers, under 20%
  of its area, so its utilization is reported beside the control strip's
  and not with it.

Die:

- The width is a 1.08 um margin, the 27.702 um control strip, a 5.022 um
  channel, four tiles of 41.634 um with three 5.022 um channels between
  them, a 5.022 um channel, the 3.024 um drain strip and a 1.08 um margin,
  224.532 um in all.
- The height is a 1.08 um margin, three rows of 62.64 um with two 5.136 um
  channels, the keep-out halos rounded to the pin grid, and a 1.08 um
  margin, 201.690 um in all.
- The die is 224.532 x 201.690 um, 45,286 um\ :sup:`2`, against the goal of
  45,500 um\ :sup:`2`.

Channels:

- Every channel is about 5 um against the limit of 10 um. The tiles' x
  pitch is rounded to the site and their y pitch to the common pitch of M4
  and M6, so that tile pins stay on track.
- A 5 um row channel holds 104 M4 tracks and 78 M6 tracks. It carries fewer
  than ten west-to-east nets and their repeaters.
- A 5 um column channel carries the 171 boundary bits of each of the three
  rows as straight M4 and M6 wires between aligned pins, and the clock
  branches to the tiles' west clock pins.
- The west edge of the die carries about 300 pins (stream 194, register port
  83, clocks and resets 4, scan_en, scan_in 16, scan_out 4) and the east
  edge about 110 (drain 97, scan_out 12).

.. list-table:: Sizes and margins at RTL freeze
   :header-rows: 1
   :widths: 44 26 20

   * - Figure
     - Value
     - Run
   * - Tile cells before layout, with scan
     - 1,596.5 um\ :sup:`2`
     - 10
   * - Tile cells routed, with taps
     - 1,771.8 um\ :sup:`2`
     - 12
   * - Tile outline (W x H)
     - 41.634 x 62.640 um
     - 10
   * - Tile utilization
     - 71.0%
     - 12
   * - Control strip cells before layout
     - 3,141.8 um\ :sup:`2`
     - 10
   * - Control strip width
     - 27.702 um
     - 10
   * - Control strip utilization
     - 67.1%
     - 12
   * - Drain strip width
     - 3.024 um
     - 10
   * - Channels (x, y)
     - 5.022 um, 5.136 um
     - 10
   * - Die (W x H)
     - 224.532 x 201.690 um, 45,286 um\ :sup:`2`
     - 10

Power grid
----------

The top's grid runs on M8 (horizontal) and M9 (vertical) over the whole die
and drops through M7 onto the tiles' M6 power pins and the strips' rails.
Each tile's own grid is M1 and M2 rails with M5 and M6 straps. The strap
pitch at both levels is set from the first static IR run.

The static IR drop limit of 3% of the supply per rail is divided between the
levels, because their drops add. The tile gets 1.0% and the top 2.0%, which
at the nominal 0.7 V are 7 mV and 14 mV. The drop is analysed at the
typical corner with the activity of the sustained workload run.

Clock tree
----------

core_clk enters the west edge at mid-height. Its trunk runs east in the row
channels on M4 and M6, and branches reach each tile's clock pin on its west
edge and the two strips. The top's tree is balanced against each tile's
internal insertion delay as the tile's timing view gives it. The targets are:

- 120 ps of skew across the hierarchy, over every core_clk register of both
  levels.
- 40 ps between the boundary registers of adjacent tiles, and between a strip
  and the tile next to it. The tiles are identical, so this is the
  difference of their clock pin arrivals plus the tile's own skew between its
  input and output registers.
- The port registers in the control strip and the drain strip within the
  sign-off window around their mean clock arrival.

Each corner's tile view is written in a session of its own, from constraints
without a driving cell on core_clk, so the top reads the tile's true
clock-to-output and hold. cfg_clk has a small tree in the control strip only.

Timing plan
-----------

The setup budget at the slow corner (SS, 0.63 V, 100 C) assumes LVT scan
flops with 84 ps clock-to-output and 25 ps setup. Writing L for the logic
delay, the 5% derate costs 0.05 x (84 + L), so L = (714 - 25 - 84 - 25 -
0.05 x 84) / 1.05 = 548 ps.

.. list-table:: Period budget at SS (first estimate)
   :header-rows: 1
   :widths: 60 14

   * - Item
     - ps
   * - Period
     - 714
   * - Setup uncertainty
     - -25
   * - Clock-to-output
     - -84
   * - Setup
     - -25
   * - 5% derate on clock-to-output and logic
     - -32
   * - 5% derate on the uncommon clock branches
     - -2
   * - Left for logic
     - 546
   * - Clock gate enable setup and the derate on the gate
     - -26
   * - Left for logic behind a clock gate
     - 520
   * - Synthesis target, leaving room for wires and placement
     - 500

Every arithmetic stage of the regeneration pipelines and the lanes must lie
within 20% of the period (143 ps) of every other, so each lies between about
360 and 500 ps of logic at SS. Cut the stages by delay, not by function, and
balance them in the RTL instead of adding stages. The adder's loop is exactly
four registers, so no stage can be added there. The rounding stage computes
the next exponent difference ahead of the alignment stage, and the add stage
starts the leading-zero anticipation. The multiplier's two stages take the
share of work that brings them into the same band.

LVT is named first, so flops and clock buffers are LVT. SLVT serves only the
worst paths and must stay at or below 25% of cells.

After routing no core_clk register drives more than 24 flop loads. The g, h,
token control and reset registers are therefore replicated per lane in the
RTL, and the reset tree keeps to the same limit.

Utilization is 70% in the tile and 66% at the top, measured over the control
strip. The drain strip is reported beside it.

The project's own scripts measure the fan-out, the stage delays, the skew
across the hierarchy and between adjacent tiles, the utilization and the SLVT
share.

Release 1.1: non-finite slice count
-----------------------------------

Release 1.1 adds NONFINITE (section Non-finite slice count of *Catamarca-WGA
ports and registers*) as a functional ECO on the routed top of release 1.0.
The release 1.0 RTL, constraints and scripts are not edited, so make still
rebuilds the release 1.0 databases. The RTL change is a patch in ``eco/``
that make applies to a copy of the sources under ``build/``, and one
scripted ECO stage starts from the release 1.0 routed top. The tiles are not
touched.

The new logic lies in three places:

- Drain strip, in the drain aligner. A row's word is non-finite when it is
  taken and its exponent field is 0xFF. The flags come from the aligner's
  inputs at the edge that loads drain_data, so word 63 is in a sticky slice
  flag before drain_valid falls. At the first edge without a word after a
  slice (slices are at least 4 idle cycles apart), a one-cycle pulse is
  launched if the flag is set, and the flag clears.
- Transport. The pulse crosses the die west on one net, about 200 um, from
  its launch flop in the drain strip to a capture flop in the control strip.
  The tiles leave no sites on the way, so repair can place repeaters only at
  the two ends, and the path has the whole 714 ps period.
- Control strip, beside RECORDS and CHUNKS. A 32-bit count in two halves
  takes the captured pulse, with the carry into the upper half from a
  registered test of the lower half, as for the other counts. The STATUS
  leaf of the reset tree already drives 24 flops, so the count gets two new
  leaves of its own, released at the same edge as the others and covered by
  core_busy. The register port reads the count at 0x0014, and the ID's
  version field reads 0x02.

Synthesis of the patched top adds 38 flops (the count, its carry test and
capture flop, the aligner's flag and pulse, and the two reset leaves) and
changes the next state of the 32 read data flops. The ECO copies the cones
of those 70 flops: 268 gates and the 38 flops. It sweeps the 118 gates of the
old read-data cones that then drive nothing. Every new flop is a scan flop.
The two drain strip flops join the chain from scan_in[13] after
u_drain_align.drain_data[60], and the 36 control strip flops join the chain
from scan_in[12] after u_sequencer.chunks[4]. Repair adds buffers only on
the new cells and on the nets that the ECO touched, at the release's margins
of 70 ps for setup and 16 ps for hold.

Its sign-off configuration holds the ECO to the release 1.0 routed top:
ports, pins and their order, the outline, the placement of every start cell
and the clock tree, with the new flops and the swept cells as the only
exceptions. Its goals bound the cells added (352, the 306 of the patch and
15% for repair), the cells removed (130, the 118 swept and 10%) and the nets
rerouted (900, the 605 touched and half as many again for neighbours that
the router moves), and no start cell may move.

Release 1.2: the 1.6 GHz grade
------------------------------

Release 1.2 is a second speed grade of release 1.1. It serves dies that run
the cluster's HBM3 interface at 6.4 Gb/s a pin and clock core_clk at a
quarter of that rate, 1.6 GHz (625 ps). The grade keeps release 1.1's
function (NONFINITE at 0x0014, ID 0x5747_0204), ports, register map, modes,
scan chains and clock gating, and the tile and block outlines with every pin
position. You can therefore swap one grade for the other on a die and keep
its floorplan and cluster routing. The grade has no RTL change of its own.

The grade's levels are ``wga_tile_1g6`` and ``wga_top_1g6``. Their sign-off
configurations, ``signoff/wga_tile_1g6.toml`` and
``signoff/wga_top_1g6.toml``, include the locked limits of the same names.
The grade's top is not an ECO. The full flow lays it out from release 1.1's
RTL with twelve tiles of the grade. The 1.4 GHz releases are unchanged, and
make still builds and signs them off.

.. list-table:: Targets of the two grades
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - 1.4 GHz grade
     - 1.6 GHz grade
   * - core_clk period, mode ``func``
     - 714 ps
     - 625 ps
   * - Stage spread, 20% of the period
     - 143 ps
     - 125 ps
   * - Slowest stage in the stage delay check
     - 613 ps
     - 575 ps
   * - Top port budgets (stream in, stream_ready out, drain out)
     - 320, 355 and 285 ps
     - 320, 355 and 285 ps
   * - Tile port budgets, 50% of the period
     - 357 ps
     - 312.5 ps
   * - Power, typical corner, workload
     - no goal (tile 6.44 mW in run 12, top 94.4 mW in run 13)
     - tile at most 7.7 mW, top at most 112 mW

The top keeps its port budgets. They are the time that the cluster's own
pins, wires and repeaters take outside the block, and those are the same in
both grades. Taking 89 ps off release 1.0's port slacks (run 12) leaves about
+19 ps on the stream inputs and +43 ps on stream_ready.

Both power goals give each accumulate about 4% more energy than release 1.1
spends. At release 1.1's energy the tile would draw 6.44 x 714 / 625 =
7.36 mW and the top 94.43 x 714 / 625 = 107.9 mW. The power grid is
unchanged, and its drop at 50 um bumps grows with the current, from 1.64% at
94.43 mW (run 13) to the top's 2.0% share at about 115 mW. The top's goal of
112 mW stays a little below that.

Everything else is as in release 1.1. This covers the uncertainty, cfg_clk at
5 ns with the register port's 2.25 ns budget, scan shift at 10 ns, a latency
of at most 32 cycles that is the same for every chunk, one record per 4
cycles, the four-cycle adder loop, 24 flop loads a register, 120 ps of skew
across the hierarchy, an SLVT share of at most 25%, utilization of 70% and
66%, the layers and the IR drop shares. The latency stays at release 1.1's
22 cycles (run 13), since the RTL is the same.

Period budget at 625 ps
~~~~~~~~~~~~~~~~~~~~~~~

The budget keeps the flops and derate of section Timing plan. The logic left
in a stage is L = (625 - 25 - 84 - 25 - 0.05 x 84) / 1.05 = 464 ps, against
548 ps at 714 ps.

.. list-table:: Period budget at SS, both grades
   :header-rows: 1
   :widths: 60 14 14

   * - Item
     - 714 ps
     - 625 ps
   * - Period
     - 714
     - 625
   * - Setup uncertainty
     - -25
     - -25
   * - Clock-to-output
     - -84
     - -84
   * - Setup
     - -25
     - -25
   * - 5% derate on clock-to-output and logic
     - -32
     - -27
   * - Left for logic
     - 548
     - 464

The stage delay check measures a stage from the launching clock pin to the
data pin on derated figures, so its bar holds the clock-to-output and the
derate as well as the logic. For the grade the bar is 464 + 84 = 548 ps,
taken 5% larger for the derate, which gives 575 ps. The spread bar is 125 ps.
Release 1.0's routed stages run from 465.5 to 588.7 ps (run 12), so the
slowest of them lay above the grade's bar before any work.

Closure as carried out
~~~~~~~~~~~~~~~~~~~~~~

Every step was read at placement at the slow corner, with scan flops, clock
gates, OCV and uncertainty in place, before the level went on to routing. The
figures are the flow's, from run 14. Sign-off figures come from run 16, the
grade's release run.

1. Constraints at 625 ps. Both levels were synthesized to the 1.4 GHz
   grade's aims in picoseconds (668 ps for the tile, 571 ps for the top), so
   the netlists keep release 1.1's cell area, 1,422.2 um\ :sup:`2` for the
   tile. At placement every tile stage met 625 ps (table below), and the
   top's regeneration stages met it by +20.1 ps or more. A first placement
   of the top with an earlier tile's views left release 1.1's transport net,
   from the drain strip to the count in the control strip, at -118 ps, and
   repair buffered it. The repair margins were then derived again (section Sizes
   and margins of the grade).
2. Balancing the existing registers. Work could have moved between the
   adder loop's four stages, and between the multiplier's two stages and
   prepare. No stage lay above the line at placement, so this was not
   needed and no RTL patch was made.
3. Cell choice. Repair put SLVT cells on the worst paths, and the power
   recovery pass then returned cells with slack to LVT. The tile went from
   13.6% SLVT after the clock tree to 11.6% routed, and the top from 18.2%
   to 14.4%. Flops and clock buffers stay LVT.
4. Added registers. No register was added, so the latency and the tile's
   scan chains stay those of release 1.1.

.. list-table:: Worst slack of each tile stage at placement (run 14)
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Slack at 625 ps
   * - add
     - +10.1 ps
   * - prepare
     - +10.3 ps
   * - normalize
     - +21.0 ps
   * - multiply_2
     - +22.9 ps
   * - align
     - +32.2 ps
   * - round
     - +58.0 ps
   * - multiply_1
     - +94.4 ps

Sizes and margins of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's floorplan holds the 1.4 GHz outline, a core of 751 sites by 228
rows inside two rows of margin, 41.634 x 62.640 um. Any sizing for the
shorter period therefore raises the utilization instead of the area. The
floorplan check allows 2 points above the 70% goal.

The top's floorplan holds the 1.4 GHz control strip, 27.702 um wide, so the
die stays 224.532 x 201.690 um and every tile and pin stays where it was.

A stage that setup repair stops at a margin M ends near 625 - 25 - 20 - M ps
from clock pin to data pin, after the uncertainty and about 20 ps of setup.
At 30 ps that is about 550 ps, 125 ps above the fastest lane stages (about
425 ps) and 105 ps above the fastest regeneration stages (about 445 ps).
Setup is therefore repaired at 30 ps after the clock tree and at 25 ps on the
global routes, which read within a few ps of the extracted wires. The 1.4 GHz
flow used 75 ps and 70 ps for its spread of 143 ps. At the fixed outline
those margins filled the tile to 72.4%, over the floorplan check's band of
72%. With 30 and 25 ps, the 1.4 GHz aims in picoseconds and the recovery
pass, the tile fills 71.2% and the control strip 67.2% (run 14, which lists
the trials). The routed stages then lie between 435.2 and 542.6 ps, 107.4 ps
apart.

Floorplan, clock and power of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the strip and channel widths, the layers and the power grid
of the 1.4 GHz grade. A check compares each LEF abstract of the grade with
the 1.4 GHz abstract of its level in size and in the name, layer and shape
of each pin. Only the macro name may differ.

The clock tree is built as at 1.4 GHz, with its trunk in the row channels and
a branch to each tile's west clock pin and to both strips. The 40 ps budget
between the boundary registers of adjacent tiles stays, with the tile inputs'
minimum delay of -40 ps. It is 6.4% of 625 ps, against 5.6% of 714 ps. Flat
timing reads 29.6 ps of skew across the hierarchy at SS and at most 0.4 ps
between adjacent tiles (run 16).

Faster cells shorten hold paths, so the grade's hold at FF is checked
afresh. The hold margins stay at 12 ps in the tile and 16 ps at the top.
Sign-off reads +8.9 ps in the tile and +13.5 ps at the top at FF, and flat
timing +11.5 ps (run 16).

Power rises with the clock and with sizing. Most of the block's power is
switching and internal power in the flops and the clock tree, and the kit's
leakage is small beside it. An SLVT cell therefore adds little power, while
upsizing and buffers add more. The recovery pass returns upsized cells with
slack to smaller sizes as well as to LVT.

Building the grade
~~~~~~~~~~~~~~~~~~

The grade is built from a copy of the release sources under
``build/1g6/src``. Release 1.1's patches (``eco/``) are applied to the copy
first, then the grade's (``grade_1g6/*.patch``), and the copy's own Makefile
builds both grade levels into ``build/1g6``. The release sources are not
edited.

.. list-table:: The grade's patches
   :header-rows: 1
   :widths: 18 82

   * - Patch
     - Change
   * - Constraints
     - core_period 625 in the tile's flow and functional constraints and in
       the top's flow, functional and view constraints. The shift mode
       stays at 10 ns, and both grades use the clock, port and budget files
       unchanged.
   * - Design files
     - a design period of 0.625 ns, and release 1.1's count module in the
       tile's bench file list
   * - Flow
     - the floorplans hold the 1.4 GHz tile outline and control strip,
       setup repair keeps 30 ps after the clock tree and 25 ps on the global
       routes, and a power recovery pass after the global-route repair keeps
       25 ps
   * - Make
     - the tile's synthesis aim becomes part of its synthesis stamp, so a
       change of aim resynthesizes the tile

``grade_1g6/grade.mk`` holds the grade's make targets:

.. list-table:: Make targets of the grade
   :header-rows: 1
   :widths: 36 64

   * - Target
     - Result
   * - ``route-tile-1g6``, ``route-top-1g6``
     - the routed databases in ``build/1g6``
   * - ``equiv-tile-1g6``, ``equiv-top-1g6``
     - equivalence of each final netlist with the grade's RTL
   * - ``early-tile-1g6``, ``early-top-1g6``
     - early sign-off of each placed level
   * - ``bench-1g6``
     - the release testbench on the grade's RTL
   * - ``checks-1g6``
     - the project's own checks, with the stage bars of 575 ps and 125 ps
   * - ``signoff-tile-1g6``, ``signoff-top-1g6``
     - sign-off of each grade level
   * - ``ir-bumps-1g6``
     - the top's static IR drop fed at 50 um bumps
   * - ``handoff-1g6``
     - the grade's hand-off views and their read-back
   * - ``release-1g6``
     - both grade levels judged against the release bars

Release 1.3: supply grids for electromigration
----------------------------------------------

Release 1.3 lays out both speed grades again with supply grids that carry
their current within an electromigration (EM) limit. The RTL, function,
ports, register map, modes, scan chains and clock gating are release 1.1's.
Both grades keep release 1.1's tile and block outlines, signal pins and pin
order, so only the supply grids, the supply pins and the placement of the
clock cells change. The sign-off configurations are
``signoff/wga_tile_r13.toml`` and ``signoff/wga_top_r13.toml`` at 1.4 GHz
and ``signoff/wga_tile_1g6_r13.toml`` and ``signoff/wga_top_1g6_r13.toml``
at 1.6 GHz, each with the locked limits of the same name.

Power basis
~~~~~~~~~~~

Every earlier release took its power over the whole workload run, about
1,050 ns. The stream of 208 records fills about 600 ns of it, and reset and
the register reads that check the counts fill the rest while the pipelines
idle. Release 1.3 takes its power over the stream alone, and the drop and
the EM currents with it. Sign-off's power window runs from 31 ns to the last
beat of 208 records of 4 cycles, which is 625 ns at 714 ps and 551 ns at
625 ps. The power figures given for releases 1.0 to 1.2 elsewhere in this
document are averages over the whole run.

.. list-table:: Power at the typical corner
   :header-rows: 1
   :widths: 30 24 24 16

   * - Level
     - Whole run, as signed off
     - Over the stream (run 17)
     - Ceiling
   * - Tile, 1.4 GHz
     - 6.444 mW (run 12)
     - 8.009 mW
     - 8.3 mW
   * - Top, release 1.1
     - 94.43 mW (run 13)
     - 118.29 mW
     - 123 mW
   * - Tile, 1.6 GHz
     - 6.837 mW (run 16)
     - 8.869 mW
     - 9.5 mW
   * - Top, release 1.2
     - 101.14 mW (run 16)
     - 131.65 mW
     - 140 mW

Each ceiling gives an accumulate 4% more energy than release 1.1 spends over
the stream. There release 1.1's top draws 22.19 mW in its own cells and
twelve times 8.0089 mW in its tiles, 118.29 mW in all. At 714 ps that gives
8.0089 x 1.04 = 8.33 mW for the tile and 118.29 x 1.04 = 123.0 mW for the
top. At 625 ps the same energy per accumulate takes 714 / 625 = 1.1424 times
the power, which gives 8.0089 x 1.1424 x 1.04 = 9.51 mW and 118.29 x 1.1424 x
1.04 = 140.5 mW. The locked limits of release 1.3 set the window and hold
each level to its ceiling as a power goal.

The grids are designed to carry the ceiling. The supply network is linear,
so the drop and the EM currents are judged at the ceiling by scaling a run's
figures by the ceiling over the run's own power.

Electromigration
~~~~~~~~~~~~~~~~

Note that every EM figure in this document is an estimate on assumed process
data. ASAP7 gives no current-density rule, so the limit below rests on the
test figures of the reference documents and on metal thicknesses derived
from resistance. The figures rank designs and show margins, and they are not
a qualified EM sign-off.

Sign-off does not judge current density either. Its IR run writes the
current of every segment and via of each supply net
(``ir/VDD.current.csv`` and ``ir/VSS.current.csv``), and the project judges
those currents against a limit of its own. The limit comes from Black's
equation, t50 = A j^-n exp(Ea / kT) (*What is Black's equation?*, section
The equation and its terms). It is scaled from a test condition to the use
condition, so the constant A cancels (same document, section Using it to
extrapolate test data).

.. list-table:: Inputs of the EM limit
   :header-rows: 1
   :widths: 20 30 50

   * - Input
     - Value
     - Source or reason
   * - Test condition
     - t50 = 300 h at 2 MA/cm\ :sup:`2` and 250 C
     - the example of *Electromigration Calculator, Black's Equation*,
       section How it works, the only test figures in the references
   * - Activation energy Ea
     - 0.8 eV
     - copper lies at 0.8 to 1.0 eV, and the lower value gives the shorter
       life (*Electromigration Calculator, Black's Equation*, FAQ)
   * - Current exponent n
     - the lower limit of n = 1 and n = 2
     - void growth gives 1 and nucleation 2 (*Electromigration Calculator,
       Black's Equation*, FAQ)
   * - Metal temperature
     - 105 C
     - the specification's hottest corner is 100 C, and a loaded wire runs
       above the silicon by its own Joule heating (*What is Black's
       equation?*, section How it shapes design rules)
   * - Life
     - 10 years continuous (87,600 h) at 0.1% failures
     - with a lognormal sigma of 0.4, the 0.1% life is the median / exp(3.09
       x 0.4), the median / 3.44 (*Electromigration Calculator, Black's
       Equation*, section Median, not mean)
   * - Current
     - the average (DC) current of each segment and via
     - *Electromigration Calculator, Black's Equation*, FAQ
   * - Resistance per square
     - the kit's extraction rules, every layer
     - the one source in the kit that covers M1 to M9
   * - Resistivity
     - bulk copper, 1.68 uOhm cm
     - it gives the thinnest metal that matches the rules' resistance, so
       every density is an upper bound
   * - Via area
     - the cut sizes of the technology LEF times the cuts placed
     - the kit's technology LEF

The limit follows in four steps:

1. The temperature factor from the test at 250 C to use at 105 C is
   exp[(Ea / k)(1/378.15 - 1/523.15)] = 902.1.
2. Ten years at 0.1% failures need a median life of 87,600 x 3.442 =
   301,527 h, which is 1005.1 times the test's 300 h.
3. The current must therefore stretch the life by a further 1005.1 / 902.1 =
   1.114 times, so the limit is 2 / 1.114^(1/n) MA/cm\ :sup:`2`, 1.795 for
   n = 1 and 1.895 for n = 2.
4. The lower of the two, to two digits, gives a limit of
   1.8 MA/cm\ :sup:`2` for every metal and via.

The thickness of each metal is the thickness of bulk copper that gives the
rules' resistance per square, t = 1.68e-8 ohm m / R. R is the rules'
RESOVER value (kohm per um at the table's width) times that width. At
1.8 MA/cm\ :sup:`2` a metal then carries 1.8e6 A/cm\ :sup:`2` x t x 1 um for
each um of width.

.. list-table:: EM limits of the metals
   :header-rows: 1
   :widths: 10 16 22 30 22

   * - Metal
     - Thickness
     - Limit per um of width
     - Supply wire of release 1.3
     - Limit of that wire
   * - M1
     - 29.8 nm
     - 536 uA
     - rail, 0.018 um
     - 9.66 uA
   * - M2
     - 31.4 nm
     - 565 uA
     - rail, 0.018 um
     - 10.2 uA
   * - M3
     - 29.8 nm
     - 536 uA
     - none
     -
   * - M4
     - 38.8 nm
     - 698 uA
     - none
     -
   * - M5
     - 36.9 nm
     - 664 uA
     - strap, 0.312 um
     - 207 uA
   * - M6
     - 44.2 nm
     - 796 uA
     - strap, 0.288 um (tile) and 0.416 um (top)
     - 229 uA and 331 uA
   * - M7
     - 42.0 nm
     - 756 uA
     - strap, 0.544 um
     - 411 uA
   * - M8
     - 49.7 nm
     - 895 uA
     - strap, 2.0 um
     - 1.79 mA
   * - M9
     - 47.2 nm
     - 850 uA
     - strap, 2.0 um
     - 1.70 mA

.. list-table:: EM limits of the via cuts
   :header-rows: 1
   :widths: 20 40 20

   * - Cut
     - Cut size
     - Limit per cut
   * - V1, V2
     - 0.018 x 0.018 um
     - 5.8 uA
   * - V3
     - 0.018 x 0.024 um
     - 7.8 uA
   * - V4
     - 0.024 x 0.024 um
     - 10.4 uA
   * - V5
     - 0.024 x 0.032 um, single cut
     - 13.8 uA
   * - V5
     - 0.024 x 0.288 um, bar
     - 124 uA
   * - V6, V7
     - 0.032 x 0.032 um
     - 18.4 uA
   * - V8
     - 0.040 x 0.040 um
     - 28.8 uA

Every segment and via of VDD and VSS is judged at every level, each level at
its own ceiling:

- The tile is fed where the top's M7 straps land on its M6 pins. Sign-off's
  own run feeds the tile over all of its M6 pins, an ideal feed that would
  leave every M6 segment at zero. The project therefore runs sign-off's IR
  check with its power sources at those landings (``checks/ir_landings.py``).
- The top is fed at 50 um bumps, in the project's bump-fed run
  (``checks/ir_bumps.py``), and over its supply pins, in sign-off's own run.

The solver's rows are read as follows. A wire segment takes the section of
the widest shape of its net that holds both of its ends. A compact via array,
up to 2.5 um across, shares its current among all of its cuts. A longer
array, such as a rail's, is judged piece by piece, and each cut goes to the
row that joins the nodes its two ends merge into. At the top, the rows on the
tiles' pins and the vias that land on them are not judged, because the
solver draws each tile's current at the centres of its pin shapes. The
tile's landing-fed run judges them instead, each landing via with the
current that enters the tile there.

The clock nets are screened against the same DC limit. Each net is given the
average absolute current 2 C V f of the whole net, through its narrowest wire
and through one cut of its smallest via, which is conservative. The
references give no rule for AC current, so the clock nets are listed with
their figures and not judged pass or fail. Other signal nets are not judged.
An element whose inputs can't be found fails the check.

Grid design
~~~~~~~~~~~

The released grids fail the limit at every level (run 18). In the tile the
worst elements are the V2 to V4 cuts of the M2 to M5 rail stacks, which
carry the rails' current up to the M5 straps. At the top they are the rails
of the strips and channels, the single V5 cut of each M2 to M7 stack and the
M7 and M8 straps.

.. list-table:: Released grids at the ceilings, worst MA/cm\ :sup:`2` (run 18)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Layer
     - Release 1.1 tile, 8.3 mW, fed at the landings
     - Release 1.2 tile, 9.5 mW, fed at the landings
     - Release 1.1 top, 123 mW, fed at bumps
     - Release 1.2 top, 140 mW, fed at bumps
   * - M1
     - 1.78
     - 3.32
     - 4.84
     - 4.90
   * - M2
     - 2.70
     - 4.59
     - 6.23
     - 6.50
   * - M5
     - 2.36
     - 2.58
     - 1.11
     - 1.59
   * - M6
     - 1.36
     - 1.56
     - not judged at the top
     - not judged at the top
   * - M7
     -
     -
     - 4.81
     - 5.45
   * - M8
     -
     -
     - 5.56
     - 6.35
   * - M9
     -
     -
     - 2.68
     - 3.11
   * - V1
     - 2.20
     - 4.31
     - 4.08
     - 5.21
   * - V2
     - 4.64
     - 5.22
     - 2.77
     - 3.93
   * - V3
     - 5.22
     - 5.87
     - 2.08
     - 2.94
   * - V4
     - 3.91
     - 4.41
     - 1.56
     - 2.21
   * - V5
     - 1.37
     - 1.59
     - 8.19
     - 11.59
   * - V8
     -
     -
     - 1.67
     - 1.90

The tile keeps its M1 and M2 followpin rails and its M6 straps and pins,
0.288 um wide every 5.4 um. Its M5 straps are 0.312 um wide, in sixteen
pairs about 2.62 um apart, the outer ones 0.25 um inside the core, where
release 1.1 had fifteen pairs 0.12 um wide every 5.4 um. Each M2 to M5 stack
then holds 8 V2, 6 V3 and 5 V4 cuts in place of 3, 2 and 2, which carry
about 47 uA a stack at the limit, and no cell's current runs more than
1.3 um along the rails to a stack, at the core's edges too.
``flow/wga_tile/pdn.tcl`` builds the grid.

A cell's current enters the rails at the centre of its supply pins. A clock
buffer draws 15 to 35 uA, the most of any cell, while an 18 nm M2 rail
carries at most 10.2 uA and an M1 rail 9.66 uA. Beside a stack nearly all of
a buffer's current runs through the rail segments next to it, and half-way
between two stacks it splits evenly. After the clock tree and again after
repair, each clock cell whose centre stands less than 1.0 um from an M5
strap is therefore moved, within 1.5 um, to the free site farthest from the
straps, and the other cells are legalized around it
(``flow/common/stacks.tcl``). The top's clock trunk is moved so once, when it is
built and before its branches are balanced, and then stays where it is,
since its places keep the tiles' branches equal. At the top the strips' clock
leaves drove about 52 sinks and drew about 55 uA each, more than the rails
carry from both sides, so the top's tree builder may drive at most 12 fF
with any new cell (``configure_cts_characterization -max_cap 12``). In the
tile the same bound added about 150 buffers, mostly on the gated branches,
which toggle rarely, and 1.3 points of utilization at 1.6 GHz, so the
tile's tree keeps release 1.1's settings. At 625 ps the leaves of the free
registers then drew up to 53 uA, so the 1.6 GHz tile's leaves take at most
16 sinks (``r13/grade_1g6/clusters.patch``). At 714 ps the same leaves
moved the tree's root beside a stack and made the worst rail worse, so the
1.4 GHz tile keeps its leaves (run 19).

The denser M5 grid takes routing resources. M5 use rises from 7% to about
28% and the stacks block about 23% of the M3 tracks, and both tiles still
route without a violation, at 70.9% and 72.0% utilization (run 20).

The top's grid has these parts:

- M1 and M2 rails in the strips and channels, with M5 straps 0.312 um wide
  every 2.7 um and M6 straps 0.416 um wide every 5.4 um over them. The
  generator cuts the M5 and M6 straps around the tiles. The strips thus get
  the tile's stacks in place of release 1.1's M2 to M7 stacks, whose V5
  held a single cut.
- Twice as many M7 straps, 0.544 um wide. VDD and VSS alternate every
  quarter of 5.184 um, two pairs a pitch, which halves each M7 strap's share
  and gives each tile twice the landings.
- M8 and M9 straps 2.0 um wide, the widest the DRC deck allows (M8.W.5,
  M9.W.5), and 1.125 um apart, since the deck asks for 1.0 um beside any
  edge over 1 um long (M8.S.8, M9.S.8). There are eight of each net in a
  50 um bump pitch, and a VDD and a VSS strap stand 1.5625 um either side
  of each bump row and column, so every bump lands on straps of its own
  rail. The east edge has a VDD strap 7.3 um from it.
- Supply pins on the M8 and M9 straps, where release 1.1 had M9 only.
- The tile's clock-cell measures in both strips.

The deck's width and spacing rules leave M8 and M9 at most one third of the
area for each net. That caps what the top's straps can carry away from the
bumps, so the M8 and M9 straps near the bumps are the expected limit of the
bump-fed top, and the run records give their figures. Three designs were
tried at the grid stage (run 19). P1 had M8 and M9 straps 1.6 um wide every
5.4 um, P2 had them 2.0 um wide every 6.0 um, and P3 is the design above. A
fourth, P4, added a third pair of M7 straps, which left 228 router
violations on M6 in the channels between tile columns, where the wires that
join the tiles cross the strap stacks.

Both grades take the same grids, so the signal pins, the outline and the pin
order stay release 1.1's and only the supply pins move. *Catamarca-WGA
integration notes* give the new supply pins.

Building release 1.3
~~~~~~~~~~~~~~~~~~~~

Each grade is built from a patched copy of the release sources, as the
1.6 GHz grade of release 1.2 is. The release sources are not edited.

.. list-table:: Sources of release 1.3
   :header-rows: 1
   :widths: 14 22 64

   * - Grade
     - Copy
     - Patches, in order
   * - 1.4 GHz
     - ``build/r13/src``
     - release 1.1's (``eco/``), ``r13/outline.patch``, which keeps release
       1.1's tile outline and control strip, then release 1.3's
       (``r13/clock.patch``, ``r13/grid.patch``)
   * - 1.6 GHz
     - ``build/1g6_r13/src``
     - release 1.1's, the grade's (``grade_1g6/*.patch``), then release
       1.3's

``r13/r13.mk`` holds the make targets. Each target named for ``r13`` has a
twin for the 1.6 GHz grade named for ``1g6-r13``, such as
``route-tile-1g6-r13``.

.. list-table:: Make targets of release 1.3
   :header-rows: 1
   :widths: 36 64

   * - Target
     - Result
   * - ``route-tile-r13``, ``route-top-r13``
     - the routed databases in ``build/r13``
   * - ``signoff-tile-r13``, ``signoff-top-r13``
     - sign-off of each level
   * - ``ir-landings-r13``
     - the tile's static drop fed at the top's M7 landings, at its ceiling
   * - ``ir-bumps-r13``
     - the top's static drop fed at 50 um bumps, at its ceiling
   * - ``em-tile-r13``, ``em-top-r13``, ``em-r13``
     - the EM check of the tile, the top or both, at the ceilings
   * - ``ir-landings-r11``, ``ir-bumps-r11``, ``em-r11``, and the same
       for ``r12``
     - the released levels of releases 1.1 and 1.2 on release 1.3's
       power basis

The EM targets read runs and never start them. Run ``ir-landings-r13``
before ``em-tile-r13``, and ``ir-bumps-r13`` and ``signoff-top-r13`` before
``em-top-r13``.

Release 1.4: electromigration closure
-------------------------------------

Release 1.3 signs off at all four levels, but the project's EM check fails
on every one of them at the power ceilings (run 22). Release 1.4 lays out
both grades again to close those misses, with release 1.1's RTL, the
outlines, every signal pin, the modes, the tests, the power window and
ceilings, the EM limit of 1.8 MA/cm\ :sup:`2` and its fixed inputs, the
feed at the tile's M7 landings and at 50 um bumps, and the bump pitch all as
in release 1.3. The levels are ``wga_tile_r14``, ``wga_top_r14``,
``wga_tile_1g6_r14`` and ``wga_top_1g6_r14``, each with the locked limits of
its name, which equal release 1.3's of the same grade. The hand-off macros
keep their names. Every EM figure is an estimate on assumed process data, as
in section Electromigration.

Where the top's analysis draws a tile's current
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's solver builds one node for each supply pin of an instance, joins
it to the centre of every shape of that pin through a fixed link of
1 mOhm, and draws the instance's current at those nodes, split evenly over
the instance's pins of the net. A tile's VDD and VSS pins are its twelve M6
straps of each net, so in the top's bump-fed run each tile's whole current
entered the top's grid along the tile's vertical centre line, and the
links tied the twelve straps together as one ideal conductor. Each landing
of a top M7 strap on a tile then took from 0 to 107 times its current in
the tile's own run fed at the landings, up to 1.0 mA where the tile's run
gives at most 116 uA (run 23). The worst M7 element of both tops, the
VSS strap at x = 53.973 um over tile r0_c0, was such a landing.

Cutting each pin's shapes down to the landings, within one pin, does not
help: the links then join all 192 landings of a net as one node, and the
current goes to the landings with the lowest path to the bumps, up to
1.7 mA at one landing. So the top's bump-fed run and its EM check read the
tile through an analysis abstract and an analysis layout, made by
``checks/ir_landings.py abstract`` after the tile's own run:

- Each landing of a net becomes pins of their own, each holding that
  landing's overlap of strap and pin, and named ``VDD_L0000`` and onward
  (``VSS_L...`` for VSS). A landing takes as many pins as its share of the
  net's current in the tile's own run asks, eight a landing on average and
  at least one, so that the solver's even split over the pins gives each
  landing its own current. Rounding to whole pins leaves each landing
  within 0.70 to 1.18 times its current in the tile's run (run 23).
- The analysis layout is the top's, with those pins joined to their net
  (``( * VDD_L0000 )`` and so on).
- ``checks/ir_bumps.py config --replace`` writes the bump-fed configuration
  as a copy of the level's sign-off configuration with the abstract and the
  layout replaced by the analysis views; the feed at 50 um bumps, the
  ceilings and the limit don't change. The EM check reads the same views.

The analysis views serve the drop and the EM check of the top only. The
layout, sign-off and the hand-off keep the tile's own abstract. The change
moves release 1.3's figures as run 23 gives: the tops' M7 elements over the
tiles and the M8 elements fall within the limit, the worst M7 element is
then a strap in the control strip near a bump, and the bump-fed drop at the
ceiling rises from 0.935% to 0.984% at 1.6 GHz (0.829% to 0.866% at
1.4 GHz), since the landings no longer pass current from one strap to
another through an ideal tile.

Which cells need a stack of their own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

M2 takes about 60% of a rail pair's current, by the extraction rules'
46.2 and 70.4 ohm/um for 18 nm M2 and M1, so M2 reaches its
10.2 uA at a pair current of about 17 uA. A rail segment next to a grid
stack carries the current of every cell on that rail between the stack and
the points where the current divides. For each rail line and each span
between two grid stacks of its net, the script takes each cell's current
at its centre, sends the share (b - x) / (b - a) to the stack at a and the
rest to the stack at b, and sums the current that each end of the span
takes. Where an end takes more than 15 uA, 12% under the pair's 17 uA, the
cell with the largest share of that end gets a stack of its own, and its
current then counts as halved, since the rails stay in parallel with its
stack; this repeats until both ends are within 15 uA or no cell is left
that is at least 0.378 um wide, the narrowest that holds the grid's vias.
Before that, every clock cell whose own current is more than half the
budget, 7.5 uA, takes a stack whatever its span's sum. The sum holds only
as well as the estimates of the cells in the span, and those of the data
cells are poor: on run 29's 1.4 GHz top, 1,152 buffers and inverters drew
more than twice their estimate and more than 2 uA, up to eight times it,
while the clock cells' estimates came to 5.3 mA against sign-off's 5.0,
none under half its cell's current. Of the seven M2 rail elements over
the limit there, four lay in spans whose clock leaf of 15 to 18 uA took
no stack because the span's estimate stood under 15 uA, with rebuffered
data cells of 3 to 6 uA estimated at 0.7 beside it.

Cell currents come from the power report, never from a load alone. In the
layout session each cell that drives a clock net, and each register of
more than the smallest drive, takes its instance power
at the slow corner with the flow's activities, every clock net toggling
each cycle, times 1.30: on run 22's 1.6 GHz tile that power was 0.75 to
0.79 times sign-off's power at the ceiling for all 102 clock buffers
(run 23), so the scale is the inverse of the lowest; a register of more
than the smallest drive, such as an SDFHx4 of 10.5 uA, drives loads of its
own at each clock edge and a density would take it at 3.8 uA. The flow's
activities overstate the other cells several times (11.1 mW against
2.8 mW for the data cells of that tile), so every other cell takes a
current density from sign-off's power report at the ceiling instead: 7.5
and 8.5 uA a um\ :sup:`2` of cell area in the 1.4 and 1.6 GHz tiles, and
8.0 and 9.0 in the tops' strips, which lie at the median of the flops
(7.2 to 8.6) and above the levels' means (5.7 to 8.7) in run 22.

How the stacks are drawn
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/common/cell_stacks.tcl`` finds the cells by query and draws their
stacks after the clock tree and again after the repairs at global route,
the last step that moves cells; each call removes the stacks of the call
before, which it finds as the only core wires of VDD and VSS. Every shape
uses the grid's own vias, found on the grid, or a copy of one with more
cuts at the grid's own cut spacing, so the deck's cut rules hold as they
do for the grid. Four designs were laid out (run 24); the one taken
has these parts:

- A stack of the grid's M2 to M3 and M3 to M4 vias at the centre of the
  cell's supply pin, on a half M3 track, at least 0.4 um from any other
  stack of its rail. The solver draws a cell's current into its M1 pin at
  the pin's centre, and the V1 cuts under a stack there carry M1's share
  over to M2; a stack off the centre left those cuts over the limit.
- The ten V1 cuts of the rail's array nearest the stack's centre line, as
  a via array of the stack's own, with the rail's array drawn in pieces
  either side of it, once the cells stand where they end. The drop
  analysis joins a rail's long V1 array to the rails node by node, so a
  stack that takes the rail's cuts reaches M1 through as many as the
  nodes give it, one to six; with its own it takes ten wherever it
  stands. The layout's cuts stay where they were, and
  ``checks/stack_cuts.py`` counts each stack's cuts as the EM check does.
  The grid's own rail stacks keep the rail's array (run 29 gives the
  design tried).
- An M4 shunt 0.12 um wide, a width of the deck's M4 table, over the rail
  line from the grid stack at one end of the span to the one at the other,
  where it meets their M4 pads. A shunt carries up to 84 uA at the limit
  and never leaves its rail line, so stacks of cells in a column never
  meet. Every cell's current still rises at the grid stacks, but the
  shunts of neighbouring spans meet over them and form one M4 line, which
  brings more current to the stacks nearest the straps that draw most:
  one grid stack's single row of five V4 cuts under the control strip's
  hottest M7 crossing carried 54 uA, 1.88 MA/cm\ :sup:`2`, in run 29's
  1.4 GHz top. Once the stacks are final, each grid stack that a shunt
  covers therefore has its M4 to M5 via drawn again with two rows of cuts,
  one cut spacing apart within the shunt's width (run 30).
- Where a span has a grid stack at one end only, at the core's edge or
  where a placed block cuts the rail, the stack rises to M5 and an M5 strap
  of the grid's width joins it to an M6 strap of the net within 6 um, off
  the placed blocks, with the grid's M5 to M6 via; a strap goes away from
  the cell first, and across it if that is blocked. A cell whose strap
  finds no place takes a shunt to the span's one stack. The stack stands
  as near the cell's centre as a free place allows, as in the shunt form:
  the tops' clock_tiles buffer, 0.97 um wide, had its VSS stack a quarter
  of its width from its east end in run 29, and the rail west of the stack
  carried three quarters of its 28 to 33 uA, 1.96 and 2.29
  MA/cm\ :sup:`2` at 1.4 and 1.6 GHz.

The plan first had every stack rise to M5 with a strap of its own (design
A of run 24). Clock cells stand in columns, since release 1.3 moves each to
the point between two grid straps farthest from them, so a strap crossing
rows met the other net's stack of the next cell: a quarter of the 1.6 GHz
tile's stacks found no place, and its rails failed worse than in release
1.3. The router sees all these shapes as obstructions, and all four levels
route with no violation.

A cell's current at 1.6 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.6 GHz tile stands at 72.0%, the floorplan check's bound, so its tree
gains no cell. The stacks take the current of the leaves off the rails
without added area, and the tree keeps release 1.3's clustering: the
16-sink leaf bound stays, since the leaves it gives draw 16 to 39 uA, which
the shunts carry, and lifting it would bring back leaves of about 53 uA,
whose share on the rails alone is over a pair's 17 uA. The largest leaves,
BUFx12f of 33 to 39 uA, put 1.35 MA/cm\ :sup:`2` on the ten V1 cuts of
their stacks in run 29; with every large clock cell stacked, the 1.6 GHz
tile passes the EM check at 1.34, its V1 cuts at 1.25 at most (run 30).

Bumps and the upper grid
~~~~~~~~~~~~~~~~~~~~~~~~

With each tile's current drawn at its landings, no M7 element over a tile
and no M8 or M9 element fails at 1.4 GHz. The elements left over the limit
above M6 stand in the control strip near bumps (run 23), where the strip's
own current rises from its M6 straps through the strip's M7 straps to the
M8 straps over the bump; landing zones of M8 and M9 would not relieve
them, so none are drawn, and the bump lattice stays free of the top.

The strip's M7 straps near the bumps are thus release 1.4's upper-grid
miss at both tops. Each carries the strip's current from an M6 strap of
its net up to the nearest M8 strap of its net, along 0.4 to 0.7 um of M7,
and the widest M7 of the deck's table is 0.544 um. Over the control strip
the straps therefore stand a fifth closer than over the tiles, VDD and
VSS alternating every fifth of the tile-derived pitch (1.037 um), which
leaves six M7 signal tracks between them: 2.45 and 2.81
MA/cm\ :sup:`2` (run 30). Closer straps leave the strip's routing too
few M7 tracks, and wider M6 straps draw more current into the hottest M7
crossing (run 29 gives the designs tried). Setting the strip's M6 straps under
the M8 straps of their net, so that the M6 to M7 and M7 to M8 vias stack,
would remove that run of M7; it changes the M5 and M6 pattern of the
strip and is not part of release 1.4.

West of the first bump column, at x = 25 um, the control strip has no
bump of its own, and its current runs west along the M8 straps from that
column's M9 straps. The M8 straps are 2.0 um wide, the deck's widest, and
the deck's M8.S.8 keeps long M8 edges 1.0 um apart, so no pattern of long
straps gives a net more than a third of M8; the 1.6 GHz top's M8 element
beside the column stands at the limit and moves with the strip's power
there (1.79 to 1.82 MA/cm\ :sup:`2` in runs 25 to 30). M9 straps laid over
the M8 straps west of the column, and M8 straps under 0.5 um, which the
LEF spaces 0.04 um apart but the deck does not, were laid out in run 30
and not taken.

Building release 1.4
~~~~~~~~~~~~~~~~~~~~

Each grade is a patched copy of the release sources, release 1.3's copy
with ``r14/stacks.patch`` and ``r14/grid.patch`` on top (besides the RTL
and bench patches), for the 1.6 GHz grade also
``r14/grade_1g6/stacks.patch``, which sets its densities, and for the
1.4 GHz grade ``r14/grade_1g4/hold.patch``, which repairs the top's hold
with the 1.6 GHz grade's margin of 10 ps: with 16 ps the 1.4 GHz control
strip came to 68.5% in run 30, over the floorplan check's bound. ``r14/r14.mk``
makes release 1.3's targets for the grades ``r14`` and ``1g6-r14``
(``build/r14``, ``build/1g6_r14``), such as ``route-top-r14`` or
``em-tile-1g6-r14``, and adds:

.. list-table:: Make targets of release 1.4
   :header-rows: 1
   :widths: 36 64

   * - Target
     - Result
   * - ``landing-currents-r14``
     - each landing's current in the tile's own run fed at its landings
   * - ``analysis-r14``
     - the tile's analysis abstract and the top's analysis layout, which
       ``ir-bumps-r14`` and ``em-top-r14`` read
   * - ``em-faults-r14``
     - the EM check's fault cases on the tile's run
   * - ``bench-mutants-r14``
     - the released bench with sign-off's mutant and coverage checks on
       both levels
   * - ``check-lef-reference``
     - release 1.1's committed abstracts against a fresh build of them
   * - ``stack-cuts-r14``
     - the V1 cuts of each cell's stack in the tile's and the top's runs,
       as the EM check counts them

The LEF match checks read release 1.1's abstracts from
``signoff/reference``, so release 1.4 lays out no earlier release.
``make signoff`` builds and signs off release 1.4's four levels, and
``make signoff-1.3`` release 1.3's.
