Gaspereau-RA interface
======================

Gaspereau-RA takes fail rows from the compare block, one 256-bit row per
``clk_core`` cycle, and reduces each 256 by 256 repair region to its
must-repair rows and columns and a short list of surviving fail addresses.
This note gives what is seen at the ports and in the ring registers, with
the cycle timing that the reference model and the testbench check.

Conventions
-----------

* Cycle ``n`` is the ``clk_core`` period that follows rising edge ``n``. A
  register that "loads at the end of cycle ``n``" shows its new value in
  cycle ``n+1``.
* A transfer on a valid/ready interface happens at the end of every cycle in
  which both valid and ready are high. Valid never depends on ready.
* The block keeps ``res_valid`` and ``ring_out_valid`` high, with their data
  unchanged, until the transfer, unless a reset takes effect. A sender may
  lower ``fr_valid`` or ``ring_in_valid`` before a transfer.
* Bits are numbered from 0. ``fr_data[c]`` is column ``c``.
* ``ENGINES`` is 8. It may be set to 6, which removes column 3 of the
  floorplan and its two engines. Everything below holds for either value
  with ``COLUMNS = ENGINES / 2``.

Top ports (``prefilter``)
-------------------------

======================  =====  =====  ============  ===========================================
Port                    Dir    Width  Clock         Description
======================  =====  =====  ============  ===========================================
``clk_core``            in     1                    Core clock, 943 ps
``rst_core_n``          in     1      async         Core reset, active low
``clk_ring``            in     1                    Ring clock, 10 ns, unrelated to ``clk_core``
``rst_ring_n``          in     1      async         Ring reset, active low
``fr_valid``            in     1      ``clk_core``  Fail row valid
``fr_ready``            out    1      ``clk_core``  Fail row ready
``fr_data``             in     256    ``clk_core``  Fail bits, bit ``c`` is column ``c``
``fr_row``              in     8      ``clk_core``  Row address
``fr_first``            in     1      ``clk_core``  First row of a region
``fr_last``             in     1      ``clk_core``  Last row of a region
``fr_tag``              in     6      ``clk_core``  Region tag
``res_valid``           out    1      ``clk_core``  Result record valid
``res_ready``           in     1      ``clk_core``  Result record ready
``res_data``            out    40     ``clk_core``  Result record
``ring_in_valid``       in     1      ``clk_ring``  Ring flit in, valid
``ring_in_ready``       out    1      ``clk_ring``  Ring flit in, ready
``ring_in_header``      in     1      ``clk_ring``  Flit is a header
``ring_in_data``        in     16     ``clk_ring``  Flit payload
``ring_out_valid``      out    1      ``clk_ring``  Ring flit out, valid
``ring_out_ready``      in     1      ``clk_ring``  Ring flit out, ready
``ring_out_header``     out    1      ``clk_ring``  Flit is a header
``ring_out_data``       out    16     ``clk_ring``  Flit payload
``scan_en``             in     1                    Scan shift enable
``scan_in``             in     18                   Scan chain inputs
``scan_out``            out    18                   Scan chain outputs
======================  =====  =====  ============  ===========================================

Scan chains ``2e`` and ``2e+1`` run through engine ``e``. Chain 16 holds the
top's ``clk_core`` flops and chain 17 its ``clk_ring`` flops. The chains are
stitched by the flow, so in the RTL every ``scan_out`` bit is driven low and
``scan_en`` and ``scan_in`` are unread.

Each chain ends on a flop that reset clears and that keeps its reset value
while the block idles, chosen by the flow among the reset flops nearest the
chain's ``scan_out`` pin. In the functional mode (``scan_en`` low) every
``scan_out`` bit is therefore known from the end of reset on. It shows the
inverse of that flop's reset value, since the scan flops have only an
inverted output, and it changes only when the flop does, which needs traffic.
The hand-off scan description names the last flop of each chain.

Engine ports (``engine``)
-------------------------

