R29: placement parasitics against the global route
===================================================

R24's tree stage ended at -72.1 ps of setup at SS on placement parasitics, and the global
route stage read -251.3 ps on the same netlist before its setup repair (its repair
report, iteration 0, 3,456 endpoints). Routed and extracted, R24 read -146.1 ps. So
every setup repair before global route aimed at a target about 180 ps too easy. R29
finds where the difference arises on R24's own databases and sets the estimate of the
placement and tree stages from what the global router did. Nothing was placed, built or
routed again. Every figure below comes from re-timing a stored database.

How it was read
---------------

Each view is one OpenROAD run on 2 threads that loads one database, the SS libraries
alone, the functional constraints with propagated clocks and the flow's ECO margin on
the seal compares, as the tree and global-route stages time them. The scripts and their
outputs are in ``build/r29/``.

=========================  ==============================  ====================================
view                       database                        parasitics
=========================  ==============================  ====================================
tree                       R24 ``6_1_cts.odb``             ``estimate_parasitics -placement``,
                                                           the flow's settings of commit f0ff196
netlist                    R24 ``6_2_groute.odb``          the same placement estimate
global route               R24 ``6_2_groute.odb``          ``estimate_parasitics -global_routing``
                                                           on the stage's routes (below)
extracted                  R24 ``6_final.odb``             ``6_final.SS.spef``
=========================  ==============================  ====================================

``read_guides`` loads the stage's guide file but refuses estimation from it (GRT-0008),
and its segments fail ``grt::read_segments`` on missing pin vias. We rebuilt the segments
from the guide file (``guides_to_segments.py``): every guide box longer than one gcell
becomes a wire between the centres of its end gcells, and a via joins two adjacent
layers wherever one of their boxes ends on a gcell that both cover. ``read_segments``
takes the result, and the view then reproduces the stage's own report:

=====================================  ======================  ======================
global route, SS                       R24 stage summary       rebuilt routes
=====================================  ======================  ======================
WNS                                    -159.4 ps               -159.4 ps
TNS                                    -91.68 ns               -90.70 ns
failing endpoints                      2,543                   2,531
=====================================  ======================  ======================

The rebuilt routes total 1,426,838 um where the router reported 1,757,336 um. One
gcell (0.57 um) more on each of the 588,783 wires would come to 335,606 um, about the
difference, so the router's figure appears to count whole gcells. 185 pins, mostly ``out_data`` ports, have no route to them (EST-0026).

The 200 worst setup endpoints of the global-route view were taken, one path each, and
at every other view the path from the same startpoint to the same endpoint was timed.
Register and port names survive the stage's repairs, so the match is by name. On these
200 paths the global-route netlist has 806 driving instances. Of these, 770 are in the
tree database unchanged, 32 were resized (20 threshold swaps, 12 size changes), and 4 were added at
global route (two rebuffers, a wire buffer and the hold buffer ``hold20108`` on
``out_ready``). Path classes follow the endpoint: ``u_crossbar`` (crossbar),
``g_bank`` (bank append loop), ``u_egress`` (egress) and ``g_lane`` (lanes), and
every other endpoint is in "other".

Where the difference goes
-------------------------

We split the step from the tree view to the global-route view into four parts. The
netlist step re-times the global-route netlist with the tree stage's own estimate. The
other three change only the parasitics on that netlist:

- The layer RC step sets the placement estimate to the length-weighted RC of the layers
  that the global router used, horizontal and vertical apart, for signal and clock nets.
- The detour step scales those values by the global-route length over the Steiner
  length (1.090 for signal nets, 1.047 for clock nets).
- The vias and pin access step is what is left, up to the global-route estimate.

Mean change of slack in ps over the 200 paths, clock part (launch and capture) / data
part, with the step's total in parentheses:

================  ===  =======  ================  ================  ================  ==================
class             n    total    netlist           layer RC          detours           vias, pin access
================  ===  =======  ================  ================  ================  ==================
crossbar          39   -121.4   0.0 / +3.6        -13.9 / +7.6      -2.8 / -26.4      +17.6 / -109.8
                                (+4.5)            (-4.5)            (-28.7)           (-92.8)
bank append loop  98   -92.6    0.0 / +8.4        -6.1 / +2.1       -1.4 / -24.0      +2.7 / -76.7
                                (+8.5)            (-1.8)            (-24.8)           (-74.5)
egress            49   -92.1    0.0 / -29.8       +13.4 / -8.6      +3.5 / -19.6      +2.1 / -54.7
                                (-29.8)           (+6.0)            (-16.0)           (-52.4)
lanes             14   -111.1   0.0 / +9.3        -13.6 / +7.7      -2.7 / -22.5      -2.7 / -87.1
                                (+9.4)            (-3.8)            (-24.7)           (-92.0)
