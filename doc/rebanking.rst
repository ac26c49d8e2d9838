Rebanking note
==============

Each engine keeps its bitmap in two buffers, so it captures one region
while it analyses the other. A buffer is now four ``fakeram_256x64``
macros, with the row number as the word address and 64 columns in each
macro. A pass still reads one whole 256-bit row per cycle, and the read
still takes one cycle from the macros to a registered row. The block runs
one region per 256 cycles, exactly as the reference model does.

The layout and sign-off figures of this note come from the 8c2c219 build, a
clean clone of commit 8c2c219 built from an empty build folder by ``make
signoff``, on which ``make views`` also ran. Its runs are named "engine,
8c2c219 build" and "top, 8c2c219 build". The sign-off of each level ended
SIGNOFF PASS (engine 27 checks passed, top 28).

The withdrawn shape
-------------------

The architecture was first drawn around the 256x128 single-port macro, two
per buffer. Macro ``k`` of a buffer held columns ``128k`` to ``128k+127``,
which gave four macros per engine and 32 in the block. The current memory
release withdraws that shape, so each buffer was rebanked onto four
256x64 macros.

The two shapes compare as follows in the ASAP7 kit's views. The timing and
power come from the macros' typical-only Liberty, so they are estimates.

========================  ====================  ====================
Figure                    ``fakeram_256x128``   ``fakeram_256x64``
========================  ====================  ====================
Outline                   16.72 x 84.0 um       16.72 x 42.0 um
Macros per buffer         2                     4
Macro area per buffer     2,809 um2             2,809 um2
Clock to ``rd_out``       218 ps (estimate)     218 ps (estimate)
Clock pin energy          1.345 pJ per edge     1.345 pJ per edge
Leakage per macro         128.9 uW              128.9 uW
Macros per engine         4                     8
========================  ====================  ====================

The rebanking costs no macro area and no read time. It doubles the macro
count, the clock pins and the macro power per engine, because the power of
this model is almost entirely the clock pin's energy at every edge. The
shorter shape also suits the 2:1 engine. The 42 um macros take the north
part of the 95 um core and leave the rows below them for the counters,
where the 84 um shape would have filled almost the whole core height.

Buffer organization
-------------------

The four macros of a buffer share the enable, the write enable and the
address, and each holds one 64-column slice of every row. The slice
``k`` macros of both buffers hold the same columns, so the 2:1 buffer
select for those columns sits between them.

============  ===================================  ===================================
Macro pin     Capture buffer                       Analysis buffer
============  ===================================  ===================================
``ce_in``     ``write_enable`` of the buffer       registered read request
``we_in``     ``write_enable`` of the buffer       low
``addr_in``   ``write_row``                        ``read_address`` (registered)
``wd_in``     ``write_data[64k+63:64k]``           not used
``rd_out``    not used                             columns ``64k`` to ``64k+63``
============  ===================================  ===================================

* A row is always written whole, into all four macros at once, so the
  macro needs no write mask.
* Only one buffer is ever being written and only the other one read, so a
  macro never sees a read and a write in the same cycle.
* The macros are not cleared between regions. A row that the region did
  not write is read as zero, because the ``written`` vector forces it out
  in the read path, as it does for a row already marked must-repair.

Read path
---------

The read of row ``k`` is issued in cycle ``k`` of a pass, with the cycle
conventions of "Gaspereau-RA interface", section Conventions.

=========  ======================================================================
Cycle      Read path
=========  ======================================================================
``k-1``    The sequencer, or the extractor's fetch, asks for row ``k``. The
           address and the read enable are registered at the end of the cycle.
``k``      The address is at the four macros of the analysis buffer. The
           row-zero flag (row marked or not written) is looked up and
           registered.
``k+1``    The macro outputs pass the 2:1 buffer select and an AND with the
           inverted column mask and the row-zero flag. The 256-bit row register
           loads at the end of the cycle.
``k+2``    The masked row is in the row register, for the popcount tree and
           the column counters.
=========  ======================================================================

The one cycle after the macros holds only the select and the AND (two
gates per bit in the routed engine, with a buffer after them on 5 of the 256
bits). The row-zero flag is looked up a cycle ahead to keep it that way.

