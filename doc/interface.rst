Catamarca-WGA ports and registers
=================================

Catamarca-WGA takes token records on a valid/ready stream at its west edge,
is configured through a register port on cfg_clk, and drains each finished
slice at its east edge, 96 bits a cycle. A testbench written from this
document alone can check every output bit of ``wga_top`` and of ``wga_tile``.
A figure that depends on ``LANES`` and is not written in terms of it is for
``LANES`` = 4.

Ports
-----

A beat or word is transferred at a rising core_clk edge. stream_valid and
stream_data may change at any edge, also while stream_ready is low. A beat is
transferred only at an edge at which stream_valid and stream_ready are both 1.
Every input is driven by BUFx2_ASAP7_75t_R and every output carries 5 fF. The
budgets below are the maximum input and output delays in mode ``func``, and
the minimum delays are 0. In mode ``shift`` every port is held to 50% of the
10 ns period.

.. list-table:: ``wga_top`` ports
   :header-rows: 1
   :widths: 24 8 8 12 8 40

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (``func``)
   * - stream_valid
     - in
     - 1
     - core_clk
     - west
     - 320 ps input delay
   * - stream_data
     - in
     - 192
     - core_clk
     - west
     - 320 ps input delay
   * - stream_ready
     - out
     - 1
     - core_clk
     - west
     - 355 ps output delay, driven by a register
   * - drain_valid
     - out
     - 1
     - core_clk
     - east
     - 285 ps output delay
   * - drain_data
     - out
     - 96
     - core_clk
     - east
     - 285 ps output delay, row r in bits 32r+31 to 32r
   * - reg_req, reg_write
     - in
     - 1, 1
     - cfg_clk
     - west
     - 2.25 ns input delay
   * - reg_addr, reg_wdata
     - in
     - 16, 32
     - cfg_clk
     - west
     - 2.25 ns input delay
   * - reg_ack, reg_rdata
     - out
     - 1, 32
     - cfg_clk
     - west
     - 2.25 ns output delay
   * - core_clk, cfg_clk
     - in
     - 1, 1
     -
     - west
     - clocks, core_clk at mid-height
   * - core_rst_n, cfg_rst_n
     - in
     - 1, 1
     - none
     - west
     - asynchronous, active low, one core_clk period to the synchronizers
   * - scan_en
     - in
     - 1
     - both
     - west
     - 0 in ``func`` by case analysis, never registered
   * - scan_in
     - in
     - 16
     - both
     - west
     - 50% of the period, not timed in ``func``
   * - scan_out
     - out
     - 16
     - both
     - east (11:0), west (15:12)
     - 50% of the period, launched on a rising edge, not timed in ``func``

Every tile port but core_clk and the scan ports is registered inside the
tile, so its budget is 50% of the period (357 ps) each way. Each input also
has a minimum delay of -40 ps at every corner, so that hold across a tile
boundary holds for up to 40 ps of skew whatever the neighbour is. scan_en is
timed in ``shift`` only. scan_out leaves a lockup latch on the falling edge
and is budgeted as a half-cycle path.

.. list-table:: ``wga_tile`` ports (inputs on the west edge, outputs on the east edge)
   :header-rows: 1
   :widths: 22 12 8 58

   * - Port
     - Dir
     - Width
     - Content
   * - core_clk
     - in
     - 1
     - clock
   * - rst_in, rst_out
     - in, out
     - 1
     - synchronous core reset, active high
   * - g_in, g_out
     - in, out
     - 64
     - g of lane l in bits 16l+15 to 16l, held for the four steps of a token
   * - h_in, h_out
     - in, out
     - 64
     - four BF16 hidden values a step, the tile's own in bits 15 to 0
   * - ctl_in, ctl_out
     - in, out
     - 5
     - bit 0 valid, bits 2 to 1 step, bit 3 first, bit 4 last
   * - drain_in, drain_out
     - in, out
     - 33
     - bit 32 valid, bits 31 to 0 the drain word
   * - scan_en
     - in
     - 1
     - scan enable
   * - scan_in, scan_out
     - in, out
     - 4
     - scan chains

In each row the top drives tile column 0 and chains the tiles west to east.
drain_in of column 0 is tied to 0. The g, h, ctl and rst outputs of column 3
are left unconnected, and its drain_out feeds the drain aligner.

