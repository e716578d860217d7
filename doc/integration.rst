Catamarca-WGA integration notes
===============================

Catamarca-WGA (``wga_top``) is a hardened block that accumulates the output
layer's weight gradient for a slice of 12 vocabulary rows by 16 hidden
columns. It holds twelve copies of one logic-only tile in three rows of four,
a control strip on its west edge and a narrow drain strip on its east edge.
Records stream in on the west edge at core_clk (714 ps, or 625 ps in the
1.6 GHz grade), the register port runs on cfg_clk (5 ns, asynchronous), and
each finished slice drains out of the east edge. You place 32 copies of the
block on the training die.
What the ports and registers do is specified in *Catamarca-WGA ports and
registers*, and the block's own plan is in *Catamarca-WGA plan*.

Every figure below names the run that it comes from. Run 12 is the release
layout, built and signed off from a clean checkout of commit c922c35, and its
views are the ones that you receive. Run 09 was the previous layout, at a
larger outline (226.746 x 203.310 um). A few figures that the release run
does not give are kept from run 09 and are marked as such. In run 12 sign-off
passed at both levels, and so did every project check, the IR check fed at
bumps and the read-back of the hand-off views.

Release 1.1
-----------

Release 1.1 adds the register NONFINITE at 0x0014, a 32-bit count of the
drained slices that held an infinity or a NaN, and reads version 0x02 in
the ID register (0x5747_0204). Software can tell the releases apart by that
field: release 1.0 reads 0x5747_0104, and 0x0014 reads 0 there. Use the
count to skip a training step, by reading it before and after the step.

Release 1.1 is an ECO on the routed top of release 1.0 (run 13). Its ports,
pins, pin order, outline, supply grid and clock tree are those of release
1.0, no start cell has moved, and the tiles are the same. The new logic is
306 cells in the control strip and the drain strip. Everything in these
notes holds for both releases unless a figure names run 13. For release
1.1 take the views of run 13 (``make handoff-eco``, under
``build/handoff_eco/``).

.. list-table:: Release 1.1 figures that differ (run 13)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (run 12)
     - Release 1.1 (run 13)
   * - Setup at SS, hold at FF (sign-off)
     - +88.6 ps, +10.6 ps
     - +89.1 ps, +10.8 ps
   * - Power, whole workload run, typical
     - 94.7 mW
     - 94.4 mW
   * - IR drop at 50 um bumps, VDD and VSS
     - 1.66%, 1.43%
     - 1.64%, 1.52%
   * - The top's own placed cells
     - 27,436
     - 27,640

The hand-off views of run 13 read back within 0.4 ps of sign-off's slack in
every mode and corner.

Release 1.2: the 1.6 GHz grade
------------------------------

Release 1.2 is release 1.1 closed at core_clk 625 ps (1.6 GHz), for dies
whose cluster runs HBM3 at 6.4 Gb/s. Take it if your die clocks the block at
1.6 GHz, and release 1.1 if it clocks it at 1.4 GHz. A die holds one grade
only. The function, ports, registers, ID (0x5747_0204), modes, resets, scan
ports and port budgets are those of release 1.1, so everything in these
notes holds for both grades unless a figure names the grade. Software tells
the grades apart by the die's own clock configuration, not by the ID.

Take the grade's views from ``make handoff-1g6``. They name the macros
``wga_top_1g6`` and ``wga_tile_1g6`` in the GDS top cell, the LEF macro, the
Liberty cell and the netlists, so your netlist instantiates ``wga_top_1g6``
and a die built for one grade cannot link the other grade's views. The
outline (224.532 x 201.690 um), every pin's name, layer, shape and position,
the supply straps and the bump plan are those of the 1.4 GHz grade, and a
check compares the grade's LEF abstract with the 1.4 GHz one. You can
therefore change the grade without changing your floorplan, routing or
bumps.

The grade's ``func`` SDC differs from the 1.4 GHz one only in the core_clk
period of 625 ps, and its ``shift`` SDC keeps both clocks at 10 ns. The
grade's top was laid out again from its RTL, so its clock insertion delays,
port reference pins and the split of the top's own flops over chains 12 to
14 are its own. Take the reference pins and arrivals from the grade's
hand-off README.txt, and balance your tree to them as in section Balancing
your tree. The top's chains 12 to 14 hold 1,247, 1,244 and 1,244 flops,
where release 1.1's hold 1,270, 1,233 and 1,232.

.. list-table:: Figures of the two grades
   :header-rows: 1
   :widths: 34 24 18 24

   * - Figure
     - 1.4 GHz, release 1.1 (run 13)
     - 1.6 GHz goal
     - 1.6 GHz, release 1.2 (run 16)
   * - core_clk period
     - 714 ps
     - 625 ps
     - 625 ps
   * - Setup at SS, hold at FF (sign-off)
     - +89.1 ps, +10.8 ps
     - slack >= 0
     - +34.3 ps, +13.5 ps
   * - Power, whole workload run, typical
     - 94.4 mW
     - at most 112 mW
     - 101.1 mW
   * - IR drop at 50 um bumps, VDD and VSS
     - 1.64%, 1.52%
     - 2.0%
     - 1.87%, 1.60%