=====================  =====  =====  =================================================
Port                   Dir    Width  Description
=====================  =====  =====  =================================================
``clk_core``           in     1      Core clock
``core_reset``         in     1      Synchronous reset, active high, from the top
``scan_en``            in     1      Scan shift enable
``scan_in``            in     2      Scan chain inputs
``scan_out``           out    2      Scan chain outputs
``wr_valid``           in     1      Row write for this engine
``wr_row``             in     8      Row address
``wr_data``            in     256    Fail bits
``wr_first``           in     1      Row opens a region
``wr_last``            in     1      Row closes a region
``wr_tag``             in     6      Region tag (read with ``wr_first``)
``wr_spare_rows``      in     4      Spare rows of the region (read with ``wr_first``)
``wr_spare_cols``      in     4      Spare columns of the region (read with ``wr_first``)
``wr_close``           in     1      Close the open region as cut, with no row write
``buffer_free``        out    1      At least one bitmap buffer is free
``rec_valid``          out    1      Record valid
``rec_ready``          in     1      Record ready
``rec_data``           out    40     Record, with the engine field (bits 31:29) zero
=====================  =====  =====  =================================================

All eight engines are the same netlist. The merge writes the engine number
into ``res_data[31:29]``.

Result records
--------------

Every record carries the region tag and the engine number.

=========  ==========  =============================================
Bits       Field       Value
=========  ==========  =============================================
39:38      kind        0 must-repair row, 1 must-repair column,
                       2 surviving fail, 3 end of region
37:32      tag         ``fr_tag`` of the region's first row
31:29      engine      Engine that analysed the region
28:0       payload     By kind, below; unused bits are 0
=========  ==========  =============================================

=======================  =========  ==============================================
Kind                     Bits       Field
=======================  =========  ==============================================
must-repair row (0)      7:0        row
must-repair column (1)   7:0        column
surviving fail (2)       15:8       row
                         7:0        column
end of region (3)        28:27      status: 0 within the survivor bound,
                                    1 unrepairable, 2 over the survivor bound
                         26         short: some row of the region was not written
                         25         cut: the region was closed by a new ``fr_first``
                         24         repeated: some row address was written twice
                         23:19      passes, 1 to 17
                         18:15      spare rows used, 0 to 8
                         14:11      spare columns used, 0 to 8
                         7:0        surviving fails emitted, 0 to 129
=======================  =========  ==============================================

Analysis
--------

A region is analysed in passes over rows 0 to 255. ``R`` and ``C`` are the
spare rows and columns left at the start of a pass, first the region's own
counts. In a pass each row is read with masked rows and masked columns forced
to zero, and a row that was never written reads as zero.

* A row whose count of ones is greater than ``C`` is a new must-repair row.
* A column whose count of ones in the pass is greater than ``R`` is a new
  must-repair column. Column counts saturate at 15.
* Rows marked in a pass are counted in that pass's column counts, since the
  new masks apply from the next pass on.
* With ``nr`` new rows and ``nc`` new columns: if ``nr > R`` or ``nc > C``
  the region is unrepairable. Otherwise, if ``nr + nc = 0`` the region has
  settled. Otherwise ``R -= nr``, ``C -= nc``, the new lines are masked and
  the next pass starts. The quiet last pass counts as a pass.

A settled region emits, in this order: every must-repair row in ascending
order, every must-repair column in ascending order, then the surviving fails
of the last pass in row-major order (ascending row, then ascending column),
then its end record. With ``B = 2 * R * C`` for the spares left, the
extractor stops after the fail record that makes the survivor count
``B + 1`` and sets the status to over the survivor bound. A region with no
more than ``B`` survivors ends within the survivor bound (status 0). The
spares left are not checked against the survivors, so such a region may
still need more spares than it has.

An unrepairable region emits only its end record. Its spares used are those
charged before the failing pass, and its survivor count is 0.

Spares used are the region's spare counts less ``R`` and ``C`` at the end.

Framing
-------

Rows pass through the input stage in order. The dispatcher keeps one open
region at a time.

=====================================================  ==================================================
Case                                                   Outcome
=====================================================  ==================================================
Row with ``fr_first``                                  Opens a region (below). If a region is open, it
                                                       is closed first as cut.
Row without ``fr_first`` while a region is open        Written to the region's engine. ``fr_last``
                                                       closes the region.
Row without ``fr_first`` while no region is open       Dropped and counted as a framing error.
Row with ``fr_first`` and ``fr_last``                  A region of one row.
Row address written twice in a region                  The later row replaces the earlier one, and the
                                                       end record flags repeated.