After its swap a tile drives its 4*LANES shadow words on drain_out, one a
cycle, and then passes on the next 12*LANES words that reach drain_in,
16*LANES words in all. Between drains, drain_out holds the word that reached
drain_in after those, with its valid bit. Its data bits change to the next
slice's word 0 three edges before the next swap, while the valid bit keeps
its old value. In a row that word is always invalid, because column 0
receives only invalid words and each column passes on 12*LANES words. A
receiver of a tile driven alone must count the 16*LANES words of a drain
from its first and must ignore drain_out between drains.

Speed grades
------------

Release 1.1's function is built in two speed grades, which differ only in
the core_clk period of mode ``func``. The 1.4 GHz grade, release 1.1 itself,
runs at 714 ps, and the 1.6 GHz grade, release 1.2, at 625 ps. Everything
in this document holds for both. The top's port budgets are the same figures
in picoseconds in both grades, and the tile's ports keep 50% of the period,
which is 312.5 ps at 625 ps. The latency N is the same number of edges in
both, so a slice starts sooner in time at 1.6 GHz.

The ID reads 0x5747_0204 in both grades. Its version field names a version
of the register map, and both grades have the same map. A die holds one grade
only, and its own clock configuration tells which one it runs. The hand-off
views of the 1.6 GHz grade name their macros ``wga_top_1g6`` and
``wga_tile_1g6``, so a die's netlist links only the grade that it was built
for. The RTL and the testbench keep the names ``wga_top`` and ``wga_tile``.

Stream records
--------------

A record is four beats. Bit 191 marks beat 0. Bits 32r+31 to 32r of beat k
carry z[4r+k], the logit of tile row r and lane k. With LANES below 4, lane l
of tile row r takes its logit from beat l and is vocabulary row
B + LANES*r + l, and the logits of beats LANES to 3 are ignored. z and lse are
FP32, and h is BF16 (hidden columns d = 0 to 15).

.. list-table:: Beat 0
   :header-rows: 1
   :widths: 20 60

   * - Bits
     - Field
   * - 31:0, 63:32, 95:64
     - z[0], z[4], z[8]
   * - 127:96
     - lse
   * - 144:128
     - label (vocabulary index, 17 bits)
   * - 145
     - first flag
   * - 146
     - last flag
   * - 162:147
     - h[0]
   * - 190:163
     - reserved, zero
   * - 191
     - 1

.. list-table:: Beat k = 1, 2, 3
   :header-rows: 1
   :widths: 20 60

   * - Bits
     - Field
   * - 31:0, 63:32, 95:64
     - z[k], z[4+k], z[8+k]
   * - 96+16j+15 to 96+16j, for j = 0 to 4
     - h[5k-4+j] (beat 1 carries h[1] to h[5], beat 2 h[6] to h[10], beat 3
       h[11] to h[15])
   * - 190:176
     - reserved, zero
   * - 191
     - 0

The design ignores reserved bits. The unpacker frames the stream as follows:

- After a core reset it expects beat 0.
- A beat with bit 191 = 1 is always beat 0 of a new record. If beat 1, 2 or 3
  was expected, the partial record is cut. It is dropped, and the framing
  error count increments by one.
- A beat with bit 191 = 0 that arrives while beat 0 is expected is dropped,
  and the framing error count increments by one for each such beat.
- A record is complete when its beat 3 is accepted. Only complete records
  are counted, compared, issued and accumulated.

Arithmetic
----------

This section defines every result bit. The reference model implements it
exactly, and the design matches the model.

Softmax gradient
~~~~~~~~~~~~~~~~

For the logit z of tile row r and lane l, in a record whose chunk sampled
SLICE_BASE = B, g is computed as follows. Integers are unbounded, and x >> n is
floor(x / 2^n).

1. match = 1 if label = (B + LANES*r + l) mod 2^17, else 0.
2. If z or lse is NaN, g = 0x7FC0. Stop.
3. fx(x) converts an FP32 value to signed fixed point in units of 2^-24. If
   the exponent field is 0 (zero or subnormal), fx(x) = 0. Otherwise the
   magnitude M = floor(\|x\| * 2^24), saturated at 2^34 - 1, and infinity
   gives M = 2^34 - 1. fx(x) = -M if the sign bit is set, else M.
4. d = fx(lse) - fx(z), then d = 0 if d < 0 and d = 2^31 - 1 if
   d > 2^31 - 1.
5. t = (d * 24204406) >> 24, where 24204406 = round(log2(e) * 2^24).
   i = t >> 24 (0 to 184) and f = t mod 2^24.
