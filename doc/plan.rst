Gaspereau-RA plan
=================

Gaspereau-RA is the fail-bitmap compression and must-repair prefilter of the
DRAM wafer-test ASIC. The compare block sends each 256 by 256 repair region
as 256 fail rows, one 256-bit row per ``clk_core`` cycle. The block finds the
rows and columns that must be repaired with the region's spares and lists
the fails that are left, as a stream of 40-bit result records. It is built
on ASAP7 at 943 ps (1.06 GHz) and runs from two unrelated clocks,
``clk_core`` for the data path and ``clk_ring`` for the register ring.
Ports, records, ring registers, resets and the cycle timing are given in
"Gaspereau-RA interface".

Design
------

Eight identical engine partitions (``engine``) do the analysis under shared
top logic (``prefilter``). Each engine holds a double-buffered bitmap, so it
analyses one region while it captures the next. A buffer is four
``fakeram_256x64`` macros. The row number is the word address and macro
``k`` holds columns ``64k`` to ``64k+63``, so one read of the four macros
returns a whole row. Two buffers give eight macros per engine and 64 in the
block.

The data flow is:

* The input stage registers ``fr_*`` next to the west pins in a two-entry
  FIFO, so ``fr_ready`` comes straight from a flop. The FIFO writes its free
  entry in every cycle and a push only moves its pointer, so ``fr_valid``
  reaches a few flops and not the 544 entry flops.
* The dispatcher reserves an engine for each region when its first row is at
  the head of the FIFO, tags every row with the engine number and the
  region's spare counts, and loads the dispatch register.
* The spine is a register pipeline with one stage per column of engines.
  Stage ``c`` drives the ``wr_*`` ports of engines ``2c`` and ``2c+1`` and
  the next stage. Rows never stall on the spine.
* In the engine a row is written to all four macros of the capture buffer.
  The analyser reads the other buffer one row per cycle (address register,
  macro, 2:1 buffer select, column mask, 256-bit row register) into a
  popcount tree and 256 saturating 4-bit column counters.
* The extractor turns the result into records in a four-entry output FIFO.
* The merge is a chain of column nodes from west to east. Each node takes
  the stream of the node to its west into a two-entry buffer, so the hop
  across a column is flop to flop and every grant uses only the node's own
  state. The last node feeds the two-entry output FIFO at the east pins.
* The ring station, the ring registers and the eight event counters sit in
  the south margin next to the ring pins.

Normal operation
----------------

A region arrives as 256 rows, framed by ``fr_first`` and ``fr_last``. The
dispatcher sends regions round-robin to enabled engines with a free buffer,
and the engine captures the region into one buffer while it analyses the
previous one in the other.

Analysis runs in passes. Each pass reads rows 0 to 255 with the marked lines
masked, counts both axes, and marks and charges the rows and columns whose
counts exceed the spares left. A pass that marks nothing ends the analysis,
and so do spares that run out. The extractor then emits the must-repair
rows, the must-repair columns, the surviving fails and an end record. The
rules and the cycle of each step are in "Gaspereau-RA interface", sections
Analysis and Clock-cycle timing of the data path.

With ``res_ready`` held high, the block takes one region per 256 cycles,
sustained, for every region that settles within five passes. That rate
leaves no idle input cycle between regions, so ``fr_ready`` stays high in
such traffic.

Cycle budget
------------

**Pass.** A pass takes 264 cycles. The reads of rows 0 to 255 are issued in
its cycles 0 to 255, and the last row reaches the row register in cycle 257.
The popcount drain and the end-of-pass evaluation (column compare, popcount
of the new-column vector, spare check) end in cycle 261, and the masks and
spare counts are updated before the first read of the next pass in cycle
264. A pass is thus 256 reads, 2 cycles of read latency and 6 of drain,
evaluation and update.

**Extraction.** Without backpressure the rows and columns take one cycle per
line and one closing cycle each. Survivor rows are fetched one a cycle.
Each is taken as it leaves the macros, two cycles after its fetch, into
``current`` or a single ``held`` row. A row that finds both busy is dropped
with the fetch behind it, and both are fetched again at once. That costs
reads but no cycle, because the two rows ahead of it still hold at least
three fails, one more than the read latency. Once the first row has arrived
the extractor therefore pushes one fail a cycle, whatever the number of
fails in each row. The end record takes one
cycle. When all engines extract at once, each gets one merge slot in eight,
so the merge share, not the extractor, sets the extraction time at eight
cycles per record. The merge latency of two cycles per hop between nodes
does not enter the engine's time, because the engine is done with a region
once its end record is in its own output FIFO, and every node still takes a
record a cycle.

