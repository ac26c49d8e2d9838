Top pass 3: spine flops under their pins
========================================

The first full pass on the band floorplan (runs/prefilter_band.rst) left
6,912 router markers, nearly all at x 95 to 105 um within columns 0, 1 and
2. A breakdown of its ECO marker report by net showed the spine's own data
nets there (1,355 markers on ``data_out`` and 1,256 on ``data_in``). Every
``data_out`` net was driven by an inverter at the column's middle, and the
flops behind them sat at x 148 to 161 um in column 0, not under their
``wr_data`` pins (bit 5 at 62 um, bit 200 at 206 um). The floorplan script
looked for engine pins on a flop's D and QN nets, but a scan flop has only
QN, so synthesis puts an inverter between the flop and its pins. No flop
found a pin, and all 297 of a column went to its middle. Every data bit
then ran from the middle to its two pins and on to the next column's
middle, through the band under the engines' control and record pins. The
earlier record's claim that each data flop sat under its pins was wrong.

Changes
-------

Commit 95f43b1:

* The pin search follows QN through its inverter. The spine flops now sit
  within 1.4 um of their marks, and the floorplan check holds every flop
  that drives ``wr_data`` pins within 5 um of them. On the first pass's
  placement that check fails (959 of 994 flops, farthest 86.5 um); on this
  one it passes (0 of 1,024, farthest 0.5 um).
* The first stages of both ``rst_core_n`` synchronizers are fixed in the
  band at the middle gap, above the pin. Each second stage stays at its port
  edge, one full cycle away along the channel. The reset input then meets
  its bound by 370 ps at global route (it missed by 228 ps at sign-off).
  Fixed beside the pin in the south margin, the wire to the east second
  stage crossed an engine, where the global router put it on M3 over the
  engine's obstruction (172 overflowed routing cells on that net).
* The configuration words that the handshake's take loads (``core_spares``,
  ``core_enable``) are fixed with the handshake at the west edge. The placer
  had drawn them halfway to the ring station, and the take path missed by
  63 ps at global route.
* The scan pins of the outer columns' engines moved under the next gap
  inwards, since ``scan_out[14]`` missed its output budget by 21 ps from the
  middle gap. A first try put them under the column itself, and the global
  router again laid the nets on M3 over the engines (5,698 overflow).
* The top grid is finer (M7 and M8 at half pitch, 2 um M8, three 2 um M9
  straps under each bump). The signoff drop analysis takes each engine's
  78 mA in at the engine's centre. A probe with OpenROAD's analysis on the
  engines' power alone read 28.0 mV (4.0%) at engine 1 on the old grid and
  9.6 mV (1.4%) on the new one; sign-off read 25.0 mV there on the old grid.
* The ECO stage sets each tap's delay chain again from the extracted
  arrivals, then repairs slew, setup (bounded) and hold with a 15 ps margin.

Trials to global route, each from the same netlist:

====================================  ========  ==========  ==========  ==========
Build                                 Overflow  Setup WNS   Hold WNS    Spread SS
                                                (ps)        (ps)        (ps)
====================================  ========  ==========  ==========  ==========
first full pass (band pass 2)         3,263     -138.6      +7.8        92.4
pin search fixed, reset at the pin    1,060     -62.9       +6.3        80.6
scan pins under the columns           5,698     not run     not run     not run
scan pins under the gaps (95f43b1)    734       -25.7       +4.7        87.1
====================================  ========  ==========  ==========  ==========

With scan pins under the columns, repair_design at global route ran for
over 20 minutes without finishing and was stopped.

Pass 3 on 95f43b1
-----------------

``make prefilter-final`` with THREADS=8 and ROUTE_THREADS=14. Detailed
routing ended clean after five passes in 7 minutes (markers 7,795, 887,
668, 5, 0), against 6,912 markers after eight passes and 80 minutes before.

The ECO stage read setup -127.0 ps and hold -54.1 ps on the extracted
routes, with the top registers spread over 131 ps at SS. After the chains
were set again and the repairs ran, setup was -12.3 ps and hold -16.9 ps,
both at the input FIFO's entry flops. Hold repair inserted one buffer and
stopped (RSZ-0064): an entry flop takes ``fr_valid``'s write enable late
and the row bits early, so setup and hold misses meet at the same flop, and
repair may not cost that flop setup. The ECO route stopped once on DRT-1231
(a pin without access point on an untouched net) and left 414 markers after
its second attempt, and the final stage stopped on overlapping padding at
four cells that setup repair had upsized in place (DPL-0033).

Changes in commit 67a3910:

