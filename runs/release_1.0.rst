Release 1.0 build
=================

The release build is a fresh clone of commit dbf1cb8 with an empty build
folder and an empty HOME, taken through ``make -j2 signoff THREADS=8``,
``make views THREADS=8`` and ``signoff run signoff/NAME.toml --release
--record`` at each level, in that order, on the same clone. Commit dbf1cb8
is the flow of pass 11 (runs/prefilter_pass11.rst) with the pending list
emptied. Both levels were built from synthesis.

make signoff
------------

The target ended with status 0 after 169 minutes (01:01 to 03:50 UTC), with
both levels signed off and every own check passing::

    SIGNOFF PASS engine: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS prefilter: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, faults, record

The lock check has nothing to compare in a clone outside the project tree,
and the record check writes runs/signoff.csv when run with ``--record``
rather than comparing with it. The recorded file is committed from this
build.

==================================  ===============  ===============
Figure                              Engine           Top
==================================  ===============  ===============
Setup WNS, func, SS                 +15.3 ps         +23.1 ps
Hold WNS, func, FF                  +6.7 ps          +3.3 ps
Hold WNS, func, TT                  +11.9 ps         +16.6 ps
Clock latency, SS                   234.3 ps         504.2 ps
Clock skew / port skew, SS          34.5 / 17.5 ps   58.7 / 39.7 ps
Clock slew                          41.9 ps          40.4 ps
IR drop                             0.50%            1.38%
Die area (goal)                     19,745 um2       215,890 um2
                                    (19,800)         (216,500)
Placed cells                        27,489           18,865
Cells after synthesis               22,971           13,029
Power, workload, TT (estimate)      54.4 mW          444.7 mW
DRC markers, router violations      0, 0             0, 0
Cycles per region, bench            256              256
==================================  ===============  ===============

The engine came out the same as route 12 (runs/engine_signoff.rst), and the
top the same as pass 11: its first extraction read +4.3 ps of setup and
-36.1 ps of hold, as on pass 11.

Own checks::

    XCHECK PASS                      RTL and final netlists, 0 unknown samples
    SCAN SHIFT PASS                  engine 3,843 flops; top 34,446 flops, 18 chains
    PASS timing: setup WNS 16.4 ps in func at SS
    PASS timing: setup WNS 294.1 ps in shift at SS
    PASS timing: hold WNS 5.8 ps in func at FF
    PASS timing: hold WNS 6.8 ps in shift at FF
    PASS clock: insertion 561.8 ps at SS, under 595
    PASS clock: spread 66.8 ps over all sinks at SS, under 100
    PASS clock: skew 43.7 ps between related sinks at SS, under 100
    PASS SLVT share 19.1% of 238777 cells, at most 35%
    PASS VDD: engine 0.42% + top 1.38% = 1.80%, at most 3.0%
    PASS VSS: engine 0.50% + top 1.31% = 1.81%, at most 3.0%

The clock check read a spread of 52.1 ps at TT and 66.8 ps at FF, with
related pairs at 38.7 ps (TT) and 53.9 ps (FF), so the spread is under the
80 ps aimed at in every corner. The engine pins were at 283.3 to 307.2 ps at
SS on the first extraction (23.9 ps apart, against the 20 ps aimed at); the
ECO does not report them again after its route.

Flat timing wrote the worst path through each port group at SS against the
hierarchy's mean arrival::

    setup from fr_valid: 26.2 ps, fr_valid to u_input_buffer.count[1]$_SDFF_PP0_/D
    setup to fr_ready: 55.0 ps, u_input_buffer.count[0]$_SDFF_PP0_/QN to fr_ready
    setup from res_ready: 61.5 ps, res_ready to stall_event$_DFF_P_/D
    setup to res_valid: 54.1 ps, u_output_buffer.read_ptr$_SDFFE_PN0P_/QN to res_data[36]

Against the top's own registers (``make port-paths`` on the same build, SS
for setup and FF for hold)::

    setup from fr_valid: 23.1 ps, fr_valid to u_input_buffer.count[1]$_SDFF_PP0_/D
    setup to fr_ready: 58.1 ps, u_input_buffer.count[0]$_SDFF_PP0_/QN to fr_ready
    setup from res_ready: 58.5 ps, res_ready to stall_event$_DFF_P_/D
    setup to res_valid: 56.5 ps, u_output_buffer.read_ptr$_SDFFE_PN0P_/QN to res_data[36]
    hold from fr_valid: 3.3 ps, fr_data[95] to u_input_buffer.entries[1][95]$_DFFE_PP_/D
    hold to fr_ready: 88.5 ps, core_reset_n_sync$_DFF_P_/QN to fr_ready
    hold from res_ready: 35.1 ps, res_ready to taken_event$_DFF_P_/D
    hold to res_valid: 93.0 ps, u_output_buffer.entries[1][7]$_DFFE_PP_/QN to res_data[7]

Both references pass on every port group.

make views
----------

``make views THREADS=8`` took 11 minutes on the same clone and read every
view back::

    VIEWS PASS engine
    VIEWS PASS prefilter

The views in build/views (sizes in bytes):

======================  ===========  =========================  ===========
Engine                  Size         Top                        Size
======================  ===========  =========================  ===========
engine.gds              55,088,914   prefilter.gds              191,978,546
engine.lef              54,562       prefilter.lef              65,138
engine.v                3,313,206    prefilter.v                2,403,387
engine.pg.v             4,138,158    prefilter.pg.v             2,969,619
engine_ss.lib           213,110      prefilter_ss.lib           271,038
engine_tt.lib           212,549      prefilter_tt.lib           270,775
engine_ff.lib           212,441      prefilter_ff.lib           270,696
engine_ss.spef          50,421,033   prefilter_ss.spef          67,511,399
engine_tt.spef          50,421,033   prefilter_tt.spef          67,511,399
engine_ff.spef          50,421,033   prefilter_ff.spef          67,511,399
engine_func.sdc         154,017      prefilter_func.sdc         226,887
engine_shift.sdc        157,650      prefilter_shift.sdc        234,973
engine_scan.txt         294,186      prefilter_scan.txt         3,345,778
======================  ===========  =========================  ===========

The three SPEF files of a level are the same size because the kit has one
set of extraction rules, which serves every corner.

Release runs
------------

``signoff run signoff/NAME.toml --release -j N --out build/release/NAME`` at
each level on the same clone, after ``make views``::

    SIGNOFF PASS engine: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS prefilter: 29 passed; not applicable: lock, frozen,
    antenna, rebuilt, faults

The record check passed at both levels against the runs/signoff.csv that
``make signoff`` had just written. The first release runs were started
with ``--record`` as well and stopped at once with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``,
so they ran again without it. The engine's release run took 16 minutes and
the top's 58, most of it in the routing and DRC checks.

Not checked
-----------

* The DRC deck ran on 447 of the top's 2,232 windows and on 40 of the
  engine's 200, as sign-off draws them. The rest of each die was not run.
* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device, and it did not look inside the
  engines at the top.
* The engines' timing at the top comes from their Liberty views. Flat timing
  of both final netlists (above) is the project's own check of it.