A macro output is valid only in the cycle after an enabled read, and is
otherwise undefined in the macro model. The row register therefore loads
only in that cycle, through a clock gate enabled by the registered read
valid, and holds its row between reads. The extractor takes each fetched
row from the register's input instead, in the cycle in which it leaves the
macros, into ``current`` or its ``held`` row, or drops it and fetches it
again when both are busy. That path, from the macros through the select and
the AND to the extractor's two rows, is timed like the one to the row
register.

Placement in the engine
-----------------------

The macros sit flush with the north core edge in four column slices, each
with its buffer 0 macro at the west edge (mirrored, pins east) and its
buffer 1 macro at the east edge (pins west). The pin channel of each slice
is between its two macros, and neighbouring slices abut back to back where
there are no pins. The figures below are the placed macros of the engine,
8c2c219 build (die 198.72 x 99.36 um, core 190.08 x 95.04 um).

=========  ======  ==============  ==========  ===========  ==============
Slice      Buffer  Columns         x (um)      Orientation  Pins face
=========  ======  ==============  ==========  ===========  ==============
0          0       0 to 63         4.32        FN           east
0          1       0 to 63         35.12       N            west
1          0       64 to 127       51.84       FN           east
1          1       64 to 127       82.64       N            west
2          0       128 to 191      99.36       FN           east
2          1       128 to 191      130.16      N            west
3          0       192 to 255      146.88      FN           east
3          1       192 to 255      177.68      N            west
=========  ======  ==============  ==========  ===========  ==============

Every macro spans y = 55.20 to 97.20 um. A slice is 47.52 um wide and its
pin channel 14.08 um, just above the 14 um minimum of "Gaspereau-RA plan",
section Engine floorplan. The floorplan script places the macros and the
pins only, with the ``wr_data`` bits of each slice on the south edge below
it. The placer draws each slice's 64 column counters toward its channel
(mean x of their count flops 33.4, 67.2, 113.0 and 165.0 um in the engine
of the 8c2c219 build, against channel centres at 28.1, 75.6, 123.1 and
170.6 um).

Cycle count
-----------

A pass still takes 264 cycles: 256 reads, 2 cycles of read latency and 6
of popcount drain, evaluation and mask update. None of these depend on the
macro width, so the rebanking leaves the model unchanged.

The table below is the output of ``python3 scripts/cycle_table.py`` (or
``make cycle-table``), run on commit 0ca2ddf with no local change to the
RTL, the bench, the model or the cases. For every case in tests/cases the
script runs the reference model on the case's own stimulus and compares
its records and handshake changes with the case files. It then builds the
testbench with Verilator, as the sign-off bench does, and runs the bench
tests that replay the cases. A probe bound into the bench counts the record
transfers and accepted rows at the ports in each case's window, with its
own cycle count, and a digest of every record with its cycle is compared
with the model's. A case matches when the case files agree with the model,
the bench test passes, and records, last record cycle, regions and digest
are equal. The script exits non-zero on any mismatch or on a case that it
cannot run. ``make cycle-table-selftest`` runs it on a copy of the cases
with one workload record removed, where both the model comparison and the
bench fail.

.. Written by scripts/cycle_table.py on commit 0ca2ddf, cases from tests/cases.

==================  =======  =======  =======  ===========  ===========  ==========  ==========  =====
Case                Regions  Records  Records  Last record  Last record  Per region  Per region  Match
                             (model)  (RTL)    (model)      (RTL)        (model)     (RTL)
==================  =======  =======  =======  ===========  ===========  ==========  ==========  =====
backpressure        24       614      614      8,913        8,913        -           -           yes
both_buffers        5        34       34       3,006        3,006        -           -           yes
corners             239      547      547      14,907       14,907       -           -           yes
framing             9        416      416      1,740        1,740        -           -           yes
framing_one_engine  8        199      199      3,075        3,075        -           -           yes
one_engine          5        106      106      2,785        2,785        -           -           yes
rotation            536      11,320   11,320   34,939       34,939       -           -           yes
survivor_mix        1        69       69       608          608          -           -           yes
survivor_rate       1        41       41       580          580          -           -           yes
workload            35       2,092    2,092    9,818        9,818        256.000     256.000     yes
zero_spares         4        4        4        1,055        1,055        -           -           yes
==================  =======  =======  =======  ===========  ===========  ==========  ==========  =====

"Last record" is the cycle of the last record transfer, counted from the
start of the case. "Per region" is the span from the first accepted row of
the first region to the last accepted row, divided by the regions, and is
given for the sustained workload only.