The 1.6 GHz grade draws 101.1 mW on the workload (144 mA from 0.7 V,
about 3.2 W for 32 copies), and its goal allows up to 112 mW. Fed at 50 um
bumps its drop is 1.87% on VDD against the top's 2.0% share, so the margin is
smaller than at 1.4 GHz. Check your bump map against each copy with
``make ir-bumps-1g6``, and scale the current of each bump in section What
your grid and bumps must provide with the grade's power.

Release 1.3: supply grids for electromigration
----------------------------------------------

Release 1.3 lays out both grades again from release 1.1's RTL with supply
grids designed for electromigration, under the macro names of release 1.1
and release 1.2 (``wga_tile``, ``wga_top``, ``wga_tile_1g6`` and
``wga_top_1g6``), as their next revision. The function, ports, registers,
ID, modes, outline, every signal pin and the pin order are release 1.1's,
and a check holds every signal pin of both grades to release 1.1's LEF.
What changes for you is the supply: the top's supply pins are now its M8
and M9 straps, at a finer pitch and 2.0 um wide (section Supply pins and
grid), and the power, drop and current figures are taken over the
workload's stream. Take the views from ``make handoff-r13`` (1.4 GHz) or
``make handoff-1g6-r13`` (1.6 GHz).

Release 1.3.1 changes only the inside of the 1.6 GHz top, laid out again
with hold repaired to 10 ps instead of 16 so that its control strip holds
fewer hold buffers (run 21). Its pins, outline, grid and supply pins are
release 1.3's, and the LEF match checks hold them so (run 22). Its timing
views differ from release 1.3's by the new layout's delays: the top reads
setup +39.9 ps and hold +10.0 ps at sign-off, against +29.7 and +13.4.

Every earlier figure of power in these notes is an average over the whole
workload run, about 1,050 ns, of which the stream of 208 records fills about
600 ns while reset and the register reads fill the rest. Over the stream
alone the released levels draw 24% to 30% more (run 17):

.. list-table:: Released power, whole run and stream (typical)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Whole run
     - Over the stream
     - Release 1.3 ceiling
   * - Tile, 1.4 GHz
     - 6.44 mW
     - 8.01 mW
     - 8.3 mW
   * - Top, release 1.1
     - 94.4 mW
     - 118.3 mW
     - 123 mW
   * - Tile, 1.6 GHz
     - 6.84 mW
     - 8.87 mW
     - 9.5 mW
   * - Top, release 1.2
     - 101.1 mW
     - 131.6 mW
     - 140 mW

At the stream's power the released tops drop 2.04% (release 1.1) and
2.36% (release 1.2) on VDD fed at 50 um bumps, over the top's 2.0% share.
Releases 1.1 and 1.2 meet the share only at the whole-run power. Size your
die's supply for the stream, and take release 1.3 if you need the share
met at it.

.. list-table:: Figures of release 1.3.1 (run 22)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit (1.4 / 1.6 GHz)
     - 1.4 GHz
     - 1.6 GHz
   * - Setup at SS, hold at FF, top (sign-off)
     - slack >= 0
     - +87.1 ps, +13.2 ps
     - +39.9 ps, +10.0 ps
   * - Power over the stream, typical, tile and top
     - 8.3 and 123 / 9.5 and 140 mW
     - 8.00 mW, 118.7 mW
     - 9.07 mW, 135.1 mW
   * - Drop at 50 um bumps at the ceiling, VDD and VSS
     - 2.0%
     - 0.829%, 0.743%
     - 0.935%, 0.830%
   * - Drop of a tile at its landings at the ceiling, VDD and VSS
     - 1.0%
     - 0.107%, 0.118%
     - 0.144%, 0.127%
   * - Worst supply current density at the ceiling, tile and top
     - 1.8 MA/cm\ :sup:`2`
     - 1.81 (M2), 2.84 (M2); M7 2.62, M8 2.04
     - 2.59 (M2), 3.39 (M2); M7 2.97, M8 2.33

The drop at the bumps falls from 2.04% to 0.83% at 1.4 GHz, since the M8
and M9 straps now sit on the 50 um bump array and each bump lands on a
strap pair of its own net. The grids are not within the EM limit of
section Electromigration of *Catamarca-WGA plan*: the M1 and M2 rails
beside the largest clock buffers, in the tiles and in the top's strips,
and the top's M7 straps and a few M8 segments next to the bumps carry more
than 1.8 MA/cm\ :sup:`2` at the ceilings. The densities are estimates on
assumed process data (the kit gives no current limits), and the margins in
your own EM rules decide whether these segments matter on your die. The
clock nets are screened at 2 C V f against the same limit, which is a DC
one: 313 of the 1.4 GHz top's 323 clock nets and 322 of the 1.6 GHz top's
331 exceed it on their narrowest wire. The EM reports list them without
judging them, and your own AC rules decide.

