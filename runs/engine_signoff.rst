Engine sign-off runs
====================

The engine was signed off as a block on its routed database, GDS and
synthesized netlist, with both modes (functional and scan shift) at SS, TT
and FF. The bench is the top's, with the engine tested where it stands.

First whole run
---------------

The layout was route 6: the clock tree with the macro branch, 1,745 hold
buffers after the tree and 209 at global route, no overflow and no router
marker. Twenty-four checks passed, among them drc, lvs, routing, clocks,
sdc, electrical, equiv, gatesim, power and ir. Four failed:

========  =====================================================================
Check     Result
========  =====================================================================
slack     hold -6.3 ps at FF (-3.8 at TT) on one scan hop, in both modes
rtl       887 registers, 37 outputs and 48 macro inputs not matched
mutants   23 of 30 caught (85% needed), 11 of 20 in control logic (70%)
record    no row for the engine in runs/signoff.csv yet
========  =====================================================================

The main figures of that run::

    setup_slack_ns=0.023401 hold_slack_ns=-0.006346 power_mw=54.43
    cell_area_um2=3609.4 core_area_um2=18065 wire_length_um=1.8624e+05

Hold. The hop runs from ``write_data[17]`` of slice 0, on the gated
write-data tree, into the scan input of ``column_counters.columns[38]``::

    132.7 ^ bitmap.buffers[0].slices[0].ram.write_data[17]$_DFF_P_/CLK
    164.1 v column_counters.columns[38].count[1]$_SDFFE_PP0P_/SI
    159.7   clock network delay (propagated)
     -6.3   slack (VIOLATED)

At global route the same hop had 13 ps of skew and 9.9 ps of slack; once
extracted the skew is 27 ps. A hold margin of 15 ps at global route (route
7) put 933 more buffers in and left this hop exactly as it was, because
the estimate saw it as met. The flow now repairs hold once more on the
extracted parasitics of the routed stage and routes only the nets that the
repair touches again (``flow/route_eco.tcl``).

rtl. The check pairs registers by name, and synthesis names the flops of
an unpacked array that is read two words at a time by words of twice the
width: ``logic [4:0] group_count [16]`` of ``popcount_256`` becomes eight
ten-bit words, so ``group_count[1]`` of the netlist is element 2 of the RTL
and ``group_count[8]`` has no partner. The capture's held spares, tags and
states and two flops of the sequencer (left without names) have the same
cause. equiv with the synthesized netlist, the bench and gatesim on both
netlists pass, so the difference is in the names. A trial synthesis with
``proc`` and ``memory -nowiden`` ahead of ``synth`` keeps every array
element under its RTL name.

mutants. The survivors are in the popcount adders, the find-first-set
node flags, the sequencer's unrepairable exit and a macro clock pin. They
are for the bench.

Runs on routes 8 and 9
----------------------

Route 8 is route 6 with the hold repair on extracted parasitics. Its whole
run ended OPEN, with 25 checks passed and only the rtl and mutants items of
signoff/pending failing. Its macros were clocked 70 ps ahead of the mean,
which gave 105 ps over all clock sinks of the engine (see "Engine clock
tree: where the SRAM clock pins join"). Route 9 takes the macro branch from
the register tree's first fan-out and puts the macros at the mean. Its
whole run also ends OPEN with 25 checks passed, and it was recorded with
``--record``.

=======================  ==========  ==========  ====================================
Figure                   Route 8     Route 9     Target
=======================  ==========  ==========  ====================================
Setup slack, SS          +23.4 ps    +17.8 ps    0 or more (943 ps period)
Hold slack, FF           +4.2 ps     +4.6 ps     0 or more (route 9: TT +10.5, SS +21.0)
Mean clock arrival, SS   235 ps      235 ps      about 300 ps in the engine
Register clock skew      54 ps       55 ps       about 50 ps a level
All sinks, SS            105 ps      59 ps       under 100 ps over both levels
Port register skew       38 ps       37 ps       within 5% of the period of the mean
Clock pin slew           41 ps       45 ps       60 ps at TT
Static IR drop           0.34%       0.34%       1.0% inside the engine
Power, workload          54.4 mW     54.4 mW     47.9 mW of it in the macros
Utilization              51.5%       51.8%       48% at the start
Cells placed             26,319      27,106      22,959 after synthesis
Wire length              186,248 um  187,140 um  M2 to M6
drc, lvs, routing        clean       clean       stock-block markers aside
=======================  ==========  ==========  ====================================

The spread over all sinks is the flow's own figure (latest SS arrivals at
every register and macro clock pin); the others are sign-off's.

