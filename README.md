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

The pictures are the routed engine and top of the 8c2c219 build
(`make engine-picture`, `make prefilter-picture`): the engine with its eight
macros in four column slices along the north edge and every port on the
south edge, and the top with four columns of two engines around the spine
channel, whose band of rows holds the spine stages and merge nodes.

**Status: SIGNOFF PASS at both levels on the 8c2c219 build, with one
floorplan target open.** That build is a fresh clone of commit 8c2c219 with
an empty build folder and an empty HOME, built by `make -j2 signoff
THREADS=8`. Its engine sign-off gave SIGNOFF PASS (27 checks passed), its
top sign-off SIGNOFF PASS (28 passed), and every own check of `make
signoff` passed (runs/extractor_refetch.rst). `make views` then gave VIEWS
PASS at both levels. The floorplan check that CI runs finds the engine's
starting utilization at 49.05%, against 48% within 1 point, and that miss
stands in signoff/pending. The survivor extractor emits one fail
address a cycle, for rows of any fail count, inside the outline of release
1.0. Every figure below comes from that build unless its row says otherwise.

## Targets and results

| Target | Specification | 8c2c219 build | Source |
|---|---|---|---|
| Throughput, regions settling within five passes | 256 cycles per region | 256.000, equal to the reference model | `bench_cycles_per_region`, both sign-off runs |
| Survivor extraction | one fail address a cycle | one a cycle for rows of one fail (`bench_survivor_record_spacing` 1) and of one to six fails (`bench_survivor_mix_record_spacing` 1); release 1.0: 4 cycles for a row of one fail | bench `one_engine` test, both sign-off runs |
| Bench, coverage, mutants (top) | all runs pass, 90% lines and branches, 85% and 70% of mutants | bench passed, 100% lines and branches, 100% of mutants and of control mutants | top sign-off |
| Mutants (engine) | 85% and 70% | 100% and 95% (one control survivor, runs/engine_signoff.rst) | engine sign-off |
| Cells | about 24,000 an engine, 14,000 top | 25,296 an engine, 13,029 top after synthesis; 28,931 and 18,991 placed | both sign-off runs |
| Sign-off | SIGNOFF PASS at both levels | **PASS** at both levels: engine 27 checks passed, top 28 | `make signoff` |
| Engine setup at SS, 943 ps, 28 ps uncertainty, 5% OCV | WNS >= 0 (+10 ps aimed at) | +19.4 ps (TT +96.2, FF +133.3) | engine sign-off |
| Engine hold at FF | WNS >= 0 | +3.9 ps (TT +10.3, SS +22.1) | engine sign-off |
| Top setup at SS | WNS >= 0 | +7.1 ps (TT +90.8, FF +135.6) | top sign-off |
| Top hold at FF | WNS >= 0 | +8.8 ps (TT +15.6, SS +21.9) | top sign-off |
| Slew | 320 ps | every pin under the limit at both levels | electrical check |
| Clock pin slew at TT | 60 ps | engine 43.7 ps, top 56.4 ps | clocks check |
| Routing, DRC, LVS | no markers | 0 at both levels | routing, drc, lvs checks |
| Engine starting utilization | 48% (within 1 point in `make check-floorplan`) | **49.05%** (3,242.1 um2 of cells and 5,617.9 um2 of macros in a 190.08 x 95.04 um core), listed pending | engine floorplan of the 8c2c219 build, `make check-floorplan` |
| Outline goals | engine 19,800 um2, top 216,500 um2 | 19,745 um2 (198.72 x 99.36 um), 215,890 um2 (929.28 x 232.32 um) | goals check |
| Flat timing of the hierarchy | setup and hold met at SS and FF | setup +1.1 ps (func, SS), hold +3.1 ps (func, FF); `fr_last` into the input FIFO +1.1 ps against the hierarchy's mean | `make flat-timing` |
| Clock through the hierarchy | insertion under 595 ps, skew under 100 ps (80 ps aimed at) | 545.8 ps insertion at SS, spread 72.1 / 71.2 / 72.9 ps (SS, TT, FF), related pairs 42.9 / 48.3 / 53.2 ps | `make clock-tree` |
| Four-state reset check | no control output unknown after reset | 0 unknown samples on the RTL and the final netlists | `make xcheck` |
| Scan shift | every chain flushes | 18 chains, 36,702 flops at the top, 4,125 an engine | `make scan-shift-*` |
| SLVT share | at most 35% of cells | 19.8% | `make slvt-share` |
| Static IR drop, both levels | 3% per rail | 1.74% on VDD (engine 0.34%, top 1.40%), 1.68% on VSS (0.35%, 1.33%) | `make ir-sum` |
| Engine IR drop | 1.0% | 0.35% | engine sign-off |
| Power, workload, TT | no limit, reported | 450.1 mW for the block, 55.1 mW an engine | power checks (typical-only SRAM model) |
| Hand-off views | every view read back | VIEWS PASS at both levels | `make views` |

