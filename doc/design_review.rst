Catamarca-WGA design review
===========================

The plan was reviewed against the requirements before any design work. Each
finding is a fault shown by a concrete case worked through the plan, and its
fix is part of *Catamarca-WGA plan* and *Catamarca-WGA ports and registers*.
Findings O1 and O2 concern ordinary operation, L1 to L7 limits, errors and
mode changes, and B1 to B6 budgets. R1 to R3 come from a second reading of
the plan.

A row stays open until the test or run named in it passes. The status
column names the run record (in ``runs/``) that closed it on the frozen
design.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 26 23 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - O1
     - The label came in beat 1 and was compared after regeneration against
       one common label register. A bubble after beat 0 let lane 0 round g
       before its label arrived, and at full rate a record met the next
       record's label and a chunk's final record the next chunk's
       SLICE_BASE.
     - serious
     - lse, label and flags move to beat 0. The 12 match bits are computed
       once per record at beat 0 against its own chunk's SLICE_BASE and
       travel with each logit.
     - bubbles run (1, 8, 12 and 20 cycles after beat 0), labels run
       (labels through all 12 rows back to back, the final label on each
       lane), workload run (back-to-back chunks of different SLICE_BASE),
       all bit-exact against the model
     - passed on the frozen design: bubbles, labels and workload runs (run 12)
   * - O2
     - With one boundary register more on g, h and control than on the
       drain, the drain and the token were a cycle out of step at each tile,
       tile column 3 took its neighbour's words at the wrong positions, and
       each row emitted three wrong words.
     - minor
     - Exactly one drain_in register stands ahead of the shadow chain, and
       the drain path has as many registers per tile as the token control.
     - workload run, all 64 words of each row checked by position
     - passed: every bench run checks all 64 words by position (run 12)
   * - L1
     - A read was performed, then a three-cycle core reset cleared the
       acknowledge, and the core performed the read again and changed
       reg_rdata just before the host sampled it.
     - serious
     - The handshake on both sides is reset by cfg_rst_n alone, no access
       starts during a core reset, and reg_rdata is a cfg_clk register
       loaded when the synchronized acknowledge rises.
     - resets run (a minimum core reset in each core cycle from reg_req
       rising to reg_ack falling, random hold times, the bus changed right
       after reg_ack), regport run (each access performed once, reg_rdata
       stable while reg_ack is high)
     - passed: resets, reset_transfer and regport runs (run 12)
   * - L2
     - stream_ready was still 1 in the cycle the logic entered reset, so a
       beat was taken and lost. The next beat 3 was then taken as beat 0,
       and every later record was misread.
     - serious
     - The first level of the reset tree clears ready and the last releases
       it. Bit 191 marks beat 0, and the unpacker drops beats up to a marked
       one and counts framing errors.
     - resets run (a minimum core reset with stream_valid high at each beat
       position, no transfer accepted in reset, later slices match the
       model), framing run
     - passed: resets and reset_beats runs, also from random start states, and the four-state reset check of the synthesized and routed netlists (run 12)
   * - L3
     - After a reset a chunk with first = 0 added into unreset
       accumulators, and a record without first after a last added into the
       finished chunk's totals.
     - serious
     - The sequencer decides chunk starts itself. The first flag is only
       compared, and a mismatch is counted in STATUS.
     - flags run in four states (first = 0 after a reset, first = 0 after a
       last, first without a previous last), no X on drain_data, slices,
       STATUS and CHUNKS against the model
     - passed: flags run (run 12)
   * - L4
     - A registered scan_en shifted the tiles one edge after the top and
       kept their clock gates shut on the first shift edge. A lockup latch
       reached scan_out about 75 ps after a 50% budget.
     - serious
     - scan_en is buffered and never registered. A tile's scan_out is a
       half-cycle path, and the top re-registers each row chain on a rising
       edge.
     - scan shift simulation through all 16 chains (lengths, first bit
       moves on the first shift edge), sign-off timing in ``shift``
     - passed: scan shift simulation of all 4 tile and 16 top chains, with lengths from the synthesized flop counts, and sign-off in shift at both levels (run 12)
   * - L5
     - One reset synchronizer fed about 100 flops at the top, and one tile
       register fed 28 valid bits, against the limit of 24 loads.
     - serious
     - A registered reset tree of equal depth with at most 24 loads a
       register, passed east through each tile with the token control, and
       minimum reset lengths that cover it.
     - fan-out report after routing, resets run (minimum lengths from a
       random start state, alone and together)
     - passed: largest fan-out 24 at both levels after routing (run 12, fan-out report)
   * - L6
     - SLICE_BASE changed under records still in regeneration. This is
       O1's chunk-boundary case.
     - minor
     - as O1
     - as O1
     - passed: as O1
   * - L7
     - Holding scan_en at 1 in the flow's constraints stops the timer at
       every clock gate, so about 12,300 gated flops get no shift hold
       repair.
     - minor
     - The flow's constraints leave scan_en free, and the sign-off modes
       set it by case analysis.
     - sign-off hold in ``shift`` at FF
     - passed: sign-off hold in shift at FF, tile +10.8 ps, top +10.6 ps (run 12)
   * - B1
     - The plan gave 575 ps of logic a stage. LVT scan flops at SS with
       25 ps uncertainty and 5% OCV leave 546 ps, 520 ps behind a clock gate
       and 509 ps with RVT flops.
     - serious
     - Synthesis targets 500 ps of logic a stage, with LVT named first.
     - stage-delay table and sign-off timing at SS with scan flops and clock
       gates in (no stage over 500 ps, setup slack not negative), SLVT
       share at most 25%
     - passed: sign-off setup at SS, tile +58.0 ps, top +88.6 ps, SLVT tile 11.8%, top 6.8%, no routed stage above 613 ps, the 500 ps budget with clock-to-output and derate (run 12)
   * - B2
     - Cutting the adder one stage per function gave about 555 ps for
       alignment and 265 ps for the add, 290 ps apart against 143 ps
       allowed.
     - serious
     - Every arithmetic stage lies between about 360 and 500 ps, cut by
       delay. Rounding computes the next exponent difference, and the add
       stage starts the leading-zero anticipation.
     - stage-delay table at the first synthesis and after routing (spread
       at most 143 ps), workload run (each accumulator updated every fourth
       cycle)
     - passed: routed stage spread 123.2 ps at SS (runs 11, 12, stage-delay table)
   * - B3
     - scan_en timed at 714 ps reached the farthest tile's clock gates at
       about 700 ps against 689 ps available, and scan_out failed as in L4.
     - serious
     - scan_en is 0 by case analysis in ``func``, the scan paths are false
       there with that reason, and the scan budgets bind in ``shift``.
     - sign-off timing in both modes at SS and FF (no scan endpoint timed in
       ``func``, setup and hold met in ``shift``)
     - passed: sign-off timing in both modes at SS and FF (run 12)
   * - B4
     - At FF a boundary path had about 20 ps of hold slack before skew. The
       120 ps target across the hierarchy allowed 60 ps between adjacent
       tiles, which left about -40 ps on some 170 boundary bits.
       Views written with a clock driving cell read hold 23 ps too
       optimistic.
     - serious
     - Adjacent tiles' boundary registers within 40 ps, tile inputs with a
       minimum delay of -40 ps, and each corner's view written in its own
       session without a clock driving cell.
     - flat timing script at SS and FF (hold on the 9 tile-to-tile and 6
       strip-to-tile boundaries, adjacent-tile skew)
     - passed: flat timing check, hold met on all fifteen boundaries, adjacent tiles within 0.9 ps (run 12)
   * - B5
     - A 19 um control strip held 3,200 um\ :sup:`2` of cells at 72%, and
       the two strips measured together read 56%.
     - minor
     - The control strip is about 21 um wide, the drain strip about 3 um,
       and top utilization is measured over the control strip.
     - floorplan check script (utilization of each strip, placed)
     - passed: control strip 67.1%, drain strip reported, on the routed layout (run 12)
   * - B6
     - M7 is vertical in the kit, so the top's west-to-east nets could not
       run on it.
     - minor
     - Those nets run in the row channels on M4 and M6, and M7 carries the
       north-south spines.
     - global route of the top with the tiles blocking M1 to M6 (no
       overflow), floorplan check script (layers)
     - passed: global route of the top with no overflow (run 12)
   * - R1
     - The effect of a core reset on SLICE_BASE was undefined. Reset to 0,
       it made a slice's labels match no row, so 1.0 was never subtracted
       and later slices were silently wrong, and a write acknowledged across
       a short core reset was lost.
     - serious
     - SLICE_BASE has no reset and keeps its value through either reset. It
       must be written before the first chunk after power-up.
     - resets run (SLICE_BASE kept across a core reset and a cfg reset,
       slices after the reset match the model)
     - passed: resets run (run 12)
   * - R2
     - A record cut by a framing error left the chunk boundary undefined
       between unpacker and sequencer, so one slice could mix two chunks.
     - serious
     - A cut record issues no token, the open chunk is abandoned without a
       drain, and the next complete record starts a new chunk. The
       unpacker decides this once and sends it with the record and its
       SLICE_BASE.
     - framing run
     - passed: framing run (run 12)
   * - R3
     - A STATUS write-1-to-clear repeated after a cfg reset could erase an
       error that had arisen in between.
     - serious
     - STATUS holds read-only wrapping error counts. No register has a side
       effect, so a repeated access changes nothing.
     - regport run, resets run
     - passed: regport and resets runs (run 12)

