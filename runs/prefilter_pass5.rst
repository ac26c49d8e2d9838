Top passes 5 to 8
=================

Pass 5 took both levels through the changes that pass 4 left open, on the
frozen RTL: the engine was rebuilt as route 12 (runs/engine_signoff.rst),
and the top was taken from synthesis on its views with the flow of commit
6cb8152 (``make -j2 signoff THREADS=8``, 89 minutes for the top's build,
both sign-off runs and the own checks).

What changed
------------

* Scan chains end on a flop that reset clears and that keeps its value
  while the block idles. At the top, constant propagation from the reset
  ports over eight edges, with ``fr_valid`` and ``ring_in_valid`` at rest,
  finds 802 flops cleared and 445 of them stable, 151 on ``clk_core``.
  Chain 16 ends on ``u_event_counters.event_framing[2]`` (57.9 um from
  its port) and chain 17 on ``u_ring_station.u_output_buffer.count[1]``
  (14.3 um).
* The engine's views carry its mean register arrival at SS (230.5 ps). The
  tree and the ECO's tap balance aim the top's flops at the engine pins'
  mean arrival plus that figure, where they took the midpoint of the
  engine's earliest and latest flops before (212.6 ps).
* The ECO balances each column's engine pins on the extracted arrivals,
  with a chain of BUFx4 between the trunk stop and the pins.
* Global route repairs slews with a 15% margin, and the route trim only
  swaps thresholds. It no longer routes the top again.

Results
-------

The clock came through routing as the plan now expects. On the first
extraction the engine pins were at 259.6 to 279.2 ps at SS (pass 4: 250.7
to 320.8 ps), so the balance added no buffer, and after the ECO's route they
were at 270.2 to 283.7 ps. Global route ended at -20.4 ps of setup against
-88.9 ps on pass 4.

The slew margin at global route did not keep the long spine nets from the
limit. On the first extraction their far pins still reached 341 ps at SS
(``place6803/A``), and the ECO's repair on the extraction had to mend them,
so the aim of no pin within 10% of the limit there is not met.

Every own check passed::

    XCHECK PASS                      (final netlists, 0 unknown samples)
    SCAN SHIFT PASS                  (18 chains, 34,446 flops)
    PASS timing: setup WNS 16.4 ps in func at SS
    PASS timing: hold WNS 4.8 ps in func at FF
    PASS clock: insertion 539.0 ps at SS, under 595
    PASS clock: spread 86.3 ps over all sinks at SS, under 100
    PASS SLVT share 19.2% of 237732 cells, at most 35%
    PASS VSS: engine 0.50% + top 1.31% = 1.81%, at most 3.0%

The engine signed off (``SIGNOFF PASS engine: 28 passed``). The top did
not::

    FAIL  electrical   fail slew/func/SS: 12 pins over; worst
                       g_column[0].u_merge_node.u_fifo.entries[0][20]$_DFFE_PP_/SE
                       0.3253 ns (at most 0.32); TT 18 pins, FF 35 pins (0.3571 ns)
    FAIL  slack        fail hold/func/FF: -0.001394 ns, fr_data[199] to
                       u_input_buffer.entries[0][199]$_DFFE_PP_/D
    FAIL  routing      fail rules/Corner_Spacing/M3: 2, _02661_ and net7988 at
                       586.791 116.163 um, g_column[2].u_spine_stage.data_out[110]
                       and net7989 at 560.223 116.386 um
    FAIL  drc          fail rule/M3.S.6: 1 at (586.79, 116.16)
    SIGNOFF FAIL prefilter (not signed off): 25 passed; failed: routing,
    drc, slack, electrical

Setup passed at +20.1 ps and both outline goals passed.

Causes and fixes
----------------

Scan enable slews. One net of 54 scan enable pins in column 0, driven by a
BUFx24 that repair had added, reached 325 ps at SS and 357 ps at FF. The
tree stage builds the enable's tree with the case analysis lifted, on
placement estimates and to the limit itself, and no later repair sees it,
since the constraints hold the enable constant. The tree stage now builds
it with a 30% slew margin and nets under 100 um, the ECO repairs it once
more on placement estimates, and the trim checks slews at both corners.
An ECO repair on the extracted parasitics was tried first on pass 5's
database: ``repair_design`` counted the 12 misses and inserted nothing.

