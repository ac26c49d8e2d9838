Integration notes
=================

Gaspereau-RA (``prefilter``) is one hard block per probe-site group, and the
ASIC carries four of them. It is handed over as a finished layout with its
abstract, timing views, netlists, parasitics, constraints and scan
description. Ports, records and registers are in "Gaspereau-RA interface".

The figures below come from the 8c2c219 build. It is a clean clone of
commit 8c2c219, built from an empty build folder by ``make signoff``, and
``make views`` ran on it. The sign-off of each level ended SIGNOFF PASS
(engine 27 checks passed, top 28), and the project's own checks of ``make
signoff`` passed. The floorplan check finds the engine's starting
utilization at 49.05% against 48% within 1 point, which stands open in
signoff/pending. Runs on this build are named
"engine, 8c2c219 build" and "top, 8c2c219 build", and each table cell names
the run that gave it. Figures that rest on the typical-only SRAM model, or
on the 3 mW per macro of the specification, are marked as estimates.

Placement
---------

The block is a 4:1 rectangle. The compare block should sit to the west and
the result consumer to the east.

==================  ===============================  =======================================
Item                Value                            Run
==================  ===============================  =======================================
Outline             929.28 x 232.32 um               top, 8c2c219 build (abstract, sign-off)
Engine outline      198.72 x 99.36 um, eight inside  engine, 8c2c219 build (abstract)
Signal layers       M1 to M7                         top, 8c2c219 build
Power layers        M8, M9                           top, 8c2c219 build
Obstructed          M1 to M9, whole width, from the  top, 8c2c219 build (abstract)
                    south edge to 231.68 um
==================  ===============================  =======================================

Nothing can be routed over the block on M1 to M9. Chip-level signals must go
around it, and only the bumps land on it.

Pins (abstract of the top, 8c2c219 build), all on a 0.48 um pitch:

=========================================  ======  ======  =====  ==============================
Ports                                      Pins    Edge    Layer  Span
=========================================  ======  ======  =====  ==============================
``fr_*`` (including ``fr_ready``)          274     west    M4     y = 50.65 to 181.69 um
``res_*``                                  42      east    M4     y = 106.33 to 126.01 um
``clk_core``, ``clk_ring``, resets,        79      south   M5     x = 252.20 to 677.00 um, in
``ring_*``, ``scan_en``, ``scan_in``,                             three groups
``scan_out``
``VDD``, ``VSS``                           straps  face    M9     see Power
=========================================  ======  ======  =====  ==============================

The south pins sit around the middle column gap (x = 449.72 to 479.48 um),
except the scan pins of the two outer columns' engines, which sit under the
next gap inwards (x = 252.20 to 255.56 um and 673.64 to 677.00 um).

Power
-----

The supply pins are the top's M9 straps, 2 um wide, in groups of three
4.5 um apart. Each group lies under one bump column, and the chip's bumps
(16 um pads, 50 um pitch per rail) feed the straps directly. The IR
analysis takes its sources at these points:

=====  ====================================  ============  ======  ==================
Rail   Bump columns (centre x)               Rows (y)      Straps  Run
=====  ====================================  ============  ======  ==================
VDD    51.16 + 50k um, k = 0 to 17           25, 75, 125,  54      top, 8c2c219 build
                                             175, 225 um
VSS    26.16 + 50k um, k = 0 to 18 (the      25, 75, 125,  56      top, 8c2c219 build
       east column has two straps)           175, 225 um
=====  ====================================  ============  ======  ==================

Static IR drop adds across the levels, so the 3% per rail is split as 1.0%
inside the engines and 2.0% at the top. The chip grid above the bumps gets
none of it.

=======================  ============  ============  ===============================================
Figure                   VDD           VSS           Run
=======================  ============  ============  ===============================================
Engine, budget 1.0%      0.34%         0.35%         engine, 8c2c219 build, estimate
Top, budget 2.0%         1.40%         1.33%         top, 8c2c219 build (9.79 and 9.31 mV), estimate
Sum, limit 3%            1.74%         1.68%         ``make ir-sum``, 8c2c219 build, estimate
Power, workload, TT      450.1 mW                    top, 8c2c219 build, estimate
Of which engines         8 x 55.1 mW                 engine, 8c2c219 build, estimate
Of which SRAMs           8 x 47.9 mW                 engine, 8c2c219 build, estimate
Top logic and clock      9.1 mW                      top, 8c2c219 build
=======================  ============  ============  ===============================================

