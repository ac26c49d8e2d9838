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

![Routed top](runs/prefilter_layout.png)

The pictures are the routed engine and top of the release 1.0 build
(`make engine-picture`, `make prefilter-picture`): the engine with its eight
macros in four column slices along the north edge and every port on the
south edge, and the top with four columns of two engines around the spine
channel, whose band of rows holds the spine stages and merge nodes.

**Status: release 1.0, signed off at both levels.** A fresh clone of commit
dbf1cb8 with an empty build folder passed `make -j2 signoff THREADS=8` in
169 minutes, with `SIGNOFF PASS` at both levels and every own check
passing, and the release runs and `make views` followed on the same clone
(runs/release_1.0.rst). Every figure below comes from that build unless its
row says otherwise.

## Targets and results

| Target | Specification | Release 1.0 | Source |
|---|---|---|---|
| Throughput, regions settling within five passes | 256 cycles per region | 256.000, equal to the reference model | `bench_cycles_per_region`, both sign-off runs |
| Bench, coverage, mutants (top) | all runs pass, 90% lines and branches, 85% and 70% of mutants | bench passed, 100% lines and branches, 100% of mutants and of control mutants | top sign-off |
| Mutants (engine) | 85% and 70% | 100% and 95% (one control survivor, runs/engine_signoff.rst) | engine sign-off |
| Cells | about 24,000 an engine, 14,000 top | 22,971 an engine, 13,029 top after synthesis; 27,489 and 18,865 placed | both sign-off runs |
| Sign-off | SIGNOFF PASS at both levels | PASS, 27 checks (engine) and 28 (top), the rest not applicable | `make signoff` |
| Engine setup at SS, 943 ps, 28 ps uncertainty, 5% OCV | WNS >= 0 (+10 ps aimed at) | +15.3 ps | engine sign-off |
| Engine hold at FF | WNS >= 0 | +6.7 ps (TT +11.9, SS +24.1) | engine sign-off |
| Top setup at SS | WNS >= 0 | +23.1 ps (TT +102.7, FF +145.6) | top sign-off |
| Top hold at FF | WNS >= 0 | +3.3 ps (TT +16.6, SS +26.2) | top sign-off |
| Slew | 320 ps | every pin under the limit at both levels | electrical check |
| Routing, DRC, LVS | no markers | 0 at both levels | routing, drc, lvs checks |
| Outline goals | engine 19,800 um2, top 216,500 um2 | 19,745 um2, 215,890 um2 | goals check |
| Flat timing of the hierarchy | setup and hold met at SS and FF | setup +16.4 ps (func, SS), hold +5.8 ps (func, FF); `fr_valid` +26.2 ps against the hierarchy's mean | `make flat-timing` |
| Clock through the hierarchy | insertion under 595 ps, skew under 100 ps (80 ps aimed at) | 561.8 ps insertion at SS, spread 66.8 / 52.1 / 66.8 ps (SS, TT, FF), related pairs 43.7 / 38.7 / 53.9 ps | `make clock-tree` |
| Four-state reset check | no control output unknown after reset | 0 unknown samples on the RTL and the final netlists | `make xcheck` |
| Scan shift | every chain flushes | 18 chains, 34,446 flops at the top, 3,843 an engine | `make scan-shift-*` |
| SLVT share | at most 35% of cells | 19.1% | `make slvt-share` |
| Static IR drop, both levels | 3% per rail | 1.81% on VSS (engine 0.50%, top 1.31%), 1.80% on VDD | `make ir-sum` |
| Engine IR drop | 1.0% | 0.50% (VSS), 0.42% (VDD) | engine sign-off |
| Power, workload, TT | no limit, reported | 444.7 mW for the block, 54.4 mW an engine | power checks (typical-only SRAM model) |
| Hand-off views | every view read back | see Release 1.0 | `make views` |

## What is closed and what is open

Closed:

- The specification (doc/interface.rst and doc/plan.rst), the review table
  (doc/design_review.rst, R1 to R30), the integration notes and the
  rebanking note with its cycle table from `make cycle-table`.
- The cycle-accurate reference model and its cases, the full RTL with eight
  engines and 64 macros, and the self-checking bench. Every bench case
  matches the model to the cycle, and the sustained workload takes one
  region per 256 cycles.
