# Gaspereau-RA

Gaspereau-RA is the fail-bitmap must-repair prefilter of a DRAM wafer-test
ASIC. It takes one 256-bit fail row per cycle from the compare block and
reduces each 256 by 256 repair region to its must-repair rows and columns and
a short list of surviving fail addresses, sent as 40-bit result records.
Eight identical engine partitions, each with a double-buffered bitmap in
eight `fakeram_256x64` macros, sit under a top that holds the input stage,
the region dispatcher, the distribution spine, the result merge and the
register ring. The block is built on ASAP7 at 943 ps (1.06 GHz).

![Routed engine](runs/engine_layout.png)

The picture is the routed engine partition of route 10 (`make engine-picture`),
with the eight macros in four column slices along the north edge and every
port on the south edge.

![Routed top, pass 4](runs/prefilter_layout.png)

The second picture is the top's fourth full pass (`make prefilter-picture`,
flow of commit e307ec0 on the engine of route 11): four columns of two
engines around the spine channel, whose band of rows holds the spine stages
and merge nodes. It routes with no router marker (runs/prefilter_pass4.rst).

**Status: not signed off at one commit.** The engine signs off with the
current flow (`SIGNOFF PASS engine: 28 passed`, route 12, setup +15.3 ps,
hold +6.7 ps, runs/engine_signoff.rst), also from a clean clone of commit
25ff2fa. The top's last `SIGNOFF PASS` is pass 4 (flow of commit e307ec0 on
engine route 11), whose four-state and flat timing checks failed. With the
changes since (scan chains ending on reset flops, the clock aimed at the
hierarchy's mean arrival, the route check), passes 5 to 9 passed every own
check that ran but not the top's sign-off: scan enable slews, an input hold
miss and two router markers on pass 5, 0.4 ps of setup and four slew pins
on two spine nets on pass 6, and setup misses of 65 to 110 ps after the ECO
on passes 7 to 9 (runs/prefilter_pass5.rst). A clean `make signoff` at
25ff2fa was stopped once pass 9, at the same commit, had failed in the fill
stage. The figures below come from the runs named in runs/ and the commits
given there.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, regions settling within five passes | 256 cycles per region | 256.000, equal to the reference model | bench workload run, `bench_cycles_per_region` |
| Bench, coverage, mutants (top) | all runs pass, 90% lines and branches, 85% and 70% of mutants | bench 16 of 16 items, 531/531 lines, 257/257 branches, 30 of 30 and 20 of 20 mutants (frozen RTL) | top sign-off, pass 4 |
| Mutants (engine, tested in the top's bench) | 85% and 70% | 30 of 30 and 19 of 20; the survivor needs a reset shorter than three cycles (runs/engine_signoff.rst) | engine sign-off, route 11 |
| Cells | about 24,000 an engine, 14,000 top | 22,971 an engine, 13,029 top after synthesis | engine route 11, top pass 4 |
| Engine sign-off | SIGNOFF PASS | PASS, 27 checks | runs/engine_signoff.rst, route 11 |
| Engine setup at SS, 943 ps, 28 ps uncertainty, 5% OCV | WNS >= 0 | +0.4 ps | engine sign-off, route 11 |
| Engine hold at FF, 8 ps | WNS >= 0 | +4.2 ps (TT +10.1, SS +21.7) | engine sign-off, route 11 |
| Engine clock | about 300 ps insertion, about 50 ps skew | 235 ps mean arrival at SS, 36 ps register skew | engine sign-off, route 11 |
| Engine IR drop | 1.0% | 0.51% (VSS), 0.42% (VDD) | engine sign-off, route 11 |
| Top sign-off | SIGNOFF PASS | PASS, 29 checks | runs/prefilter_pass4.rst, pass 4, recorded in runs/signoff.csv |
| Top setup at SS, 943 ps | WNS >= 0 | +6.1 ps in both modes | top sign-off, pass 4 |
| Top hold at FF | WNS >= 0 | +7.7 ps | top sign-off, pass 4 |
| Top slew | 320 ps | no pin over at SS, TT or FF | top sign-off, pass 4 |
| Top clock tree | under 250 ps to the engine pins, under 595 ps in all, skew under 100 ps | 291 to 297 ps to the engine pins on the tree stage and 251 to 321 ps after detailed routing; port register skew 18 ps at sign-off | runs/prefilter_pass4.rst |
| Top routing | no overflow, no markers | 0 global route overflow, 0 router markers after the ECO and the trim, DRC and LVS pass | top sign-off, pass 4 |
| Clock through the hierarchy | insertion under 595 ps, skew under 100 ps | 569.3 ps insertion at SS, 92.5 ps spread over all sinks, 89.7 ps worst related pair (FF) | `make clock-tree STAGE=final ENGINE_NETLIST=build/engine/final.v`, pass 4 |
| Flat timing of the hierarchy | setup and hold met at SS and FF | hold +2.5 ps (func), +7.3 ps (shift); setup -4.7 ps on `fr_valid` in func, +340.4 ps in shift | `make flat-timing STAGE=final ENGINE_NETLIST=build/engine/final.v`, pass 4 |
| SLVT share | at most 35% of cells | 19.2% of 237,806 cells over the final hierarchy | `make slvt-share STAGE=final`, pass 4 |
| Engine outline | 2:1 at 48%, ports on one long edge, M1 to M6 | 190.1 x 95.0 um core at 47.6%, ports south, signals M2 to M6 | `make check-floorplan` |
| Top outline | 4:1, channels at most 12 um, fr west, res east, ring south, M1 to M7, power M8 and M9 | 929.3 x 232.3 um die, 12 um spine and gaps | `make check-floorplan` |
| Static IR drop, both levels | 3% per rail | 1.82% on VSS (engine 0.51%, top 1.31%), 1.80% on VDD (0.42%, 1.38%) | `make ir-sum`, pass 4 |

## What is closed and what is open

Closed:

- The specification (doc/interface.rst and doc/plan.rst), the review table
  (doc/design_review.rst, R1 to R28, with a second review of the merge,
  counter and reset changes), the integration notes and the rebanking note.
- The cycle-accurate reference model and its cases, the full RTL with eight
  engines and 64 macros, and the self-checking bench. Every bench case
  matches the model to the cycle, and the sustained workload takes one region
  per 256 cycles.
- Coverage and mutants at both levels, which run in CI for the top.
- The engine, from synthesis to GDS and its views, signed off whole
  (`SIGNOFF PASS`, route 11). Its scan chains flush on the final netlist.
- The top, from synthesis to GDS on the engine's routed views, signed off
  whole (`SIGNOFF PASS`, pass 4): routing, DRC, LVS, IR drop (1.38% on VDD,
  1.31% on VSS against 2.0%), clocks (port register skew 18 ps against 47
  ps), crossings, slew, setup (+6.1 ps) and hold (+7.7 ps). A trim stage
  after the ECO mends the last slew and hold misses by threshold swaps and,
  where that is not enough, a wider route (runs/prefilter_pass4.rst).
- RTL freeze: both levels at commit 403c550 (doc/plan.rst). Later RTL
  changes need a reason from a report, a review or a failing test.
- Scan: all 18 chains (34,446 flops) flush on the final netlists of both
  levels (`make scan-shift-prefilter STAGE=final
  ENGINE_NETLIST=build/engine/final.v`, since the engine's sign-off folder
  holds only its power netlist), and SLVT cells are 19.2% of all cells.
- The clock through the hierarchy: insertion, spread over all sinks and the
  skew of related pairs pass at SS, TT and FF on the final netlists, with
  the nets through the engine pins timed whole.
- The four-state reset check passes on the RTL and on both synthesized
  netlists.
- `make views` gathers the hand-off views of both levels in build/views.
- The top's crossings: every crossing and asynchronous input has a listed
  scheme with its reason, and the crossings check passes on the routed top.

Open (the first two stand in signoff/pending with their figures):

- Flat timing of both levels' final netlists misses setup by 4.7 ps in the
  functional mode at SS on `fr_valid` into the input FIFO's count. Sign-off
  passes the same path, and the difference lies in the port budget's
  reference: the constraints take the register nearest the mean clock
  arrival, which is an engine register in the flat run (524 ps) and a top
  register at sign-off. Hold passes in the flat run (+2.5 ps).
- The four-state reset check fails on the final netlists: `scan_out[16:0]`
  is unknown after reset, since each of those chains ends on a flop without
  reset and `scan_en` is low. A gate on each scan output with `scan_en`,
  tried in the top's clock tree stage, failed sign-off's port buffer rule
  because it replaced the port buffer (runs/prefilter_pass4.rst), so it is
  not in the flow.
- The top's clock reaches the engine pins at 251 to 321 ps after detailed
  routing, over the plan's 250 ps, although the insertion through the
  hierarchy is within 595 ps.
- The engine meets setup by 0.4 ps at sign-off, so any later change inside
  it must be closed again from placement.
- The route trim is not robust on every layout: its double-width routes
  left "Rect Only" markers on M5 in two trials, and a pin that it leaves
  alone can cross the slew limit when it routes the top again. Pass 4 had
  neither (runs/prefilter_pass4.rst).
- The locked limits give 48,000 cells for the engine and 28,000 for the top
  as planned sizes, twice the specification's estimates; the measured sizes
  are held to the specification's figures in runs/synthesis.rst.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci THREADS=8

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on the top and lock, design and bench on the engine, takes the engine through
global placement (failing on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply), holds the placed
engine to its floorplan and scan targets, and runs the early sign-off of both
levels. It took about 8 minutes on 8 threads from a clean checkout.

| Target | What it makes |
|---|---|
| `make engine-place`, `make prefilter-place` | each level through detailed placement, a database per stage |
| `make engine-final` | the engine through clock tree, routing, fill and GDS |
| `make engine-views-final` | the engine's LEF, Liberty at SS, TT and FF, netlist and GDS for the top |
| `make prefilter-cts`, `make prefilter-route`, `make prefilter-final` | the top's clock tree, routing, fill and GDS on the engine's routed views |
| `make views` | the hand-off views of both levels in build/views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode |
| `make signoff` | both levels to GDS, `signoff run` on the engine and then the top, and the own checks on the final netlists |
| `make check-floorplan` | the placed levels against their floorplan and scan targets |
| `make own-checks` | scan shift through every chain, four-state reset run, flat timing, clock tree through the hierarchy, SLVT share and the IR sum |
| `python3 model/make_cases.py` | the bench cases in tests/cases, from the reference model |

The project needs these tools, all of them on the machine image: the
`signoff` command, which is the project's sign-off (only SIGNOFF PASS signs a
level off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and the macro model |
| `model/` | the cycle-accurate reference model and the case generator |
| `tests/cases/` | bench cases written by `model/make_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | one Yosys or OpenROAD script per stage, and the back-end make fragment |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | plan, interface, design review, integration notes, rebanking note |
| `runs/` | run table, run records, layout pictures and report excerpts |