Region closed with rows never written                  Those rows read as no fails, and the end record
                                                       flags short.
``fr_tag`` differs between rows of a region            The first row's tag is used.
=====================================================  ==================================================

The framing error counter adds one for each dropped row and one for each of
the flags short, cut and repeated in each end record that leaves the block.

Region admission and ``fr_ready``
---------------------------------

A region is admitted whole. The row with ``fr_first`` waits at the head of
the input buffer until an engine is reserved for it. Rows of an admitted
region never wait. ``fr_ready`` is therefore low only while a new region
waits for an engine, while the core holds no configuration, and while the
core is in reset.

An engine is available when it is enabled in ``ENABLE``, its ``buffer_free``
flag as seen by the dispatcher is high, and it was not assigned a region in
any of the 12 cycles before the current one, so an engine assigned in cycle
``a`` is available again from cycle ``a+13``. The dispatcher takes the first available engine in the
order ``last+1, last+2, ...`` modulo ``ENGINES``, where ``last`` is the
engine it assigned before (``ENGINES-1`` after reset, so the first region
goes to engine 0). The region's spare counts are
taken from the core's copy of ``SPARES`` in the cycle of assignment, so a
later write never changes a region in flight.

When a row with ``fr_first`` reaches the head while a region is open, the
open region is closed at once as cut, whether or not an engine is available
for the new region.

Clock-cycle timing of the data path
-----------------------------------

This section fixes every latency that reaches a port, so that the reference
model and the RTL agree to the cycle. It describes the functional mode with a
fixed configuration.

Input buffer and dispatcher
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The input buffer is a two-entry FIFO. ``fr_ready`` in cycle ``n`` is high
  when the FIFO holds fewer than two rows in cycle ``n``, the core holds a
  configuration and the core is not in reset.
* A row accepted at the end of cycle ``n`` is at the head from cycle ``n+1``
  if the FIFO was empty, else once the rows ahead of it have left.
* In each cycle the dispatcher decides on the head row (rules above). A row
  that is sent or dropped leaves the FIFO at the end of that cycle. A sent
  row, a close, or both, load the dispatch register at the end of that cycle.
* A close and the assignment of the next region can happen in the same cycle,
  to different engines or to the same one.

Spine and engine input
~~~~~~~~~~~~~~~~~~~~~~

* The dispatch register feeds spine stage 0, and stage ``c`` feeds stage
  ``c+1``. Engines ``2c`` and ``2c+1`` take their ``wr_*`` ports from stage
  ``c``. A row sent in cycle ``n`` is in the dispatch register in cycle
  ``n+1`` and at the ports of an engine of column ``c`` in cycle ``n+2+c``.
* Each engine registers its ``wr_*`` ports. A row at the ports in cycle
  ``w`` is written to the capture buffer at the end of cycle ``w+1``. A region
  closes (by ``wr_last`` or ``wr_close``) at the end of cycle ``w+1``, and the
  buffer is then full.
* ``buffer_free`` is a register. It is high in cycle ``k`` when some buffer is
  free in cycle ``k``. The dispatcher sees the flag of an engine of column
  ``c`` ``c+1`` cycles later.

Engine analysis
~~~~~~~~~~~~~~~

* The analyser starts a region in cycle ``t+1`` when it is idle in cycle
  ``t`` and a buffer is full in cycle ``t``. That cycle is cycle 0 of the
  analysis. When both buffers are full, the region that closed first is
  analysed first.
* Pass ``p`` (from 0) takes cycles ``264p`` to ``264p + 263``. The read of
  row ``k`` is issued in cycle ``264p + k``: its address is at the macros in
  that cycle and the masked row is in the row register two cycles later.
  The end-of-pass evaluation ends in cycle ``264p + 261``.
* A region analysed in ``P`` passes starts extraction, or for an unrepairable
  region its end record, in cycle ``264P``.

Extraction
~~~~~~~~~~

Each engine has an output FIFO of four records. A record may be pushed in a
cycle only if the FIFO holds fewer than four records at the start of that
cycle. ``rec_valid`` is high when the FIFO is not empty and gives its head.

The extractor moves through the steps below. Each step ends with one cycle in
which it finds its list empty and pushes nothing.