6. s = f >> 19 (0 to 31) and q = f mod 2^19.
7. m = T[s] - (((T[s] - T[s+1]) * q) >> 19), with the table T below. m lies
   in (2^23, 2^24].
8. p = m * 2^(-24-i), exactly, and gx = p - match, which lies in (-1, 1].
9. If gx = 0, g = 0x0000. Otherwise round \|gx\| to 8 significant bits,
   to nearest with ties to even, with an unbounded exponent. If the rounded
   magnitude is below 2^-126, g = 0x0000. Otherwise g is the BF16 value of
   that magnitude with the sign of gx.

T[j] = round(2^24 * 2^(-j/32)) for j = 0 to 32, rounding half up (no tie
occurs). T[0] = 2^24 and T[32] = 2^23.

.. list-table:: Table T (hexadecimal)
   :header-rows: 1
   :widths: 8 16 8 16 8 16 8 16

   * - j
     - T[j]
     - j
     - T[j]
     - j
     - T[j]
     - j
     - T[j]
   * - 0
     - 1000000
     - 9
     - D2A81E
     - 18
     - AD583F
     - 27
     - 8EA43A
   * - 1
     - FA83B3
     - 10
     - CE248C
     - 19
     - A9A15B
     - 28
     - 8B95C2
   * - 2
     - F5257D
     - 11
     - C9B9BE
     - 20
     - A5FED7
     - 29
     - 88980F
   * - 3
     - EFE4BA
     - 12
     - C5672A
     - 21
     - A27043
     - 30
     - 85AAC3
   * - 4
     - EAC0C7
     - 13
     - C12C4D
     - 22
     - 9EF532
     - 31
     - 82CD87
   * - 5
     - E5B907
     - 14
     - BD08A4
     - 23
     - 9B8D3A
     - 32
     - 800000
   * - 6
     - E0CCDF
     - 15
     - B8FBAF
     - 24
     - 9837F0
     -
     -
   * - 7
     - DBFBB8
     - 16
     - B504F3
     - 25
     - 94F4F0
     -
     -
   * - 8
     - D744FD
     - 17
     - B123F6
     - 26
     - 91C3D3
     -
     -

.. list-table:: Examples
   :header-rows: 1
   :widths: 16 16 10 12

   * - z
     - lse
     - match
     - g
   * - 0x00000000
     - 0x00000000
     - 0
     - 0x3F80
   * - 0x00000000
     - 0x00000000
     - 1
     - 0x0000
   * - 0xBF800000
     - 0x00000000
     - 0
     - 0x3EBC
   * - 0xBF800000
     - 0x00000000
     - 1
     - 0xBF22
   * - 0x3FC00000
     - 0x40500000
     - 0
     - 0x3E32
   * - 0x40000000
     - 0x41200000
     - 1
     - 0xBF80
   * - 0xC2C80000
     - 0x42C80000
     - 0
     - 0x0000

Product
~~~~~~~

Each lane multiplies a BF16 g by a BF16 h into FP32:

- An input with exponent field 0 counts as zero, and its significand is
  ignored.
- If either input is NaN, or one is infinite and the other zero, the product
  is 0x7FC00000.
- Infinity times a nonzero value is infinity, with the sign the XOR of the
  input signs.
- Zero times a finite value is +0 (0x00000000), whatever the signs.
- Otherwise the product is exact (8 by 8 significand bits). A magnitude of
  2^128 or more gives infinity with the product's sign, and one below 2^-126
  gives +0.

Addition
~~~~~~~~

The accumulator adds two FP32 values:

- An input with exponent field 0 counts as zero, and its significand is
  ignored.
- If either input is NaN, or the inputs are infinities of opposite sign, the
  sum is 0x7FC00000. Infinity plus a finite value or the same infinity is that
  infinity.
- Otherwise the exact sum is rounded to 24 significant bits, to nearest with
  ties to even, with an unbounded exponent. A rounded magnitude of 2^128 or
  more gives infinity with the sum's sign, and one below 2^-126 gives +0.
- An exact zero sum is +0, except that two inputs that both have exponent
  field 0 and the sign bit set give 0x80000000. Neither a product nor a sum
  can be such a value, so this case does not arise in the accumulators.

Accumulation
~~~~~~~~~~~~

