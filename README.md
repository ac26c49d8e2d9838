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

![Routed top, pass 3](runs/prefilter_layout.png)

The second picture is the top's third full pass (`make prefilter-picture`,
flow of commit 0841e85, rebuilt unchanged at 0845af8): four columns of two
engines around the spine channel, whose band of rows holds the spine stages
and merge nodes. It routes with no router marker (runs/prefilter_pass3.rst).

**Status: the engine is signed off; the top is not yet.** The engine
partition ends `SIGNOFF PASS` (route 10, commit ec798ea, run again on this
session's RTL and recorded in runs/signoff.csv). The top's third pass routes
clean, passes DRC, LVS, IR drop, clock skew and setup at sign-off, and is
left with one hold endpoint 0.07 ps short and two slew pins over the limit,
both in signoff/pending (`SIGNOFF OPEN prefilter: 27 passed; open: slack, electrical`). The figures below come from the
runs named in runs/ and the commits given there.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, regions settling within five passes | 256 cycles per region | 256.000, equal to the reference model | bench workload run, `bench_cycles_per_region` |
| Bench, coverage, mutants (top) | all runs pass, 90% lines and branches, 85% and 70% of mutants | bench 16 of 16 items, 542/542 lines, 262/262 branches, 30 of 30 and 20 of 20 mutants (pass 3 RTL) | `signoff run signoff/prefilter.toml --only bench,coverage,mutants` |
| Mutants (engine, tested in the top's bench) | 85% and 70% | 30 of 30 and 19 of 20; the survivor needs a reset shorter than three cycles (runs/engine_signoff.rst) | engine sign-off, route 10 |
| Cells | about 24,000 an engine, 14,000 top | 22,912 an engine, 13,028 top after synthesis | runs/synthesis.rst, runs/prefilter_place.rst |
| Engine sign-off | SIGNOFF PASS | PASS, 27 checks | runs/engine_signoff.rst, route 10 |
| Engine setup at SS, 943 ps, 28 ps uncertainty, 5% OCV | WNS >= 0 | +17.4 ps | engine sign-off, route 10 |
| Engine hold at FF, 8 ps | WNS >= 0 | +7.7 ps (TT +14.7, SS +24.9) | engine sign-off, route 10 |
| Engine clock | about 300 ps insertion, about 50 ps skew | 234 ps mean arrival at SS, 34 ps register skew | engine sign-off, route 10 |
| Engine IR drop | 1.0% | 0.74% (VSS), 0.39% (VDD) | engine sign-off, route 10 |
| Top setup at SS, placed | WNS within 47 ps of 0 | +4.8 ps (pass 3) | runs/prefilter_pass3.rst |
| Top clock tree | under 250 ps to the engine pins, under 595 ps in all, skew under 100 ps | 291 to 297 ps to the engine pins, 553 ps in all, 69 ps spread at SS on the tree stage; after detailed routing 280 to 321 ps to the pins and 89 ps spread, before the ECO sets the tap chains again | runs/prefilter_pass3.rst |
| Top routing | no overflow, no markers | 0 global route overflow, 0 router markers after the ECO | runs/prefilter_pass3.rst, pass 3 |
| Top sign-off | SIGNOFF PASS | OPEN: 27 checks pass; slack (one hold endpoint) and electrical (two slew pins) open | runs/prefilter_pass3.rst, pass 3, recorded in runs/signoff.csv |
| Top setup at SS, 943 ps | WNS >= 0 | +14.8 ps in both modes | top sign-off, pass 3 |
| Top hold at FF | WNS >= 0 | -0.07 ps, 1 endpoint (fr_last into an input FIFO entry) | top sign-off, pass 3 |
| Clock through the hierarchy | insertion under 595 ps, skew under 100 ps | 540.9 ps insertion and 63.4 ps spread at SS; the own check's related-sink item fails at 208.8 ps on a clock gate's enable check inside an engine (signoff/pending) | `make -f scripts/own_checks.mk clock-tree STAGE=final ENGINE_NETLIST=build/engine/final.v`, pass 3 |
| SLVT share | at most 35% of cells | 18.1% of 234,400 cells over the final hierarchy | `make slvt-share STAGE=final`, pass 3 |
| Engine outline | 2:1 at 48%, ports on one long edge, M1 to M6 | 190.1 x 95.0 um core at 47.6%, ports south, signals M2 to M6 | `make check-floorplan` |
| Top outline | 4:1, channels at most 12 um, fr west, res east, ring south, M1 to M7, power M8 and M9 | 929.3 x 232.3 um die, 12 um spine and gaps | `make check-floorplan` |
| Static IR drop, both levels | 3% per rail | 2.05% on VSS (engine 0.73%, top 1.31%), 1.77% on VDD (0.39%, 1.38%) | `make ir-sum STAGE=final ENGINE_NETLIST=build/engine/final.v`, pass 3 |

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
  (`SIGNOFF PASS`, route 10). Its scan chains flush on the final netlist.
- The top's third pass (runs/prefilter_pass3.rst): the spine flops under
  their engine pins, a clean detailed route (no overflow, no router marker),
  and at sign-off routing, DRC, LVS, IR drop (1.38% on VDD, 1.31% on VSS
  against 2.0%), clocks (port register skew 16 to 27 ps against 47 ps),
  crossings and setup (+14.8 ps at SS) pass.
- Scan: all 18 chains (34,446 flops) flush on the final netlists of both
  levels (`make -f scripts/own_checks.mk scan-shift-prefilter STAGE=final
  ENGINE_NETLIST=build/engine/final.v`, since the engine's sign-off folder
  holds only its power netlist), and SLVT cells are 18.1% of all cells.
- `make views` gathers the hand-off views of both levels in build/views.
- The top's crossings: every crossing and asynchronous input has a listed
  scheme with its reason, and the crossings check passes on the routed top,
  with the reset synchronizers' first stages in the band and their second
  stages at the port edges.
- The engine's RTL is frozen at commit ec798ea. Later engine RTL changes
  need a reason from a report, a review or a failing test. The top's RTL is
  not frozen: the input FIFO changed in this pass (review R28).

Open (each stands in signoff/pending with its figure):

- The top does not sign off. On the third pass one input FIFO entry misses
  hold by 0.07 ps at FF (fr_last), and two spine pins in column 0 are over
  the 320 ps slew limit at SS (340 ps and 329 ps). Both come from the ECO,
  whose repairs judge the nets they create without wires. A second repair
  round on the ECO's own extraction mended them in a trial but left 19
  router markers beside the new cells at the west pins, so it is not in the
  flow.
- Flat timing of both levels' final netlists misses hold by 12.4 ps (func)
  and 14.7 ps (shift) at FF on `scan_in[15]` into engine 7's first scan
  flop, which the engine's timing view hides at the top. The own clock check
  fails its related-sink item (208.8 ps at SS) on a clock gate's enable
  check inside an engine, while insertion (540.9 ps) and spread (63.4 ps)
  pass. The four-state check and these two stand in signoff/pending under
  their own keys.
- The top's clock reaches the engine pins at 280 to 321 ps after routing,
  over the plan's 250 ps, although the insertion through the hierarchy is
  within 595 ps.
- The four-state reset check fails on the synthesized netlists (every
  engine's `rec_valid` unknown after reset) while the RTL is clean. The
  unknown comes from the extractor's `pending` register, which has no reset
  and which synthesis folds into a state bit as a term and its inverse; a
  two-state proof shows the bit is 0 in reset for any value, so the failure
  is simulation pessimism. The check stays failing until the register gets
  a reset.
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