* Rows: in each cycle, if must-repair rows remain and the FIFO has room,
  push the lowest one. When none remain the step ends in that cycle.
* Columns: the same for must-repair columns.
* Survivors: two row registers, ``current`` and ``held``.

  - Fetch: in a cycle in which rows that hold a surviving fail remain
    unfetched, the lowest such row is fetched. A row fetched in cycle ``t``
    is in flight in cycle ``t+1`` and arrives, with its masked bits, in cycle
    ``t+2``, as it leaves the macros.
  - Emit: in a cycle in which ``current`` holds bits and the FIFO has room,
    the fail at its lowest column is pushed and cleared.
  - Take: at the end of a cycle in which ``current`` is empty, or has just
    pushed its last bit, ``held`` moves to ``current`` and the arriving row,
    if any, to ``held``. With ``held`` empty, the arriving row moves to
    ``current``. When ``current`` stays busy, an arriving row goes to an
    empty ``held``.
  - Drop: when a row arrives while ``current`` stays busy and ``held`` is
    full, that row and the row in flight behind it are dropped. The dropped
    row is fetched again in the same cycle and the row behind it in the
    next, ahead of any unfetched row. ``current`` and ``held`` then hold at
    least three fails, counting the one pushed in that cycle, so the row
    arrives again before ``current`` needs it.
  - Once the first row has arrived, fails are thus pushed one a cycle while
    the FIFO has room, whatever the number of fails in each row, also after
    the FIFO was full.
  - The step ends in the first cycle in which nothing is left to fetch or
    fetch again, nothing is in flight or arriving, and ``held`` and
    ``current`` are empty, or in the cycle after the push of fail ``B + 1``.

* End: the end record is pushed in the first cycle with room. At the end of
  that cycle the analyser is idle and the buffer is free.

Merge and output
~~~~~~~~~~~~~~~~

* Node ``c`` merges the stream from node ``c-1`` (none for node 0) and
  engines ``2c`` and ``2c+1`` into a two-entry FIFO. Node ``c`` may take one
  record in a cycle in which its FIFO holds fewer than two records at the
  start of the cycle.
* Nodes 1 and up receive the stream of node ``c-1`` in a two-entry upstream
  buffer, first in, first out, whose oldest record is the one granted. The
  head of node ``c-1``'s FIFO moves into the buffer at the end of a cycle in which, at the start of that cycle, the FIFO is not empty and
  the buffer holds fewer than two records. The grant of node ``c`` sees only
  the buffer, never node ``c-1``'s FIFO.
* Its slot list is ``2c`` slots for the upstream buffer followed by one slot
  each for engines ``2c`` and ``2c+1``. The upstream slots are valid when
  the buffer is not empty, and an engine's slot when its ``rec_valid`` is
  high. A pointer starts at slot 0. When the node may take a record, it
  takes the first slot in the order ``pointer, pointer+1, ...`` (cyclic)
  whose input is valid, and the pointer moves to the slot after it. With
  every input always valid, each engine sends one record in ``ENGINES``.
* The output FIFO at the east pins holds two records and takes one from the
  last node in a cycle in which it holds fewer than two at the start of the
  cycle. ``res_valid`` is high when it is not empty and the core is not in
  reset.

A record taken by node ``c`` at the end of cycle ``n`` is in its FIFO in
cycle ``n+1``. Each hop to the next node takes two cycles, one into the
upstream buffer and one through the grant, and the output FIFO takes one
more. With no stall on the way, a record at the head of an engine of column
``c`` in cycle ``n`` and taken in that cycle shows ``res_valid`` in cycle
``n + 2 x (COLUMNS - c)``.

At eight engines this gives:

=========  =======================================
Engines    ``res_valid`` after the head in cycle n
=========  =======================================
0, 1       n+8
2, 3       n+6
4, 5       n+4
6, 7       n+2
=========  =======================================

Ring
----

The ring is a chain of stations on ``clk_ring``. Each flit is 16 bits with a
header marker. A packet is a header flit followed by one data flit.

========  =================================================================
Bits      Header field
========  =================================================================
15:12     hops: 0 addresses the receiving station
11        response: 1 for a read response, which every station forwards
10        write: 1 for a write request, 0 for a read request
9:8       0
7:0       register address
========  =================================================================