Input hold. The constraints measure the mean clock arrival that the port
budgets count from when they are read, and every stage read them before
its parasitics. On the extraction, sign-off took a register at 280.6 ps as
its reference at FF, and the input FIFO's flops were clocked at 338.8 ps,
so the four hold buffers on ``fr_data[199]`` were 1.4 ps short. The flow
had left that input above its 4 ps margin against its own reference. The
top's tree, global route, ECO and trim stages now read the constraints
again once their parasitics are in place.

Router markers. The ECO's route from the guides ended with no marker of the
router's own, yet the router's checker finds the two corner spacing markers
on pass 5's routed database. The ECO now runs that checker on the whole
top and routes the nets of its markers again. Run on pass 5's database,
the checker found 64 markers of five kinds (corner spacing 11, end-of-line
keep-out 38, end-of-line spacing 6, metal spacing 8, minimum width 1),
where sign-off judged two. Routing the 34 marker nets again stopped on a
pin without access (DRT-1231), so the ECO then routes the whole top again
from its guides, as it already does once.

Before and after
----------------

==========================  ==============  ==============
Figure                      Pass 4          Pass 5
==========================  ==============  ==============
Engine setup, sign-off      +0.4 ps         +15.3 ps
Top setup, sign-off         +6.1 ps         +20.1 ps
Top hold, sign-off          +7.7 ps         -1.4 ps
Engine pins, extracted      250.7-320.8 ps  259.6-279.2 ps
Flat setup, func SS         -4.7 ps         +16.4 ps
Flat hold, func FF          +2.5 ps         +4.8 ps
Clock insertion, SS         569.3 ps        539.0 ps
Clock spread, SS / FF       92.5 / 90.1 ps  86.3 / 76.9 ps
Related pairs, SS/FF/TT     65.0/89.7/80.1  54.5/58.3/54.0
Four-state, final netlists  scan_out[16:0]  0 unknown
Slew pins over 320 ps, SS   0               12
Router markers, sign-off    0               2
==========================  ==============  ==============

The spread over all sinks at SS (86.3 ps) is still above the 80 ps aimed
at, though under the 100 ps limit.

Pass 6
------

Pass 6 took the top again from its tree stage on route 12 with the fixes
above and a second form of the engine pin balance (commit 21bec60, ``make
-j2 signoff THREADS=8``, 106 minutes with both sign-off runs). The first
extraction put the engine pins at 288.0 to 315.3 ps. The balance measured a
first buffer at 38.6 ps and gave the two west columns one each, which left
21.0 ps between columns, where the rule of one buffer a round had gone to
41.7 ps on the same extraction. The route check found 100 markers and 42
after one round of 37 nets.

Sign-off::

    FAIL  electrical   fail slew/func/SS: 4 pins over; worst
                       g_column[1].u_spine_stage.data_out[232]$_DFF_P_/D 0.3696 ns
    FAIL  slack        fail setup/func/SS: -0.0004 ns, g_column[3].u_spine_stage.
                       data_out[255]$_DFF_P_/QN to u_input_buffer.entries[1][250]$_DFFE_PP_/SI
    SIGNOFF FAIL prefilter (not signed off): 27 passed; failed: slack, electrical

Routing, DRC and hold passed, and no scan enable pin was over the limit. The
four-state check, scan shift, SLVT share (18.8%) and the IR sum passed;
flat timing failed on the same setup path (-0.4 ps) with hold at +3.5 ps,
and the clock check did not run, because the own checks stopped at the
first failure. ``make signoff`` now runs them with ``-k``.

The four slew pins lie on two spine nets in the band. ``net6062`` runs
136 um from a BUFx3 at x = 299 um to ``data_out[232]`` at x = 435 um. On the
first extraction its pin had 199.6 ps, and after the ECO's route 369.6 ps,
with the driver where it was, so the ECO's route made it longer.

