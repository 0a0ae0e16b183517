R14: clock tree rebuilt, power grid redone, repair at global route and on the routed database
==============================================================================================

Run: ``make place cts groute route BUILD_DIR=build/flow3 NUM_THREADS=8`` on the frozen RTL
(a62c733), then ``make finish gds views`` and ``signoff run`` on the result. The stages
were run one make call at a time while the flow was being changed, so their scripts come
from successive commits, named with each stage below. Synthesis was not rerun: the
checkpoint is R08's netlist, copied with its hash.

This is the second closure attempt after R13 (the first). It changes the clock structure,
the power grid, the port buffers and the repair steps, each at a cause read in R13.

Placement (commit 2ca7c7b)
--------------------------

The power grid was rebuilt before placement (the specification's "Power" section gives
the derivation) and every data port got a buffer after the scan stitch.

- M1 to M2 rail cuts every 0.54 um instead of every 36 nm: 1,882 via arrays per net with
  425 cuts or fewer, where R13 had up to 6,375 cuts in one array and 6.08 million in all.
- M5 to M8 stacks of seven rows (M6 landing 0.55 um, M6.W.2 allows 0.64), two over the
  macros; M8 and M9 straps 2.0 um, one of each net every 10.8 um on M8 and 12.8 um on M9.
- ``buffer_ports`` put 174 buffers on inputs and 321 on outputs; ``scan_mode`` and
  ``scan_en``, held by case analysis, got theirs from ``insert_buffer``.

Placement repair ended at -48.3 ps and -5.4 ns (SS, ideal clocks), as R08's.

A trial static IR analysis on the R08 placement with the new grid, a uniform map of
117.5 mW over the cells plus the specified macro power, and sign-off's resistances (its
script's layer and via values, not its power map) read:

==========  ==========  ==========
grid        VSS drop    VDD drop
==========  ==========  ==========
R13         35.2 mV     not run
R14         12.1 mV     8.8 mV
==========  ==========  ==========

Clock tree (commit 232fef8)
---------------------------

The builder saw the 8,657 free registers alone. The 162 RTL clock gates became 1,598
clones of ``ICGx5`` (12 registers at most), hung on 288 new buffers on 53 nets one level
above the builder's leaf buffers. The 21 SRAM clock pins joined their nearest leaf nets
(the review's C2 moved them one buffer earlier after this run, commit dd28ef9).

Arrivals at SS with placement parasitics, from the stage's summary:

===================  ======  ========  ========  ========
sinks                count   min (ps)  median    max
===================  ======  ========  ========  ========
free registers       8,657   352.6     381.8     411.0
gated registers      17,439  355.9     389.3     418.2
gates (CLK pins)     1,598   327.1     357.3     380.9
SRAM clock pins      21      382.8     403.9     431.3
reg_clk registers    149     114.2     115.8     117.0
===================  ======  ========  ========  ========

R12 had clocked the clones' registers about 100 ps before the free ones. ``repair_design``
after the hook-up found 63 slew violations and inserted 121 buffers.

===================  ===================  ==================================
SS, placement RC     R12                  R14
===================  ===================  ==================================
setup before repair  -155.2 ps            -150.9 ps, -48.3 ns
setup after repair   -70.9 ps, -21.3 ns   -25.2 ps, -1.1 ns (105 endpoints)
hold after repair    SS -28.5, FF -42.2   SS +20.6, FF +3.6
hold buffers         8,465                9,501
===================  ===================  ==================================

The setup misses before repair start at the gates' enables (``u_write_gate`` in the
banks), which the review's C4 predicted: a gate is clocked a leaf buffer ahead of the
registers that launch its enable.

Global route (commits ba86d68 and c921870)
------------------------------------------

The first global route of this tree, with ten rip-up passes and no repair, left 10 edges
over capacity (R12: 131 with five passes) but read -264.5 ps and -105.6 ns at SS, where
the tree stage had read -25.2 ps. The worst path shows why:

::

   32   81.2  150.9  114.4  599.1 v split_core_sync_rst_n_1_0/Y (BUFx4_ASAP7_75t_L)
    4   20.1   83.2  369.8  968.9 v split_core_sync_rst_n_0_24/Y (BUFx4_ASAP7_75t_L)
  ...
                            -264.5   slack (VIOLATED)

A 370 ps stage on the synchronous reset tree, a long wire that the placement estimate
had read as short, and 80 ps between the launching and capturing clocks with the routed
layers' resistance. The stage now repairs slew and setup on global-route parasitics, each
followed by a legalization and an incremental route. A first version also repaired hold
there; with global-route parasitics every hold buffer reroutes its nets, and it had done
770 of some 2,100 endpoints (20 to 40 ps, most at SRAM inputs) after 45 minutes, so it was
stopped and hold left to the tree stage and the timing ECO.

===========================  =========================  ==========================
SS, global-route RC          before repair              after repair
===========================  =========================  ==========================
setup                        -228.8 ps, -60.4 ns        -22.3 ps, -0.92 ns
setup endpoints              1,419                      122
hold                         SS -16.6, FF -47.9 ps      unchanged (914 endpoints)
overflow                     10 edges                   5 edges
===========================  =========================  ==========================