The workload is the sustained run. Its eight worst regions (8 to 15, one
on each engine) settle in five passes and take 1,320 analysis cycles each
and 84 to 162 cycles to extract their 78 records, against the 2,048 cycles
that each engine has per region at eight engines. ``fr_ready`` never falls,
so the block takes one region per 256 cycles.

The sign-off bench reads the same figure from the workload run:

==================================  ==========================================
Run                                 ``bench_cycles_per_region``
==================================  ==========================================
Model, workload case                256.000
Engine, 8c2c219 build               256.0 (minimum and maximum 256.0)
Top, 8c2c219 build                  256.0 (minimum and maximum 256.0)
==================================  ==========================================

Each level gave the same figure in its sign-off run of ``make signoff``.

Macro timing, area, power and IR
--------------------------------

The figures below come from the 8c2c219 build, and each row names its
level. The macro has only a typical view, which the constraints derate by
10% at every corner (218 ps becomes 239.8 ps at SS). Figures that rest on it
are marked as estimates.

The slacks were read with OpenSTA on the engine database of the 8c2c219
build and its extraction, with ``constraints/engine_func.sdc`` and
propagated clocks (``report_checks -path_delay max -scenes ss`` to the row
register, to the extractor's ``current`` and ``held`` rows and to the macro
inputs, ``-path_delay min -scenes ff`` for hold). That session gives the
same worst slacks as sign-off, +19.4 ps of setup at SS between two
registers of the extractor's line finder and +3.9 ps of hold at FF.

Setup is at SS and hold at FF, both in the functional mode.

=================================  ===================================  ==================================
Figure                             Value                                Run
=================================  ===================================  ==================================
Setup, macros to row register      +452.4 ps (estimate)                 engine, 8c2c219 build, OpenSTA
Setup, worst into row register     +203.6 ps, from the buffer select    engine, 8c2c219 build, OpenSTA
                                   flop through three fanout buffers
Setup, read address to macros      +279.3 ps (estimate, 50 ps macro     engine, 8c2c219 build, OpenSTA
                                   setup)
Hold, into the macros              +13.0 ps (estimate, 50 ps macro      engine, 8c2c219 build, OpenSTA
                                   hold)
Hold, macros to row register       +178.6 ps (estimate)                 engine, 8c2c219 build, OpenSTA
Macros to ``current`` and          setup +370.5 ps, hold +195.6 ps      engine, 8c2c219 build, OpenSTA
``held``                           (estimate)
Macro area, engine                 702.24 um2 each, 5,617.92 um2 an     engine, 8c2c219 build, sign-off
                                   engine (31.1% of the 18,065 um2
                                   core)
Macro area, block                  44,943 um2 for 64 macros (20.8% of   top, 8c2c219 build, sign-off
                                   the 215,890 um2 die)
Macro power, workload, TT          5.98 mW each, 47.9 mW an engine,     engine, 8c2c219 build, sign-off
                                   383 mW for 64 (estimate)
Macro supply drop, engine          0.20% (VDD 1.42 mV, VSS up to        engine, 8c2c219 build, sign-off
                                   1.43 mV) (estimate)
Macro supply drop, from bumps      about 1.60% VDD and 1.53% VSS with   engine and top, 8c2c219 build,
                                   the top's 1.40% and 1.33%            sign-off
                                   (estimate)
=================================  ===================================  ==================================

* The read path into the row register is limited by the buffer select,
  which fans out to all 256 bits, and not by the macros. The macro path
  has about twice that margin.
* Sign-off counts each macro at 5.98 mW. Of this, 2.98 mW come from the
  macro's Liberty at the workload's activity (2.85 mW of clock pin energy
  and 0.13 mW of leakage). The other 3 mW are the specification's figure
  per macro, which the sign-off limits add on top. The power and IR
  figures of the macros are therefore on the high side.
* The macro figures of the drop are at each macro's supply node. The
  engine's worst point is elsewhere (0.34% VDD, 0.35% VSS), and the sum of
  the two levels' worst points is 1.74% VDD and 1.68% VSS (``make
  ir-sum``, 8c2c219 build), against 3%.

Not run
-------

* Macro timing at SS and FF. The kit has only the typical view, so every
  slack through a macro is an estimate.
* The cycle table on netlists. Sign-off's gate-level simulation runs the
  same bench on them, but the table is made on the RTL only.
