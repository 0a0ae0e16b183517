R24: ``make signoff`` at commit 6169c4b, toward release 1.1
=============================================================

R24 runs ``make signoff`` as one command in a clean clone of commit 6169c4b with no
``build/`` folder, on the machine as delivered (47 GiB, no swap file): the first full build
with the scan stitch of commit f00e716 (every synchronizer stage off a chain's end) and the
ECO stage of commit f069f04. Stages ran on 8 threads, the detailed route on 14. Two things
were done to the run from outside, and both are part of its record:

- Its detailed route was held stopped (SIGSTOP) from 15:15 to 16:48 while R25's ECO route
  ran in another clone, so that the machine ran one route at a time. Stopping changes no
  result; the route step's time below leaves those 93 minutes out.
- While the base routed, the clone's checkout was brought to commit ec0bf54, whose only
  flow change is the ECO stage's slew repair of the patch's nets (the rest are records).
  The base's stages were all built by then or depend on none of the changed files (their
  content hashes hold), so R24's ECO revision and its sign-off runs use the ECO stage and
  the records of ec0bf54 and later.

- ``make signoff`` was ended from outside during the ECO revision's views (with every
  other run on the machine) and started again in the same clone, then at commit 89059dd
  (records only since ec0bf54). Each stage's content hash held, so it went on from the ECO
  revision's views; nothing built was built again.

Its two sign-off runs then ran side by side, as ``make signoff`` did up to commit 89059dd,
at 7 cores each. The kernel killed the ECO revision's run out of memory (its own process
held 15.4 GB resident, ``dmesg``), so ``make signoff`` read no verdict for it; the base's
run ended with SIGNOFF FAIL (below), and every project check ran on both revisions. Since
commit 98f7abb ``make signoff`` runs the two sign-off runs one after the other at 12 cores
each. The ECO revision was judged again by a run of its own on the same databases
(``signoff run --record``, 10 cores, commit 89059dd), and the base by a ``--record`` run
at commit 939c1bd, after crossings had passed on both and its two pending rows were
removed: **SIGNOFF OPEN** (25 checks pass; slack, clocks and electrical open, each on its
pending row), and its figures are in ``runs/signoff.csv``. On the ECO revision that run
was made before the crossings row went, so it reads SIGNOFF FAIL on that stale row alone.

Stage by stage, base revision
-----------------------------

==================  ======================================  ======================================
Stage               R23 (commit 126a247)                    R24 (commit 6169c4b)
==================  ======================================  ======================================
synthesis           132,185 cells                           the same netlist, byte for byte
placement           WNS -132.0 ps, TNS -24.30 ns            WNS -132.0 ps, TNS -24.30 ns
tree                -72.1 ps after repair (529              -72.1 ps after repair (526
                    endpoints); FF hold -3.8 ps (44)        endpoints); FF hold +1.0 ps;
                                                            147,676 cells
global route        overflow 4 (M6), 13 markers; setup      overflow 0, 0 markers; setup
                    -259.1 ps before repair, -73.4 ps       -251.3 ps before repair, -159.4 ps
                    after (1,091 endpoints); hold FF        after (2,543 endpoints, -91.68
                    -14.7 ps (21); 2 h 6 min                ns); hold FF +3.7 ps; 1 h 9 min
detailed route      0 violations, 70.5 min, peak 37,820     0 violations, 43.6 min in the
                    MiB (14 threads)                        router (48.1 min for the step),
                                                            peak 37,502 MiB (14 threads)
final report        func SS setup -87.2 ps (1,131           func SS setup -146.1 ps (2,547
(flow, extracted)   endpoints, -25.90 ns); hold FF -17.5    endpoints, -91.81 ns); hold SS +9.7
                    ps (41); shift hold FF -17.5 ps (43);   ps, FF -8.7 ps (55); shift FF -34.2
                    272 slew pins over                      ps (57), the worst being
                                                            ``core_rst_n`` removal; 220 slew
                                                            pins over
cells routed        150,666; 41,717 um2 (50%)               150,571; 41,701 um2 (50%)
==================  ======================================  ======================================