Lane l of tile (r, c) holds four accumulators. For a chunk, accumulator k
starts at +0, and for each complete record of the chunk, in order, it becomes
add(acc, mul(g[4r+l], h[4c+k])). The first token of a chunk adds to +0 in
place of the accumulator, so its previous content never matters.

Chunks and drain
----------------

The design decides chunk boundaries itself. A complete record starts a chunk
if it is one of the following:

- the first complete record after a core reset,
- the first after a complete record whose last flag was set,
- the first after a framing error (any framing error since the previous
  complete record).

A chunk that a framing error or a core reset leaves open is abandoned. It is
never drained, its partial sums are discarded and it is not counted in
CHUNKS. The record's last flag ends a chunk. The record's first flag is only
compared with the design's own decision, and each complete record where they
differ increments the flag error count. A record that starts a chunk after a
framing error is compared like any other, so a record from the middle of a
chunk counts a flag error there as well.

The unpacker decides at beat 0 whether a record starts a chunk. For such a
record it samples SLICE_BASE at the edge that accepts beat 0, computes the 12
match bits against that value and sends the decision and the match bits with
the record. If the record is then cut, the next complete record makes the
decision and samples SLICE_BASE again at its own beat 0.

For each complete record the top issues a token of four cycles (steps 0 to
3) to tile column 0 of every row. g of the row's four lanes is held for the
four cycles, and at step k the h bus carries {h[12+k], h[8+k], h[4+k], h[k]}.
ctl carries valid, the step, the design's first bit and the record's last
flag. The token with last = 1 also writes each final sum into its shadow
word.

After its swap each tile shifts its 4*LANES shadow words east, one a cycle,
then the 12*LANES words it receives from the west. Each row emits 16*LANES words from
tile column 3, and drain_valid is 1 for exactly 16*LANES consecutive cycles
per slice. drain_data is all zeros whenever drain_valid is 0. The drain is
never stalled.

Word n (0 to 16*LANES - 1) of a slice in row r is dW[v][d] for the following
indices, where B is the SLICE_BASE that the chunk sampled and v is taken
modulo 2^17:

.. list-table:: Drain order
   :header-rows: 1
   :widths: 30 40

   * - Quantity
     - Value
   * - Tile column c
     - 3 - (n div (4*LANES))
   * - Lane l
     - (n mod (4*LANES)) div 4
   * - Accumulator k
     - n mod 4
   * - Vocabulary row v
     - B + LANES*r + l
   * - Hidden column d
     - 4c + k

Latency, rate and backpressure
------------------------------

If edge E accepts beat 3 of a chunk's final record, the first word of its
slice is launched at edge E + N, and drain_valid is 1 in the cycle after that
edge. N is 22, the same for every chunk. The testbench measures N on the
workload run and prints ``FIGURE chunk_latency_cycles N``.

The design accepts one record every 4 cycles sustained. The testbench
measures the cycles per accepted record over the steady window of the
workload run and prints ``FIGURE record_cycles X``.

stream_ready is driven by a register and is low in exactly two cases:

- From the first edge at which any core logic is in reset until all core
  logic has left reset.
- For a short chunk. Let P be the edge that accepted beat 3 of the final
  record of the previous drained chunk. Once beats 0 to 2 of a record whose
  last flag is set have been accepted, ready is low at every edge before
  P + 68, whatever the value of LANES, so its beat 3 is accepted at P + 68 at
  the earliest. A record for which ready is low this way at one edge or more
  increments the short-chunk count once, when its beat 3 is accepted. A held
  record that is then cut is not counted. After a core reset there is no
  previous drained chunk.

A chunk of 17 records or more at full rate never sees ready low. Because N
is constant, the slices of consecutive drained chunks start at least 68
cycles apart, with at least 4 cycles of drain_valid = 0 between them.

Register port
-------------

The register port is a four-phase request/acknowledge handshake on cfg_clk:

1. The host sets reg_addr, reg_write and reg_wdata and raises reg_req. It
   holds all three stable until reg_ack rises, or until it lowers reg_req
   where a cfg reset can meet the access, because a repeated access reads
   them again.
2. The request level is synchronized into core_clk (two flops), and the
   access is performed at one core_clk edge, the access edge.
3. The acknowledge level is synchronized back into cfg_clk. When it rises,
   the cfg_clk register that drives reg_rdata is loaded with the read data,
   and reg_ack rises. For a write, reg_rdata is loaded with 0.
4. The host lowers reg_req. reg_ack falls after reg_req falls, through the
   same synchronizers.