* The input FIFO writes its free entry in every cycle, and a push only moves
  its pointer. The entries' write enable then comes from registers, and
  ``fr_valid`` reaches only the pointers and the count. The bench (16 of
  16), coverage (542 of 542 lines, 262 of 262 branches) and mutants (30 of
  30, 20 of 20) pass on the new RTL.
* Trunk legs longer than a column width get a repeater at their middle. In
  a trial on the tree stage the engine pins came to 290 to 296 ps at SS
  (298 to 329 before), and at global route 288 to 298 ps with 344 overflow.
* The ECO frees resized cells for legalization, keeps the wires of cells
  that only changed threshold voltage, and routes up to ten passes.

Pass 3 on 995ac2b
-----------------

995ac2b also routes the ECO's wires again from the guides, since in a trial
on the 95f43b1 routes an incremental route around the new cells left 377
markers that six more passes did not lower, while a route of every wire
from the guides came out clean in five passes.

=================================  ==========  ==========  ==========  ========
Stage                              Setup WNS   TNS (ps)    Hold WNS    Markers
                                   (ps)                    (ps)
=================================  ==========  ==========  ==========  ========
tree                               +2.1        0           +9.7        n/a
global route, after repair         +20.2       0           +4.1        n/a
detailed route, 9 passes           n/a         n/a         n/a         12
extracted, before the ECO          -2.4        -3.7        -12.3       12
final, after the ECO               -29.2       -5,312      +11.3       12
=================================  ==========  ==========  ==========  ========

Global route overflowed by 860, all of it on five nets from the band to
the south margin that it laid straight across the lower engines on M3
(172 routing cells each). Two of them (an event register of the counters
and a repair buffer chain) kept the 12 router markers through detailed
routing and the ECO: shorts of M6 and V6 with the M6 supply straps inside
engine 3, where the router came down from M7. The clock tree after routing
was much tighter than in the first pass: engine pins 283 to 307 ps at SS,
top registers 485 to 551 ps, 74 ps spread (131 ps on 95f43b1 and 144 ps
in the first pass).

The ECO found no setup violation on its estimates, but hold repair, with a
15 ps margin and no setup kept, inserted 1,421 buffers. New nets have no
parasitics until routed, and on the final extraction the input FIFO's row
inputs missed setup by up to 29.2 ps: ``fr_data[97]`` passed eight BUFx2
hold buffers (about 170 ps at SS) on its way to the entry flop.

Changes in commit 99b6525:

* Global route takes 40 congestion iterations, and M7 over the engines is
  left out of its count. In a trial on the 995ac2b tree the overflow fell
  from 860 to 0.
* ECO hold repair works to a 10 ps margin and keeps 25 ps of setup.

Pass 3 on 0841e85
-----------------

The same netlist and tree as 995ac2b, with the new global route, ECO
margins and a 20% slew margin in the ECO's design repair (0841e85), since
sign-off had found 12 pins of long spine nets over the slew limit on the
995ac2b layout. ``make prefilter-final prefilter-gds prefilter-views-final
runs/prefilter_layout.png`` took 29 minutes on THREADS=8 and
ROUTE_THREADS=12.

=================================  ==========  ==========  ==========  ========
Stage                              Setup WNS   TNS (ps)    Hold WNS    Markers
                                   (ps)                    (ps)
=================================  ==========  ==========  ==========  ========
placement                          +4.8        0           n/a         n/a
tree                               +2.1        0           +9.7        n/a
global route, after repair         -34.6       -123        -0.7        n/a
detailed route, 7 passes           n/a         n/a         n/a         0
extracted, before the ECO          -59.6       -92         -26.7       0
ECO, on its estimates              +24.7       0           +10.0       n/a
final, after the ECO's route       +13.6       0           +0.9        0
=================================  ==========  ==========  ==========  ========

Global route had no overflow. Detailed routing went 7,615, 1,047, 636, 18,
6, 6, 0 markers, and the ECO's route of every wire from the guides 7,956,
985, 693, 22, 0. The ECO inserted 234 buffers for slew, resized 131 cells
for setup and inserted 6 hold buffers. On the tree stage the engine pins
are at 291 to 297 ps at SS, and at 280 to 321 ps after routing; the top
registers spread from 475 to 563 ps before the chains were set again.

.. image:: prefilter_layout.png
   :alt: routed top, four columns of two engines around the spine channel

The picture (``make prefilter-picture``) shows the eight engines as black
and white blocks, the spine channel along the middle on M6 (purple) and the
column gaps.

Sign-off of pass 3
------------------

