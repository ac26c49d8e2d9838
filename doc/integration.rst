Integration notes
=================

Gaspereau-RA (``prefilter``) is one hard block per probe-site group, and the
ASIC carries four of them. It is handed over as a finished layout with its
abstract, timing views, netlists, parasitics, constraints and scan
description. Ports, records and registers are in "Gaspereau-RA interface".

The figures below come from the signed-off runs, engine route 11 and top
pass 4, and from ``make views`` on those two databases. Each table cell names
the run that gave it. Figures that rest on the typical-only SRAM model, or on
the 3 mW per macro of the specification, are marked as estimates.

Placement
---------

The block is a 4:1 rectangle. The compare block should sit to the west and
the result consumer to the east.

==================  ===============================  ===============================
Item                Value                            Run
==================  ===============================  ===============================
Outline             929.28 x 232.32 um               top pass 4 (abstract, sign-off)
Engine outline      198.72 x 99.36 um, eight inside  engine route 11 (abstract)
Signal layers       M1 to M7                         top pass 4
Power layers        M8, M9                           top pass 4
Obstructed          M1 to M9, whole width, from the  top pass 4 (abstract)
                    south edge to 231.68 um
==================  ===============================  ===============================

Nothing can be routed over the block on M1 to M9. Chip-level signals must go
around it, and only the bumps land on it.

Pins (top pass 4 abstract), all on a 0.48 um pitch:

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

The south pins sit under the middle column gap, except the scan pins of the
two outer columns' engines, which sit under the next gap inwards.

Power
-----

The supply pins are the top's M9 straps, 2 um wide, in groups of three
4.5 um apart. Each group lies under one bump column, and the chip's bumps
(16 um pads, 50 um pitch per rail) feed the straps directly. The IR
analysis takes its sources at these points:

=====  ====================================  ============  ======  ===========
Rail   Bump columns (centre x)               Rows (y)      Straps  Run
=====  ====================================  ============  ======  ===========
VDD    51.16 + 50k um, k = 0 to 17           25, 75, 125,  54      top pass 4
                                             175, 225 um
VSS    26.16 + 50k um, k = 0 to 18 (the      25, 75, 125,  56      top pass 4
       east column has two straps)           175, 225 um
=====  ====================================  ============  ======  ===========

Static IR drop adds across the levels, so the 3% per rail is split as 1.0%
inside the engines and 2.0% at the top. The chip grid above the bumps gets
none of it.

=======================  ============  ============  ====================================
Figure                   VDD           VSS           Run
=======================  ============  ============  ====================================
Engine, budget 1.0%      0.42%         0.51%         engine route 11, estimate
Top, budget 2.0%         1.38%         1.31%         top pass 4 (9.67 and 9.19 mV), estimate
Sum, limit 3%            1.80%         1.82%         ``make ir-sum``, pass 4, estimate
Power, workload, TT      444.7 mW                    top pass 4, estimate
Of which engines         8 x 54.4 mW                 engine route 11, estimate
Of which SRAMs           8 x 47.9 mW                 engine route 11, estimate
Top logic and clock      9.2 mW                      top pass 4
=======================  ============  ============  ====================================

The power is taken at the activity of the sustained workload run (one region
per 256 cycles) with ``clk_core`` at 943 ps and ``clk_ring`` at 10 ns.
Glitch power is left out, because the activity comes from a simulation
without cell delays. The IR figures use 3 mW a macro.

Clocks
------

``clk_core`` runs at 943 ps and must be the compare block's row clock.
``clk_ring`` runs at 10 ns, from any source, with no phase relation to
``clk_core``. Both clocks must run while either reset is asserted.

The block is timed as one hierarchy, and its ``clk_core`` sinks are mostly
engine flops (30,744 of 34,446 scan flops). The insertion delay that chip
integration balances against the compare block and the result consumer is
therefore the mean clock arrival over every sink of the hierarchy, engine
flops and SRAM clock pins included. This is also the reference from which
the port budgets count.

=====================================  ========  ========  ========  ============================
``clk_core`` arrival from the pin      SS        TT        FF        Run
=====================================  ========  ========  ========  ============================
Mean over every sink (reference)       490.8 ps  382.6 ps  321.0 ps  flat, route 11 and pass 4
Latest sink                            569.3 ps  448.6 ps  381.8 ps  flat own check, pass 4
Spread over every sink                 92.5 ps   81.1 ps   90.1 ps   flat own check, pass 4
Mean over the top's own registers      470.4 ps  361.5 ps  298.7 ps  top pass 4 sign-off
Engine, from its own pin               234.8 ps  174.1 ps  139.6 ps  engine route 11 sign-off
=====================================  ========  ========  ========  ============================