- RTL freeze: both levels at commit 403c550. No RTL has changed since.
- Both levels from a clean checkout to GDS, signed off, with every own
  check passing, and runs/signoff.csv recorded from that build.
- Scan: every chain ends on a flop that reset clears, so the four-state
  check passes on the final netlists, and all chains flush.
- The top's ECO repairs on the extraction. Passes 7 to 10 had repaired on
  wire load models, since the tap balance left the design counted as
  unrouted (runs/prefilter_pass11.rst).
- `make views` builds and reads back every hand-off view of both levels.

Open:

- The engine pins' clock arrivals were 23.9 ps apart at SS on the top's
  first extraction, against the 20 ps aimed at. The spread over all sinks
  (66.8 ps at SS) meets the 80 ps aim, and nothing fails on it.
- The global route estimates read long band nets faster than the
  extraction does. The 100 um bound on net length stands in for a
  calibration of the estimates, and two pins still came within 10% of the
  slew limit on the first extraction (293.0 ps at most).
- The ECO's route check finds 22 markers of the router's own checker on the
  release build, which sign-off's routing and DRC checks do not judge as
  violations.
- The engine's flow reads its constraints before each stage's parasitics,
  so its port budgets count from a reference measured without wires.
  Sign-off, which measures its own, passes with margin.
- The locked limits give 48,000 cells for the engine and 28,000 for the top
  as planned sizes, twice the specification's estimates; the measured sizes
  are held to the specification's figures in runs/synthesis.rst.

## Release 1.0

Release 1.0 is commit dbf1cb8 as built in runs/release_1.0.rst. On that
build, after `make signoff`:

| Step | Result |
|---|---|
| `make views THREADS=8` | VIEWS PASS engine, VIEWS PASS prefilter (11 minutes) |
| `signoff run signoff/engine.toml --release` | SIGNOFF PASS engine: 28 passed |
| `signoff run signoff/prefilter.toml --release` | SIGNOFF PASS prefilter: 29 passed |

The hand-off views are those of build/views on that build: GDS, LEF,
Liberty at SS, TT and FF, netlists with and without supply pins, SPEF for
each corner, the SDC of each mode and the scan description of each level.
doc/integration.rst gives the figures that chip integration needs, and
doc/rebanking.rst the note on banking the bitmap differently, both from this
build. The views are rebuilt from the commit by `make -j2 signoff` and
`make views`, since no generated view is committed.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci THREADS=8

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on the top and lock, design and bench on the engine, takes the engine through
global placement (failing on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply), holds the placed
engine to its floorplan and scan targets, and runs the early sign-off of both
levels. It took 12 minutes on 8 threads from a clean checkout with an empty
HOME, on a machine busy with two other runs.

| Target | What it makes |
|---|---|
| `make engine-place`, `make prefilter-place` | each level through detailed placement, a database per stage |
| `make engine-final engine-gds engine-views-final` | the engine through clock tree, routing, ECO, fill and GDS, and its views for the top |
| `make prefilter-final prefilter-gds` | the top's clock tree, routing, ECO, trim, fill and GDS on the engine's routed views |
| `make -j2 signoff THREADS=8` | both levels from the checkout to GDS, `signoff run --record` on the engine and then the top, and every own check on the final netlists; it fails if any of them fails |
| `make views` | the hand-off views of both levels in build/views (GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF for each corner, the SDC of each mode, the scan description), read back by scripts/check_views.tcl |
| `make views-selftest` | the view check on six broken copies of the engine's views, each of which must fail |
| `make own-checks` | scan shift through every chain, four-state reset run, flat timing, clock tree through the hierarchy, SLVT share and the IR sum |
| `make port-paths` | the worst path through each functional port group of the routed top, against the top's own registers |
| `make cycle-table` | records and cycles of the reference model and the RTL bench on every case, as in the rebanking note |
| `make check-floorplan` | the placed levels against their floorplan and scan targets |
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
| `flow/` | one Yosys or OpenROAD script per stage, the back-end make fragment and the hand-off scripts |
| `scripts/` | the project's own checks, the view check, the scan description and the cycle table |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface, design review, integration notes, rebanking note |
| `runs/` | run table, run records, layout pictures and report excerpts |