**Five passes.** Passes 1 to 4 each mark at least one line, so a five-pass
region has charged at least four lines and at most 12 spares are left. The
survivor bound ``2 x R x C`` is then at most ``2 x 6 x 6 = 72``, the
extractor stops at survivor 73, and the region emits at most
``4 + 73 + 1 = 78`` records. With eight engines each engine gets a region
every ``8 x 256 = 2,048`` cycles. The worst five-pass region takes
``5 x 264 + 8 x 78 = 1,944`` cycles, plus one idle cycle before the
engine's next start. A pass may therefore take at most
``(2,048 - 1 - 624) / 5 = 284`` cycles, and 264 leaves 20 cycles per pass.

The same sum for each pass count ``P`` at eight engines, with at least
``n = P - 1`` lines charged, at most ``n + 2RC + 2`` records and
``264P + 8`` cycles per record:

======  ==========  ====  =======  ======  ==============
Passes  Lines, min  B     Records  Cycles  Against 2,048
======  ==========  ====  =======  ======  ==============
1       0           128   130      1,304   fits
2       1           112   115      1,448   fits
3       2           98    102      1,608   fits
4       3           84    89       1,768   fits
5       4           72    78       1,944   fits
6       5           60    67       2,120   fails by 72
======  ==========  ====  =======  ======  ==============

**Six engines.** Each engine then gets a region every ``6 x 256 = 1,536``
cycles and one merge slot in six. Three passes take
``3 x 264 + 6 x 102 = 1,404`` cycles and fit. Four passes take
``4 x 264 + 6 x 89 = 1,590`` cycles and miss by 54, so six engines hold the
rate only to three passes.

**Assignment hold-off.** A row assigned in cycle ``n`` reaches an engine of
column ``c`` in cycle ``n+2+c``. The engine's ``buffer_free`` register must
reflect it by cycle ``n+4+c``, and the dispatcher sees the flag ``c+1``
cycles later, by ``n+11`` for column 3. The rule that an engine assigned in
the last 12 cycles is not available covers this.

Engine floorplan
----------------

The outline comes from the 48% starting utilization. The cell area is an
estimate (24,000 cells at about 0.19 um2 each, about 4,500 um2) and will be
replaced by the figure of the first synthesis.

* Macros: ``8 x 16.72 x 42.0 = 5,618 um2``.
* Core area: ``(5,618 + 4,500) / 0.48 = 21,079 um2``.
* 2:1 outline: height ``sqrt(21,079 / 2) = 102.7 um``, width 205.3 um.
* The height is snapped to whole 2.16 um steps above the 42 um macros, so
  the macros sit flush with the north edge on both the row and the M4
  grid: ``42 + 28 x 2.16 = 102.5 um``. The width follows on the 0.054 um
  sites, 205.0 um, for a core of **205.0 by 102.5 um** at 48.2%.
* Margins of 4.32 um (east and west) and 2.16 um (north and south) give a
  die of **213.6 by 106.8 um**, still 2:1.

The macros sit flush with the north core edge in four column slices of
51.24 um. Slice ``k`` holds ``A_k`` (mirrored, pins east) at its west edge
and ``B_k`` (pins west) at its east edge, so neighbouring slices abut back
to back where there are no pins. The pin channel takes the rest,
``51.24 - 2 x 16.72 = 17.8 um``. It stays at the required 14 um or more
while the core is at least ``4 x 47.44 = 189.8 um`` wide, which at 48% means
at least about 3,000 um2 of cells. The floorplan script stops below that.

The pin channel carries at most about 280 nets (read and write data of both
macros, two address buses and the enables) on 494 vertical M3 tracks, and
holds the taps and the hold buffers on the macro inputs. Rows are cut 1 um
around the macros. Below the macros are about 59 um of rows over the full
width, about a third full at the estimate.

Below each slice are its 64 column counters, its part of the popcount tree,
its column mask and its extractor bits. The row-indexed vectors, the pass
sequencer, the spare accounting, the record formatter and the output FIFO
sit in the middle along the port edge.

All ports are on the south edge. Each ``wr_data`` bit is placed under its
column slice, in bit order from the west. Control, record and clock pins are
in the middle.

Top floorplan
-------------