The stage took 34 minutes, most of it in ``repair_design`` on global-route parasitics.
The five edges left over capacity all lie at the keep-out's south-west corner, between
the east macro column (its edge at x = 303.1 um) and the keep-out (x = 305.4 um), where
bank 5's read data and egress nets pass: the same corner as R13's one router marker.
The detailed route was started with these five edges and -22.3 ps, a little outside the
flow's rule of no overflow and setup within about 20 ps.

Detailed route (commit c921870)
-------------------------------

Run with ``openroad ... flow/route.tcl`` on 12 threads, outside make so that the stage
hashes of the earlier stages, whose scripts had changed since they ran, would not start
them again; the route's hash file was written by hand with make's recipe. Fill and decap
went in first (225,243 cells).

.. list-table::
   :header-rows: 1

   * - figure
     - R13
     - R14
   * - rail cuts in the router's V1 index
     - 5,806,477
     - 763,581
   * - violations after the first pass
     - 45,160 (17 min)
     - 45,456 (14 min)
   * - after the second pass
     - 7,260
     - 7,223
   * - at the end
     - 1 (M2 spacing at the keep-out)
     - 0
   * - time
     - 60 min
     - 50.7 min
   * - peak memory (VmHWM)
     - 47.8 GB, partly in swap
     - 36,208 MiB (35.4 GiB)

The peak came at the end of the first pass. For part of the run a trial of the ECO
revision's route shared the machine and pushed 29 GB into swap, until it was stopped; the
peak above is the router's own resident high-water mark. The route's memory still grows
with the part of the die it has routed, and the rail cuts were about a quarter of it.
The five global-route edges over capacity at the keep-out corner were cleared, and the
router left no marker there this time.

Timing after extraction (``make finish``, TIMING_ECO=0)
-------------------------------------------------------

``make finish gds views BUILD_DIR=build/flow3 TIMING_ECO=0`` took the detailed route
straight to extraction, since the timing ECO could not have finished in the session
beside a sign-off run; it ran as a trial beside them (below).

=============================  =================================  ===============================
SS unless named                R13                                R14
=============================  =================================  ===============================
func setup                     -210.1 ps, -99.6 ns (2,152)        -44.5 ps, -1.93 ns (201)
func hold                      SS -50.1, FF -66.8 ps (1,839)      SS -20.6, FF -49.5 ps (940)
shift hold                     SS -77.4, FF -57.2 ps              SS -36.4, FF -49.5 ps (946)
slew misses (``max_slew``)     4,214                              4,047
=============================  =================================  ===============================

The shift figures now include the registers behind clock gates, which the earlier shift
reports left out (with ``scan_en`` held at 1 the gates pass only the falling edge in
OpenSTA). The worst setup path runs from the crossbar's arbitration to a lane's pop
(``u_crossbar.g_bank[5].second_valid`` to ``g_lane[0].u_lane_fifo.read_select[5]``):
893 ps of data across the die against a capture clock 50 ps earlier than the launch.

::

                      364.4  364.4   clock network delay (propagated)
                      314.2 1257.2   clock network delay (propagated)
                             -44.5   slack (VIOLATED)

The slew misses are the scan-enable tree, unrepaired since placement: ``repair_design``
skips nets held at a constant by case analysis, and ``scan_en`` is held at 0 in the
functional constraints. Freed for the repair, the same tree on R14's tree database took
406 buffers and left no miss; the flow now does that at every repair (commit 14b5fe3).

Clock check (``make check-clock``)
----------------------------------

========================  ==========================  ==============================
figure                    R13                         R14
========================  ==========================  ==============================
core_clk insertion, SS    442.4 ps                    443.8 ps (budget 500)
core_clk skew, SS         93.9 ps                     119.0 ps (budget 80)
core_clk skew, TT / FF    83.5 / 81.0 ps              104.9 / 98.8 ps (70 / 60)
SRAM pins from median     -0.8 to +40.2 ps            -15.9 to +37.1 ps (40)
pins over 60 ps, TT       1,135, worst 157.9 ps       205, worst 167.0 ps
reg_clk skew, SS          5.1 ps                      5.0 ps (budget 30)
========================  ==========================  ==============================

The skew and slew misses sit where the review's C1 put them: the worst slew is at the
input of a gate buffer (``clkbuf_gate_243/A``), on a net above a leaf feed that now
carries its own leaf buffers and the gate buffers (288 over 53 nets), and the latest registers are
gated ones in egress (``u_egress.g_engine[0]...stored[38]`` at 443.8 ps) while the
earliest are free counters in bank 2 (324.8 ps). The next tree must give the gate buffers
a level of their own, sized for their count, instead of hanging them on the builder's nets.

Other checks on the final database: SLVT share 4.87% of cells (``make check-vt``, limit
32%); channel usage 0.00% of macro-channel routing cells above 90% and M6 over the macros
0.70% (``make check-channels`` on the global route; R12: 0.01% and 2.17%).

