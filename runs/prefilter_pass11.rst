Top pass 11
===========

Pass 11 took the top again from global route on the tree of pass 9 (engine
route 12), with the flow of commit 4cd13cd (``make prefilter-final
prefilter-gds THREADS=8``, with make told to keep the tree stage and the
engine as built: 57 minutes). Sign-off ran on it with ``signoff run
signoff/prefilter.toml -j 6 --out build/signoff_pass11``.

Causes found
------------

The ECO repaired without the extraction. Its log on pass 10 has three
``EST-0027`` warnings (no estimated parasitics, wire load models in use),
one before each repair, and its setup repair began at +2.0 ps where the
extraction had just read -45.0 ps. repair_timing takes its parasitics from
the detailed routes only when the design counts as routed, and the tap
balance ahead of it takes the wires off the delay chains that it changes.
The ECO now prints the routed state after the balance (``Routed after the
balance: 0`` on this pass), so passes 7 to 10 repaired every path on pin
loads alone and then routed the whole top again.

Three repairs were run on pass 9's route and its extraction, each on a
copy of the stage's start, to see which parasitics each uses:

====================================  ==========================================
Parasitics source before the repairs  What the repairs read
====================================  ==========================================
placement                             repair_design took the worst slack from
                                      -45.0 to +2.0 ps without a repair, so it
                                      had estimated every net again
detailed routes, with repair_design   repair_design stopped on a net whose loaded
                                      global route did not reach both its pins
                                      (RSZ-0074)
detailed routes, repair_timing only   setup -45.0 to +22.0 ps, hold -19.9 to
                                      +10.1 ps (52 buffers), on the extraction
====================================  ==========================================

The ECO now sets the source to the detailed routes and runs no
repair_design.

The same extraction had 41 pins over the 320 ps slew limit, up to 471.7 ps
at SS on ``g_column[0].u_spine_stage.data_out[227]``, at the end of a 183 um
net from a BUFx3 in the band. The repair at global route had left those
nets, as its estimates read them faster than the extraction did. Global
route now repairs with no net longer than 100 um, the figure that the scan
enable's tree already used.

Results
-------

Global route inserted 1,364 buffers in 1,298 nets for the length bound, and
moved 917 cells off the engines in legalization. Its estimate ended at
-51.0 ps of setup on one scan path (``g_column[3].u_spine_stage.data_out[255]``
to ``u_input_buffer.entries[1][250]`` SI, which crosses the die), with
18,764 logic cells and no overflow.

The first extraction read setup +4.3 ps (pass 9: -45.0 ps) and hold
-36.1 ps at FF. Its worst slew was 293.0 ps on ``_17318_/A2``, and two pins
came within 10% of the limit (over 288 ps), where pass 9 had 41 pins over
it.

The ECO began at +4.3 ps of setup and -23.2 ps of hold after the tap
balance. Setup repair swapped 685 cells to faster thresholds and reached
+15.5 ps (108 endpoints stayed inside its 25 ps margin), and hold repair
inserted 93 buffers to +10.0 ps. 205 nets took new guides, the whole top was
routed again, and the route check went from 52 to 22 markers in one round
of 27 nets and stayed at 22 after a second of 7 nets.

The trim read +29.2 ps of setup and +0.6 ps of hold on the ECO's
extraction, found no pin within 4% of the slew limit, and swapped hold
paths' cells to slower thresholds to +25.3 ps of setup and +4.0 ps of hold
(18,865 logic cells, SLVT 15.6%).

Sign-off::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    FAIL  record       15 of 16 items passed
            fail cell_area_um2: 2846.5, recorded as 2640.4 (within 52.8)
    SIGNOFF FAIL prefilter (not signed off): 29 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, faults

Setup +23.1 ps at SS and hold +3.3 ps at FF in the functional mode, IR drop
1.38%, clock skew 58.7 ps and port skew 39.7 ps, clock slew 40.4 ps, 0
router violations and 0 DRC markers outside the stock rules. The record
check compares with runs/signoff.csv, which held pass 4; the clean run of
commit dbf1cb8 (runs/release_1.0.rst) records it again.

Pass 11's build is the flow's result from the tree of pass 9, and that clean
run rebuilt the same top from its checkout: its first extraction read the
same +4.3 ps of setup and -36.1 ps of hold, and its ECO began at the same
figures.