Release 1.4: electromigration closure, not released
---------------------------------------------------

Release 1.4 is built and signed off at all four levels (run 30) but not
released; take release 1.3.1 until it is. Its RTL mends two faults of
release 1.3.1, the lanes of a part built with two or three lanes and the
short-chunk count (*Catamarca-WGA releases*, section Known weaknesses).
For your planning: release 1.4 keeps every pin, the outline and the supply
grid of release 1.3 but for the top's M7 straps over the control strip,
which stand a fifth closer than over the tiles. Its tile's M6 supply pins
and the top's M8 and M9 supply pins are release 1.3's, and the LEF match
checks hold every signal pin to release 1.1's and the two grades'
abstracts to each other. Inside, the cells that draw the most carry their
own via stacks, with V1 cuts of their own, and M4 shunts over the rails,
which the abstracts cover as obstructions. No bump landing zones are drawn, so no rule ties your
bump lattice to the block beyond release 1.3's: each bump lands on strap
crossings of its own net wherever a 50 um array with 25 um pads falls.

.. list-table:: Worst supply current density a layer at the ceiling,
   release 1.4 (run 30), MA/cm\ :sup:`2`, against 1.8
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - Tile, 1.4 GHz, fed at its landings
     - Top, 1.4 GHz, fed at 50 um bumps
     - Tile, 1.6 GHz
     - Top, 1.6 GHz
   * - M1
     - 1.32
     - 1.39
     - 1.04
     - 1.39
   * - M2
     - 1.25
     - 1.72
     - 1.34
     - 1.80
   * - M4 (shunts)
     - 0.33
     - 0.82
     - 0.43
     - 1.06
   * - M5
     - 0.50
     - 1.44
     - 0.55
     - 1.69
   * - M6
     - 0.58
     - 1.31
     - 0.70
     - 1.68
   * - M7
     - none
     - 2.45
     - none
     - 2.81
   * - M8
     - none
     - 1.61
     - none
     - 1.82
   * - M9
     - none
     - 1.44
     - none
     - 1.65
   * - V1
     - 1.03
     - 1.41
     - 1.25
     - 1.52
   * - V2, V3, V4
     - 0.93, 0.93, 0.56
     - 0.93, 0.93, 0.83
     - 1.11, 1.11, 0.71
     - 1.45, 1.45, 1.08
   * - V5 to V8
     - 0.28 (V5); landings 0.38
     - 1.11 at most
     - 0.34 (V5); landings 0.42
     - 1.25 at most

The top's figures draw each tile's current at the landings of the top's M7
straps on it, with each landing's share from the tile's own run, as
*Catamarca-WGA plan*, section Release 1.4, gives; release 1.3's figures in
these notes drew it along each tile's centre line, which put up to 1 mA on
a landing that carries about 0.1 mA. As for release 1.3, every density is an
estimate on assumed process data, and your own EM rules decide whether the
strip's M7 straps near the bumps, and at 1.6 GHz one M8 element beside the
first bump column and one M2 rail element in the strip, over the limit
matter on your die.

Outline and placement
---------------------

.. list-table:: Outline (run 12)
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Value
   * - Outline (W x H)
     - 224.532 x 201.690 um
   * - Area
     - 45,290 um\ :sup:`2`
   * - Core margin on every side
     - 1.08 um
   * - Tiles
     - 12, each 41.634 x 62.640 um, all R0
   * - Standard cells of the top's own
     - 27,436 placed
   * - Signal pins
     - 302 on the west edge, 109 on the east edge, none north or south

Place each copy R0, or mirrored (MX, MY or R180) if your floorplan needs
it. The block's M9 supply straps then stay vertical, as the kit's M9 runs,
and its M4 and M6 edge pins stay on horizontal tracks. MY and R180 swap the
west and east edges. A copy turned by 90 degrees would put straps and pins
against the kit's preferred directions. Only R0 was laid out and analysed.
Put each copy's origin on the site grid (0.054 um) in x and on a multiple of
0.192 um in y, where the M4 and M6 tracks coincide, as the tiles are placed
inside the block. Its edge pins then stay on your tracks.

Pins
----

Every signal pin sits on the west or east edge. Pins alternate between M4
and M6, and each layer carries a pin every 0.384 um on its own tracks.
Neighbouring pins are 0.192 um apart on average, and 0.156 to 0.228 um apart
where they snap to the two layers' tracks. An M4 pin is 0.084 um long into
the block and 0.024 um wide, and an M6 pin 0.070 um by 0.032 um. Each tile
row's data enters and leaves at that row's height, so the stream pins of
row r face the drain pins of the same row across the block.