5. The host raises a new request only after it has seen reg_ack low.

reg_rdata does not change while reg_ack is high, and it keeps its value until
the next acknowledge or a cfg reset. With the core out of reset, reg_ack
rises within 6 cfg_clk cycles after reg_req rises and falls within 6 cfg_clk
cycles after reg_req falls. For a request raised during a cfg reset, the 6
cycles count from the end of that reset. For a request pending during a core
reset, they count from the rise of stream_ready.

The address is decoded on all 16 bits. No register has a side effect on read,
and writes to read-only registers are ignored, so every access can be
repeated without changing anything.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 14 10 20 46

   * - Address
     - Name
     - Access
     - Reset (core)
     - Content
   * - 0x0000
     - ID
     - RO
     - constant
     - bits 31:16 0x5747, bits 15:8 the release's version, bits 7:0
       LANES: 0x5747_0104 in release 1.0 (version 0x01) and 0x5747_0204 in
       release 1.1 and its 1.6 GHz grade (version 0x02, section Speed
       grades)
   * - 0x0004
     - SLICE_BASE
     - RW
     - none, kept through both resets
     - bits 16:0 the vocabulary index of row 0 of the slice. Bits 31:17
       read 0 and ignore writes.
   * - 0x0008
     - STATUS
     - RO
     - 0
     - bits 7:0 flag error count, 15:8 framing error count, 23:16
       short-chunk count, each wrapping. Bits 31:24 read 0.
   * - 0x000C
     - RECORDS
     - RO
     - 0
     - complete records accepted, those of abandoned chunks included, 32
       bits, wrapping
   * - 0x0010
     - CHUNKS
     - RO
     - 0
     - chunks swapped, 32 bits, wrapping
   * - 0x0014
     - NONFINITE
     - RO
     - 0
     - release 1.1: drained slices that held a non-finite word, 32 bits,
       wrapping (section Non-finite slice count). Release 1.0 has no such
       register, and the address reads 0 there.
   * - other
     -
     -
     -
     - read 0, writes ignored, acknowledged normally

Every count includes an event no later than 32 core_clk cycles after it.
For NONFINITE the event is the slice's last word on drain_data.
SLICE_BASE has no reset. After power-up it is unknown, and it must be written
before the first chunk. A cfg reset changes no register. STATUS holds counts, not sticky bits, so that a
repeated access can never erase a new error.

Non-finite slice count
----------------------

Release 1.1 adds NONFINITE, so that a host can skip a training step whose
weight gradient holds an infinity or a NaN without reading every drained
word. It reads NONFINITE before and after the step and compares the two.

- A slice is the 48*LANES words of one drain: 16*LANES consecutive cycles of
  drain_valid = 1, one word of each tile row a cycle.
- A word is non-finite when its exponent field (bits 30:23) is 0xFF: an
  infinity or a NaN of either sign, such as 0x7F800000, 0xFF800000 or the
  canonical NaN 0x7FC00000. A word with exponent 0xFE and any significand is
  finite.
- NONFINITE increments by one for each slice in which at least one word,
  word 0 to word 16*LANES - 1 of any row, is non-finite. A slice with several
  such words, in one row or in several, counts once. A slice with none leaves
  the count unchanged, and so does a cycle with drain_valid = 0.
- The count includes a slice no later than 32 core_clk cycles after the
  edge that puts the slice's last word on drain_data.
- The count is 32 bits wide and wraps from 0xFFFFFFFF to 0. At the fastest
  drain rate, one slice every 68 cycles, it wraps after about 200 s, so a
  step can never hide a multiple of its range.
- A core reset clears it to 0, and a slice that a core reset cuts short is
  never counted. A cfg reset leaves it unchanged.
- A read at the edge at which the count changes returns the old or the new
  value. The order is free, as for the other counts.
- STATUS and every other register are unchanged.

Resets
------

