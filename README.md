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

The pictures are the routed engine of route 12 (`make engine-picture`,
signed off) and the routed top of pass 10 (`make prefilter-picture`, flow
of commit 5a45476, not signed off): the engine with its eight macros in four
column slices along the north edge and every port on the south edge, and
the top with four columns of two engines around the spine channel, whose
band of rows holds the spine stages and merge nodes. No release build was
made.

**Status: not signed off.** No commit has yet given `SIGNOFF PASS` at both
levels from one clean `make signoff`, so release 1.0 was not made. The
engine signs off with the current flow (route 12: `SIGNOFF PASS engine: 28
passed`, setup +15.3 ps, hold +6.7 ps), also from a clean clone of commit
25ff2fa (runs/engine_signoff.rst). The top's last `SIGNOFF PASS` is pass 4
(flow of commit e307ec0 on engine route 11), whose four-state and flat
timing checks failed. The flow since then ends every chain on a reset flop
and aims the top's clock at the hierarchy's mean arrival, and with it the
four-state check and flat timing pass (pass 5). The top's sign-off has not
passed with it: pass 5 missed on scan enable slews, one input hold path
(1.4 ps) and two router markers, pass 6 on 0.4 ps of setup and four slew
pins of two spine nets that the ECO's route lengthened, and passes 7 to 10
ended the ECO 56 to 110 ps short of setup (runs/prefilter_pass5.rst). The
figures below name their runs and commits.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, regions settling within five passes | 256 cycles per region | 256.000, equal to the reference model | `bench_cycles_per_region`, top sign-off of pass 6 |
| Bench, coverage, mutants (top) | all runs pass, 90% lines and branches, 85% and 70% of mutants | bench 16 of 16 items, 100% lines and branches, 100% of mutants and of control mutants | top sign-off, pass 6 |
| Mutants (engine) | 85% and 70% | 100% and 95% (one control survivor, runs/engine_signoff.rst) | engine sign-off, route 12 |
| Cells | about 24,000 an engine, 14,000 top | 22,971 an engine, 13,029 top after synthesis | route 12, pass 6 |
| Engine sign-off | SIGNOFF PASS | PASS, 28 checks | route 12 (commit 6cb8152), and from a clean clone of 25ff2fa |
| Engine setup at SS, 943 ps, 28 ps uncertainty, 5% OCV | WNS >= 0 (+10 ps aimed at) | +15.3 ps | route 12 |
| Engine hold at FF, 8 ps | WNS >= 0 | +6.7 ps (TT +11.9, SS +24.1) | route 12 |
| Engine clock | about 235 ps insertion | 234.3 ps mean arrival at SS, 34 ps register skew | route 12 |
| Engine IR drop | 1.0% | 0.50% (VSS), 0.42% (VDD) | route 12 |
| Outline goals | engine 19,800 um2, top 216,500 um2 | 19,745 um2, 215,890 um2 | goals check, route 12 and pass 5 |
| Top sign-off | SIGNOFF PASS | FAIL on pass 6 (27 passed; slack, electrical); last PASS on pass 4 | runs/prefilter_pass5.rst, runs/prefilter_pass4.rst |
| Top setup at SS, 943 ps | WNS >= 0 | -0.4 ps on pass 6, +20.1 ps on pass 5 | top sign-off |
| Top hold at FF | WNS >= 0 | +4.7 ps on pass 6, -1.4 ps on pass 5 | top sign-off |
| Top slew | 320 ps | 4 pins over on pass 6 (369.6 ps), 12 on pass 5 | top sign-off |
| Top routing | no markers, DRC and LVS clean | 0 on pass 6, 2 corner spacing markers on pass 5 | top sign-off |
| Four-state reset check | no control output unknown after reset | 0 unknown samples on the RTL and the final netlists | `make xcheck`, passes 5 and 6 |
| Scan shift | every chain flushes | 18 chains, 34,446 flops | `make scan-shift-prefilter`, passes 5 and 6 |
| Flat timing of the hierarchy | setup and hold met at SS and FF | setup +16.4 ps, hold +4.8 ps (func); fr_* inputs +24.1 ps against the hierarchy's mean, +34.4 ps against the top's registers | `make flat-timing`, `make port-paths`, pass 5 |
| Clock through the hierarchy | insertion under 595 ps, skew under 100 ps (80 ps aimed at) | 539.0 ps insertion at SS, spread 86.3 / 76.9 / 76.9 ps (SS, TT, FF), related pairs 54.5 / 54.0 / 58.3 ps | `make clock-tree`, pass 5 |
| SLVT share | at most 35% of cells | 19.2% (pass 5), 18.8% (pass 6) | `make slvt-share` |
| Static IR drop, both levels | 3% per rail | 1.81% on VSS (engine 0.50%, top 1.31%), 1.80% on VDD | `make ir-sum`, passes 5 and 6 |
| Hand-off views | every view read back | VIEWS PASS at both levels (the top's GDS view an older copy, since make was told to keep the stage outputs) | `make views` on the build of pass 10 |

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
- Coverage and mutants at both levels, which run in CI for the top.
- The engine, from synthesis to GDS and its views, signed off whole with the
  current flow (route 12). Both of its chains end on reset flops.
- Scan: every chain ends on a flop that reset clears, found by constant
  propagation at stitching, so the four-state check passes on the final
  netlists, and all 18 chains flush.
- Flat timing of both levels' final netlists, and the clock through the
  hierarchy, pass on pass 5. The port budgets count from the hierarchy's
  mean arrival, which the tree aims the top's registers at.
- `make views` builds and reads back every hand-off view of both levels.
- The locked outline goals pass at both levels.

Open (the top's misses stand in signoff/pending with their figures):

- The top's sign-off with the current flow. Passes 6 to 10 reached the
  first extraction 45 to 49 ps short of setup, against 5 ps on pass 5, and
  only pass 6 came out of the ECO near zero. The tree's scan enable margin,
  added after pass 5, is the only change ahead of routing between passes 5
  and 9 (runs/prefilter_pass5.rst). The slew misses lie on long spine nets in the
  band that the ECO's route made longer, so repeaters on those nets ahead
  of routing, as planned for the trim's nets, are the next step.
- A clean `make signoff` passing at both levels, and release 1.0 from it.
  The clean run of commit 25ff2fa signed the engine off and was stopped when
  pass 9 at that commit had failed in the fill stage (now fixed).
- The route check's router finds 21 to 100 markers on a routed top, of which
  sign-off judged two on pass 5 and none on passes 6 and 10.
- Three changes after pass 10 have not been run: the route check's stop once
  its count no longer falls, the removal of the unused engine pin
  procedures, and fill cells taken from one list of every threshold flavor
  (the engine's list is unchanged). A rebuild takes both levels again from
  their tree stage.
- The engine's flow reads its constraints before each stage's parasitics,
  so its port budgets count from a reference measured without wires.
  Route 12 passes with margin at sign-off, which measures its own.
- The integration and rebanking notes give the figures of engine route 11
  and top pass 4, each table cell naming its run, and runs/signoff.csv
  holds the recorded figures of route 11 and pass 4.
- The locked limits give 48,000 cells for the engine and 28,000 for the top
  as planned sizes, twice the specification's estimates; the measured sizes
  are held to the specification's figures in runs/synthesis.rst.

## Release 1.0

Not made. It waits for a commit whose clean `make signoff` passes at both
levels, after which `make views` and `signoff run signoff/NAME.toml
--release` at each level are to run on the same fresh clone.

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
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | plan, interface, design review, integration notes, rebanking note |
| `runs/` | run table, run records, layout pictures and report excerpts |