.. list-table:: Pin groups (run 12, y from the outline's lower edge)
   :header-rows: 1
   :widths: 36 10 14 22

   * - Pins
     - Edge
     - Layers
     - y (um)
   * - ``stream_data[31:0]`` (row 0)
     - west
     - M4, M6
     - 29.676 to 35.664
   * - ``scan_in[3:0]``
     - west
     - M4, M6
     - 35.820 to 36.432
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``, ``cfg_clk``, ``cfg_rst_n``
     - west
     - M4, M6
     - 75.804 to 91.932
   * - ``scan_in[7:4]``
     - west
     - M4, M6
     - 93.136 to 93.708
   * - ``stream_data[63:32]`` (row 1)
     - west
     - M4, M6
     - 93.904 to 99.852
   * - ``core_clk``
     - west
     - M4
     - 100.860
   * - ``core_rst_n``, ``scan_en``, ``stream_valid``, ``stream_ready``
     - west
     - M4, M6
     - 101.868 to 102.416
   * - ``stream_data[191:96]`` (shared fields)
     - west
     - M4, M6
     - 102.636 to 120.848
   * - ``scan_in[15:12]``, ``scan_out[15:12]``
     - west
     - M4, M6
     - 121.068 to 122.384
   * - ``stream_data[95:64]`` (row 2)
     - west
     - M4, M6
     - 165.228 to 171.216
   * - ``scan_in[11:8]``
     - west
     - M4, M6
     - 171.372 to 171.984
   * - ``drain_data[31:0]`` (row 0)
     - east
     - M4, M6
     - 29.676 to 35.664
   * - ``scan_out[3:0]``
     - east
     - M4, M6
     - 35.820 to 36.432
   * - ``drain_data[63:32]`` (row 1)
     - east
     - M4, M6
     - 97.452 to 103.440
   * - ``scan_out[7:4]``
     - east
     - M4, M6
     - 103.596 to 104.208
   * - ``drain_valid``
     - east
     - M4
     - 105.372
   * - ``drain_data[95:64]`` (row 2)
     - east
     - M4, M6
     - 165.228 to 171.216
   * - ``scan_out[11:8]``
     - east
     - M4, M6
     - 171.372 to 171.984
   * - ``VDD``, ``VSS``
     - over the block
     - M9
     - 1.071 to 200.619 (20 VDD and 21 VSS straps)

The exact pin of each bit is in the hand-off LEF abstract (see Hand-off views
and corners).

Routing over the block
----------------------

The block routes its signals on M2 to M7 (M7 carries the north-south spines
over the tiles), and its supply grid covers the whole outline on M7, M8 and
M9. The specification bounds the block to M7 for signals and M9 for
supplies.

The hand-off LEF abstract obstructs M1 to M7 over the whole outline. It
leaves M8, M9 and the Pad layer unobstructed, and its only shapes there are
the block's own M8 and M9 straps, which are its VDD and VSS pins. A router
that reads the abstract therefore sees free tracks on M8 and M9 in the
3.8 um gaps between the straps. Signal routing there was not planned or
checked. No wire of yours between the straps was checked for spacing,
coupling to the grid or its effect on the grid's drop. Route your signals
around each copy, or above M9 on the Pad layer where your bump and
redistribution plan leaves room, and keep your router's signals off M8 and
M9 over the block unless you check that routing yourself.

Power
-----

Supply pins and grid
~~~~~~~~~~~~~~~~~~~~

The block has one supply, VDD at 0.7 V nominal, and one ground, VSS. In
release 1.3 its pins are its M9 straps and its M8 straps, each 2.0 um wide,
eight of each net in 50 um, so that the straps stand on the 50 um bump
array: a VDD and a VSS strap 1.5625 um either side of each bump row and
column, counting from a first VDD bump at (25, 25) um. The M9 straps run over
the full height of the core (y = 1.071 to 200.619 um), and the last VDD
strap stands 1.1 um from the east edge.

.. list-table:: Supply grid of release 1.3, both grades
   :header-rows: 1
   :widths: 12 14 12 16 46

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Centre lines
   * - M9 (pins)
     - vertical
     - 2.0
     - 6.25
     - VDD at x = 4.688 + 6.25k (k = 0 to 35), VSS at x = 7.813 + 6.25k
       (k = 0 to 34)
   * - M8 (pins)
     - horizontal
     - 2.0
     - 6.25
     - VDD at y = 4.688 + 6.25k (k = 0 to 31), VSS at y = 7.813 + 6.25k
       (k = 0 to 30)
   * - M7
     - vertical
     - 0.544
     - 2.592
     - VDD at x = 3.429 + 2.592k (85 straps), VSS at x = 2.133 + 2.592k
       (86), two pairs in every 5.184 um
   * - M6
     - horizontal
     - 0.416
     - 5.4
     - over the strips and channels, cut around the tiles
   * - M5
     - vertical
     - 0.312
     - 2.7
     - over the strips and channels, cut around the tiles
   * - M1, M2
     - horizontal
     - 0.018
     - row pitch
     - rails of the standard cell rows

Inside each tile the M6 straps and pins are those of release 1.1 (0.288 um
every 5.4 um), and M5 stands in sixteen pairs of 0.312 um straps about
2.62 um apart. The top's M7 straps land on each tile's M6 pins at 192 points
a net. Connect your grid to every M9 strap of each copy, as below for the
earlier releases.

Releases 1.0 to 1.2 have the pins that follow. Their pins are their M9
straps. They run vertically over the full height of the core
(y = 1.071 to 200.619 um), 1.6 um wide, 20 of VDD and 21 of VSS. The
same-net pitch is 10.8 um, and VDD and VSS alternate 5.4 um apart. The
hand-off LEF also lists the block's M8 straps as pin shapes of their nets.
Note that the last VDD strap stands at x = 214.38 um, so the east 10 um of
the block, with the drain strip, has no VDD strap on M9 and is fed on VDD
through M8 alone. Sign-off's IR drop and the bump run include this.

.. list-table:: Supply grid (run 12)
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
     - VDD at x = 9.18 + 10.8k (k = 0 to 19), VSS at x = 3.78 + 10.8k
       (k = 0 to 20)
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - VDD at y = 9.18 + 10.8k (18 straps), VSS at y = 3.78 + 10.8k (19)
   * - M7
     - vertical
     - 0.544
     - 5.184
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

The block draws 94.7 mW at the typical corner on the sustained workload
(run 12 sign-off), which is 136 mA from 0.7 V or 3.00 A/mm\ :sup:`2` over its
outline. The twelve tiles draw 77.3 mW of it (6.44 mW each, from the tile's
own sign-off in run 12) and the top's own cells 17.4 mW. The 32 copies
together draw about 3.0 W.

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

.. list-table:: Static IR drop of the top (typical, workload)
   :header-rows: 1
   :widths: 38 12 12 12 14

   * - Feed
     - VDD
     - VSS
     - Limit
     - Run
   * - Ideal, over all M9 pins (sign-off)
     - 0.37%
     - 0.42%
     - 2.0%
     - 12
   * - 50 um bumps, first VDD bump at (25, 25) um
     - 1.66%
     - 1.43%
     - 2.0%
     - 12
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

The rows of run 12 are on the release layout at 94.7 mW. The rows of run 09
are on run 09's layout, at its larger outline and 91.5 mW, and were not
repeated on the release layout. At the one alignment that both runs share,
the release layout drops 0.06 points more on VDD and 0.12 points more on
VSS, so take the run 09 figures at other pitches and alignments as a guide
only.

At 50 um the worst VDD drop of the release layout is 11.6 mV, at a clock
buffer in the control strip's north-west corner, where the nearest VDD bump
is furthest away. The worst segment current in the grid is 3.4 mA on VDD
(run 12). Inside each tile its own drop adds to this, 0.25% against its 1.0%
share (run 12, fed ideally at its M6 pins).

What your grid and bumps must provide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 50 um the release layout stays within its 2.0% share, with 0.34 points to
spare on VDD (run 12). On run 09's layout, at 60 um only six bumps of each
rail landed on a copy and VSS dropped 2.70%, over the share. The drop grows
steeply with the pitch, and at 150 um only one bump of each rail lands on a
copy and the drop is many times the share (run 09). Give each copy the
following:

- VDD and VSS bumps alternating on a pitch of 50 um or less, so that each
  rail has a bump for every 5,000 um\ :sup:`2` of the block, about ten of
  each rail over each copy.
- Pads, or a redistribution layer under the bumps, at least 25 um across,
  with V9 cuts onto every M9 strap of the bump's rail that they cover.
- 15.0 mA for each bump, the block's 136 mA at the typical corner shared
  over the bumps of one rail in a full array (run 12). The current of a
  single bump varies with its place over the block, and no bump's own
  current was taken from the analysis.

The margin at 50 um is small, and the drop depends on where the array falls
on each copy. Only one alignment was analysed on the release layout, and two
on run 09's, so check the bump map of your die against each copy with
``make ir-bumps`` and the copy's own offset (``IR_BUMP_X0`` and
``IR_BUMP_Y0``).

