Runs
====

Each row is one run that decided something, at either level. Setup
is the worst slack at SS and hold the worst slack at FF, both in the
functional mode. Placement and clock tree figures are on estimated wires,
route figures on the flow's extraction. The area is OpenROAD's design area,
for the engine cells and the eight macros (5,618 um2) without fill, over a
core of 18,065 um2 (19,745 um2 for route 13 and 18,896 um2 for route 14,
whose larger cores follow the extractor's read-ahead queue and its two held
rows), and for the top its own cells. DRC is the router's count, and the drc check of sign-off where
it ran.

.. image:: engine_layout.png
   :alt: routed engine, macros along the north edge and pins on the south edge

The picture shows the routed engine from ``make engine-picture``: M2 blue,
M3 red, M4 green, M5 orange and M6 purple, with the eight macros along the
north edge.

=========  ===========  ==========  ========  ==========  ========  ==============  ==========  ===========================
Run        Stage        Setup WNS   TNS       Hold WNS    Overflow  DRC             Area (um2)  Record
                        (ps)        (ps)      (ps)
=========  ===========  ==========  ========  ==========  ========  ==============  ==========  ===========================
cts-leaf   clock tree   +18.0       0         repaired    n/a       n/a             9,451       engine_macro_clock.rst
cts-hub    clock tree   +19.1       0         +8.8        n/a       n/a             9,249       engine_macro_clock.rst
route-1    extracted    +2.0        0         -8.8        0         0               9,250       engine_route.rst
route-2    extracted    +22.2       0         -12.7       0         0, drc passed   9,284       engine_route.rst
route-3    extracted    +19.6       0         -12.3       0         0               9,275       engine_route.rst
route-5    extracted    -84.8       -1,066    +1.3        0         not read        n/a         engine_route.rst
route-6    sign-off     +23.4       0         -6.3        0         0, drc passed   9,296       engine_signoff.rst
route-7    extracted    +22.2       0         -6.3        0         0               9,349       engine_route.rst
route-8    sign-off     +23.4       0         +4.2        0         0, drc passed   9,296       engine_signoff.rst
route-9    sign-off     +17.8       0         +4.6        0         0, drc passed   9,354       engine_signoff.rst
route-10   sign-off     +17.4       0         +7.7        0         0, drc passed   9,340       engine_signoff.rst
route-11   sign-off     +0.4        0         +4.2        0         0, drc passed   9,314       engine_signoff.rst
route-12   global       +11.1       0         +7.7        0         n/a             9,383       engine_signoff.rst
route-12   sign-off     +15.3       0         +6.7        0         0, drc passed   9,384       engine_signoff.rst
release    sign-off     +15.3       0         +6.7        0         0, drc passed   9,384       release_1.0.rst
route-13   global       -0.0        0         +4.8        0         n/a             10,123      extractor_queue.rst
route-13   extracted    -8.7        -11       +6.5        n/a       n/a             10,139      extractor_queue.rst
route-13   sign-off     +16.5       0         +6.5        0         0, drc passed   10,139      extractor_queue.rst
route-14   global       +9.3        0         +6.5        not read  n/a             9,951       extractor_refetch.rst
route-14   sign-off     +3.2        0         +3.7        n/a       0, drc passed   not read    extractor_refetch.rst
route-15   global       -4.9        -10       +5.8        0         n/a             9,583       extractor_refetch.rst
route-15   extracted    -1.3        -2        +4.8        n/a       n/a             9,583       extractor_refetch.rst
route-16   global       +13.0       0         +7.4        0         n/a             9,606       extractor_refetch.rst
route-16   extracted    +5.3        0         +3.5        n/a       n/a             9,606       extractor_refetch.rst
route-16   sign-off     +19.4       0         +3.9        0         0, drc passed   9,606       extractor_refetch.rst
=========  ===========  ==========  ========  ==========  ========  ==============  ==========  ===========================