core_rst_n and cfg_rst_n are asynchronous and active low. Both clocks must run
while either is asserted. Outside a reset, cfg_clk may stop while no access is
in flight, and core_clk while no record, slice or access is in flight.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - core_rst_n alone
     - cfg_rst_n alone
   * - Minimum length
     - 8 core_clk cycles
     - 4 cfg_clk cycles
   * - stream_ready, drain_valid
     - Within 8 core_clk cycles after core_rst_n falls, stream_ready is low
       and drain_valid is 0, and stream_ready is 1 within 10 core_clk cycles
       after core_rst_n rises.
     - unaffected
   * - Stream framing
     - restarts, beat 0 expected
     - unaffected
   * - Chunks and tokens
     - open chunk abandoned
     - unaffected
   * - Drain
     - a slice in progress stops
     - unaffected
   * - STATUS, RECORDS, CHUNKS, NONFINITE
     - cleared to 0
     - unaffected
   * - SLICE_BASE
     - kept
     - kept
   * - Register handshake
     - unaffected, no access starts during the reset
     - restarts. Within 4 cfg_clk cycles after cfg_rst_n falls, reg_ack and
       reg_rdata are 0. An access performed before then may still raise
       reg_ack.

A core reset may lose any slice whose drain has not finished when core_rst_n
falls, in whole or from any word on. The words that do leave are correct and
in drain order, and no later word of that slice appears.

Both resets may be asserted together, overlapping in any order. Each then
does what it does alone, and each must meet its own minimum length. A request
that is pending when both end is performed after both have ended.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A SLICE_BASE write is performed while a chunk is open.
     - The open chunk keeps the value it sampled. The new value takes effect
       at the next chunk's first record.
   * - A SLICE_BASE write is performed at the same edge that accepts beat 0
       of a chunk's first record.
     - The record samples the old value. The new value takes effect at the
       next chunk. To be sure that a chunk uses a new value, wait for the
       write's reg_ack before you send the chunk's first beat.
   * - A SLICE_BASE write is performed after beat 0 of a chunk's first
       record, and that record is then cut.
     - The next complete record starts the chunk and samples the new value.
   * - A read of STATUS, RECORDS, CHUNKS or NONFINITE is performed at the
       edge at which the count changes.
     - Either the old or the new value may be returned. The order is free.
   * - Two STATUS counts change at the same edge.
     - Both change.
   * - A core reset arrives while a slice with a non-finite word is being
       drained, or before that slice has been counted.
     - The reset clears NONFINITE, so the slice is never counted. A read
       performed at the first access edge after the reset returns 0, since no
       slice drained after the reset can have ended by then.
   * - A read of NONFINITE is performed while a slice is being drained.
     - The count does not yet include that slice. It includes the slice no
       later than 32 core_clk cycles after the slice's last word.
   * - A request is raised while the core is in reset.
     - It waits and is performed once after the core reset ends.
   * - A core reset arrives after an access was performed and before its
       reg_ack rises.
     - The access is not repeated. reg_ack rises normally, and a read
       returns the value read at the access edge. A SLICE_BASE write is
       kept.
   * - A synchronized request arrives in the cycle the core reset takes
       effect.
     - The access is performed exactly once, either before the reset or
       after it ends. The order is free, so a read of a count may return the
       value before the reset or the value after it.
   * - A cfg reset arrives during an access.
     - reg_ack and reg_rdata go to 0. A request still high after the reset
       is performed again and acknowledged. An access may thus be performed
       twice, which changes nothing.
   * - A request is raised while cfg_rst_n is low and lowered before the
       cfg reset ends.
     - Nothing is performed, and reg_ack stays 0.
   * - Both resets arrive during an access.
     - As for each reset alone. A request still high is performed after both
       resets have ended, and it may have been performed once before as
       well.
   * - A record is cut by a marked beat.
     - The cut record issues no token and is not counted in RECORDS, and its
       flags are ignored. The open chunk it belonged to is abandoned
       without a drain and is not counted in CHUNKS. The marked beat starts
       a new record, and the next complete record starts a new chunk with
       SLICE_BASE sampled at its own beat 0.
   * - An unmarked beat arrives between two records of a chunk.
     - The beat is dropped as a framing error, and the open chunk is
       abandoned as for a cut record.
   * - A core reset arrives in the middle of a record or of a held final
       record.
     - No beat is accepted from the first edge at which any core logic is
       in reset. The partial record is lost, and the stream restarts with a
       marked beat.
   * - A beat is offered in the first cycle after a core reset.
     - It is accepted at the first edge at which stream_ready is 1. A marked
       beat is beat 0 of the first record. An unmarked beat is dropped and
       counts one framing error.
   * - A read of SLICE_BASE before any write after power-up.
     - Bits 16:0 are unknown, and bits 31:17 read 0.
   * - A write to a read-only or unused address.
     - It is ignored and acknowledged, and reg_rdata is loaded with 0.