Engines ``2c`` (upper, R0) and ``2c+1`` (lower, MX) form column ``c``,
``c = 0`` to 3, from west to east. Both rows face a horizontal spine channel
of 12 um, and the column gaps are 12 um. The channel holds a band of 20 cell
rows (5.4 um) along its middle and is wiring above and below the band.

* Columns: ``4 x 213.6 + 3 x 12 = 890.4 um`` wide, on the engine dies.
* Rows: ``2 x 106.8 + 12 = 225.6 um`` high.
* A 16 um south margin holds the ring station, the counters and the routes
  from the south pins, and a 4.8 um north margin clears the edge, for a
  height of 246.4 um.
* 4:1 gives a width of 985.6 um and end zones of
  ``(985.6 - 890.4) / 2 = 47.6 um``.

The ratio, not the logic, sets the end zones. The west zone holds the input
FIFO and the dispatcher, and the east zone the output FIFO. Each spine stage
sits in the band under its own column, every data flop below its two
``wr_data`` pins, so that a stage drives its engines over a few um and the
next stage one column width east. The merge nodes are left to the placer,
which spreads each along the band between its record pins and the next
node. The gaps hold only taps, clock risers and whatever the placer
spills there. Fail-row pins are on the west edge, result pins on the east
edge, and ring, scan, clock and reset pins on the south edge, under the
middle gap. The scan pins of the two outer columns' engines are under the
next gap inwards, which halves their chain outputs' wire.

A few registers are fixed by the floorplan script because the placer drew
them to the wrong end of a one-cycle path:

* The flops that close ``fr_ready``, the core side of the configuration
  handshake and the configuration words that its take loads sit at the west
  edge, level with the ``fr_ready`` pin.
* The first stages of both ``rst_core_n`` synchronizers sit in the band at
  the middle gap, above the pin. Each second stage is at its port edge, one
  full cycle along the channel away. From the pin itself, the wires to the
  east second stage crossed an engine, where the global router lays them on
  M3 over the engine's obstruction rather than on M7.

The spine carries about 344 nets (272 row bits, 42 merge bits and about 30
control bits) past any point of a column, since each bit runs from its flop
in one column to its flop in the next. Above and below the band the channel
has 6.6 um of free wiring, about 170 M2 tracks, and M4 (250 tracks) and M6
(about 180 after the supply straps) run over the band as well, about 600 in
all. A stage hop is about 211 um. Unbuffered M4 (20 ohm/um, 0.19 fF/um) has
an RC of about 100 ps over that length, and M6 about 50 ps.

The first floorplan put the stages and merge nodes in the gaps and kept the
channel free of rows. Its global route overflowed by 76,302 in the gaps,
where about 1,000 cells per 20 um of gap needed vertical wiring to the
channel (see the top route record in runs/). With the band, a two-iteration
global route of the placed top overflows by 3,871.

Clocking
--------

``clk_core`` is 943 ps and ``clk_ring`` 10 ns, and the two are unrelated.
In the scan shift mode both clocks run at 10 ns with ``scan_en`` high. No
chain crosses a clock domain, so the clocks stay asynchronous in that mode.

==========================  =================================================
Budget                      Figure
==========================  =================================================
Setup, SS 0.63 V 100 C      943 - 28 = 915 ps per cycle, 5% OCV
Macro read (estimate)       218 ps on the typical view, 240 ps with 10% derate
Hold, FF                    8 ps uncertainty, 50 ps macro pin hold
Insertion                   about 235 ps in the engine, about 320 ps at the
                            top to the engine clock pins, under 595 ps in
                            all (555 ps planned)
Skew                        under 100 ps over the sinks of both levels
                            (80 ps planned)
==========================  =================================================

The top's clock trunk is an H-tree of BUFx16f buffers along the band, from
a root above the clock pin under the middle gap to a stop under each gap and
each column's middle. A leg longer than a column width gets a repeater at
its middle, which took the engine pins from 298 to 329 ps at SS on the tree
stage to 290 to 296 ps in a trial. Both engine clock pins of a column hang
from the stop under its middle.

The top tree treats each engine clock pin as a sink with the engine's
insertion, so the top's own flops are balanced to the same mean arrival as
the engine flops. The engine's views carry its mean register arrival at SS
(230.8 ps on route 11, against 191 to 234 ps for its earliest and latest
flops), and the top aims at the engine pins' mean arrival plus that figure.
Each group of top flops hangs from the trunk by a chain of pad buffers,
whose length is set from the estimated arrivals after the tree is built.