## What is closed and what is open

Closed:

- The specification (doc/interface.rst and doc/plan.rst), the review table
  (doc/design_review.rst, R1 to R30), the integration notes and the
  rebanking note with its cycle table from `make cycle-table`.
- The cycle-accurate reference model and its cases, the full RTL with eight
  engines and 64 macros, and the self-checking bench. Every bench case
  matches the model to the cycle, and the sustained workload takes one
  region per 256 cycles.
- The survivor extractor emits one fail address a cycle. It takes each
  fetched row from the masked macro output into `current` or one held row,
  and drops and fetches again a row that finds both busy. The bench's
  `survivor_rate` case fails on the extractor of release 1.0 (records 4
  cycles apart), its `survivor_mix` case fails on the single held row of
  cbbd892 (2 cycles apart), and both pass on the current one.
- The engine's `wr_*` and `core_reset` input floors in signoff/engine.toml
  are 0.56 and 0.62 ns, the figures its constraints are built to, and the
  engine's sign-off on the 8c2c219 build holds them.
- Both levels from a clean checkout to GDS with SIGNOFF PASS, inside the
  outline goals, and every own check passing.
- `make views` builds and reads back every hand-off view of both levels.

Open:

- The engine's starting utilization is 49.05%, 0.05 points beyond the
  floorplan check's tolerance of 1 point around 48%, and stands in
  signoff/pending. The floorplan rounds the core height to the nearest
  2.16 um step, and the core of the outline goal is the step nearest to
  48%. The next step gives 46.9% but a die of 20,613 um2, over the goal of
  19,800. The engine's cell area at the floorplan was 3,202.9 um2 at
  0ca2ddf (48.8%) and 3,242.1 um2 at 8c2c219, which adds one flop.
- The engine pins' clock arrivals were 23.9 ps apart at SS on release 1.0's
  first top extraction, against the 20 ps aimed at, and were not measured
  again.
- The global route estimates read long band nets faster than the
  extraction does. The 100 um bound on net length stands in for a
  calibration of the estimates.
- The top ECO's route check finds 41 markers of the router's own
  checker on the 8c2c219 build (22 on release 1.0), which sign-off's
  routing and DRC checks do not judge as violations.
- The engine's flow reads its constraints before each stage's parasitics,
  so its port budgets count from a reference measured without wires.
  Sign-off, which measures its own, passes.
- The locked limits give 48,000 cells for the engine and 28,000 for the top
  as planned sizes, twice the specification's estimates; the measured sizes
  are held to the specification's figures in runs/synthesis.rst.
- The release runs (`signoff run --release`) have not been made on the
  8c2c219 build. Release 1.0 below is the last build on which they ran.

## Release 1.0

Release 1.0 is commit dbf1cb8 as built in runs/release_1.0.rst. Its
extractor takes four cycles for a row of one fail. On that build, after
`make signoff`:

| Step | Result |
|---|---|
| `make views THREADS=8` | VIEWS PASS engine, VIEWS PASS prefilter (11 minutes) |
| `signoff run signoff/engine.toml --release` | SIGNOFF PASS engine: 28 passed |
| `signoff run signoff/prefilter.toml --release` | SIGNOFF PASS prefilter: 29 passed |

doc/integration.rst and doc/rebanking.rst give the 8c2c219 build's
figures. Views are rebuilt from a commit by `make -j2 signoff` and `make
views`, since no generated view is committed.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci THREADS=8

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on the top and lock, design and bench on the engine, takes the engine through
global placement (failing on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply), holds the placed
engine to its floorplan and scan targets, and runs the early sign-off of both
levels. On commit 6551f73 it took 9 minutes 16 seconds on 8 threads from a
clean checkout with an empty HOME.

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