Release 1.1
-----------

The plan of release 1.1, the non-finite slice count added as an ECO (section
Release 1.1 of *Catamarca-WGA plan*), was reviewed against the requirements
and the release 1.0 specification before any work. Findings E1 to E5 and
their fixes are part of the plan. The status column names the run record
that closed each row on the ECO database.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 26 23 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - E1
     - An 8-bit wrapping count read the same value after a step with 256
       non-finite slices, so the host would apply that step.
     - serious
     - NONFINITE is a 32-bit register of its own at 0x0014, which wraps
       after about 200 s at the fastest drain rate.
     - every bench run (NONFINITE compared after every chunk and every
       slice against the model), blocks run (carries out of bytes 0 to 2
       and the wrap, on the bench copy of the count)
     - passed: every bench run on the patched sources (run 13)
   * - E2
     - With the row flags taken from the aligner's output register, word
       63's flag arrived a cycle after drain_valid fell, when the pulse had
       already left and the sticky flag was cleared.
     - serious
     - The flags come from the aligner's inputs at the edge that loads
       drain_data, so the sticky flag holds word 63 when the slice ends.
     - short-chunks and bubbles runs (a non-finite word 63 in each row
       followed by a finite slice 68 cycles later, case
       nonfinite_spacing)
     - passed: short-chunks and bubbles runs (run 13)
   * - E3
     - The count on the STATUS reset leaf would have taken it from 24 flop
       loads to 32 or more.
     - serious
     - The count has two new reset leaves, released at the same edge as
       the STATUS leaf and covered by core_busy. The drain strip's new flops
       take the drain leaf, which stays within 24 loads.
     - fan-out check on the ECO's routed netlist
     - passed: largest 24 (run 13)
   * - E4
     - Sweeping the dead read-mux gates removed start cells, which the
       ECO's own frozen placement rule counts.
     - moderate
     - The ECO stage writes the swept cells' names, the frozen table lists
       them under except with the reason, and a goal bounds cells_removed.
     - sign-off frozen check and goals on the ECO top
     - passed: 118 swept cells excepted, cells_removed 118 of 130 (run 13)
   * - E5
     - The four-state reset check compared the ID with version 0x01, so it
       would fail on the ECO netlist.
     - minor
     - A patch in ``eco/`` gives the check release 1.1's ID and a read of
       NONFINITE, and it runs on the patched RTL and on the ECO's
       synthesized and routed netlists.
     - four-state check on the patched RTL and the ECO netlists
     - passed: all three (run 13)