With a coarser bump pitch, such as copper pillars at 100 um or more, your
grid above the block must spread the current before it reaches the M9
straps. A thick redistribution layer on the Pad layer, joined to every M9
strap of each copy, would do so. It feeds the block at many points, so the
top's drop falls toward the ideal-feed figure, and the layer's own drop is
yours to budget. No such grid was analysed.

Clocks
------

core_clk enters the west edge at mid-height (y = 100.860 um) on M4. Its
tree runs east in the channels between the tile rows and branches to each
tile's west clock pin and to both strips. cfg_clk enters at y = 91.728 um on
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
     - 322.5
     - 236.7
     - 188.0
     - 12
   * - core_clk, control strip registers
     - 319.7 to 328.7
     -
     - 183.5 to 192.8
     - 12
   * - core_clk, drain strip registers
     - 307.3 to 311.6
     -
     - 186.1 to 188.6
     - 12
   * - core_clk, tile clock pins
     - 181.2 to 201.8
     -
     - 105.4 to 123.3
     - 12
   * - core_clk, tile registers (pin arrival and the tile view's insertion)
     - 306.5 to 349.9
     -
     - 180.4 to 211.3
     - 12
   * - cfg_clk, mean over its registers (sign-off)
     - 88.8
     - 66.5
     - 53.8
     - 12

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
     - 34.8 and 26.3
     - 120
     - 12
   * - Adjacent tiles' boundary registers, flat timing
     - 0.9 at most
     - 40
     - 12
   * - Port registers from the mean arrival, SS (sign-off)
     - 14.2
     - 35.7
     - 12
   * - Spread of the top's own core_clk registers, SS (sign-off)
     - 20.0
     -
     - 12

Balancing your tree
~~~~~~~~~~~~~~~~~~~

The block's port budgets count from the mean clock arrival at the top's own
registers, not from its clock pin, and every port register lies within
14.2 ps of that mean (run 12). Treat each copy's core_clk pin as a sink
with an insertion delay of 322.5 ps at SS, 236.7 ps at TT and 188.0 ps at
FF (run 12), and balance the registers of yours that drive or capture the
block's ports to that arrival. Any skew between your registers and that
arrival comes out of the port budgets below, at setup and at hold.

The hand-off timing views give ``core_clk`` a clock tree path of 278.4 to
327.2 ps at SS, 209.8 to 247.2 ps at TT and 169.2 to 202.9 ps at FF (run 12).
These are the views' ``min_clock_tree_path`` and ``max_clock_tree_path``
for a rising edge at 20 ps input transition, and they grow with the
transition. A clock tree tool that balances to the view's
``max_clock_tree_path`` would aim 4.7 ps late at SS, 10.5 ps at TT and
14.9 ps at FF against the mean arrival above, and that difference would come
out of the port budgets. Balance to the mean arrival instead.

cfg_clk is asynchronous to core_clk and needs no phase relation to it. The
register port's request and acknowledge levels each cross through a two-flop
synchronizer, and the address and data are held stable by the handshake while
they cross. Balance cfg_clk to 88.8 ps at SS, 66.5 ps at TT and 53.8 ps at FF
(run 12) for the register port's budgets, and keep its period at 5 ns or
more.

Clock gating
~~~~~~~~~~~~

The block gates its own clocks. Each tile has 32 integrated clock gates
(ICGx1_ASAP7_75t_R), one per 32-bit accumulator or shadow word, 384 in a
copy, and the top's own logic has none. The test enable of every gate is
``scan_en``, so scan shifts every flop. You need not gate the block's clocks.
Both clocks must run while either reset is asserted. Outside a reset, cfg_clk
may stop while no access is in flight, and core_clk while no record, slice or
access is in flight.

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

.. list-table:: Scan chains (run 12, scan shift simulation)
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
slack is the path from ``scan_en`` to the tile of row 0, column 3, +3.98 ns
at SS, and the worst hold slack +10.6 ps at FF, from ``stream_data[174]``
(run 12 sign-off).

``scan_en`` is buffered from its pin to every scan enable and clock gate
test enable pin and is never registered, as the scan shift check traced (run
12). With 5 ns of input delay it keeps 3.98 ns of setup slack at SS, so its
tree and the tiles' scan enable setup take about 1.0 ns. That is more than a
core_clk period, and no capture at 714 ps right after ``scan_en`` falls is
timed: change ``scan_en`` only with the clocks at the shift period. In mode
``func`` it must be 0.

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
tree). The hand-off SDC of run 12 holds exactly the budgets below.