Passes 7 and 8
--------------

Pass 7 (commit 2f8e046) took out an ECO repair of the scan enable tree on
placement estimates, which had left the resizer on placement estimates for
the whole ECO, read the constraints again after the clock balance, and
routed marker nets again for up to three rounds (61, then 23 markers that
did not fall further). Pass 8 was pass 7 without the route check. Both
ended the ECO at -64.7 ps of setup at SS, on a path from
``free_return[38]`` through two BUFx2 that repair had put on long wires
(171.5 and 114.0 ps of slew), and with the same four pins at 368.5 ps, so
the route check was not the cause. Sign-off was not run on either.

Pass 5 had read its constraints once a stage and ended the ECO at +17.1 ps.
From commit 25ff2fa the tree, global route and ECO stages read them once,
as on pass 5, and only the trim reads them again on its extraction, so that
its hold swaps see sign-off's reference. The scan enable margin at the tree
and the route check stay. The clean run and pass 9 are of that commit.

Pass 9 and the first clean run
------------------------------

Pass 9 (commit 25ff2fa, the top from its tree stage on route 12) ended the
first extraction at -45.0 ps of setup and -48.7 ps of hold, much as pass 6
(-49.0 and -48.4 ps), where pass 5 had -5.3 and -17.1 ps. The scan enable
tree of the later passes is the only change ahead of routing. The engine
pins came out at 286.6 to 315.5 ps and the balance put one buffer on each
west column. The route check went from 67 to 35 markers in one round and no
further in two more. After the ECO the trim read -110.2 ps of setup at SS,
one slew pin over 307 ps and three hold endpoints under 4 ps, which it swapped
to RVT. The fill stage then stopped::

    [ERROR DPL-0050] No fillers found for RVTN.

A clean run of the same commit (a fresh clone with an empty build folder,
``make -j2 signoff THREADS=8``) had reached the top's detailed route by then,
with the engine signed off from the clone::

    SIGNOFF PASS engine: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

(the lock check has nothing to compare in a clone outside the project
tree). It was stopped there, since its top would have stopped in the same
fill stage. Commit 5a45476 gives the fill RVT fillers and takes the engine
pin balance out of the ECO, and pass 10 takes the top again from the ECO
of pass 9's detailed route.

Pass 10
-------

Pass 10 (commit 5a45476) took the top again from the ECO on pass 9's
detailed route, without the engine pin balance and with RVT fillers. The
taps' target fell from 550.8 to 530.9 ps, and the route check went from 67 to
21 markers, which then stayed for two more rounds. The trim read -56.0 ps of
setup and swapped three cells to RVT for hold, and the fill passed. Sign-off
(``signoff run signoff/prefilter.toml -j 8 --out build/signoff_pass10``)::

    FAIL  electrical   fail slew/func/SS: 4 pins over; worst
                       g_column[1].u_spine_stage.data_out[232]$_DFF_P_/D 0.3682 ns
    FAIL  slack        fail setup/func/SS: -0.055986 ns, free_return[38]$_DFF_P_/QN
                       to g_column[0].u_spine_stage.valid_in[7]$_SDFF_PP0_/D;
                       36 of 9708 endpoints miss

Routing, DRC, hold (+3.3 ps) and both outline goals passed. The record
check also failed, since runs/signoff.csv holds pass 4's +6.1 ps of setup::

    SIGNOFF FAIL prefilter (not signed off): 27 passed; failed: slack,
    electrical, record

The engine pin balance was therefore not the cause of the setup misses of
passes 7 to 9. What sets pass 6 apart from passes 7 to 10 is the scan
enable repair in its ECO, which left the resizer on placement estimates for
the ECO's timing repair. With the extracted parasitics, repair put BUFx2
repeaters on the long band nets of this path (171.5 ps of slew on pass 7).
Pass 5 used the extracted parasitics too and came out at +17.1 ps, but its
first extraction was 40 ps better. Both leads are left for the next pass:
the ECO's timing repair on estimates, and repeaters on the band's long
nets ahead of routing.