========================================  =============================================
Packet received                           Station's action
========================================  =============================================
response                                  Forwarded unchanged
request with hops > 0                     Forwarded with hops less one
write request with hops = 0               Writes the register, forwards nothing
read request with hops = 0                Sends a response with hops 0, response 1,
                                          write 0, the same address and the
                                          register value as data
data flit with no header held             Dropped
header while another header is held       The held header is dropped
========================================  =============================================

Packets leave in the order in which they arrived, and the station takes and
gives one flit a cycle when nothing stalls. When nothing stalls, a packet
that leaves the station, forwarded or the response to a read, shows its
header on ``ring_out_*`` two ring cycles after the cycle in which its
incoming data flit is taken at ``ring_in_*``, and its data flit three
cycles after. ``ring_in_ready`` and
``ring_out_valid`` are low while the ring side is in reset.

Registers
~~~~~~~~~

=========  ===========  ======  =========  ======================================================
Address    Name         Access  Reset      Fields
=========  ===========  ======  =========  ======================================================
0x00       SPARES       RW      0x0088     3:0 spare rows, 7:4 spare columns; a write above 8
                                           stores 8
0x01       ENABLE       RW      0x00FF     ENGINES-1:0 engine enable mask; resets to all
                                           ENGINES bits set (0x003F at six)
0x02       COMMAND      W       0x0000     0 snapshot, 1 clear; reads 0
0x03       STATUS       R       0x0000     0 snapshot done, 1 configuration busy, 2 snapshot busy
0x04       ENGINES      R       ENGINES    number of engines
0x10+2k    COUNT_k_LO   R       0x0000     bits 15:0 of the snapshot of counter k
0x11+2k    COUNT_k_HI   R       0x0000     bits 31:16 of the snapshot of counter k
=========  ===========  ======  =========  ======================================================

Other addresses read 0 and ignore writes. Bits that a register does not
define (``SPARES`` 15:8, ``ENABLE`` above ``ENGINES-1``, ``STATUS`` 15:3)
read 0, and writes to them are ignored.

=====  ==========================================================================
k      Counter (32 bits, wraps)
=====  ==========================================================================
0      regions in: regions assigned to an engine
1      within the survivor bound: end records leaving with status 0
2      unrepairable: end records leaving with status 1
3      over the survivor bound: end records leaving with status 2
4      records out: records leaving at ``res_*``
5      framing errors (see Framing)
6      input stall cycles: ``fr_valid`` high and ``fr_ready`` low, out of reset
7      output stall cycles: ``res_valid`` high and ``res_ready`` low
=====  ==========================================================================

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The core uses its own copy of ``SPARES`` and ``ENABLE``. A transfer copies
both at once, by a four-phase request and acknowledge.

* A write to ``SPARES`` or ``ENABLE`` or the end of a ring reset sets a
  pending bit. While the core is in reset it requests a reload, and goes on
  requesting until it holds a configuration. When the handshake is closed
  and the pending bit is set or a reload is requested, the ring side copies
  both registers into a held copy, clears the pending bit and raises the
  request.
* The core takes the held copy when it sees the request rise, then raises
  its acknowledge. The ring side lowers the request when it sees the
  acknowledge, and the core lowers the acknowledge when it sees the request
  fall. The handshake is closed when the ring side sees the acknowledge low.
* ``STATUS`` bit 1 is high while a transfer is pending or the handshake is
  open. A region whose first row is assigned after the bit reads 0 uses the
  values written before it. After a write in ring cycle ``w`` that finds no
  transfer open, with the core out of reset, the bit reads 0 again from ring
  cycle ``w+7`` at the latest: the request rises in ``w+1``, two
  synchronizer stages on each side carry it and the acknowledge, and the
  core's part takes under one ring cycle each way.
* Two writes in one handshake both reach the core: the second is sent by a
  transfer that follows the first. The core never holds a mix of two
  transfers.

Snapshot and clear
~~~~~~~~~~~~~~~~~~

* A write of ``COMMAND`` with bit 0 or bit 1 set clears the done bit and
  starts a transfer from the core by the same four-phase scheme. Commands
  written while a transfer is open are not lost: their bits are gathered
  (OR) and sent by one transfer after it. A snapshot and a clear in that one
  transfer act at one edge, so the snapshot holds the counts from before the
  clear.