========================  =========  ==============  ========  =============  ========  =====  ===============  ===================
Run                       Stage      Setup WNS (ps)  TNS (ps)  Hold WNS (ps)  Overflow  DRC    Cells            Record
========================  =========  ==============  ========  =============  ========  =====  ===============  ===================
synth, both levels        synthesis  n/a             n/a       n/a            n/a       n/a    22,967 / 11,815  synthesis.rst
engine place              placement  +3.1            0         n/a            n/a       n/a    24,032           engine_route.rst
top place, first          placement  -387.2          -88,056   n/a            n/a       n/a                     prefilter_place.rst
top place, merge fan-in   repair     -105.6          -687      n/a            n/a       n/a                     prefilter_place.rst
top place, last           placement  -163.3          -6,901    n/a            n/a       n/a    15,553           prefilter_place.rst
top place, merge change   placement  -37.9           -287      n/a            n/a       n/a    16,339           prefilter_place.rst
top tree                  tree       -70.5           -19,616   -10.4          n/a       n/a                     prefilter_route.rst
top global route          route      -416.7          -176,573  -93.9          76,302    n/a                     prefilter_route.rst
band place                placement  +0.3            0         n/a            n/a       n/a                     prefilter_band.rst
band tree                 tree       -57.7           -14,145   +7.8           n/a       n/a    17,342 logic     prefilter_band.rst
band global route         route      -425.2          -122,298  -11.6          3,904     n/a                     prefilter_band.rst
band pass 2 tree          tree       -44.0           -7,932    +7.6           n/a       n/a    17,465 logic     prefilter_band.rst
band pass 2 global        route      -138.6          -31,903   +7.8           3,263     n/a    17,907 logic     prefilter_band.rst
band pass 2 final         extracted  -250.9          -27,293   -3.5           n/a       6,937  18,230 logic     prefilter_band.rst
band pass 2 sign-off      sign-off   -228.4          n/a       -12.7          n/a       7,101  13,020 synth     prefilter_band.rst
pass 3, 95f43b1 global    route      -25.7           -3,789    +4.7           734       n/a    17,373 logic     prefilter_pass3.rst
pass 3, 95f43b1 ECO       estimated  -12.3           n/a       -16.9          n/a       414    n/a              prefilter_pass3.rst
pass 3, 995ac2b global    route      +20.2           0         +4.1           860       n/a    17,518 logic     prefilter_pass3.rst
pass 3, 995ac2b final     extracted  -29.2           -5,312    +11.3          n/a       12     18,998 logic     prefilter_pass3.rst
pass 3, 0841e85 global    route      -34.6           -123      -0.7           0         n/a    17,524 logic     prefilter_pass3.rst
pass 3, 0841e85 final     extracted  +13.6           0         +0.9           n/a       0      17,856 logic     prefilter_pass3.rst
pass 3, 0841e85 signoff   sign-off   +14.8           n/a       -0.07          n/a       0      13,070 synth     prefilter_pass3.rst
pass 4, e307ec0 global    route      -88.9           -89       -24.4          0         n/a    17,571 logic     prefilter_pass4.rst
pass 4, e307ec0 ECO       extracted  +8.3            0         +4.4           n/a       0      17,934 logic     prefilter_pass4.rst
pass 4, e307ec0 trim      extracted  +6.1            0         +4.6           n/a       0      17,934 logic     prefilter_pass4.rst
pass 4, e307ec0 signoff   sign-off   +6.1            n/a       +7.7           n/a       0      13,029 synth     prefilter_pass4.rst
pass 5, 6cb8152 global    route      -20.4           -40       +6.2           not kept  n/a    17,455 logic     prefilter_pass5.rst
pass 5, 6cb8152 route     extracted  -5.3            -14       -17.1          n/a       0      17,455 logic     prefilter_pass5.rst
pass 5, 6cb8152 final     extracted  +17.1           0         +4.8           n/a       0      17,820 logic     prefilter_pass5.rst
pass 5, 6cb8152 signoff   sign-off   +20.1           n/a       -1.4           n/a       2      13,029 synth     prefilter_pass5.rst
pass 6, 21bec60 route     extracted  -49.0           -711      -48.4          n/a       0      17,472 logic     prefilter_pass5.rst
pass 6, 21bec60 trim      extracted  -0.4            0         +5.3           n/a       0      17,935 logic     prefilter_pass5.rst
pass 6, 21bec60 signoff   sign-off   -0.4            n/a       +4.7           n/a       0      13,029 synth     prefilter_pass5.rst
pass 7, 2f8e046 trim      extracted  -64.6           -1,882    +7.1           n/a       n/a    17,978 logic     prefilter_pass5.rst
pass 8, no check, trim    extracted  -64.7           -1,882    +7.1           n/a       n/a    17,978 logic     prefilter_pass5.rst
pass 9, 25ff2fa route     extracted  -45.0           -724      -48.7          n/a       n/a    n/a              prefilter_pass5.rst
pass 9, 25ff2fa trim      extracted  -110.2          -3,753    +4.1           n/a       n/a    17,841 logic     prefilter_pass5.rst
pass 10, 5a45476 trim     extracted  -56.0           -1,311    +3.4           n/a       21     17,897 logic     prefilter_pass5.rst
pass 10, 5a45476 signoff  sign-off   -56.0           n/a       +3.3           n/a       0      13,029 synth     prefilter_pass5.rst
pass 11, 4cd13cd global   route      -51.0           -51       -4.1           0         n/a    18,764 logic     prefilter_pass11.rst
pass 11, 4cd13cd route    extracted  +4.3            0         -36.1          n/a       n/a    18,764 logic     prefilter_pass11.rst
pass 11, 4cd13cd trim     extracted  +25.3           0         +4.0           n/a       22     18,865 logic     prefilter_pass11.rst
pass 11, 4cd13cd signoff  sign-off   +23.1           n/a       +3.3           n/a       0      13,029 synth     prefilter_pass11.rst
release, dbf1cb8          sign-off   +23.1           n/a       +3.3           n/a       0      13,029 synth     release_1.0.rst
pass 12, a3a089d global   route      -28.1           -901      -3.6           0         n/a    19,284 logic     extractor_queue.rst
pass 12, a3a089d route    extracted  -55.2           -2,278    -4.7           n/a       n/a    19,289 logic     extractor_queue.rst
pass 12, a3a089d trim     extracted  +0.6            0         +4.0           n/a       27     19,340 logic     extractor_queue.rst
pass 12, a3a089d signoff  sign-off   +0.6            n/a       +2.3           n/a       0      13,029 synth     extractor_queue.rst
pass 13, 8c2c219 global   route      -15.1           -404      +7.9           0         n/a    18,904 logic     extractor_refetch.rst
pass 13, 8c2c219 route    extracted  -29.3           -193      -20.9          n/a       n/a    18,904 logic     extractor_refetch.rst
pass 13, 8c2c219 trim     extracted  +7.4            0         +8.8           n/a       41     18,991 logic     extractor_refetch.rst
pass 13, 8c2c219 signoff  sign-off   +7.1            n/a       +8.8           n/a       0      13,029 synth     extractor_refetch.rst
gates try 1, trim         extracted  +2.9            0         +4.1           n/a       0      17,944 logic     prefilter_pass4.rst
gates try 1, signoff      sign-off   +2.9            n/a       +4.1           n/a       n/a    not run          prefilter_pass4.rst
gates try 2, trim         extracted  +7.7            0         +4.9           n/a       6      n/a              prefilter_pass4.rst
========================  =========  ==============  ========  =============  ========  =====  ===============  ===================

The two gates rows are the trials of a gate on each scan output after pass
4, which are not in the flow; their sign-off row is a run of the slack and
electrical checks only, which failed on the port buffer rule.

Route 5 reads the engine's raised input budgets (560 ps for ``wr_*``, 620 ps
for ``core_reset``) on a layout repaired for the old ones. The top's rows
up to the gap floorplan's global route come from the engine's placed views,
the band rows from the routed views of route 10. For the band sign-off row
the DRC column holds the router's markers that sign-off's routing check
counts.
