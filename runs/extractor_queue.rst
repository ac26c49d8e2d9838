Survivor extraction at one fail a cycle
=======================================

The requirements ask the survivor extractor for one fail address a cycle.
The extractor fetched a survivor row only when no fetch was in flight and
its ``next`` register was empty, and a fetch takes three cycles, so a row
with a single fail cost four cycles. Commit 6ed9a56 gives it a read-ahead
queue of four rows and fetches whenever the queue can hold the new row and
every row ahead of it.

Test before and after
---------------------

The bench's ``one_engine`` test now runs the ``survivor_rate`` case first:
one region of 40 rows with one fail each, in 40 columns, after both resets,
with ``res_ready`` high. It measures the spacing of the fail records at
``res_*``. On the extractor before the change (the bench of 6ed9a56 with
the two RTL files of a969e42)::

    FIGURE survivor_record_spacing 4
    BENCH FAIL: survivor rate: fail records up to 4 cycles apart at res_*, one a cycle required

With the queue the bench passes with ``bench_survivor_record_spacing=1`` at
both levels, and every case of the cycle table matches the reference model
(rebanking note, section Cycle count). The workload still takes 256 cycles
a region at eight and at six engines, and its five-pass regions extract in
85 to 163 cycles, against 153 to 257 before.

===========================================  ===============  ===============
Figure                                       Before           With the queue
===========================================  ===============  ===============
Fail record spacing, rows of one fail        4 cycles         1 cycle
Engine cells after synthesis (release 1.0)   22,971           28,100
Engine cell area after synthesis             2,985 um2 (a)    3,674 um2
Engine die at 48% starting utilization       198.72 x 99.36   207.36 x 103.68
Top die                                      929.28 x 232.32  963.84 x 240.96
===========================================  ===============  ===============

(a) The first synthesis (runs/synthesis.rst). The queue holds 1,056 data
flops, and the engine now has 4,906 flops after synthesis.

Layout
------

The run is a fresh clone of 6ed9a56 with an empty build folder and an
empty HOME, ``make -j2 signoff THREADS=8``. The engine's ECO stopped on a
crash of the resizer::

    [WARNING RSZ-0075] makeBufferedNet failed for driver load_slew237/Y
    Signal 11 received
    13# rsz::Resizer::stitchTrees(...)
    14# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
    16# rsz::UnbufferMove::doMove(...)

Its setup repair started from -8.7 ps on the extraction, between two
registers of the extractor's column finder. Commit 37dfeb7 runs that repair
without buffer removal, and the clone was moved to it and ``make -j2
signoff`` went on. Only the ECO and the stages after it ran again, since
the earlier stages' inputs are the same at both commits. The repair then
reached +16.5 ps, and the engine's sign-off passed every check but the
outline goal::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 21499 (at most 19800)
    figures: ... die_area_um2=21499 core_area_um2=19745 cell_area_um2=4450.2 ...
             setup_slack_ns=0.016488 hold_slack_ns=0.006506 ...

The floorplan sizes the core from the synthesized cell area at the 48%
starting utilization that the requirements set, so the queue's cells
took the engine to the next core size, and the top, whose outline follows
the engine's, to 963.84 x 240.96 um. Both outline goals were set before the
queue, and they stand in signoff/pending. Commit a3a089d writes the top's
supply sources for the larger die and adds those rows, and the clone was
moved to it before the top's sign-off.

The top on the larger die
-------------------------

The top's global route repaired to -28.1 ps, and its first extraction read
-55.2 ps, on merge node 1's FIFO entries (release 1.0: +4.3 ps). The ECO's
threshold swaps took it to +15.9 ps on the estimates of the changed nets,
and the extraction after its routing read +0.7 ps. The trim stage left
+0.6 ps of setup and +4.0 ps of hold. Sign-off of commit a3a089d then read::

    PASS  slack        30 of 30 items passed, 980 s
    FAIL  clocks       14 of 16 items passed, 1259 s
            fail slew/func/TT: 71.008 ps (at most 60), g_column[0].u_merge_node.u_fifo.entries[1][34]$_DFFE_PP_/CLK; 8 of 3718 pins over
    SIGNOFF FAIL prefilter (not signed off): 25 passed; failed: clocks; open: levels, goals

The eight pins hang on one leaf net, ``clknet_leaf_10_clock_tap_band_2``, a
BUFx12 with 20 sinks spread over merge node 0, the free returns and the
event counters. Its worst sink reads 77.6 ps at SS. A session on the final
database swapped the driver for each stronger twin, and the worst sink
stayed between 70.0 ps (BUFx16f in SLVT) and 75.8 ps, so the wire sets the
slew and the net needs a second leaf buffer from the tree stage. That is
left open. The own checks then read, on the same netlists::

    FAIL timing: setup WNS -5.8 ps in func at SS
    FAIL clock: insertion 596.8 ps at SS, under 595
    FAIL clock: spread 107.1 ps over all sinks at SS, under 100

The flat run's worst path goes from merge node 1's upstream count into
engine 3's record FIFO. Scan shift, the four-state check, the SLVT share
(17.8%) and the IR sum (1.92% on each rail) pass. Commit 3c6c9a1 lists the
clock slew, flat timing and the clock through the hierarchy in
signoff/pending, and the top's sign-off ran again under it.

A setup step for the trim stage was tried on the ECO's routed database: an
endpoint under 6 ps takes the SLVT twin of one path cell at a time while hold
through that cell keeps 6 ps. It swapped three cells and read +6.0 ps of
setup and +4.0 ps of hold. It is not in the flow, since sign-off passed setup
without it and the build would no longer follow the committed scripts.

=====================================  ===============  ===============
Figure                                 Release 1.0      a3a089d build
=====================================  ===============  ===============
Engine setup at SS, sign-off           +15.3 ps         +16.5 ps
Engine hold at FF, sign-off            +6.7 ps          +6.5 ps
Top setup at SS, sign-off              +23.1 ps         +0.6 ps
Top hold at FF, sign-off               +3.3 ps          +2.3 ps
Top clock pin slew at TT               under 60 ps      71.0 ps
Flat setup at SS                       +16.4 ps         -5.8 ps
Clock insertion at SS, flat            561.8 ps         596.8 ps
Clock spread at SS, flat               66.8 ps          107.1 ps
``fr_valid`` against the mean, flat    +26.2 ps         +10.9 ps
Power, workload, TT                    444.7 mW         463.0 mW
=====================================  ===============  ===============

Not run on this build: the release runs (``--release``), since neither level
is signed off.
