Catamarca-WGA plan
==================

Catamarca-WGA accumulates the output layer's weight gradient
dW[v,d] += g[t,v] * h[t,d] for a slice of 12 vocabulary rows by 16 hidden
columns. The softmax gradient g = exp(z - lse) - onehot(label) is regenerated
from the forward logits as each token record streams in, so probabilities are
never stored. The block runs on ASAP7 at 1.4 GHz and holds about 320,000
placed cells in two levels: one logic-only tile, hardened once and placed
twelve times, under a top that holds the control and regeneration logic.

The ports, registers, record format and arithmetic are specified in
*Catamarca-WGA ports and registers*.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 16

   * - Level
     - Module
     - Instances
     - Planned cells
   * - Tile
     - ``wga_tile``
     - 12, as ``u_tile_r{0..2}_c{0..3}`` (row r, column c)
     - 24,000
   * - Top
     - ``wga_top``
     - 1
     - 32,000 of its own

The lane count is the package parameter ``LANES``. It is 4, and 2 to 4 are
accepted. Every figure in this document is for 4 lanes.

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
  a cycle and produce its BF16 g value in 9 stages.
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
     - 9
     - 9
   * - Into tile column 0
     - 1
     - 10
   * - Across to tile column 3
     - 3
     - 13
   * - Fourth hidden value (step 3)
     - 3
     - 16
   * - Multiplier
     - 2
     - 18
   * - Adder loop to the last shadow write
     - 4
     - 22
   * - Drain aligner register
     - 1
     - 23

The plan uses 23 of the 32 edges. The 9 spare edges may be spent on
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

.. list-table:: Scan chains (first estimates)
   :header-rows: 1
   :widths: 26 14 20 30

   * - Chains
     - Count
     - Ports
     - Length
   * - Tile row r, chain i
     - 12
     - scan_in[4r+i], scan_out[4r+i]
     - about 530 per tile, 2,120 with the end flop
   * - Top, core_clk
     - 3
     - scan_in[14:12], scan_out[14:12]
     - about 1,200 each
   * - Top, cfg_clk
     - 1
     - scan_in[15], scan_out[15]
     - about 100

A tile holds about 2,100 flops: 1,024 accumulator and shadow flops, about 170
boundary flops and about 215 pipeline flops in each lane. At 10 ns a load of
the longest chain takes about 21 us.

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

The figures below are first estimates, derived from the planned cell counts
at about 0.10 um\ :sup:`2` a cell. They are re-derived from the first
synthesis, and the outline is fixed at RTL freeze. The placement grid is a
site of 0.054 um by a row of 0.270 um.

Tile outline:

- The tile's 24,000 cells take about 2,400 um\ :sup:`2`. Well taps and hold
  buffers on the boundary inputs add about 2%, which gives 2,450
  um\ :sup:`2`.
- At 70% this needs 2,450 / 0.70 = 3,500 um\ :sup:`2`. At 1.5:1 the width is
  sqrt(3,500 / 1.5) = 48.3 um.
- The width is rounded up to 900 sites (48.6 um), and the height is
  1.5 x 48.6 = 72.9 um, exactly 270 rows. The outline is 3,543
  um\ :sup:`2`, which puts utilization at 69.2%.
- Each side edge carries about 173 pins (core_clk, rst, g 64, h 64, ctl 5,
  drain 33, scan_en and scan 4). The 72.9 um edge has 1,518 M4 tracks and
  1,139 M6 tracks, so a pin on every fourth track of either layer leaves room
  for 660 pins.

Control strip:

- The top's 32,000 cells take about 3,200 um\ :sup:`2`, all in the control
  strip except the drain aligner.
- At 66% they need 3,200 / 0.66 = 4,848 um\ :sup:`2`.
- The strip spans the height of the tile rows, 3 x 72.9 + 2 x 5 = 228.7 um,
  so it is 4,848 / 228.7 = 21.2 um wide, rounded to 393 sites (21.22 um) at
  65.9%.

Drain strip:

- The strip is 3 um by 228.7 um, about 690 um\ :sup:`2`. It holds 97
  aligner flops, the 12 scan end flops and their buffers, well under 10% of
  its area, so its utilization is reported beside the control strip's and not
  with it.

Die:

- The width is 2 um margin, 21.22 um control strip, 5 um channel, four tiles
  of 48.6 um with three 5 um channels between them, a 5 um channel, the 3 um
  drain strip and 2 um margin. That is 2 + 21.22 + 5 + 194.4 + 15 + 5 + 3 + 2
  = 247.6 um.
- The height is 2 um margin, three rows of 72.9 um with two 5 um channels, and
  2 um margin. That is 2 + 218.7 + 10 + 2 = 232.7 um.
- The die is 247.6 um by 232.7 um, about 57,600 um\ :sup:`2`.

Channels:

- Every channel is 5 um against the limit of 10 um, which leaves 5 um for
  growth if the first route needs it.
- A 5 um row channel holds 104 M4 tracks and 78 M6 tracks. It carries fewer
  than ten west-to-east nets and their repeaters.
- A 5 um column channel carries the 171 boundary bits of each of the three
  rows as straight M4 and M6 wires between aligned pins, and the clock
  branches to the tiles' west clock pins.
- The west edge of the die carries about 300 pins (stream 194, register port
  83, clocks and resets 4, scan_en, scan_in 16, scan_out 4) on 228.7 um, and
  the east edge about 110 (drain 97, scan_out 12).

.. list-table:: Sizes and margins
   :header-rows: 1
   :widths: 44 26 20

   * - Figure
     - Value
     - Basis
   * - Tile cell area
     - 2,450 um\ :sup:`2`
     - estimate
   * - Tile outline (W x H)
     - 48.6 x 72.9 um
     - estimate
   * - Tile utilization
     - 69.2%
     - estimate
   * - Top cell area (control strip)
     - 3,200 um\ :sup:`2`
     - estimate
   * - Control strip width
     - 21.22 um
     - estimate
   * - Control strip utilization
     - 65.9%
     - estimate
   * - Drain strip width
     - 3 um
     - estimate
   * - Channels
     - 5 um
     - estimate
   * - Die (W x H)
     - 247.6 x 232.7 um
     - estimate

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