The power is taken at the activity of the sustained workload run (one region
per 256 cycles) with ``clk_core`` at 943 ps and ``clk_ring`` at 10 ns.
Glitch power is left out, because the activity comes from a simulation
without cell delays. The IR figures use 3 mW a macro.

Clocks
------

``clk_core`` runs at 943 ps and must be the compare block's row clock.
``clk_ring`` runs at 10 ns, from any source, with no phase relation to
``clk_core``. Both clocks must run while either reset is asserted. Outside
reset either clock may stop; a transfer between the clocks completes once
both run again. A write to ``SPARES`` or ``ENABLE`` that finds no transfer
open reaches the core within seven ring cycles, when ``STATUS`` bit 1 reads 0
again ("Gaspereau-RA interface", section Configuration transfer).

The block is timed as one hierarchy, and its ``clk_core`` sinks are mostly
engine flops (33,000 of the 36,702 scan flops of the 8c2c219 build). The
insertion delay that chip integration balances against the compare block and
the result consumer is therefore the mean clock arrival over every sink of
the hierarchy, engine flops and SRAM clock pins included. This is also the reference from which
the port budgets count.

=====================================  ========  ========  ========  =====================================
``clk_core`` arrival from the pin      SS        TT        FF        Run
=====================================  ========  ========  ========  =====================================
Mean over every sink (reference)       493.4 ps  383.4 ps  320.5 ps  flat, 8c2c219 build
Latest sink                            545.8 ps  428.4 ps  361.6 ps  flat own check, 8c2c219 build
Spread over every sink                 72.1 ps   71.2 ps   72.9 ps   flat own check, 8c2c219 build
Mean over the top's own registers      488.3 ps  375.3 ps  309.9 ps  top sign-off, 8c2c219 build
Engine, from its own pin               235.8 ps  174.8 ps  140.0 ps  engine sign-off, 8c2c219 build
=====================================  ========  ========  ========  =====================================

=====================================  ========  ========  ========  =====================================
``clk_ring`` arrival from the pin      SS        TT        FF        Run
=====================================  ========  ========  ========  =====================================
Mean over every sink (reference)       132.6 ps  97.9 ps   78.1 ps   flat, 8c2c219 build
=====================================  ========  ========  ========  =====================================

The flat figures come from ``flow/handoff_sdc_flat.tcl`` on both levels'
final netlists and extraction, with the nets through the engine pins joined,
one corner a session. The SS session is the one in which ``make views``
writes the top's SDC, and the TT and FF sessions were run on the same files.
``clk_ring`` reaches only top flops, so its flat mean equals the top's
sign-off figure. The latest ``clk_core`` sink and the spread are within the
specification's 595 ps and 100 ps at every corner.

Port timing
-----------

The external delays count from the mean clock arrival of the table above.
In the top's hand-off SDC this is written as ``-reference_pin`` on the
register nearest that mean at SS, so that the SDC holds at every corner
without a helper:

====================  ===============================================================  ==============================
Mode, clock           Reference register                                               Run
====================  ===============================================================  ==============================
func, ``clk_core``    ``g_engine[4].u_engine/extractor.row_fail[227]$_DFFE_PP_/CLK``   ``make views``, 8c2c219 build
shift, ``clk_core``   ``g_engine[5].u_engine/extractor.held[171]$_DFFE_PP_/CLK``       ``make views``, 8c2c219 build
both, ``clk_ring``    ``counter_copy[33]$_SDFFE_PN0P_/CLK``                            ``make views``, 8c2c219 build
====================  ===============================================================  ==============================

This SDC applies to the hierarchy, the top's netlist with the engine's. The
timing views model the block from its clock pins and need no reference.

============  ==========================  ========================
Ports         External delay, each way    Driver and load assumed
============  ==========================  ========================
``fr_*``      613 ps                      BUFx4, 5 fF
``res_*``     425 ps                      BUFx4, 5 fF
``ring_*``    4.0 ns in 10 ns             BUFx4, 5 fF
``scan_*``    40% of the period           BUFx4, 5 fF
============  ==========================  ========================

The top's own sign-off counts its budgets from the mean over the top's
registers, and the clock tree aims those registers at the hierarchy's mean.
At SS the two means are 5.1 ps apart (488.3 and 493.4 ps). Counted from the
hierarchy's mean, every port path passes:

=====================  ============  ============  ==============================
Ports                  Setup at SS   Hold at FF    Run
=====================  ============  ============  ==============================
``fr_*`` inputs        +1.1 ps       +24.6 ps      flat own check, 8c2c219 build
``fr_ready``           +73.3 ps      +73.7 ps      flat own check, 8c2c219 build
``res_ready``          +144.6 ps     +39.1 ps      flat own check, 8c2c219 build
``res_*`` outputs      +75.4 ps      +79.5 ps      flat own check, 8c2c219 build
=====================  ============  ============  ==============================