``signoff run signoff/prefilter.toml -j 10 --record`` on the 0841e85 layout,
after the engine's own sign-off had been run again on the new top RTL
(``SIGNOFF PASS engine: 27 passed``), since the levels check found the
engine's report older than ``rtl/prefilter.sv``. The tool's lines for what
did not pass::

    FAIL  lvs          fail pending/*: nothing fails under the pending row prefilter:lvs: remove the row
    OPEN  electrical   fail slew/func/SS: 2 pins over; worst
                       g_column[0].u_spine_stage.data_out[201]$_DFF_P_/D 0.3401 ns (at most 0.32),
                       g_column[0].u_spine_stage.data_in[165]$_DFF_P_/D 0.3285 ns (at most 0.32)
    OPEN  slack        fail hold/func/FF: -7.1e-05 ns (at least 0), fr_last to
                       u_input_buffer.entries[0][262]$_DFFE_PP_/D; 1 of 9700 endpoints miss
    FAIL  routing      fail pending/*: nothing fails under the pending row prefilter:routing: remove the row
    FAIL  drc          fail pending/*: nothing fails under the pending row prefilter:drc: remove the row
    FAIL  levels       fail engine: build/signoff/engine/report.json says PASS, but changed since: rtl/prefilter.sv

Routing, DRC and LVS passed, so their pending rows went, and so did those
of clocks and IR drop, which passed on the 995ac2b layout. Setup passed
(+14.8 ps at SS), IR drop read 1.38% on VDD and 1.31% on VSS, and port
register skew was 16 to 27 ps against 47 ps.

An ECO with a 35% slew margin and a 15 ps hold margin (b24e2d5) made the
final setup -34.2 ps and hold -1.9 ps on the flow's extraction, and was
reverted (0845af8), which rebuilt the 0841e85 layout exactly. A second
repair round on the ECO's own extraction was tried on that layout: 12 slew
buffers and 37 hold buffers took the flow's hold to +5.0 ps, but the
incremental route stopped once on DRT-1231 at a scan enable pin and then
kept 19 markers beside the new hold buffers at the ``fr_data`` pins through
three more rounds that rerouted the nets named in its report. It is not
in the flow.

The run was made again on the same layout with the pending list brought up
to date (``signoff run signoff/prefilter.toml -j 12 --record``, 34 minutes)::

    OPEN  electrical   fail slew/func/SS: 2 pins over; worst
                       g_column[0].u_spine_stage.data_out[201]$_DFF_P_/D 0.3401 ns (at most 0.32)
    OPEN  slack        fail hold/func/FF: -7.1e-05 ns (at least 0), fr_last to
                       u_input_buffer.entries[0][262]$_DFFE_PP_/D; 1 of 9700 endpoints miss
    SIGNOFF OPEN prefilter (not signed off): 27 passed; open: slack, electrical

The figures of that run: 13,070 cells after synthesis, 2,636 um2 of cell
area, 390,640 um of wire, 444.7 mW, +14.8 ps setup and -0.07 ps hold.

Our own checks on the final netlists and sign-off parasitics (``make -k
xcheck scan-shift-prefilter slvt-share flat-timing clock-tree ir-sum
STAGE=final ENGINE_NETLIST=build/engine/final.v``):

===================  =========================================================
Check                Result
===================  =========================================================
scan-shift           pass: 18 chains, 34,446 flops, none broken
slvt-share           pass: 18.1% of 234,400 cells
ir-sum               pass: 2.05% on VSS (0.73% engine, 1.31% top), 1.77% on
                     VDD
flat-timing          fail: setup +15.3 ps at SS; hold -12.4 ps (func) and
                     -14.7 ps (shift) at FF, on ``scan_in[15]`` into engine
                     7's first scan flop
clock-tree           fail: insertion 540.9 ps and spread 63.4 ps at SS pass;
                     the related-sink item reads 208.8 ps, on a clock gate's
                     enable check inside engine 6, with the 28 ps uncertainty
                     counted
xcheck               fail: as before, every engine's ``rec_valid`` unknown
                     after reset, and every ``scan_out`` too
===================  =========================================================

Next
----

* A second repair round on the ECO's extraction whose new cells keep away
  from the west pins, or whose hold buffers go on the row inputs before the
  ECO's route, to close the last hold endpoint and the two slew pins.
* Hold at ``scan_in[15]`` in flat timing: a hold margin on the scan inputs
  of the outer columns, whose pins moved closer to their engines.
* The own clock check's related-sink figure should leave out clock gate
  enable checks and the uncertainty; it is left failing until it does.