all               200  -99.4    0.0 / -1.8        -3.4 / +1.0       -0.6 / -23.3      +5.1 / -78.5
                                (-1.6)            (-0.5)            (-23.4)           (-73.9)
================  ===  =======  ================  ================  ================  ==================

The spread of the total is 25.5 ps over all paths (crossbar 23.3, bank 27.1, egress
12.4, lanes 11.4).

**Netlist.** The repairs at global route cost nothing on average. Sizing gains 4 to 9 ps
in the crossbar, bank and lane paths. Egress loses 29.8 ps, mostly because 24 of its 49
paths start at ``out_ready``, which now runs through the hold buffer (BUFx2, 50 ps).

**Layer RC.** The layers are not the cause. The global router put the signal nets on
M2 20%, M3 31%, M4 18%, M5 13%, M6 16% and M7 2% of their length, which averages
28.8 ohm/um and 0.172 fF/um. Nets of 50 um and more ride higher (M5 and M6 take 48%),
at 23.1 ohm/um. The platform's ``set_wire_rc -signal`` assumes 32.3 ohm/um and
0.173 fF/um, so it is slightly pessimistic per micron. The clock is the exception. The
flow estimated clock wires on M5 (19.3 ohm/um), but 55% of the clock length went on M2
and M3 at the leaves (30.6 ohm/um), so every clock pin arrives later at global route.
On these paths the launch arrives 30.3 ps later and the capture 26.9 ps later, which
largely cancels in slack but not at every endpoint.

**Detours.** Over all signal nets the global routes run 9.0% longer than the Steiner
trees (12.2% on nets of 20 um and more, 14.0% over 60 um). Against the half-perimeter,
the path nets of 30 to 60 um run 40% longer.

**Vias and pin access** take three quarters of the difference, almost all of it in
the data path. The global-route estimate joins each pin to its gcell centre and climbs
a via stack from M1. Per micron of Steiner tree the signal nets then carry 0.213 fF
against the 0.173 fF assumed, and 45.1 ohm against 32.3 ohm, of which 13.7 ohm is vias.
Short nets take the most: under 10 um they carry 0.252 fF and 78 ohm per micron, with
3.8 vias per net on the critical paths. These nets are 448 of the 709 routed nets on
the 200 paths. The loss shows about equally as cell delay (-40.7 ps), through the added
load, and as wire delay (-37.7 ps).

From global route to extraction
-------------------------------

The 50 worst of the 200 endpoints were also timed on the extracted database (24 bank,
23 egress, 2 lanes, 1 crossbar), as mean (spread) of the slack change in ps:

================  ==  ===============  ================  =================
class             n   tree to netlist  netlist to        global route to
                                       global route      extracted
================  ==  ===============  ================  =================
crossbar          1   0.0              -81.9             -41.2
bank append loop  24  +17.5 (17.5)     -123.8 (13.7)     +7.8 (5.6)
egress            23  -35.7 (10.7)     -51.5 (17.1)      +10.2 (1.8)
lanes             2   +22.5 (23.5)     -124.9 (6.3)      -3.4 (10.1)
all               50  -7.2 (30.4)      -89.7 (38.8)      +7.5 (8.7)
================  ==  ===============  ================  =================

The global-route estimate predicts extraction well. Over every endpoint that fails
extracted (2,347), extracted minus global route is -7.1 ps with a spread of 19.5 ps
(correlation 0.81). The weak link is the placement estimate. The extracted view reads
WNS -165.4 ps and TNS -103.67 ns with 2,703 failing endpoints. That is with the ECO
margin, and the flow's final report reads -146.1 ps without it.

What changed
------------

The placement and tree stages now estimate signal wires at 0.040 kohm/um and
0.205 fF/um. Clock wires use the global router's layer mix, at 0.0315 kohm/um and
0.185 fF/um horizontal and 0.0298 kohm/um and 0.1605 fF/um vertical. The values are in
``signal_wire_rc`` and ``clock_wire_rc`` of the flow's settings, which replace
``clock_wire_layer``. The platform's per-layer values, which the global-route estimate
uses, are unchanged.

The clock values are the measured layer mix. With them, on the global-route netlist,
the placement estimate changed slack on the 200 paths through the launch and capture
clocks by -30.3 and +26.9 ps, against -30.4 and +31.5 ps for the global route. Scaling the clock by
its total resistance per micron (50.1 ohm, vias included) overshot to -111.7 and
+101.2 ps. With the signal nets scaled the same way (45.1 ohm/um, 0.213 fF/um), the
placement estimate then read WNS -202.7 ps and TNS -211.25 ns.

The signal values were fitted on the global-route netlist (placement estimate against
global route, which reads -159.4 ps, -90.70 ns and 2,531 endpoints) from eleven trials,
each with the clock mix above:

==========  ==========  ==========  ==========  ===========
R (ohm/um)  C (fF/um)   WNS (ps)    TNS (ns)    failing
==========  ==========  ==========  ==========  ===========
32.3        0.173       -70.5       -8.58       408
32.3        0.213       -119.9      -71.03      2,179
36.2        0.205       -117.6      -67.00      2,114
38.0        0.209       -134.9      -87.57      2,470
40.0        0.205       -142.9      -86.31      2,422
42.0        0.200       -149.0      -82.19      2,329
40.0        0.213       -157.2      -113.22     2,867
36.0        0.230       -154.9      -155.14     3,595
40.0        0.230       -187.7      -187.62     3,937
45.1        0.213       -196.8      -149.23     3,268
32.0        0.250       -178.6      -225.07     4,469
36.0        0.250       -192.7      -260.80     4,717
==========  ==========  ==========  ==========  ===========

The first row is the flow's estimate before the change, with the M5 clock. We
took 40 ohm/um and 0.205 fF/um, which gives TNS and the failing count within 5% and
WNS within 17 ps. The full per-micron resistance (45.1 ohm) overshoots, most likely
because the vias sit at the pins while the estimate spreads its resistance evenly over
the tree and so charges it against the whole load.

Before and after, on the tree database
--------------------------------------

The stored ``6_1_cts.odb`` was re-timed with the flow's own settings after the change
(no placement or tree rebuilt):

=============================================  ==================  ==================
``6_1_cts.odb``, SS                            before (f0ff196)    after
=============================================  ==================  ==================
WNS                                            -72.1 ps            -150.5 ps
TNS                                            -10.46 ns           -107.92 ns
failing endpoints                              526                 2,839
hold WNS (SS)                                  +21.7 ps            +22.4 ps
free registers' clock, median (max)            379.0 (407.6) ps    404.4 (451.1) ps
gated registers' clock, median (max)           382.1 (405.6) ps    410.1 (442.6) ps
=============================================  ==================  ==================

The clock and hold figures before the change are those of the stage's own summary. The
global-route stage read -251.3 ps, -193.0 ns (the repair's endpoint TNS) and
3,456 endpoints on the tree netlist before its repair, and -159.4 ps, -90.70 ns and
2,531 endpoints after it. The tree stage's summary reads -10.67 ns of TNS with the FF
scene loaded as well, against -10.46 ns here.

Global-route slack minus tree-stage slack, per endpoint, as mean and spread in ps. The
first two columns cover every endpoint that fails at global route (2,228, register data
pins). The last two cover the 200 paths of the breakdown, which were chosen for being
worst at global route, so their mean is biased low.

================  ==============  ==============  ==============  ==============
class             failing,        failing,        200 paths,      200 paths,
                  before          after           before          after
================  ==============  ==============  ==============  ==============
crossbar          -70.7 (26.5)    -0.7 (26.7)     -121.4 (23.3)   -48.2 (21.3)
bank append loop  -66.0 (34.7)    -14.7 (35.5)    -92.6 (27.1)    -35.3 (30.8)
egress            -49.8 (33.7)    +17.9 (64.8)    -92.1 (12.4)    -55.4 (8.6)
lanes             -82.0 (29.8)    -23.0 (27.0)    -111.1 (11.4)   -46.6 (4.7)
other             -61.8 (16.0)    +46.2 (28.3)    none            none
all               -66.1 (32.9)    -6.9 (39.5)     -99.4 (25.5)    -43.5 (25.4)
================  ==============  ==============  ==============  ==============

Against extraction, over the 2,347 endpoints that fail there, the tree stage moves from
-72.4 ps (spread 35.4) to -12.3 ps (spread 39.5), and the correlation stays at 0.46.

The change removes the offset. The tree stage now reads about the global route's WNS,
TNS and failing count, so its repairs aim at the right level. It does not narrow the
spread, and over the endpoints that fail at global route the correlation drops from 0.47
to 0.40. Which endpoints fail is still decided by each net's via stack, pin access and
detour, which a Steiner tree at one RC per micron cannot see, so a change judged at the
tree stage on a few endpoints can still read differently at global route. Egress spreads
wider after the change (64.8 ps), and this was not traced. The small "other" class
(ingress, core access, group lookup) now reads pessimistic by 46 ps.

Not checked
-----------

- Placement, the tree stage and global route were not run with the new settings. Their
  repairs will now see about 2,800 failing endpoints at the tree stage instead of 526,
  so their run time and buffer counts, and whether the routed result improves, are not
  known.
- Only SS was loaded. FF, hold at FF and the shift mode were not read with the new
  estimate. The reset delay chain's removal margin (R28) was read with the old clock
  estimate.
- The ECO revision times its patch with the placement estimate on the routed database
  and will use the new values. That stage was not run.
- The global-route parasitics come from routes rebuilt from the guide file, not from the
  router's own, and agree with the stage's figures as tabled above.
- The extracted comparison covers 50 endpoints by path and all endpoints by slack at SS,
  with the ECO margin.
- The fit uses R24's netlist and routes alone.