The worst input setup path runs from ``fr_last`` into an entry of the input
FIFO. The top's sign-off of the 8c2c219 build gives that path +7.1 ps. Timed
the same way on the routed top (``make port-paths``), the worst input hold
path (``fr_data[80]`` into the input FIFO) has +14.8 ps at FF.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asynchronous and active low. Each is
synchronized in its own domain by two flops, so it takes effect and ends on
that clock's edge. The constraints bound each reset to its synchronizer's
first stage at one ``clk_core`` period and except its hold.

==============  ==============  ================================================
Reset           Minimum length  Effect when asserted alone
==============  ==============  ================================================
``rst_core_n``  100 ns          The core logic, engines, spine, merge, counters
                                and the core's configuration are cleared, and
                                rows and records in flight are lost.
                                ``fr_ready`` and ``res_valid`` fall. While the
                                core is in reset it requests a reload, which the
                                ring side sends with no host action. With the
                                ring side idle, ``fr_ready`` rises at the fourth
                                rising edge of ``clk_core`` after ``rst_core_n``
                                rises, or the fifth when the rise falls within a
                                flop's capture window.
``rst_ring_n``  100 ns          The ring station and registers return to their
                                reset values and flits in the station are lost.
                                ``ring_in_ready`` and ``ring_out_valid`` are low.
                                The reset values are then sent to the core.
                                Regions in flight keep their spare counts, and
                                the counters are not cleared.
==============  ==============  ================================================

The full behaviour, including both resets together, is in "Gaspereau-RA
interface", section Resets.

Configuration
-------------

After reset the block uses the ring registers' reset values (8 spare rows,
8 spare columns, every engine enabled). A host that writes ``SPARES`` or
``ENABLE`` should wait for ``STATUS`` bit 1 to read 0 before it sends a
region that must use the new values.

Test
----

Shift mode holds ``scan_en`` at 1, runs both clocks at 10 ns (100 MHz) and
keeps both resets high. Every flop is on a chain except the reset and
crossing synchronizers. The scan flops have an inverting output, so a chain
inverts when it holds an odd number of them. The order of every flop, with
its inversion from ``scan_in`` and to ``scan_out``, is in the scan
description of each level.

===========  ========================  ============  ==========  =======  ==============================
Chains       Through                   Clock         Flops each  Inverts  Run
===========  ========================  ============  ==========  =======  ==============================
0, 2 .. 14   engine ``e`` chain 0      ``clk_core``  2,063       yes      ``make views``, 8c2c219 build
1, 3 .. 15   engine ``e`` chain 1      ``clk_core``  2,062       no       ``make views``, 8c2c219 build
16           top                       ``clk_core``  3,296       no       ``make views``, 8c2c219 build
17           top                       ``clk_ring``  406         no       ``make views``, 8c2c219 build
===========  ========================  ============  ==========  =======  ==============================

Chains ``2e`` and ``2e+1`` run through engine ``e`` with no top flop on the
way. In the shift mode every path has at least 327.6 ps of setup at SS (top
sign-off, 8c2c219 build), and 320.8 ps in the flat run. Every chain ends on
a flop that reset clears, so with ``scan_en`` low each ``scan_out`` bit is
known from the end of reset on. The four-state check of the 8c2c219 build
found no unknown sample on the final netlists. The ``scan_out`` bits still
follow the last flop of their chain and must not be used as functional
outputs.

Hand-off views
--------------

``make views`` gathers both levels' views in ``build/views/engine`` and
``build/views/prefilter`` and reads each one back with
``scripts/check_views.tcl``, which fails the target on a wrong view. The
stage outputs come from the build that ``make signoff`` made, so ``make
views`` reruns no stage that is up to date. On the 8c2c219 build it reran
none.

======================  ===============================  =================================================
View                    Files                            Made by
======================  ===============================  =================================================
Layout                  ``LEVEL.gds``                    KLayout from the final DEF, ``make LEVEL-gds``
                                                         (GDS stage). The SRAM cell is an empty abstract,
                                                         since the kit has no SRAM layout.
Abstract                ``LEVEL.lef``                    ``write_abstract_lef -bloat_occupied_layers`` in
                                                         the TT session of ``make LEVEL-views-final``