* The done bit is set when the ring side copies the held copy, before bit 2
  falls, and even while a gathered command still waits. Poll bit 2, not
  done, before reading the counters. ``STATUS`` bit 2 stays high until no
  transfer is open or waiting, and the counter registers must be read only
  while it is low.
* At one ``clk_core`` edge the core copies all eight counters into a held
  copy (snapshot), clears them if bit 1 is set, and raises its acknowledge.
  The ring side copies the held copy into the readable registers when it
  sees the acknowledge (snapshot only), sets the done bit, and closes the
  handshake.
* Counter registers read only that copy, so the halves of a counter and the
  eight counters come from one edge. The copy keeps its value until the next
  snapshot or a ring reset.

Each event reaches its counter a fixed number of cycles after the cycle in
which it happens. The events of the result port are registered at the east
pins first, so they count one cycle after the others. A snapshot taken at
the edge that ends cycle ``n`` holds the events below up to the cycle given,
and a clear at that edge keeps every later event.

=======  ==========================================================  ==========
Counter  Event, in the cycle in which                                Up to
=======  ==========================================================  ==========
0        the dispatcher assigns a region to an engine                ``n-2``
1 to 3   an end record with that status moves on ``res_*``           ``n-3``
4        a record moves on ``res_*``                                 ``n-3``
5        the dispatcher drops a row                                  ``n-2``
5        an end record moves on ``res_*`` (one for each flag set)    ``n-3``
6        ``fr_valid`` is high and ``fr_ready`` low, out of reset     ``n-2``
7        ``res_valid`` is high and ``res_ready`` low                 ``n-3``
=======  ==========================================================  ==========

Resets
------

Each reset is synchronized in its own domain by two flops, so it takes effect
and ends on that domain's clock edge. A pin change takes effect in the cycle
after the second rising edge of the domain's clock that follows it, or the
third when it falls within a flop's capture window. The clocks must run
during reset. Outside reset either clock may stop. A transfer between the
clocks completes once both run again.

=========================  ======================================================================
Reset                      Effect
=========================  ======================================================================
``rst_core_n`` alone       Core logic, engines, spine, merge, counters and the core's
                           configuration are cleared. ``fr_ready`` and ``res_valid`` fall in
                           the cycle in which the reset takes effect. Rows and records in flight
                           are lost. While the core is in reset it requests a reload, and
                           ``fr_ready`` stays low until the configuration has arrived: with
                           the ring side idle, ``fr_ready`` rises at the fourth rising edge of
                           ``clk_core`` after ``rst_core_n`` rises, or the fifth when the rise
                           falls within a flop's capture window. The ring keeps running.
``rst_ring_n`` alone       Ring station and registers return to their reset values and flits in
                           the station are lost; the counter copy and done bit are cleared.
                           ``ring_in_ready`` and ``ring_out_valid`` are low in reset. A transfer
                           of the reset values follows, so the core ends with what the registers
                           hold. Regions in flight keep their spare counts. Counters are not
                           cleared. A snapshot or clear whose transfer is open may still act
                           in the core, or be lost.
both                       Both of the above.
=========================  ======================================================================

* The core reset takes effect at the two port ends in the same cycle, or
  one cycle apart when ``rst_core_n`` changes within a capture window. The
  output FIFO follows the east end (``res_valid``), and every other delay
  below counts from the west end (``fr_ready``). The input FIFO, the
  dispatcher, the counters and the core side of the crossings follow one
  cycle later, on entry and on release alike. The
  spine passes the reset east one stage per cycle, so the engines of column
  ``c``, merge node ``c`` with its upstream buffer and the row register of
  spine stage ``c`` follow ``c+2`` cycles later. The row register resets
  from its own copy of the stage's reset register, loaded from the same
  input, so it enters and leaves reset with the engines of its column.
* Minimum length: each reset is held low for at least 100 ns. That covers
  the two-flop synchronizers, the reset pipeline to the engines, and a ring
  side that must see the core's acknowledge fall.
* A snapshot open during a core reset completes after the reset, or has
  completed before it. The readable copy holds either the counters before
  the reset or those after it, never a mix.
* No port accepts a transfer while the logic behind it is in reset. The first
  transfer can be made in the first cycle in which the port shows ready.