Release 1.2
-----------

The plan of release 1.2, the 1.6 GHz grade (section Release 1.2 of
*Catamarca-WGA plan*), was reviewed against the requirements, the grade's
locked limits and the specification and run records of releases 1.0 and 1.1
before the grade was built. Findings G1 to G5 and their fixes are part of the
plan. Run 14 carried out the closure, and run 16, the grade's release run,
passed the test of each row.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 26 23 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - G1
     - Scaling the port budgets with the period left the outside logic
       281, 311 and 250 ps in the first limits. The cluster outside the
       block is the same in both grades and still takes 320, 355 and
       285 ps. A stream input built to take 344 ps inside the block would
       then need 320 + 344 = 664 ps of a 625 ps cycle.
     - serious
     - The grade's limits keep 320, 355 and 285 ps. At 625 ps release
       1.0's port slacks (run 12) come to about +19 ps on the stream inputs
       and +43 ps on stream_ready.
     - sign-off's port budgets and setup at SS on ``wga_top_1g6``
     - passed: budgets as specified, stream inputs +35.5 ps at SS (run 16)
   * - G2
     - An added register fitted neither the outline nor the stage band.
       Release 1.1 fills the tile to 71.0% and the control strip to 67.6%.
       A register across the prepare stage of all four lanes (80 scan
       flops, about 29 um\ :sup:`2`) costs about 1.2 points of tile
       utilization. Halving a stage of about 550 ps leaves two stages of
       about 275 ps, far outside the 125 ps band below the 568 ps
       regeneration stages.
     - serious
     - Work moves between the existing registers first, then cell choice
       follows. A register would come last, where neither closes a stage,
       and its area and spread would be measured at placement first. Every
       stage met 625 ps at placement, so no register was added (run 14).
     - stage delay check (spread at most 125 ps, no stage above 575 ps)
       and floorplan check on the grade's routed tile
     - passed: spread 107.4 ps, tile 71.2% (run 16)
   * - G3
     - The first plan counted on about 2,800 SLVT cells in each tile, the
       whole 25% share, and missed the roughly 1,320 that the release tile
       already puts on the same stages.
     - serious
     - Only the part of the share still free, about 1,480 cells a tile, is
       budgeted. Cells on paths with slack at 625 ps go back to LVT, and
       moving work between registers comes before SLVT. The recovery pass
       left the tile at 11.6% and the top at 14.4% in the flow (run 14).
     - SLVT share check on both grade levels
     - passed: tile 11.6%, top 14.4% (run 16)
   * - G4
     - The first ceiling of 118 mW would raise the top's drop at 50 um
       bumps from 1.641% (94.43 mW) to about 2.05%, beyond its 2.0%
       share.
     - moderate
     - The power goals are 7.7 mW for the tile and 112 mW for the top,
       about 4% more energy per accumulate than release 1.1, at which the
       drop at 50 um bumps would be about 1.95%.
     - sign-off's power goals, and the IR check at 50 um bumps on
       ``wga_top_1g6``
     - passed: 101.1 mW, VDD 1.87% at 50 um bumps (run 16)
   * - G5
     - The two grades had the same macro names, outline, pins and ID, so a
       die at 1.6 GHz could link the 1.4 GHz views and still pass every
       link and register check.
     - moderate
     - Each hand-off view of the grade (GDS, LEF, Liberty, netlists)
       carries the macro name ``wga_tile_1g6`` or ``wga_top_1g6``. The RTL
       and testbench modules keep the names ``wga_tile`` and ``wga_top``.
       The ID keeps 0x5747_0204, since its version field names the register
       map and the grades share one map. *Catamarca-WGA ports and
       registers* states this in section Speed grades.
     - hand-off read-back of the grade's views by their names, and the
       check that the grade's LEF matches the 1.4 GHz LEF in size and in
       every pin's name, layer and shape
     - passed: read-back and LEF match (run 16)

