Gaspereau-RA design review
==========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it. R1 to R13 come from the first review and
R14 to R17 from a review of the revised plan. R18 and R19 were found while
the budgets in "Gaspereau-RA plan" were recomputed. R20 to R22 were found
at the top's first placement. R20 and R21 change the merge and counter
timing of the interface, so the three fixes were reviewed in the same way,
from the requirements and the revised plan and interface alone. That review
found R23 to R26 and no fault of high severity. R27 was found at the top's
first global route, R28 at its third pass, and R29 and R30 at its fourth.
Every fix is now in the plan or in "Gaspereau-RA interface".

The results of the covering runs are recorded in runs/. Not all of them have
been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 17 34 8 22 14

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Reset asserted between clock edges
     - ``rst_core_n`` falling 100 ps after an edge left ``fr_ready`` high for
       the rest of the cycle, so a row was accepted while the input stage
       reset and was lost.
     - serious
     - Each reset asserts and releases on a clock edge, and the port flags
       are gated by the synchronized reset.
     - ``core_reset``, ``ring_reset``, ``both_resets``
   * - R2
     - Configuration after one domain's reset
     - After ``rst_core_n`` alone, a region in the first cycles after
       release was analysed with reset spare counts while the ring held 8/8.
     - serious
     - Four-phase transfer with levels cleared by each side's reset, a
       reload request, ``fr_ready`` low until the core holds a
       configuration.
     - ``core_reset``, ``ring_reset``
   * - R3
     - Enable mask or free flags change before the next region
     - With ready decided at ``fr_last``, disabling the one free engine in an
       input gap left the next first row accepted with no engine.
     - serious
     - The engine is reserved while the first row waits at the FIFO head.
     - ``enables``, ``one_engine``
   * - R4
     - Ring framing and reset
     - A station released between a header and a data flit took the data as
       a header and stayed misframed, and it took flits while in reset.
     - serious
     - Header marker, headerless data dropped, ``ring_in_ready`` low in
       reset.
     - ``ring_reset``
   * - R5
     - Engine count chosen by cell count
     - At 25,600 cells per engine the rule picked seven engines, and a worst
       five-pass region needs 1,866 cycles against 1,792.
     - serious
     - ``ENGINES`` stays 8. An off estimate corrects the planned size.
     - First synthesis record
   * - R6
     - Counter reads stale or torn
     - Two halves from separate snapshots read 0x0001_FFF0 for a counter
       going from 0x0000_FFF0 to 0x0001_0005.
     - serious
     - Snapshot of all counters at one edge, reads return only that copy.
     - ``ring``
   * - R7
     - Configuration write in an open handshake
     - A second write 20 ns after the first was mixed in or lost, and
       separately written spares formed a pair never written together.
     - serious
     - Pending bit relaunches the transfer, both spares in one register.
     - ``ring``
   * - R8
     - Spine channel tracks
     - With cell rows in the spine, supply via stacks left about 347 tracks
       for 344 nets plus the clock trunk and pin access.
     - serious
     - No cells in the spine. Stages and merge nodes sit in the gaps and end
       zones. Replaced by the fix of R27.
     - Top global route, floorplan check
   * - R9
     - Five-pass cycle budget
     - At 146 records per region a five-pass region needed 2,488 cycles
       against 2,048.
     - serious
     - At most 78 records after four charged lines, 1,944 cycles.
     - ``workload``
   * - R10
     - Extractor read-ahead
     - A read issued during a record stall was lost while the row register
       still held the current row.
     - minor
     - Every fetched row is taken in the cycle it arrives, into ``current``
       or ``held``, or dropped with the fetch behind it, and both are fetched
       again at once.
     - ``backpressure``, ``survivor_mix``
   * - R11
     - Spare counts above 8
     - A write of 15 needed column counts above 15, which a 4-bit counter
       never reaches.
     - minor
     - Writes clamp to 8.
     - ``corners``
   * - R12
     - Missing ``fr_last``
     - With every other engine busy, an unterminated region ran into the
       next and lost its end record.
     - minor
     - A new ``fr_first`` closes the open region as cut.
     - ``framing``
   * - R13
     - Counter clear after a ring reset
     - Whether ``rst_ring_n`` cleared the counters had two answers.
     - minor
     - Counters clear only by ``rst_core_n`` or the clear command.
     - ``ring_reset``, ``core_reset``
   * - R14
     - Cut region never closed in its engine
     - A new ``fr_first`` closed the region at the dispatcher, but its engine
       got no row with ``wr_last`` and kept the buffer open.
     - serious
     - Engine port ``wr_close``, a close strobe sent at once.
     - ``framing``, model framing case
   * - R15
     - Port budgets without clock insertion
     - Counted from the clock port, about 550 ps of insertion leaves
       ``fr_ready`` no way to meet 613 ps of output delay.
     - serious
     - Budgets count from the mean clock arrival at the port registers, and
       every port register lies within the skew window of that mean.
     - Sign-off timing (sdc and clocks checks) after the clock tree
   * - R16
     - Core reset during a snapshot
     - A core reset in mid-snapshot could hand corrupt counters to the ring
       side and still set done.
     - serious
     - The core's held copy has no reset and changes only at a rising
       request. The 100 ns minimum covers the ring side seeing the
       acknowledge fall.
     - ``core_reset``
   * - R17
     - New spare counts applied at an unknown time
     - The host could not tell from which region a written spare count
       applies.
     - minor
     - ``STATUS`` bit 1, configuration busy.
     - ``ring``
   * - R18
     - Record port budgets across two engines
     - A merge grant depends on both engines' ``rec_valid`` in one cycle. At
       40% each way the two engines take 1,076 ps of the 915 ps.
     - serious
     - ``rec_valid`` and ``rec_data`` from flops with 349 ps inside,
       ``rec_ready`` 302 ps inside, 264 ps for the top.
     - Flat timing across the hierarchy, top sign-off timing
   * - R19
     - Spine M2 tracks
     - The kit gives seven M2 tracks per 0.27 um row, so the spine has 311
       M2 tracks, not 333.
     - minor
     - None needed. 748 tracks remain for about 344 nets.
     - Top global route
   * - R20
     - Merge hop across a column
     - Node 1's FIFO count decided its grant, which popped node 0's FIFO in
       the same cycle, about 210 um away across column 1. Setup at SS was
       -163 ps against the placement target of -47 ps.
     - serious
     - Nodes 1 and up take the west node's stream into a two-entry buffer,
       popped on the two counts alone. Each hop takes one cycle more, and
       every node still takes a record a cycle.
     - Every model case in the bench (record cycles), ``workload``, top
       placement
   * - R21
     - Result port to the framing counter
     - ``res_ready`` reached the framing event of the counters in the south
       margin in the cycle of the transfer, through the flag adder, -100 ps.
     - serious
     - The events of the result port are registered at the east pins, and
       their counters count one cycle later.
     - ``ring`` (live snapshots to the cycle), top placement
   * - R22
     - Spine reset fan-out
     - The reset register of spine stage ``c`` takes the name of merge node
       ``c``'s reset in synthesis and is placed with that node, across
       column ``c`` from the stage's row register, which it also reset.
       Setup was -84 ps to the first and last bits of the row register.
     - serious
     - The row register resets from its own copy of the stage's reset
       register, loaded from the same input, so the reset timing is
       unchanged.
     - ``core_reset``, ``both_resets``, top placement
   * - R23
     - Order in the upstream buffer
     - Node 1's buffer holds records a and b of one region from engine 0.
       The text did not say which of the two the grant takes, so a buffer
       that sent b first met it and reordered the region.
     - minor
     - The buffer is first in, first out, and the grant takes its oldest
       record.
     - Every model case in the bench (record order and cycles)
   * - R24
     - Reset copy merged by synthesis
     - Two flops loaded from one input are merged by synthesis, which would
       join the row register's reset copy to the stage's reset register and
       undo R22.
     - minor
     - The copy is held active low, which no other flop computes, so it stays
       a flop of its own with the same timing.
     - Top synthesis netlist (one ``row_reset_n`` flop a stage), top
       placement
   * - R25
     - Commands written during a transfer
     - ``COMMAND`` written 1, 2, 1 in ring cycles 0, 2 and 4. The text allowed
       two transfers, one with both bits, or the last write replacing the
       clear, and the done bit rose at the first completion.
     - major
     - Commands written while a transfer is open are gathered and sent by one
       transfer after it, snapshot before clear at one edge. Counters are
       read only while ``STATUS`` bit 2 is low.
     - ``ring`` (a snapshot and clear written while a snapshot transfer is
       open, read back against the counts from before the clear); the done
       bit while a gathered command waits is not checked
   * - R26
     - Dispatch start at six engines
     - "``last`` is 7 after reset" sends the first region to engine 2 at six
       engines, while a wrapping pointer starts at engine 0.
     - minor
     - ``last`` is ``ENGINES-1`` after reset. ``ENABLE`` resets to all
       ``ENGINES`` bits set.
     - ``one_engine`` and ``rotation`` at eight engines; six engines are
       not simulated
   * - R27
     - Column gap wiring
     - With the stages and merge nodes in the 12 um gaps, about 1,000 cells
       per 20 um of gap each needed vertical wires to the channel, against
       about 700 tracks on M3, M5 and M7, and the top's global route
       overflowed by 76,302 there.
     - serious
     - A band of 20 rows along the middle of the channel holds each stage
       under its own column's pins, and the merge nodes.
       The supply stacks in the band block M2 and M3 only inside it, so
       about 600 horizontal tracks remain for the 344 spine nets.
     - Top global route, floorplan check
   * - R28
     - Input FIFO write enable
     - ``fr_valid`` arrives 613 ps into the cycle and selected the entry
       written, so its enable fanned out to 544 entry flops. The same flops
       take the row bits straight from the pins, and after routing their
       setup (enable) and hold (row bits) misses added up to more than any
       clock placement could share out.
     - serious
     - The FIFO writes its free entry in every cycle that it has room, and
       a push only moves the pointer, so the enable comes from registers.
     - Bench and mutants on the new RTL, top pass 3 (runs/)
   * - R29
     - Clock through the hierarchy after routing
     - On pass 4 the east columns' engine pins were clocked 50 ps after the
       west ones once routed, against 6 ps at the tree stage, and the top's
       registers were aimed at the midpoint of the engine's earliest and
       latest flops (213 ps) rather than their mean (231 ps). Flat timing,
       which counts the port budgets from the hierarchy's mean arrival,
       then missed setup from ``fr_valid`` by 4.7 ps.
     - serious
     - The tree and the ECO's pad chains aim the top's registers at the
       engine pins' mean arrival plus the engines' mean register arrival,
       which the engine's views carry. Buffers that balanced the engine
       pins were tried on passes 6 to 9 and taken out again.
     - Flat timing and the clock check of top pass 5 (runs/)
   * - R30
     - Scan outputs after reset
     - Every chain ended on a flop without reset, so ``scan_out[16:0]``
       stayed unknown after reset in the functional mode, and the tester
       could not compare it.
     - minor
     - Each chain ends on a flop that reset clears and that holds its value
       while the block idles, found by constant propagation from the reset
       ports at stitching.
     - Four-state check on the netlists of top pass 5 (runs/)