Routing moves the arrivals apart again. On pass 4 the first full pass put
the east columns' engine pins 50 ps after the west ones (251 to 321 ps at SS,
against 291 to 297 ps at the tree stage) and spread the top flops over
130 ps. On pass 5 the same trunk came out at 259.6 to 279.2 ps, on pass 9
at 286.6 to 315.5 ps, and on the release build at 283.3 to 307.2 ps. The ECO
stage sets each pad chain again from the extracted arrivals before its
timing repair. The engine pins are left as
routed. Buffers between a column's stop and its pins (one BUFx4 took
38.6 ps at SS) brought them within 21 ps on passes 6 to 9, but they raised
the pad chains' target, and those passes missed setup after the ECO.

The budget follows from these steps. The top's share is the latest engine
pin, which the balance does not make earlier, so it is the trunk as routed
(about 320 ps at SS) rather than the 250 ps first planned. The engine adds
its insertion (234 ps at most), which gives about 555 ps in all, under the
595 ps limit. The spread over all sinks is the engines' own (43 ps), the
spread between engine pins as routed (14 to 29 ps on passes 5 to 9) and the
pad chains' residual (about 15 ps), near 80 ps. The release build came out
at 561.8 ps of insertion and a spread of 66.8 ps at SS over every sink, in
the flat run of its final netlists.

**Port budgets.** The external delays of the top ports count from the mean
clock arrival at the block's registers. This is the sign-off convention and
the chip's clocking contract: the compare block and the result consumer are
clocked from the same balanced chip clock, so what is budgeted is the data
delay after the clock reaches the registers. Chip integration times the
block as one hierarchy, whose sinks the engines' flops dominate, so the
reference is the hierarchy's mean arrival, which the flat timing run gives.
The top's own sign-off takes the mean over the top's registers. The tree
brings the two together, since it aims the top's flops at the engines' mean,
and both runs must pass the port paths. Every port register must have its
clock arrival within the skew window (100 ps) of the mean.

=======================  ========  ========================================
Ports                    Outside   Inside, after 28 ps uncertainty
=======================  ========  ========================================
``fr_*`` inputs          613 ps    302 ps to the flop at the west pins
``fr_ready``             613 ps    302 ps from the flop at the west pins
``res_*``, each way      425 ps    490 ps, flops at the east pins
``ring_*``, each way     4.0 ns    5,972 ps in the 10 ns period
=======================  ========  ========================================