=====================================  ========  ========  ========  ============================
``clk_ring`` arrival from the pin      SS        TT        FF        Run
=====================================  ========  ========  ========  ============================
Mean over every sink (reference)       131.6 ps  97.0 ps   77.4 ps   flat, route 11 and pass 4
=====================================  ========  ========  ========  ============================

The flat figures come from ``flow/handoff_sdc_flat.tcl`` on both levels'
final netlists and extraction, with the nets through the engine pins joined,
one corner a session. ``clk_ring`` reaches only top flops, so its flat mean
equals the top's sign-off figure.

Port timing
-----------

The external delays count from the mean clock arrival of the table above.
In the top's hand-off SDC this is written as ``-reference_pin`` on the
register nearest that mean at SS, so that the SDC holds at every corner
without a helper:

====================  ====================================================================  ==============
Mode, clock           Reference register                                                    Run
====================  ====================================================================  ==============
func, ``clk_core``    ``g_engine[7].u_engine/bitmap.row[165]$_DFF_P_/CLK``                  ``make views``
shift, ``clk_core``   ``g_engine[1].u_engine/bitmap.column_mask[240]$_SDFFE_PP0P_/CLK``     ``make views``
both, ``clk_ring``    ``counter_copy[136]$_SDFFE_PN0P_/CLK``                                ``make views``
====================  ====================================================================  ==============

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

Note that the top was signed off with its budgets counted from the mean over
its own registers, 20.4 ps earlier at SS than the hierarchy's mean.
Counted from the hierarchy's mean, one input path misses: ``fr_valid`` into
the input FIFO's count has -4.7 ps of setup at SS in the flat run of pass 4,
while every other path and every hold check passes (+2.5 ps hold at FF).
This miss is open.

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
                                ``fr_ready`` and ``res_valid`` fall. After the
                                reset ``fr_ready`` stays low until the ring side
                                has sent the configuration again, a few ring
                                cycles, with no host action.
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

===========  ========================  ============  ==========  =======  ==============
Chains       Through                   Clock         Flops each  Inverts  Run
===========  ========================  ============  ==========  =======  ==============
0, 2 .. 14   engine ``e`` chain 0      ``clk_core``  1,922       no       ``make views``
1, 3 .. 15   engine ``e`` chain 1      ``clk_core``  1,921       yes      ``make views``
16           top                       ``clk_core``  3,296       no       ``make views``
17           top                       ``clk_ring``  406         no       ``make views``
===========  ========================  ============  ==========  =======  ==============

Chains ``2e`` and ``2e+1`` run through engine ``e`` with no top flop on the
way. In the shift mode every path has at least 353 ps of setup at SS (top
pass 4 sign-off, 340.4 ps in the flat run). With ``scan_en`` low, ``scan_out[16:0]`` show the last
flop of their chain, which has no reset, so they are unknown after reset and
must not be used as functional outputs.

Hand-off views
--------------

``make views`` gathers both levels' views in ``build/views/engine`` and
``build/views/prefilter`` and reads each one back with
``scripts/check_views.tcl``, which fails the target on a wrong view. The
stage outputs come from the signed-off build, so ``make views`` reruns no
stage that is up to date.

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

* On pass 4 the check fails on ``prefilter_ff.lib``: the early rise clock
  tree path of ``clk_core`` (263.6 ps) is later than the late one
  (203.2 ps). ``report_clock_latency -include_internal_latency`` in the same
  session as ``write_timing_model`` gives 250.4 to 360.1 ps at FF and 395.3
  to 523.6 ps at SS (rise). Its earliest sink at FF is a top flop (250.4 ps)
  and its latest an engine clock pin (213.4 ps to the pin and 146.7 ps inside
  the engine). The Liberty paths are within the 5% derates of the latency up
  to those sinks alone, without the engines' own clock tree, so the top's
  timing views understate the insertion by the engine's (about 191 to 234 ps
  at SS) and at FF reverse it. Until the top's timing views are written with
  the engines' insertion, the clock table above should be used.
* The engine abstract obstructs M1 to M6 up to 97.91 um of its 99.36 um
  height, which is as far as any engine shape reaches. The strip above it is
  empty, and the top's own halo keeps its routing clear of it.
* Setup of ``fr_valid`` at the hierarchy's reference (-4.7 ps at SS, see
  Port timing).