Sign-off
--------

``signoff run signoff/yalu_mbu.toml -D build=build/flow3`` in full ended SIGNOFF FAIL, and
only because R13's pending rows for routing, IR and DRC named checks that now pass and the
recorded figures (R13's) no longer matched: 22 checks passed, slack, clocks and electrical
were open. The pending list was cut to those three with R14's figures, and the power
sources in the configuration were regenerated for the new M9 straps (392 VDD and 237 VSS
points instead of the old mesh's 320 and 278); ``--only ir`` then read:

===========================  ==============================  ==============================
check                        R13                             R14
===========================  ==============================  ==============================
static IR drop, VDD          4.44%                           2.04% (14.3 mV)
static IR drop, VSS          7.47%                           2.46% (17.2 mV)
DRC (deck, judged rules)     299 M6.W.2, 19 V7.M7.EN.1       none
routing (opens, shorts,      1 M2 spacing marker             pass
rules, top layer)
clock pin slew at TT         103.9 ps, 1,044 pins            123.7 ps, 54 pins
port skew                    pass                            pass
===========================  ==============================  ==============================

With the old points the drop read 2.03% and 2.49%. The worst VSS point is now a queue
macro of bank 7 and the worst VDD point one of bank 0, where R13's were the bottom row's
macros at 52 mV of VSS.

Timing ECO trials
-----------------

``flow/timing_eco.tcl`` repairs setup and hold on a routed database and routes what it
touched again. Three problems were met and fixed on the way, all on R13's route:

- With extracted parasitics read from SPEF and the placement estimate as the source for
  changed nets, ``repair_timing`` stopped with EST-0104 (inconsistent parasitics state).
- With the detailed-routing source set instead, it crashed in the global router's
  callbacks (``grt::GRouteDbCbk::instItermsDirty`` under ``swapMaster``).
- Calling ``global_route -start_incremental`` before the repair gave EST-0104 again. The
  stage now builds a global route of the routed database, repairs against its
  parasitics, and brackets only the legalization with the incremental calls, as the
  platform's global-route script does.

On R13's route the repair then took setup from -201.4 ps to +0.006 ps (1,176 cells
resized, 830 of them by Vt, and 111 buffers) and hold to -6.2 ps within its 8 ps margin,
on global-route parasitics; 5,918 cells were added in all and 13,768 nets lost their
wires to be routed again. That trial was stopped before its detailed route, because the
R14 route needed the memory.

A second trial ran the stage on R14's route (``build/flow3eco``, functional session
only). It freed ``scan_en`` and buffered 174 slow nets of its tree (340 buffers), took
setup from -24.1 ps to +0.1 ps on global-route parasitics, repaired hold, and added 3,228
cells, leaving 6,048 nets to route again. The detailed router, run over the whole die,
peaked at 34.2 GB and went from 14,226 violations after its first pass to 1,123 after the
second, then stopped::

  [ERROR DRT-1231] Pin u_crossbar.g_bank\[2\].head\[8\]$_DFF_P_/SI does not have access point
  Error: timing_eco.tcl, 133 DRT-1231

The pin's net was not among those the stage had stripped: a legalized neighbour took the
access point of an untouched net's pin. The stage must strip the wires of such nets too
and route again, and it has not yet reached a routed, extracted result on any base.

The full run was then repeated with the new pending list and ``--record``
(``runs/signoff.csv``): SIGNOFF OPEN, 25 checks passed (lock, size, placement, structure,
grid, design, bench, coverage, crossings, equiv, macros, lvs, power, parasitics, corners,
gatesim, ir, drc, mutants, exceptions, constrained, sdc, rtl, routing, goals), open: slack,
clocks, electrical. ``--only ir`` and the recorded run agree on the drop.

Not run, skipped or open
------------------------

- The stages were not run as one ``make signoff`` from a clean checkout. A first attempt
  at that this session stopped in synthesis (ABC status B, fixed in commit f05e7f1), and
  there was no time for a second one after the flow settled.
- The timing ECO stage was not in R14's path to sign-off (TIMING_ECO=0). Its trial on R14's
  route stopped in the detailed route with DRT-1231 (above).
- Of the project checks, check-clock, check-vt and check-channels ran on R14 (above);
  check-scan, xcheck and check-floorplan were not rerun on this layout.
- Hold is not repaired at global route, and the tree's hold repair alone leaves 940
  endpoints at FF after routing.

Next
----

- Give the gate buffers a tree level of their own, sized for their number, and bound each
  clone cluster's extent (findings C1, C3); then check skew and slew at the tree stage
  with ``check-clock``'s figures.
- Take the timing ECO through its route and extraction on the new base, and shorten it:
  its hold repair on global-route parasitics is as slow as the one stopped at global
  route, and each of its two sessions runs the detailed router over the whole die
  (about 31 GB and half an hour each in the trial).
- Move the crossbar's arbitration to lane pop path or its clock skew: 893 ps of data with
  the capture clock 50 ps early.
- The keep-out's south-west corner still takes the last global-route overflow.