For ``fr_ready`` a clock 100 ps late leaves 202 ps for the flop's clock to
output (about 80 ps for an LVT flop at SS, from the kit's Liberty) and the
pin buffer (about 45 ps). Counted from the clock port instead, 550 ps of
insertion alone would exceed the 302 ps. Note that 302 ps is what remains of
the 330 ps after the setup uncertainty.

**Hold.** Hold is checked at FF with 8 ps. An input port has a minimum delay
of zero from the mean arrival, so its capture path needs the register's
lateness against the mean plus its hold time plus 8 ps. The input port
registers are therefore brought in at or ahead of the mean.

The macros need 50 ps of hold at every input, 58 ps with the uncertainty,
while a lightly loaded LVT flop gives only about 41 ps clock to output at
FF. Every macro
input therefore misses by about 17 ps plus any lag of the macro clock behind
its launching flop. Each of the 592 macro input pins of an engine (eight
macros of 8 address bits, 64 data bits and two enables) gets one or two
buffers of about 21 ps at FF, placed in the pin channels.

Engine port budgets
-------------------

The engine budgets follow from where each port connects at the top. The
starting point is 40% of the period outside (377 ps), which leaves
``943 - 28 - 377 = 538 ps`` inside, and each figure is then set by its top
path. The engine constraints of the flow carry these figures.

===========================  ===  =======  ========  ===============================
Ports                        Dir  Outside  Inside    Top path
===========================  ===  =======  ========  ===============================
``wr_*``                     in   560 ps   355 ps    Spine stage flop in the band
                                                     below the pins (the placed
                                                     top delivers the row bits by
                                                     549 ps at SS)
``core_reset``               in   620 ps   295 ps    Spine stage flop in the band
                                                     below the pins (delivered by
                                                     613 ps at SS)
``buffer_free``              out  300 ps   615 ps    Return register of that
                                                     stage, in the band
``rec_valid``, ``rec_data``  out  566 ps   349 ps    Merge node in the band east
                                                     of the record pins (planned
                                                     in the gap to the east)
``rec_ready``                in   613 ps   302 ps    Grant of that merge node
``scan_*``                   any  40%      60%       Neighbouring chain segment
===========================  ===  =======  ========  ===============================

The record ports cannot take 40% each way. A merge node's grant depends on
the ``rec_valid`` of both its engines in the same cycle, so one cycle holds
the path from one engine's output FIFO through the node to the other
engine's FIFO pointers. At 40% each way the two engines alone would take
``538 + 538 = 1,076 ps`` of the 915 ps. With ``rec_valid`` and ``rec_data``
from flops near the pins (349 ps inside) and ``rec_ready`` given 302 ps
inside, the top keeps ``613 - 349 = 264 ps`` for about 100 um of wire each
way and the grant.

Power, threshold voltages and routing
-------------------------------------

Static IR drop adds across the levels, so the 3% per rail is split as 1.0%
inside the engine, from its supply pins, and 2.0% at the top, from the bumps
to the engine pins. The split uses all of the 3%, so neither level has
margin on the other's share. Every macro is counted at 3 mW.

* Engine: M1 and M2 rails, M5 and M6 straps at a pitch set by the 1.0%
  budget. The macros' M4 supply stripes are strapped by M5 over the macros.
  The M6 straps end at the edge as the engine's supply pins.
* Top: M8 and M9 straps, joined by via stacks to the engine M6 pins and to
  the top's own rails in the gaps, end zones, margins and the spine band.
  Supply enters from 16 um bump pads on a 50 um pitch per rail, which are
  the sources of the IR analysis. Each engine draws about 78 mA, and the
  analysis takes it in at the engine's centre. The first grid (M7 at
  10.8 um, 1.6 um M8 at 25 um, one 1.6 um M9 strap under each bump) dropped
  3.5% there, so M7 and M8 are at half that pitch, M8 is 2 um wide (the
  kit's widest), and three 2 um M9 straps run under each bump.

=======  ==========================================  =========================
Level    Signals                                     Power
=======  ==========================================  =========================
engine   M1 to M6                                    M1, M2, M4 at the macros,
                                                     M5, M6
top      M1 to M7, only M7 (vertical) over the       M8, M9
         engines, horizontal runs on M2, M4 and M6
         in the spine and margins
=======  ==========================================  =========================

SLVT cells are limited to 35% of the cells at each level, for the tester's
thermal budget. Synthesis and repair use LVT first. SLVT is kept for the two
fixed one-cycle loops (the column counter update and the extractor's
find-first-and-clear) and the read path into the row register.

Crossings and resets
--------------------

The crossings between ``clk_ring`` and ``clk_core`` are four-phase
handshakes whose request and acknowledge pass through two-flop
``sync_cell`` synchronizers:

* configuration, ring to core, qualifying the held copy of ``SPARES`` and
  ``ENABLE``,
* snapshot and clear, ring to core and back, qualifying the command bits and
  then the core's held copy of the eight counters,
* the core's reload request to the ring side, a level with no data.

Each qualified data crossing has a ``set_max_delay`` of one ``clk_core``
period (943 ps) with a written reason. The held copy is stable for at least
the two synchronizer cycles before it is captured, and the bound keeps the
spread between its bits within one capture period. The core's held copy of
the counters has no reset and changes only at a rising request, so a core
reset during a snapshot never changes data that the ring side may be
copying.

Each reset is synchronized in its own domain by two flops, so it asserts and
releases on a clock edge. The minimum length of 100 ns is set by the longest
item a reset must clear. For ``rst_core_n`` that is the ring side seeing the
core's acknowledge fall, about 2 ns in the core and three ring cycles. For
``rst_ring_n`` it is the station pipeline, a few ring cycles.

Test structure
--------------

Every flop except the reset and crossing synchronizers is a scan flop. The
flow swaps flops for ``SDFHx*`` cells by script, because ``scan_replace``
fails on ASAP7. Chains are stitched by location and kept within one clock
domain. Chains ``2e`` and ``2e+1`` run through engine ``e``, chain 16 holds
the top's ``clk_core`` flops and chain 17 its ``clk_ring`` flops. No chain
ends on a synchronizer stage. Every ``clock_gate`` takes ``scan_en`` as its
test enable, so every gated flop shifts.

Cell budget
-----------

The estimate was 24,000 cells per engine and 14,000 at the top, about
206,000 in all with the 64 macros. The first synthesis of each level
replaces it, and the engine count is never changed to fit a cell count.

========  =========  ================================  =======================
Level     Estimated  Measured at the first synthesis   Outline, measured area
========  =========  ================================  =======================
engine    24,000     22,967 cells, 2,985 um2           198.7 x 99.4 um die
top       14,000     11,815 cells                      929.3 x 232.3 um die
all       206,000    195,551 cells and 64 macros
========  =========  ================================  =======================

The clock trees, hold buffers and repair add about 21% to the engine's cell
area by routing (see runs/). The design as it stands has 25,296 cells in
each engine and 13,029 at the top at synthesis, 215,397 cells and 64 macros
in all. The floorplan counts 3,242.1 um2 of cells in the engine, so its
190.1 x 95.0 um core starts at 49.05% utilization. That misses the 48%
target by more than the floorplan check's 1 point and is listed as open.
Both outlines are those of the table.

Special cases
-------------

* A region that needs more than five passes, up to 17, holds its engine past
  2,048 cycles. When the dispatcher then finds no available engine,
  ``fr_ready`` falls at the next region's first row and the input rate drops.
  Nothing is lost.
* A ``res_ready`` stall backs records up into the output FIFO, the merge and
  the engines, and the rate drops with it.
* A region cut by a new ``fr_first`` is closed in its engine at once by a
  ``wr_close`` strobe on the spine, with no row write. The new region can be
  assigned in the same cycle.
* Disabled engines are skipped, and the rate then holds for fewer passes.
* With ``ENGINES`` at 6, column 3 and its two engines are removed, and the
  rate holds to three passes.
* Each reset and each framing fault behaves as given in "Gaspereau-RA
  interface", sections Resets and Framing.

Verification
------------

The reference model follows "Gaspereau-RA interface" to the cycle. It gives
the records of every region and the cycle in which each leaves, and the
self-checking testbench compares the RTL and the netlists with it.

=================  ===========================================================
Run                Content
=================  ===========================================================
``workload``       Worst five-pass regions on all engines, sustained. Measures
                   cycles per region against the model and gives the activity
                   for power.
``backpressure``   Random ``res_ready`` stalls, including the extraction of
                   adjacent occupied rows.
``corners``        Spare counts 0 to 8 and writes of 9 and 15, survivor counts
                   at the bound and one over it, unrepairable in each pass,
                   regions of 17 passes, and every column with 16 fails in a
                   region that one column more than the spares makes
                   unrepairable (column counter saturation).
``framing``        Missing ``fr_last``, cut regions, rows outside a region,
                   repeated and missing rows, one-row regions, changing tags.
``one_engine``     A single enabled engine, buffer reuse and dispatch order.
``enables``        ``ENABLE`` changes between and inside regions, down to one
                   engine and to none.
``ring``           Register access, back-to-back configuration writes,
                   ``STATUS`` bit 1, and snapshots in live traffic checked
                   against the bench's own counts.
``ring_reset``     ``rst_ring_n`` in mid-traffic, released in each flit
                   position and in each phase of a configuration transfer.
``core_reset``     ``rst_core_n`` at random phases in mid-traffic and during
                   a snapshot, and a region in the first cycle after release.
``both_resets``    Both resets together from random start states.
``stalls``         ``fr_valid`` gaps and input stalls, checked against the
                   stall counters.
=================  ===========================================================

Every reset run holds its reset for exactly the minimum length and makes an
access in the first cycle in which the port shows ready.

Our own scripts cover what the sign-off command does not measure:

* a scan shift simulation through all 18 chains,
* a four-state reset simulation in Icarus, in which no control output is
  unknown after reset,
* flat timing across the hierarchy, including the record ports,
* clock skew and insertion delay over both levels,
* the SLVT share,
* the IR sum of engine and top,
* a floorplan check of utilization, aspect ratios, channel widths, pin
  sides, macro orientation, keep-outs, chains and routing layers.

Results are recorded in runs/.

RTL freeze
----------

The RTL of both levels is frozen at commit 403c550. The engine was frozen
first at ec798ea. Commit 403c550 then cleared the extractor's line list in
reset, since the four-state reset check failed on the synthesized netlists,
and made the input FIFO a ``record_fifo`` with a write-ahead option in
place of a module of its own. Both levels sign off on that RTL (engine
route 11, top pass 4). From here on, an RTL change at either level needs a
reason from a report, a review finding or a failing test, named in its
commit.