Scan. The engine's 3,845 scan flops form two ``clk_core`` chains of 1,923
and 1,922 flops from ``scan_in`` to ``scan_out``, stitched by location after
global placement. The engine has no synchronizer, and its three clock gates
take ``scan_en`` on their test enable. The project's scan shift simulation
flushes both chains of the route 8 netlist with no mismatch. Shift-mode
hold is met with the functional repair, since the scan inputs are timed in
both modes (+4.2 ps at FF).

Not checked: timing inside the macros (typical view only, derated 10%),
and glitch power. The macro figures of power and IR drop are estimates
from the 3 mW a macro of the specification.

Route 10: the engine signs off
------------------------------

Route 10 is route 9's flow on a netlist synthesized with ``memory
-nowiden`` ahead of ``synth``, so every flop of an unpacked array keeps the
RTL element name. The bench of the engine's configuration now runs all
twelve of the top's runs with the engine in place, not the workload alone,
and the corners case has regions in which each column reaches 16 fails.
The whole run (``signoff run signoff/engine.toml -j 6 --record``, commit
ec798ea and the layout of ``make engine-final``) ends::

    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS engine: 27 passed; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record

=======================  ==========  ==========  ====================================
Figure                   Route 9     Route 10    Target
=======================  ==========  ==========  ====================================
Setup slack, SS          +17.8 ps    +17.4 ps    0 or more (943 ps period)
Hold slack, FF           +4.6 ps     +7.7 ps     0 or more (TT +14.7, SS +24.9)
Mean clock arrival, SS   235 ps      234 ps      about 300 ps in the engine
Register clock skew      55 ps       34 ps       about 50 ps a level
Port register skew       37 ps       18 ps       within 5% of the period of the mean
Clock pin slew           45 ps       46 ps       60 ps at TT
Static IR drop           0.34%       0.74% VSS   1.0% inside the engine (VDD 0.39%)
Power, workload          54.4 mW     54.4 mW     47.9 mW of it in the macros
Utilization              51.8%       51.7%       48% at the start
Cells placed             27,106      27,068      22,912 after synthesis
rtl registers paired     2,923       all         every register by its RTL name
Mutants caught           23, 11      30, 19      26 of 30 and 14 of 20 (all, control)
=======================  ==========  ==========  ====================================

The IR figure differs from route 9 because the check drew its worst point
on VSS this time (5.15 mV at a placement buffer near the north edge).

The one surviving mutant holds the sequencer's ``count_valid`` out of
reset. ``count_valid`` is a two-stage copy of ``count_enable``, which is
low whenever the sequencer is in reset, so any reset of three cycles or
more clears it anyway. The shortest engine reset is about 100 cycles (the
100 ns minimum of ``rst_core_n``), so no legal input reaches this mutant,
and the check's proof, which allows a one-cycle reset, leaves it undecided.
It stays listed as a survivor.

Route 11: line list reset
-------------------------

The four-state reset check of the project kept every engine's
``rec_valid`` unknown after reset on the synthesized netlists, while the
RTL was clean. The extractor's 256-bit line list (``pending``) had no
reset, and abc folded it into the next value of a state bit as a term and
its inverse, which a four-state simulator keeps unknown. Commit 403c550
clears the list in reset. The same commit gives ``record_fifo`` a
write-ahead option and the top's input FIFO uses it, so one module serves
both. The engine's record FIFOs keep the default and synthesize as before.

The engine was taken again from synthesis to its views (``make
engine-final engine-gds engine-views-final THREADS=8 ROUTE_THREADS=8``, 38
minutes), with no change to the flow. The four-state check then passes on
the synthesized netlists of both levels (``make xcheck STAGE=synth``: 0
unknown samples in 1,000 core cycles). The whole sign-off run (``signoff
run signoff/engine.toml -j 4 --record``, 18 minutes) ends::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS engine: 27 passed; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record