.. list-table:: Port budgets, mode ``func``
   :header-rows: 1
   :widths: 36 12 22 30

   * - Ports
     - Clock
     - Budget (max)
     - Worst slack (run 12)
   * - ``stream_valid``, ``stream_data``
     - core_clk
     - 320 ps input delay
     - setup +107.6 ps at SS, hold +10.6 ps at FF (the block's worst hold)
   * - ``stream_ready``
     - core_clk
     - 355 ps output delay
     - setup +131.5 ps at SS
   * - ``drain_valid``, ``drain_data``
     - core_clk
     - 285 ps output delay
     - hold +50.0 ps at FF
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - cfg_clk
     - 2.25 ns input delay
     - hold +17.5 ps at FF
   * - ``reg_ack``, ``reg_rdata``
     - cfg_clk
     - 2.25 ns output delay
     - hold +76.8 ps at FF
   * - ``core_rst_n``, ``cfg_rst_n``
     - none
     - one core_clk period to the synchronizers
     - +588.8 ps at SS
   * - ``scan_en``
     - both
     - 0 by case analysis
     -
   * - ``scan_in``, ``scan_out``
     - both
     - not timed
     -

The slacks are sign-off's, read from its worst path to each endpoint, so a
port path into a register whose worst path starts elsewhere is not among
them. The block's worst setup path lies inside a regeneration pipeline
(+88.6 ps at SS, run 12). The worst stream input, ``stream_data[191]``,
keeps +107.6 ps at SS within the 320 ps budget. That margin is the block's,
not extra time for your wires, so keep to the budget. The block's worst hold
path starts at ``stream_data[174]``, with +10.6 ps at FF and a minimum delay
of 0, and the register port inputs keep +17.5 ps at FF (run 12). The
clock-to-output and wires of your launching registers are therefore your hold
margin, less any skew between your trees and the block's port registers.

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
     - ``build/handoff/wga_top/wga_top.func.sdc``
     - timing at 714 ps and 5 ns, ``scan_en`` held at 0
   * - ``shift``
     - ``build/handoff/wga_top/wga_top.shift.sdc``
     - scan shift at 10 ns on both clocks

Hand-off views and corners
--------------------------

The hand-off views were made by ``make handoff`` in run 12, from the routed
databases that sign-off judged, and were then read back as your flow will
read them. Every file of the block is in ``build/handoff/wga_top/``, with a
``README.txt`` that lists the views and the port budgets' reference pins.
``build/handoff/wga_tile/`` holds the same set for the tile, which you need
only to time the top's netlist with its tiles.

.. list-table:: Hand-off views of ``wga_top`` (run 12)
   :header-rows: 1
   :widths: 16 20 32 32

   * - View
     - File
     - How it was made
     - How it was read back
   * - LEF abstract
     - ``wga_top.lef``
     - written by the router from the routed database, with M1 to M7
       obstructed over the whole outline, then M8, M9 and Pad opened and the
       M8 and M9 straps added as VDD and VSS pin shapes
     - read by KLayout and compared with the GDS: one macro, the same outline,
       the same 411 signal pins on M4 and M6, VDD and VSS present, GDS metal
       under every pin shape, and no GDS metal on M8 or M9 outside the
       supply pins
   * - Liberty, SS (0.63 V, 100 C)
     - ``wga_top.ss.lib``
     - timing model written by the router, one corner a session, from the
       routed database with the hand-off SPEF and the tile's hand-off
       Liberty of the same corner
     - read by OpenSTA: cell ``wga_top``, 411 pins equal to the netlist's
       ports, with setup, hold, clock-to-output and clock tree path arcs
   * - Liberty, TT (0.70 V, 25 C)
     - ``wga_top.tt.lib``
     - as for SS
     - as for SS
   * - Liberty, FF (0.77 V, 0 C)
     - ``wga_top.ff.lib``
     - as for SS
     - as for SS, and the same 30 pins without arcs at every corner
   * - Netlist
     - ``wga_top.v``, and ``wga_top.pg.v`` with supply pins
     - ``wga_top.v`` copied from the routed netlist, tiles as ``wga_tile``
       instances, without fill, tap and decap cells. ``wga_top.pg.v``
       written by the router with VDD and VSS, taps and decaps
     - ports equal to the LEF's 411 signal pins, and the supply netlist's
       ports the same plus VDD and VSS
   * - GDS, tiles merged in
     - ``wga_top.gds``
     - copied from the routed database's GDS, all cells merged, the tile's
       layout as cell ``wga_tile``
     - read by KLayout: one top cell, no empty cell, outline 224.532 x
       201.690 um as in the LEF, pin labels as in the LEF, and ``wga_tile``
       placed 12 times and equal to the tile's own GDS
   * - Parasitics, per corner
     - ``wga_top.ss.spef``, ``.tt.spef``, ``.ff.spef``
     - extracted by OpenROAD from the routed DEF with the kit's one rule set
       and via resistances, as sign-off's own parasitics. The TT and FF files
       are copies of the SS one.
     - read by OpenSTA in every timing session below, with no loaded net
       left without parasitics
   * - SDC, ``func`` and ``shift``
     - ``wga_top.func.sdc``, ``wga_top.shift.sdc``
     - written by OpenROAD from each mode's constraints on the routed design
       at all three corners, with every value resolved
     - checked to hold no sourced script, machine path or mean-arrival
       helper, and timed in each mode and corner below

The 30 pins without arcs are inputs that the design ignores,
``reg_wdata[31:17]`` and the reserved ``stream_data[190:176]``. Every
input and output delay in the SDC counts from a ``-reference_pin``, the
register clock pin nearest the mean clock arrival at all three corners:

.. list-table:: Port budget reference pins (run 12, hand-off README)
   :header-rows: 1
   :widths: 14 40 14 14 14

   * - Clock
     - Reference pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - core_clk
     - ``u_regen_r0.norm_exponent[5]$_DFF_P_/CLK``
     - 322.4 (mean 322.5)
     - 236.8 (mean 236.7)
     - 187.9 (mean 188.0)
   * - cfg_clk
     - ``u_reg_port.address_hold[10]$_DFFE_PP_/CLK``
     - 88.7 (mean 88.8)
     - 66.5 (mean 66.5)
     - 53.9 (mean 53.8)

Both modes use the same pins. Each pin's arrival is within 0.1 ps of the
mean, so the budgets in the hand-off SDC match those of sign-off to within
0.1 ps.

The corners are those of the kit's NLDM libraries, SS (0.63 V, 100 C), TT
(0.70 V, 25 C) and FF (0.77 V, 0 C). ASAP7 has one extraction rule set and no RC
corners, so all three SPEF files hold the same extraction. Sign-off timed
both modes at all three corners, and so did the read-back. OpenSTA timed
each level, mode and corner in a session of its own from the hand-off
netlist, SPEF and SDC, the top with the tile's hand-off Liberty of the
corner. Every slack agrees with sign-off's to within the read-back's
tolerance of 3 ps, and the read-back passed:

.. list-table:: Read-back slack against sign-off (ps, run 12)
   :header-rows: 1
   :widths: 14 10 10 14 14 14 14

   * - Level
     - Mode
     - Corner
     - Setup, hand-off
     - Setup, sign-off
     - Hold, hand-off
     - Hold, sign-off
   * - ``wga_top``
     - func
     - SS
     - 88.6
     - 88.6
     - 31.7
     - 31.8
   * - ``wga_top``
     - func
     - TT
     - 179.8
     - 179.9
     - 17.8
     - 17.8
   * - ``wga_top``
     - func
     - FF
     - 219.0
     - 218.9
     - 10.6
     - 10.6
   * - ``wga_top``
     - shift
     - SS
     - 3979.0
     - 3979.0
     - 31.7
     - 31.8
   * - ``wga_top``
     - shift
     - TT
     - 4261.2
     - 4261.3
     - 17.8
     - 17.8
   * - ``wga_top``
     - shift
     - FF
     - 4420.7
     - 4420.7
     - 10.6
     - 10.6
   * - ``wga_tile``
     - func
     - SS
     - 59.7
     - 58.0
     - 35.7
     - 35.7
   * - ``wga_tile``
     - func
     - TT
     - 147.4
     - 147.9
     - 20.7
     - 20.7
   * - ``wga_tile``
     - func
     - FF
     - 195.2
     - 195.2
     - 12.2
     - 11.9
   * - ``wga_tile``
     - shift
     - SS
     - 2222.9
     - 2221.2
     - 25.3
     - 25.3
   * - ``wga_tile``
     - shift
     - TT
     - 2301.7
     - 2302.2
     - 16.7
     - 16.7
   * - ``wga_tile``
     - shift
     - FF
     - 2344.6
     - 2344.7
     - 10.8
     - 10.8

The largest difference is 1.7 ps, the tile's setup at SS in both modes. The
top reads its tiles through their Liberty views in both sign-off and the
read-back, so the top's rows compare the views and are not a flat timing.
The project's flat timing check (*Project checks*, section Flat timing across
the hierarchy) times one copy with every tile inside it, from the routed
netlists and their extracted parasitics, at SS and FF:

.. list-table:: Flat timing of one copy, worst slack (ps, run 12)
   :header-rows: 1
   :widths: 16 16 16 16

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - 72.7
     - 30.6
   * - func
     - FF
     - 215.8
     - 12.9
   * - shift
     - SS
     - 3955.8
     - 27.4
   * - shift
     - FF
     - 4406.3
     - 10.8

Note that the flat setup slack at SS is 15.9 ps below sign-off's figure for
the top (+88.6 ps), which times the tiles through their views. Both are met,
and the flat timing check passed, with the skew figures shown under Clocks.

What was not checked
--------------------

- IR drop. Sign-off's figures feed the top over all of its M9 pins and are
  estimates. The bump-fed figures above model the bumps as feeds on the strap
  crossings under each pad, with ideal bumps and no package, and only the
  bumps over one copy. The release layout was analysed at one alignment of
  the 50 um array, and run 09's layout at two, and at 60 and 150 um. Your
  own grid on the Pad layer, the bumps' own resistance and the current of
  neighbouring copies are not in them. All are static drops at the typical
  corner, and no dynamic drop was analysed.
- Power. The activity comes from the workload run without cell delays, so
  glitch power is left out. Each tile counts with the power of its own run.
  Power was analysed at the typical corner only.
- Electromigration. ASAP7's technology LEF gives no current limits, so no
  wire, via or pin of the grid was held to one. The largest segment currents
  are in the grid's current reports, 3.4 mA on VDD at the 50 um bump pitch
  (run 12).
- DRC of the whole block. Sign-off runs the kit's deck on 97 of the block's
  483 windows (run 12). The rest were not checked.
- Antennas. ASAP7 has no antenna rules, so none were checked.
- Hand-off views in other tools. The views were read back with KLayout and
  OpenSTA only. No other place-and-route or timing tool read them.
- Placement other than R0, and signal wires of yours over the block, were
  not tried. This includes wires on M8 and M9 between the straps, where the
  hand-off LEF has no obstruction.
- Timing between copies, and any chain joined across copies, are yours to
  time. Flat timing covers one copy with its tiles.
- At-speed capture in scan. Only shift (10 ns) and the functional mode are
  timed.
- The scan shift simulation has no timing. It shows how the chains are
  connected and that they shift from the first edge.
- The four-state reset check ran on the RTL and on both levels' synthesized
  and routed netlists, without timing (run 12). It checks the outputs only,
  so a register that no reset clears may stay unknown inside the block
  without failing it.