From ``6_2_groute.log``, the setup repair at global route::

  [INFO RSZ-0094] Found 3456 endpoints with setup violations.
  [INFO RSZ-0099] Repairing 1 out of 3456 (0.00%) violating endpoints...
       157* |  2 |  125 |  26 | 0 | 15 | +0.0% | -140.200 | -65412.7 | -134189.4 | 3456 | u_crossbar.g_bank\[3\].second_select\[16\]$_DFFE_PP_/D
      final |  2 |  938 |  26 | 0 | 15 | +0.0% | -139.990 | -56664.6 |  -86871.2 | 2478 | g_bank\[2\].u_bank.batch_count\[3\]$_SDFFE_PN0P_/D
  [WARNING RSZ-0062] Unable to repair all setup violations.

R23's same repair ran some 300 iterations and ended at -68.2 ps. With ``repair_tns 0``
the repair works on the worst endpoint only and ends when it can move it no further; in
R24 it stuck at iteration 157 on a crossbar select at -140 ps. Placement came out as R23's,
and the tree within a few endpoints of it (the scan stitch changed between them), so the
difference grows in this repair. The hold repair that follows met
hold at FF (+3.7 ps, 2,482 buffers) where R23's left -14.7 ps.

Base revision: what the figures say
-----------------------------------

**Setup.** The worst path in the flow's final report (extracted, SS) runs from bank 1's
crossbar ``second_valid`` register to its ``head[16]`` register, through a chain of five
BUFx16f slew repeaters (fan-outs of 12 to 25), two gates, five wire buffers, the select
and three more wire buffers; the capture register is clocked 117 ps before the launch::

       432.9  clock network delay (propagated), launch
       second_valid/QN, load_slew5571 to load_slew5567 (BUFx16f), AND5, AND3, five
       wire buffers, AO222, AO21, AOI211, three wire buffers, AOI21   1366.0  data arrival
       315.8  clock network delay (propagated), capture
      -146.1  slack (VIOLATED)

**Removal in shift.** ``core_rst_n`` reaches ``u_core_reset.u_stage_1`` at FF at 335.4 ps
through the port buffer and the six delay buffers, while that flop's clock arrives at
340.8 ps against the ports' reference of 239.4 ps: -34.2 ps (R23: -15.0 ps).

**Routing.** Global routing had no overflow and no congestion marker for the first time
since R19, and the detailed route took 43.6 minutes in the router at 37,502 MiB, still
over the 36 GB target.

**Scan.** Chain 0 now ends on ``u_core_access.load_ack`` (``scan_chains.txt``), and no
chain ends on a synchronizer stage; sign-off's crossings check has not yet run on R24.

.. image:: img/r24_base.png
   :alt: R24's base revision, routed: cells coloured by unit, macros labelled, keep-out hatched

Clock network (``make check-clock``, run alone on the base's final database)
----------------------------------------------------------------------------

From its log (it fails, as on R23)::

  CLOCK core_clk SS     func  registers  28268    332.0    400.4    509.1    177.1
  CLOCK FAIL core_clk SS func: insertion delay 509.1 ps over the 500 ps budget at u_egress.g_engine[3].u_engine.g_buffer[2].g_entry[7].stored[61]$_DFF_P_/CLK
  CLOCK FAIL core_clk SS func: macro u_expander.u_adjacency_2.u_macro/clk offset -63.8 ps from the register median, over +-40 ps
  CLOCK slew TT     func  40700 clock pins, worst 122.5 ps at clkbuf_leaf_688_core_clk/A, 141 over 60 ps

==========================  ============================  ============================
figure                      R23                           R24
==========================  ============================  ============================
core_clk skew SS, TT, FF    162.9, 146.4, 139.0 ps        177.1, 159.1, 150.9 ps
insertion at SS             337.6 to 500.6 ps             332.0 to 509.1 ps
SRAM clock pins             -57.2 to +59.1 ps             -63.8 to +44.2 ps
clock pins over 60 ps, TT   140, worst 124.0 ps           141, worst 122.5 ps
==========================  ============================  ============================

The latest sinks are again the egress engines' entry registers and the earliest bank 2's
slot registers. At the tree stage the latest register arrived at 407.6 ps (SS, estimate);
routed and extracted, the egress entry registers arrive about 100 ps later.

Where the clock skew comes from
-------------------------------

Read afterwards on the base's final database with its SS parasitics (an OpenROAD
session, ``report_checks -format full_clock_expanded`` to two registers and the sinks'
places from the database). The worst sign-off path's launch and capture clocks differ
at the last two stages, below the tree builder's leaves:

=============================================  =====================  =====================
stage (SS, extracted)                          launch: bank 2 slot    capture: bank 2 slot
                                               group 1, ``u_icg_9``   group 3, ``u_icg_3``
=============================================  =====================  =====================
gate feed, gate buffer                         43.7, 45.2 ps          26.9, 19.5 ps
clock gate (load)                              67.1 ps (23.2 fF)      20.6 ps (4.9 fF)
wire to the register's clock pin (slew)        22.9 ps (88.7 ps)      0.2 ps (17.0 ps)
register clock pin                             439.3 ps               292.6 ps (early)
gate's registers: count, width + height        10, 27.8 um            9, 7.0 um
=============================================  =====================  =====================

The path itself (a slot's ``active_q`` through the seal compare into another slot's
``active_q``) misses by 115.1 ps on this database, with 146.7 ps between its clocks. The
tree stage clusters each gate's registers within 40 um of width plus height
(``gate_cluster_extent``) and balances the gates as if each stood where a leaf buffer
stands; over the 4,327 gates the median cluster spans 8.7 um, the 90th percentile
25.2 um and the widest 39.9 um. With placement parasitics the tree stage read the gated
registers at 343.8 to 405.6 ps. Routed, the wide cluster's gate and wire take 69 ps more
than the tight one's, and its feed and gate buffer 43 ps more; the tree stage does not
see these differences. The latest sink of
``make check-clock``, an egress entry register, hangs on a gate whose two registers lie
30 um apart. R27 halved the extent at the tree stage and made every figure worse,
since the gate feeds do not scale with 2.6 times the gates
(``runs/r27_cts_cluster_extent.rst``).

ECO revision: layout step
-------------------------

The ECO stage (commit ec0bf54) placed the patch on R24's base at its first
legalization, from ``eco_layout.log``::

  ECO sizing: 23 of 70 patch cells resized
  ECO slew repair: 3 buffers added on the patch's nets
  ECO 73 cells added, 0 base cells moved, 2189 fill cells replaced, 7608 nets to route

Its route then ran from the base's guides: 0 violations, 44.5 min in the router, peak
37,918 MiB on 14 threads. The ECO stage's extracted timing (``eco.summary.txt``) reads
setup at SS -146.1 ps before and -241.2 ps after (2,522 and 2,774 endpoints), hold at FF
-18.7 and -18.0 ps. The worst path runs from a bank 2 slot's ``active_q`` through the
patch's compare (``eco_cell_47``, 45.2 ps) and select (``eco_cell_41``, 46.3 ps) and
eleven slew and wire buffers into bank 2's slot state, with the capture clocked 146 ps
before the launch (439.7 against 294.1 ps).

Sign-off
--------

From each run's ``report.json`` (``make signoff``'s base run; the ECO revision's
``--record`` run at commit 89059dd). Slack at SS unless named; "2,545 / -91.87" is
violating endpoints and total negative slack in ns.