Release 1.3
-----------

The plan of release 1.3, the supply grids designed for electromigration
(section Release 1.3 of *Catamarca-WGA plan*), was reviewed against the
requirements, the reference documents *What is Black's equation?* and
*Electromigration Calculator, Black's Equation*, the release's locked
limits, *Catamarca-WGA integration notes*, the kit's technology LEF and
extraction rules, and the segment currents that sign-off writes. The rows R1
to R6 below belong to this section and are distinct from R1 to R3 of the
first table. Their fixes are part of the plan. R6 was found by measurement
after the review, on the databases of release 1.2. Every row stays open
until the test named in it passes on release 1.3's layout.

The temperature factor of 902.1, the limit of 1.8 MA/cm\ :sup:`2`, the
0.1% factor of 3.44 and the power margins, which put every ceiling 3.6 to
4.0% above release 1.1's energy per accumulate over the stream, were checked
and are sound.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 26 23 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - The released tiles fail the limit below M6. At 6.44 mW the worst M2
       to M5 rail stack carries 42.2 uA. That is 4.3 MA/cm\ :sup:`2` in its
       three 18 x 18 nm V2 cuts, 4.9 in its two V3 cuts and 3.7 in its two
       V4 cuts, and 2.4 to 3.7 in the 18 nm M2 rail, against a limit of
       about 1.8.
     - serious
     - The tiles are judged first. The tile's grid is designed for EM and
       routing together, with about three times the capacity in each rail
       stack, and the tile is placed and routed again.
     - the EM check on both grades' tiles (``make em-tile-r13``,
       ``make em-tile-1g6-r13``)
     - open: runs 20 and 22 read 1.81 (1.4 GHz, one M2 segment) and 2.59
       MA/cm\ :sup:`2` (1.6 GHz, M2 rails under the largest clock buffers).
       V2 to V4 fell to 0.90 and 1.03
   * - R2
     - Wider M8 and M9 straps alone can't bring the top within the limit.
       At 50 um bumps the worst strap carries 3.4 mA at 94.7 mW and 4.0 mA
       at 112 mW. In 1.6 um of 42 to 50 nm metal that is 5.0 to 6.0
       MA/cm\ :sup:`2`, and still 3.4 to 4.8 at M8's maximum width of
       2.0 um. An M9 strap wide enough breaks the 1.0 um spacing rule.
     - serious
     - The top's M8 and M9 straps take a finer pitch as well as the
       widest width, and the supply pins move. Both grades are laid out
       anew, and the integration notes give the new pins.
     - the EM check and the bump-fed drop at the ceiling on both tops. Up
       to three grid designs are tried, and a top that still fails stays
       in as a listed miss with its figures.
     - open: three designs tried (run 19); run 22 reads 2.84 and 3.39
       MA/cm\ :sup:`2` on M2, 2.62 and 2.97 on M7 and 2.04 and 2.33 on
       M8, a listed miss. The drop at the ceiling is 0.829% and 0.935%
   * - R3
     - A free choice of metal thickness let the verdict be fitted. One M5
       strap read 2.0 MA/cm\ :sup:`2` with bulk copper (36 nm) and 1.55
       with 2.2 uOhm cm (48 nm). The flow's layer resistances give none
       for M8 and M9 and differ from the extraction rules by 2.25 times on
       M1.
     - serious
     - The resistance per square comes from the kit's extraction rules for
       every layer, and the resistivity is that of bulk copper.
     - the derivation in the plan, and the EM check reading those inputs,
       which fails when a layer is missing (``make check-em-faults``)
     - closed, run 20 (the fault cases give 9 of 9 as expected)
   * - R4
     - The tile's M6 straps were judged at zero current. Sign-off feeds the
       tile over all of its M6 pins, so all 744 M6 segments read
       0.000 mA. In use each M6 strap is fed only where the top's M7
       straps land, about 96 landings a tile, each taking 0.115 mA at
       7.7 mW.
     - serious
     - The tile's EM check reads a run fed at the landings
       (``checks/ir_landings.py``).
     - the EM check on both tiles, and the tile's drop fed at the landings
       at the ceiling (at most 1.0%)
     - open: M6 reads 0.58 and 0.70 MA/cm\ :sup:`2` and the landing drop
       0.107% and 0.144% (run 20), but the EM check fails on M2 (R1)
   * - R5
     - The new grid changes the top's supply pins. Among them is a VDD
       strap on M9 near the east edge, and the hand-off LEF lists the M8
       straps as supply pin shapes as well. The LEF match check compares
       supply pins like signal pins, so the new abstracts differ from
       release 1.1's. A comparison that set the pins aside would leave
       only the pin order holding the 411 signal pins in place.
     - moderate
     - The LEF match check holds every signal pin to release 1.1's LEF and
       the two grades to each other. Only the supply pins may change.
     - the LEF match check on both grades
     - closed, run 20 (both grades and the grades to each other)
   * - R6
     - Every release's power was averaged over a run that idles for almost
       half of its length. Over the stream the tiles draw 8.01 and 8.87 mW,
       not 6.44 and 6.84 mW, and the tops 118.3 and 131.6 mW, not 94.4 and
       101.1 mW. The grade's goals of 7.7 and 112 mW hold only on the
       diluted average, and over the stream its top drops about 2.4% at
       50 um bumps.
     - serious
     - Release 1.3's limits take power over the stream and set ceilings 4%
       above release 1.1's energy per accumulate. The drop and EM are
       judged at the ceilings, and the release notes restate the earlier
       releases' power as whole-run averages beside their stream figures.
     - sign-off's power goals on release 1.3's levels, and the bump-fed
       drop and the EM check at the ceilings. Run 17 measured the released
       levels over the stream: tiles 8.009 and 8.869 mW, tops 118.29 and
       131.65 mW. Fed at bumps at that power, the release 1.1 top drops
       2.040% on VDD and the release 1.2 top 2.357%, over the 2.0% share.
     - open: the power goals pass in sign-off and the drop at the bumps
       passes (runs 20 and 22); the EM check fails (R1, R2)

