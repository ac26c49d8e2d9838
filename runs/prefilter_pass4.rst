Top pass 4: threshold trim after the ECO
========================================

Pass 3 ended with one hold endpoint 0.07 ps short at FF (``fr_last`` into
an input FIFO entry) and two spine pins over the 320 ps slew limit at SS
(340 ps and 329 ps, column 0). The flow's own extraction after the ECO
already showed all three (hold +0.9 ps against sign-off's -0.07, the slews
within 0.1 ps of sign-off's), so they can be mended on that extraction
before fill. The ECO cannot see them, since it routes every wire again
from the guides after its repairs.

Both slew pins are stage flops at the far end of a long spine net driven
by a three-fold buffer that placement repair put at the net's start. Most
of the slew there comes from the wire: the buffer's output slew is 185 ps,
the pin's 340 ps.

Changes
-------

Commit e307ec0:

* A trim stage follows the ECO (``flow/route_trim_prefilter.tcl``, run twice
  by ``make``). On the ECO's extraction, a driver whose load pin comes
  within 4% of the slew limit at SS takes its faster threshold twin (LVT to
  SLVT), which has the same footprint and pins, so routes and parasitics
  stand. A net still over the margin is given twice the width and spacing
  and the whole top is routed again from the guides, as in the ECO. Hold
  endpoints under 4 ps at FF slow one path cell at a time to its RVT twin,
  as long as setup through it keeps 15 ps. The second pass, on the new
  extraction, only swaps. The back end loads the RVT cells for this, with
  every RVT cell marked don't-use for repair and the tree.
* Routing again only the trimmed nets (incremental detailed route) stopped
  with DRT-1231 on a flop's scan enable pin next to a resized buffer, and a
  six-fold buffer in place of the three-fold one took that pin's access.
  Both were tried on the pass 3 database and are not in the flow.
* The top's constraints set the library's 320 ps slew limit on the whole
  design. The engine's timing view gives its pins no limit, so repair never
  saw the scan inputs reaching six engine pins at 371 to 455 ps at SS (the
  trim's first trial on the pass 3 database found them), and sign-off's
  electrical check did not list them either.

Commit 403c550 also changed the RTL (the extractor's line list reset and
the input FIFO as a ``record_fifo`` with its write-ahead option), so the
top was rebuilt from synthesis on the engine of route 11 with ``make
prefilter-final prefilter-gds prefilter-views-final THREADS=8
ROUTE_THREADS=12`` (49 minutes).

Run
---

=====================  ===========  ===========  ==============================
Figure                 Pass 3       Pass 4       Note
=====================  ===========  ===========  ==============================
Global route overflow  0            0            setup -88.9 ps, hold -24.4 ps
ECO extraction         +13.6, +0.9  +8.3, +4.4   setup and hold, ps
Trim extraction        n/a          +6.1, +4.6   setup and hold, ps
Router markers         0            0            after the ECO and the trim
Setup, sign-off        +14.8 ps     +6.1 ps      SS, both modes
Hold, sign-off         -0.07 ps     +7.7 ps      FF
Slew pins over 320 ps  2            0            SS
Port register skew     16 to 27 ps  18 ps        SS, against 47 ps
IR drop, top           1.38%        1.38%        VDD (VSS 1.31%), against 2.0%
Cells after synthesis  13,070       13,029
Logic cells placed     17,856       17,934
=====================  ===========  ===========  ==============================

On the ECO's extraction, four pins came within the trim's margin. All four
drivers took their SLVT twins, and three nets that were still over it
(``g_column[0]`` stage bits ``data_out[231]`` at 323 ps and
``data_in[167]`` at 314 ps, and the net into ``_12534_`` at 320 ps) were routed
again at double width. The whole top then routed clean in eight passes (15
minutes on 12 threads). The second pass read no pin over 307 ps and no
hold endpoint under 4 ps, so it swapped nothing, and no RVT cell is in the
final netlist. The first trial of the trim on the pass 3 database did swap
32 hold buffers to RVT on 24 input FIFO endpoints (``fr_last`` from +0.9 to
+4.7 ps), but there the wide routes of the six engine scan nets left 15
"Rect Only" markers on M5, which is why the constraint above now stops
those nets from reaching the trim.

The whole sign-off run (``signoff run signoff/prefilter.toml -j 12
--record``, 33 minutes, on the build of e307ec0 with the engine of route
11) ends::

    PASS  slack        30 of 30 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS prefilter: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The worst setup path runs from ``g_engine[5].u_engine/rec_valid`` into a
merge node FIFO entry (+6.1 ps), and the worst hold pair is a spine stage
bit (+14.7 ps at SS, +7.7 ps at FF).

Own checks
----------

``make -k flat-timing clock-tree scan-shift-prefilter xcheck slvt-share
STAGE=final ENGINE_NETLIST=build/engine/final.v`` (10.5 minutes) and
``make ir-sum``:

=======================  ==============================  ==========
Check                    Pass 4                          Verdict
=======================  ==============================  ==========
Scan shift               18 chains, 34,446 flops         pass
SLVT share               19.2% of 237,806 cells          pass
IR sum                   1.80% VDD, 1.82% VSS            pass
Clock insertion          569.3 ps SS, 381.8 FF           pass
Clock spread             92.5 ps SS, 90.1 FF, 81.1 TT    pass
Related-sink skew        65.0 ps SS, 89.7 FF, 80.1 TT    pass
Flat setup, SS           -4.7 ps func, +340.4 shift      fail
Flat hold, FF            +2.5 ps func, +7.3 shift        pass
Four-state reset         scan_out[16:0] unknown          fail
=======================  ==============================  ==========

The flat runs now join every net through an engine pin with the engine's
port net (commit 14de11c), so the wire beyond the pin counts. The flat
setup miss is on ``fr_valid`` into ``u_input_buffer.count[1]``, the same
path that sign-off passes at TT with 96 ps to spare and at SS with no less
than its +6.1 ps worst. The port budgets are taken from a mean clock arrival, and in
the flat run the register nearest that mean is inside an engine (524 ps at
SS), where sign-off's top run takes a top register, so the input arrives
later in the flat run. The related pairs and the clock spread stay under
100 ps but are close to it at FF (89.7 and 90.1 ps).

The four-state check passes on the RTL and on both synthesized netlists.
On the final netlists ``scan_out[16:0]`` is unknown in every sample after
reset: each of those chains ends on a flop without reset, and with
``scan_en`` low the port shows that flop. A gate on each scan output with
``scan_en`` was tried in the top's clock tree stage (an AND2 between the
port and its net, 18 gates). The top was rebuilt from the tree, routed
clean and met slack at sign-off (setup +2.9 ps, hold +4.1 ps), but the
electrical check failed on the ports themselves (``port_buffers: 18 ports
meet logic with no buffer or pad between``), since the gate took the place
of the port buffer. A gate ahead of the port buffer needs another rebuild
and sign-off run, so the change is not in the flow. On that rebuild the
trim's second pass also left one spine pin at 319.6 ps, 0.4 ps under the
limit, after the full route of the first pass had moved it from under
307 ps to 331 ps: a net that the wide route does not touch can still move
across the limit, and the second pass can only swap.

A second rebuild put each gate ahead of its port buffer and gave the
trim's first pass a 10% margin. That pass found a slew pin driven by a
flop, whose name the database keeps with escaped brackets, and stopped on
the failed look-up; the look-up was mended (it is in the flow now, and it
changes no decision on pass 4, where every driver in the lists had a plain
name). The pass then swapped 11 drivers and routed 7 nets wide, but the
route ended with 6 "Rect Only" markers on M5 on one of them (a spine data
net in column 0). The 10% margin and the gates were taken out again, and
the database of pass 4 is the one signed off.

Left open: the flat setup miss and the four-state miss, both in
signoff/pending. The top's clock reaches the engine pins at 251 to 321 ps
at SS on the extraction after detailed routing, over the plan's 250 ps.