Timing, SS, TT, FF      ``LEVEL_ss.lib`` and others      ``write_timing_model`` in
                                                         ``make LEVEL-views-final``, one corner a session,
                                                         functional mode
Netlist                 ``LEVEL.v``                      ``write_verilog`` in the finish stage
                                                         (``make LEVEL-final``), fill and taps left out
Netlist, supply pins    ``LEVEL.pg.v``                   ``write_verilog -include_pwr_gnd`` on the final
                                                         database (``flow/handoff_netlist.tcl``,
                                                         ``make views``), the same cells
Parasitics              ``LEVEL_ss.spef``, ``_tt``,      OpenRCX in the finish stage, one extraction
                        ``_ff``                          copied to each corner (see below)
Constraints             ``LEVEL_func.sdc``,              ``write_sdc`` after the level's constraints are
                        ``LEVEL_shift.sdc``              read on the routed clock tree: the engine on its
                                                         final database at SS, TT and FF
                                                         (``flow/write_sdc.tcl``), the top on the flat
                                                         hierarchy at SS (``flow/handoff_sdc_flat.tcl``)
Scan description        ``LEVEL_scan.txt``               ``scripts/scan_description.tcl`` on the final
                                                         database, the top's expanded through the engines
======================  ===============================  =================================================

The top's timing views give each clock's tree path from its earliest to
its latest sink, the engines' own trees included, in place of the figures
that ``write_timing_model`` writes, which stop at the engine clock pins. For
the rise of ``clk_core`` they span 399.2 to 522.3 ps at SS, 304.8 to
406.4 ps at TT and 248.4 to 340.7 ps at FF (``make views``, 8c2c219 build).
The clock table above stays the reference for balancing.

Estimates. The SRAM has only a typical Liberty view, used at every corner
with a 10% derate. The timing views and SDC do not contain it (every port
path starts or ends at a flop), but the internal setup and hold slack of the
SRAM paths, the power of the SRAMs and every figure that includes them are
estimates.

Parasitic corners. The kit has one set of extraction rules, with one model.
We tried to get a maximum and a minimum RC corner from it: ``extract_parasitics
-corner_cnt 3`` defines a single process corner (``MinMax0``, model 0) and
writes the same file, and a second corner by ``define_process_corner
-ext_model_index 1`` stops with ``RCX-0222`` (two extraction models defined but
only one in the rules file) and skips the extraction. The ``-max_res`` and
``-coupling_threshold`` options change how resistors are merged and which
coupling is grounded, not the RC per unit length. The three SPEF files are
therefore the same extraction, and no slow corner with maximum RC or fast
corner with minimum RC is represented. Sign-off times SS and FF on this one
extraction as well.

The read-back check holds each level's views to these rules:

* The abstract has every signal pin on its edge (engine: all south; top:
  ``fr_*`` west, ``res_*`` east, the rest south), ``VDD`` and ``VSS`` pins on
  the supply layer (engine M6, top M9), obstructions on every used layer
  (engine M1 to M6, top M1 to M9) over the whole width and above every pin,
  and nothing on the free layers (engine M7 to M9).
* Each Liberty file is of its corner (0.63 V and 100 C, 0.70 V and 25 C,
  0.77 V and 0 C), has each clock's clock tree path with the early value no
  later than the late one, a setup and a hold arc and a load on every input
  (setup only on the asynchronous resets, none on ``scan_en``, which the
  functional mode holds at 0), and a load-dependent arc from a clock to
  every output that is not tied (engine ``rec_data[31:29]``).
* The pins of the abstract, each Liberty file and each SPEF agree with the
  netlist, the netlist with supply pins adds only ``VDD`` and ``VSS``, and
  every cell of it ties ``VDD``.
* Each SDC has the mode's clocks and ``scan_en`` value, a maximum and a
  minimum delay on every port, and no ``source``, procedure, helper call or
  tool path.
* The scan description has the level's chains (2 and 18), and its flops
  match the scan flops of the netlists (at the top, with the engines').
* The GDS starts with a GDS header and holds the block's structure (and the
  engine's, at the top).

``make views-selftest`` feeds the check six broken copies of the engine's
views (a pin on the north edge, an obstruction layer dropped, a clock tree
path renamed, a pin renamed in one corner, a sourced file in the SDC and a
flop left out of a chain) and fails if the check passes any of them.

Open
----

* The engine abstract obstructs M1 to M6 up to 98.14 um of its 99.36 um
  height (engine, 8c2c219 build), which is as far as any engine shape
  reaches. The strip above it is empty, and the top's own halo keeps its
  routing clear of it.