Release 1.4
-----------

The plan of release 1.4, electromigration closure (section Release 1.4 of
*Catamarca-WGA plan*), was read against the requirements, the release 1.3
and 1.4 plans, the sections on the grids and EM, runs 18 to 22, the EM
check, release 1.3's grid and clock patches, the pending list and the kit's
DRC deck, technology LEF and cell LEF, before design work. Rows C1 to C4
are the faults found and their fixes, which are part of the plan; rows C5
to C7 are faults of the stacks found later, in the layouts of runs 27 and
29. Every EM
figure is an estimate on assumed process data.

The rail limits (9.66 and 10.2 uA), that a wider M2 rail can't take V1
cuts (V1.M2.AUX.2), one third of M8 and M9 for each net under the LEF's
width and spacing rules, that a stack fits within a cell's pin span under
the deck, and that the solver sees added special wires of VDD and VSS were
checked and are sound. A stack in parallel with the rails takes about half
of a cell's current; sign-off judges neither the AUX.2 via rules nor M8.S.8,
so the layout keeps those itself.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 26 23 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - C1
     - The top's M7 and M8 misses are an artefact of where the analysis
       draws each tile's current. The solver draws a block's current at the
       centres of its pin shapes, and each M6 pin of the tile spans the
       tile, so every tile's current enters the top along its centre line.
       The worst M7 element of both tops, VSS at x = 53.973 um over tile
       r0_c0, carries 0.68 mA where the tile's landings would give it
       about 70 uA.
     - serious
     - The top's bump-fed run and its EM check draw each tile's current at
       its landings, through an analysis abstract and layout
       (``checks/ir_landings.py abstract``), shown first on run 22's
       databases with the models side by side and each landing's current
       set beside the tile's own run.
     - run 23: the landings take 0.70 to 1.19 times their current in the
       tile's own run, against 0 to 107 times before; the EM check and the
       bump-fed drop of both tops on release 1.4 (runs 25 and 27)
     - closed for the analysis, run 23; the tops' EM is row C3's and
       R1's
   * - C2
     - The plan's cell budget was about 39 uA and left out internal
       energy. M2 takes about 60% of a rail pair's current, so it reaches
       10.2 uA when the pair carries about 17 uA, and a BUFx12f draws
       about 6.6 uA at 1.6 GHz with no load.
     - serious
     - Every cell's current comes from the power report at the ceiling;
       the script sums each span's cell currents at its ends and gives a
       stack to the cell with the largest share of any end over 15 uA.
     - the per-cell tables of run 23, and the EM check of both tiles and
       strips (runs 24, 25 and 27)
     - open: both tiles pass, at 1.32 and 1.34 MA/cm\ :sup:`2`, and the
       1.4 GHz strip's rails pass (run 30, rows C5 and C6); one M2 rail
       element of the 1.6 GHz strip reads 1.80, a listed miss
   * - C3
     - Bump landing zones would tie the top to one bump lattice and its
       parity.
     - serious at hand-off
     - Zones only if the corrected analysis still shows misses in M8 or
       M9 near bumps; then the integration notes give the lattice and each
       bump's net as a placement rule, and the bump-fed check fails on a
       pad over the other net's zone.
     - run 23: with the corrected analysis the 1.4 GHz top has no M8 or M9
       element over the limit and the 1.6 GHz top one M8 element at 1.82;
       the misses left above M6 are strip M7 straps, which zones would not
       relieve (release 1.4 reads its M8 at 1.61 and 1.82 in run 30; the
       1.6 GHz element lies beside the first bump column, over the strip,
       which has no bump of its own)
     - closed: no zones are drawn, so the top stays free of the lattice
   * - C4
     - At 1.6 GHz the tile has no area for more clock buffers: it stands at
       72.0%, the floorplan check's bound.
     - moderate
     - A cell's current is cut by stacks and by the tree's clustering and
       sizing, not by added buffers.
     - the floorplan check and the EM check on the 1.6 GHz tile
     - closed: the tile keeps its cells (72.0%, the floorplan check
       passes) and passes the EM check, 1.34 at most, with its V1 cuts at
       1.25 at most (run 30)
   * - C5
     - A stack's V1 cuts depended on where its cell stood. The rails' V1
       cuts stand in one long array a rail, which the drop analysis joins
       to the rails node by node, so a stack's M2 node reached M1 through
       one to six cuts: one under the 1.6 GHz clock trunk buffer in run 27,
       4.10 MA/cm\ :sup:`2`.
     - serious
     - Once the cells are final, each cell's stack takes the ten cuts of
       its rail's array nearest its centre line as a via array of its own,
       and the rail's array is drawn in pieces either side; the layout's
       cuts stay where they were.
     - ``checks/stack_cuts.py`` (``make stack-cuts-r14``): FAIL on run
       27's 1.6 GHz top, 472 of 472 stacks with fewer than ten cuts; PASS
       on both grades' tiles and tops in runs 29 and 30
     - closed: no V1 element of release 1.4 is over the limit (1.52 at
       most, run 30)
   * - C6
     - A span's budget held only as well as its cells' estimates. Data
       cells drew up to eight times theirs (1,152 buffers and inverters of
       run 29's 1.4 GHz top over twice theirs), so clock leaves of 15 to
       19 uA, whose estimates hold, took no stack in spans estimated under
       15 uA, and four of that top's seven failing M2 elements lay beside
       them. A strap stack a quarter of its cell's width from one end took
       three quarters of the cell's current from one side.
     - serious
     - Every clock cell whose own estimate is more than half the budget
       takes a stack; a strap stack stands as near its cell's centre as a
       free place allows.
     - the EM check of all four levels in run 30
     - closed: the 1.4 GHz top's rails pass (1.72), both tiles pass at
       1.32 and 1.34; one 1.6 GHz element beside six inverters of 3 to 6
       uA, estimated at about 1, reads 1.80 (row C2)
   * - C7
     - The shunts of neighbouring spans meet over the grid stacks and form
       one M4 line, which brings more current to the grid stacks nearest
       the straps that draw most; a grid stack's M4 to M5 via has one row
       of five cuts, and under the strip's hottest M7 crossing it carried
       54 uA, 1.88 MA/cm\ :sup:`2` (run 29).
     - moderate
     - Once the stacks are final, each grid M4 to M5 via that a shunt
       covers is drawn again with a second row, one cut spacing from the
       first, within the shunt's width.
     - the EM check of both tops, and sign-off's DRC at all four levels,
       in run 30
     - closed: V4 reads 0.83 and 1.08 at the tops (run 30)