==============================  ====================================  ====================================
item                            base                                  ECO revision
==============================  ====================================  ====================================
verdict                         SIGNOFF FAIL: 24 pass; crossings      SIGNOFF FAIL: 23 pass; crossings
                                (stale pending row) and record        (stale pending row); open: coverage,
                                (R23's figures) fail; open: slack,    mutants, slack, clocks, electrical
                                clocks, electrical
setup func SS, TT, FF           -146.1 ps (2,545 / -91.87), +57.4,    -241.2 ps (2,796 / -118.8), +31.8,
                                +134.5                                +134.0
output setup func SS            -44.1 ps at ``out_valid`` (2), from   -36.4 ps at ``out_valid`` (2)
                                ``u_core_reset.u_stage_2``
hold func SS, TT, FF            +9.7, +5.7, -8.7 ps (55 / -0.156)     +9.7, +5.7, -7.4 ps (44 / -0.117)
hold shift SS, TT, FF           +9.7, +5.7, -8.7 ps                   +9.7, +5.7, -7.4 ps
removal shift SS, TT, FF        +36.5, -7.6, -34.0 ps                 +38.7, -5.8, -33.0 ps
(``core_rst_n``)
clock slew at TT                27 register clock pins over 60 ps,    26 over, worst 92.7 ps
                                worst 92.1 ps at an egress entry
                                register
port skew func SS               62.9 ps against 47.15 (6 of 760)      61.7 ps (7 of 760)
signal slew over 320 ps         220 SS, 35 TT, 36 FF; worst 566.3 ps  234 SS, 29 TT, 28 FF; worst 553.5 ps
                                at ``split_scan_en_0_281/A``          at the same pin; none at the patch's
                                                                      cells or the ``small_mode`` flops
IR drop VDD, VSS                2.04%, 2.48%                          2.04%, 2.48%
power (estimate)                181.8 mW                              181.8 mW
DRC, LVS, routing, equiv,       pass                                  pass
gatesim, frozen
cells                           150,577 placed; 50.3%                 73 added, 0 moved (goals pass)
bench                           1.0 update a cycle; burst 7.96        the same with the bit clear;
                                appends a cycle                       test=small_rate 0.9987 (listed miss)
==============================  ====================================  ====================================

**One cause behind three items.** The removal misses, the output setup at ``out_valid``
and the port skew all end at the core reset synchronizer, whose clock pin arrives 101 ps
after the ports' reference at FF (``u_stage_2`` at 434.2 ps against the port registers'
mean of 371.2 ps at SS). From the base's ``--record`` run, ``timing/shift/FF/hold.rpt``,
the removal path's capture clock::

   0.2094 ^ clkbuf_4_8_0_core_clk_twin/Y (BUFx24_ASAP7_75t_SL)
   0.2662 ^ clkbuf_5_16_0_core_clk/Y (BUFx12_ASAP7_75t_SL)     fan-out 2,   9.3 fF
   0.2869 ^ clkbuf_6_32__f_core_clk/Y (BUFx24_ASAP7_75t_SL)
   0.3398 ^ clkbuf_leaf_636_core_clk/Y (BUFx12_ASAP7_75t_SL)   fan-out 11,  9.1 fF
   0.3408 ^ u_core_reset.u_stage_1/CLK
  -0.0340   slack (VIOLATED)

Three stages of this branch take 52.9 to 56.8 ps (``clkbuf_1_1_1``, ``clkbuf_5_16_0``,
the leaf) with loads of 9 to 10 fF, against 17 to 21 ps for the other stages, which
reads as long wires to and from buffers placed away from their sinks; the launch side
(the port reference, a register behind ``clkbuf_leaf_401``) arrives at 239.6 ps. Where
those buffers sit was not read in this run.

**Signal slew.** The worst pins are now the egress scan-enable split buffers' inputs
(``split_scan_en_0_281`` to ``_287``, 385 to 566 ps); the ECO stage's slew repair of
commit ec0bf54 leaves no pin of the patch over the limit (R25, without it: 461.1 ps at
the ``small_mode`` D pins).

.. image:: img/r24_eco.png
   :alt: R24's ECO revision, routed: the patch's 70 cells ringed in white, macros labelled, keep-out hatched

Project checks (inside ``make signoff``)
----------------------------------------

Every project check and its failing cases ran on both revisions: 13 of 14 pass on each,
and each failing case fails as it must. ``make check-clock`` fails on both, on skew,
insertion, SRAM offsets and clock slew:

==========================  ==============================  ==============================
figure                      base                            ECO revision
==========================  ==============================  ==============================
core_clk skew SS, TT, FF    177.1, 159.1, 150.9 ps          177.7, 159.8, 151.5 ps
insertion at SS             332.0 to 509.1 ps               332.4 to 510.1 ps
clock pins over 60 ps, TT   141, worst 122.5 ps             144, worst 122.3 ps
channel cells over 90%      0.02% (limit 1%)                0.07%
SLVT share                  6.96% of cells                  6.97% of cells
scan                        16 chains shift                 16 chains shift
==========================  ==============================  ==============================

Not in this record
------------------

``signoff run --release`` on either revision (recorded in the README when run). The timing
ECO stage is off, as in every ``make signoff`` since R15.