=======================  ==========  ==========  ====================================
Figure                   Route 10    Route 11    Target
=======================  ==========  ==========  ====================================
Setup slack, SS          +17.4 ps    +0.4 ps     0 or more (943 ps period)
Hold slack, FF           +7.7 ps     +4.2 ps     0 or more (TT +10.1, SS +21.7)
Mean clock arrival, SS   234 ps      235 ps      about 300 ps in the engine
Register clock skew      34 ps       36 ps       about 50 ps a level
Port register skew       18 ps       17 ps       within 5% of the period of the mean
Clock pin slew           46 ps       42 ps       60 ps at TT
Static IR drop           0.74% VSS   0.51% VSS   1.0% inside the engine (VDD 0.42%)
Power, workload          54.4 mW     54.4 mW     47.9 mW of it in the macros
Utilization              51.7%       51.9%       48% at the start
Cells placed             27,068      27,484      22,971 after synthesis
Mutants caught           30, 19      30, 19      26 of 30 and 14 of 20 (all, control)
=======================  ==========  ==========  ====================================

Setup is met by 0.4 ps. The worst paths run between two levels of the
line finder's registered tree in the extractor (route 10 had +17.4 ps on
the same RTL there, so the loss comes from placement). There is no margin left for a later change inside the engine,
which would have to be closed again from placement.

Route 12: chain ends and setup margin
-------------------------------------

Two changes to the flow took the engine again from synthesis (commit
6cb8152, ``make engine-final engine-gds engine-views-final THREADS=8``, 37
minutes). The RTL is the frozen one.

* Stitching ends each scan chain on a flop that reset clears and that keeps
  its value while the engine idles. The flow finds them by constant
  propagation from ``core_reset`` with ``wr_valid`` and ``wr_close`` at
  rest. Of 3,843 scan flops, 569 are cleared within three edges, and all of
  them hold while idle. Chain 0 now ends on ``capture.in_close`` and chain
  1 on ``capture.in_valid``, 8.6 and 8.9 um from their ports.
* Route 11 had lost its setup margin after repair. Global route's setup
  repair reached +16.3 ps, and its hold buffers and the legalization that
  followed took it to -6.0 ps. The hold repair there now keeps 10 ps of
  setup, and the ECO repairs setup on the extracted parasitics with a 12 ps
  margin ahead of hold. Global route then ended at +11.1 ps and the
  extracted route at +16.4 ps, so the ECO had nothing to repair for setup.

The whole sign-off run (``make -j2 signoff THREADS=8``, the engine's part)
ends::

    PASS  goals        1 of 1 items passed
    SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

=======================  ==========  ==========  ====================================
Figure                   Route 11    Route 12    Target
=======================  ==========  ==========  ====================================
Setup slack, SS          +0.4 ps     +15.3 ps    0 or more, +10 ps aimed at
Hold slack, FF           +4.2 ps     +6.7 ps     0 or more (TT +11.9, SS +24.1)
Mean clock arrival, SS   235 ps      234 ps      about 235 ps in the engine
Register clock skew      36 ps       34 ps       about 50 ps a level
Port register skew       17 ps       17 ps       within 5% of the period of the mean
Static IR drop           0.51% VSS   0.50%       1.0% inside the engine
Power, workload          54.4 mW     54.4 mW     47.9 mW of it in the macros
Die area                 19,745 um2  19,745 um2  19,800 um2 at most (goal)
Utilization              51.9%       51.9%       48% at the start
Cells placed             27,484      27,489      22,971 after synthesis
=======================  ==========  ==========  ====================================

The setup aim of +10 ps is met. The engine's flow still reads its
constraints before the parasitics of each stage, so its port budgets count
from a clock reference measured without wires. The top's flow was changed
for this after pass 5, and the engine's was not, because route 12 passes
with margin at sign-off, which measures its own reference.

Release build
-------------

The clean build of commit dbf1cb8 (runs/release_1.0.rst) took the engine
from synthesis again and came out as route 12, with the same figures as the
table above. Its release run (``signoff run signoff/engine.toml --release``
on that build) ended::

    SIGNOFF PASS engine: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults
