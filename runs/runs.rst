Runs
====

One row for each run that decided something. Timing is at SS with placement parasitics and
ideal clocks until the clock tree exists. Hold, routing overflow and DRC are not run before
routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - R01 first synthesis
     - 20d6136 and an uncommitted bank
     - synthesis
     - +5.4 (no wires)
     - 0
     - not run
     - not run
     - not run
     - 15,597 before scan
   * - R02 first placement
     - 39291df, same netlist
     - placement
     - -270.9
     - -108.1
     - not run
     - placer 0.0996; trial global route 254
     - not run
     - 35,986 with macros
   * - R03 workload rate
     - 4b8ecef
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
   * - R04 Yosys reading of the RTL
     - 2ea38be, fixed in 71b3382
     - mutants (bench on the Yosys-read RTL)
     - 
     - 
     - 
     - 
     - 
     - 
   * - R05 placement
     - 71b3382 RTL, this flow
     - placement
     - -419.9
     - -1,691
     - not run
     - placer 127.8 (9.38% of tiles)
     - not run
     - 37,744 with macros
   * - R06 drain bound
     - 31c8e7a
     - bench and Murphi model
     - 
     - 
     - 
     - 
     - 
     - 
   * - R07 placement
     - 08a51d3
     - placement
     - -141.6
     - -100.7
     - not run
     - placer 87.8 (9.14% of tiles)
     - not run
     - 37,552 with macros
   * - R08 placement
     - a62c733
     - placement
     - -48.3
     - -5.9
     - not run
     - placer 112.2
     - not run
     - 37,076 with macros
   * - R09 clock trees and global route
     - a62c733 RTL, flow of this record
     - global route
     - -185.7
     - -153.6
     - SS -86.4, FF -61.0 (3,202 endpoints)
     - 75 edges
     - not run
     - 39,205 with macros
   * - R10 detailed route
     - 1762de0
     - detailed route, killed at 80% of the first pass (out of memory)
     - 
     - 
     - 
     - 
     - 30,093 in the first pass when killed
     - 
   * - R11 detailed route of R09, with swap
     - d664036
     - detailed route, stopped by hand after the first pass
     - 
     - 
     - 
     - 
     - 49,396 after the first pass
     - 
   * - R12 clock gate clones, SLVT tree, global route
     - 09f3fb3
     - global route
     - -201.4
     - -122.4
     - SS -56.9, FF -71.2 (2,098 endpoints)
     - 131 edges
     - not run
     - 38,544 with macros
   * - R13 first routed layout, full sign-off run
     - 09f3fb3
     - GDS, hand-off views, ``signoff run`` in full
     - -210.1 (SS, extracted)
     - -99.6
     - SS -50.1, TT -56.2, FF -66.8 (1,839 endpoints at FF)
     - 131 edges at global route, cleared by the router
     - 1 router marker; 318 deck markers in the power grid
     - 38,544 with macros
   * - R14 rebuilt clock tree and power grid, repair at global route
     - 2ca7c7b to c921870 (stage by stage, see its record)
     - GDS, hand-off views, ``signoff run`` in full
     - -44.5 (SS, extracted)
     - -1.93
     - SS -20.6, TT -36.7, FF -49.5 (940 endpoints at FF)
     - 5 edges at global route, at the keep-out corner; 0 router markers
     - none in the judged rules
     - 38,838 with macros
   * - R15 clock tree mended, timing ECO routed once (third closure attempt)
     - f4364e0 (placement), fb973a6 (tree on)
     - GDS and ``signoff run`` in full, without the timing ECO, whose route ended with 1,666 violations
     - -30.2 (SS, extracted)
     - -0.82
     - SS -7.5, TT -24.2, FF -35.9 (422 endpoints at FF)
     - 17 edges at global route, at the keep-out corner; 0 router markers
     - none in the judged rules
     - 39,028 with macros
   * - R16 release run, both revisions (``make signoff`` did not run through)
     - 976b280 (base), f229811 (ECO route)
     - base: GDS, views, ``signoff run`` in full and with the release bars, project checks; ECO revision: see the record
     - -45.7 (SS, extracted)
     - -1.46
     - SS -11.0, TT -25.5, FF -36.8 (472 endpoints at FF)
     - 11 edges at global route, at the keep-out corner; 1 router marker there
     - none in the judged rules
     - 39,008 with macros
   * - R17 release 1.0, both revisions in one ``make signoff``
     - f58f91a
     - base and ECO revision: GDS, views, ``signoff run`` in full and with the release bars, project checks
     - base -48.1, ECO -108.1 (SS, extracted)
     - base -3.52, ECO -12.69
     - base SS -28.1, TT -31.3, FF -39.3 (441 endpoints at FF); ECO FF -39.1
     - 5 congestion markers at global route, at the keep-out corner; 0 router violations on both
     - none in the judged rules, on both
     - 39,043 with macros (base), 39,051 (ECO)
   * - R18 reading release 1.0: clock arrivals, keep-out slot, fences, router memory
     - f58f91a's databases (R17); flow changes in 8412d38
     - global route (keep-out trials), global placement (fences), first two detailed-route passes (memory)
     - not judged
     - not judged
     - not run
     - 18 congested edges at the slot, none with an 8.8 um channel
     - 7,315 router violations after two passes, as R17
     - R17's
   * - R19 base with the release 1.1 RTL and flow
     - ab1b145 (RTL c497ead)
     - GDS, views, ``signoff run --record``, project checks
     - -57.1 (SS, extracted)
     - -6.08
     - SS -46.4, TT -62.9, FF -73.6 (355 endpoints at FF); removal met
     - 8 edges at global route, over bank 1's west queue macro; 0 router violations
     - none in the judged rules
     - 39,379 with macros
   * - R20 base with a reset copy for each egress engine, clustered gate buffers and hold repair at global route
     - e0e2989 (RTL 84386dd), then b819acf, 9c5a2b5, c495e85
     - global route, stopped in its hold repair
     - -51.5 at global route, with the seal margin
     - -23.67
     - -37.3 before repair at global route (R19 -73.3 at FF); -14.2 after the first pass of a 15 ps repair, which then stalled
     - total 6 at global route
     - not run
     - 39,387 at the tree stage, with macros
   * - R21 base with three batches per egress engine
     - 4e20197 (RTL a84ceb4)
     - tree stage; global route stopped before its repairs, then run to its end on 4 threads
     - -72.1 at the tree stage, with the seal margin; -258.9 at global route before repair,
       -105.4 at its end
     - -10.55 at the tree stage; -33.75 at global route
     - FF -3.8 at the tree stage (43 endpoints); FF -5.7 at global route after the 8 ps
       repair (5 endpoints)
     - total 6 at global route
     - not run
     - 41,738 at global route, with macros
   * - R22 ECO stage on R19's base
     - 5a10aff with 8151830, 6424429 and a88fc76
     - ECO layout (patch placed and sized); route stopped in its second pass
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - 39,389 with macros, 74 cells added, 0 moved
   * - R23 ``make signoff`` toward release 1.1 (base revision)
     - 126a247 (RTL a84ceb4)
     - base routed, final database, GDS and views; sign-off in a run of its own
     - -87.2 in the flow's final report, extracted (the period alone, no seal margin)
     - -25.90
     - FF -17.5 (41 endpoints, func), shift FF -17.5 (43)
     - total 4 at global route
     - 0 router violations
     - 41,717 with macros
   * - R24 ``make signoff`` toward release 1.1 (``runs/r24_make_signoff.rst``)
     - 6169c4b (RTL a84ceb4); ECO stage and records of ec0bf54 and later
     - both revisions to their GDS and views, sign-off of each, every project check on
       each; the ECO revision's sign-off run again with ``--record`` after the kernel
       killed it
     - base -146.1 (sign-off); ECO revision -241.2 (sign-off)
     - base -91.87, ECO -118.8
     - base FF -8.7 (55 endpoints) in func and shift, ``core_rst_n`` removal FF -34.0;
       ECO FF -7.4 (44), removal -33.0
     - 0 at global route, no congestion marker
     - 0 router violations on both; sign-off DRC passes on both
     - 41,701 with macros; ECO 73 cells added, 0 moved
   * - R25 ECO revision on R23's base (``runs/r25_eco_on_r23.rst``)
     - 126a247 with the ECO stage of f069f04; sign-off from cb75647
     - ECO layout, whole-block route, timing, GDS and views; ``signoff run --record``
     - -123.4 in the ECO stage's report, extracted (base -87.2); sign-off -123.4 (1,502
       endpoints)
     - -43.04 (sign-off -43.53)
     - FF -17.7 (48 endpoints); sign-off FF -17.7 (32) in func and shift
     - the base's global route, incremental for the patch
     - 0 router violations; sign-off DRC passes
     - 41,726 with macros, 70 cells added, 0 moved
   * - R26 global route with repair on 5% of the failing endpoints (``runs/r26_groute_trial.rst``)
     - a6828eb with ``repair_tns 5`` at global route, on R24's tree database
     - global route, not routed
     - -92.9 with global-route parasitics (R24 -159.4)
     - -39.93 (R24 -91.68)
     - FF -2.3 (3 endpoints)
     - 0, no congestion marker
     - not run
     - 41,711 with macros
   * - R27 tree stage with the clock-gate clusters halved (``runs/r27_cts_cluster_extent.rst``)
     - 4ae8f27 with ``gate_cluster_extent`` 20, on R24's placed database
     - tree stage, stopped in its hold repair
     - -151.0 with placement parasitics after setup repair (R24 -72.2 in the same report)
     - endpoint TNS in the repair's report -130.78 (R24 -10.68)
     - FF -190.0 before repair, 18,059 endpoints
     - not run
     - not run
     - not written
   * - R28 tree stage with twelve reset delay buffers (``runs/r28_reset_delay.rst``)
     - 5b7e527 with ``reset_delay_count`` 12, on R24's placed database; in the flow since c67508e
     - tree stage
     - -72.1 with placement parasitics, as R24's
     - -10.67, as R24's
     - FF +1.0; shift removal at the core clears FF +78.5 (R24 +12.0)
     - not run
     - not run
     - 41,452 with macros
   * - R29 placement parasitics against the global route (record "R29: placement parasitics against the global route")
     - f0ff196 re-timed on R24's tree, global-route and final databases; the fitted wire estimate in the flow since 069a746
     - tree stage, re-timed only
     - -150.5 with the fitted placement parasitics (R24's -72.1 with the old ones; its global route -159.4)
     - -107.92 (-10.46 with the old ones; global route -90.70)
     - SS +22.4; FF not read
     - not run
     - not run
     - 41,451 with macros, R24's
   * - R30 tree builder's own gate-aware tree (``runs/r30_cts_gate_aware.rst``)
     - b88e2b8 with ``CTS_STYLE=gate_aware``, on R24's placed database; out of the flow again since 03da120
     - tree stage; global route stopped in its hold repair, no database written
     - tree stage -62.5 with placement parasitics (R24 -72.1); global route -83.5 in the
       setup repair's report, before hold repair (R26 -78.4)
     - tree stage -12.49 (R24 -10.67); global route -20.87 in the repair's report
     - tree stage FF -52.4 (2,342 endpoints) after 10,228 hold buffers; global route 8,764
       endpoints, worst -115.3, not repaired
     - 14 at global route
     - not run
     - 40,948 with macros
   * - R31 tree stage with equal clock-gate clones and feed splitters (``runs/r31_cts_equal_clones.rst``)
     - cfb0485 with ``gate_clone_style equal``, on R24's placed database
     - global route
     - -60.8 with global-route parasitics (R26 -92.9 on R24's tree)
     - -20.55 (R26 -39.93)
     - FF +5.1; core_clk skew at SS 120.5 ps on global-route parasitics (R24 112.0)
     - 3 edges one track over (congestion markers)
     - not run
     - 42,298 with macros
   * - R32 a bay for each bank (``runs/r32_bank_bays.rst``)
     - 3e96d82 on R24's netlist; placement rebuilt at 599cf95 with the same figures
     - global route, not routed
     - placement -57.0 (R24 -132.0); tree -41.5; global route -154.2 (R24 -159.4, R26
       -92.9)
     - placement -4.58 (R24 -24.30); global route -94.88
     - tree FF +2.6; global route FF -14.9 (13 endpoints)
     - 48 at global route (M2 3, M4 20, M6 25), 30 markers; channel cells over 90% 0.22%
     - not run
     - 40,778 with macros at global route
   * - R33 egress engines shared over all banks (specification, section ECO revision)
     - scratch copies of the egress RTL on f0ff196, not committed
     - simulation of the ECO revision's bench and egress synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - egress 31,651 to 35,148 cells against 22,488
   * - R34 the ECO revision's RTL placed with the base flow (``runs/r34_eco_placed_trial.rst``)
     - 0763040 (flow and RTL of c22a056) with the ECO patches, to placement
     - placement
     - -59.1 with placement parasitics (R36 base -56.1); the seal select adds 37.5 ps
     - not read
     - not read
     - not run
     - not run
     - not read
   * - R35 scan chains ordered by clock leaf (``runs/r35_scan_leaf_order.rst``)
     - 2992a03, on R24's placed database; in the flow since 2992a03
     - tree stage and global route
     - -86.7 with global-route parasitics after repair (R26 -92.9)
     - -18.08 (R26 -39.93)
     - FF -13.5 (9 endpoints) after 568 hold buffers (R26 -2.3, 2,486 buffers)
     - 7 on M6, 9 markers (R26 0)
     - not run
     - 41,130 with macros
   * - R36 the re-frozen RTL in the bank bays (``runs/r36_new_rtl_groute.rst``)
     - c22a056, ``make groute`` on 4 threads
     - global route, stopped in its repair
     - -22.5 after the tree stage's repair (placement estimate of R29)
     - -0.95 at the tree stage
     - FF +4.3 at the tree stage, 2,796 hold buffers
     - 18,696 (M2 1,284, M4 8,803, M6 8,504), crossbar nets
     - not run
     - 41,751 with macros at the tree stage
   * - R37 equal clock-gate clones on R36's placement (``runs/r36_new_rtl_groute.rst``)
     - c22a056 with cfb0485's tree stage
     - global route, stopped with R36
     - -21.3 after the tree stage's repair
     - -1.08 at the tree stage
     - FF -7.3 (2 endpoints) at the tree stage, 280 hold buffers
     - R36's congestion
     - not run
     - 43,143 with macros at the tree stage
   * - R38 the re-frozen RTL in R24's floorplan (``runs/r38_new_rtl_old_floorplan.rst``)
     - 4d47d15 with 03a9961's floorplan, placement and settings, margin 40 ps, stages seeded in the lane column; ``make groute`` on 8 threads
     - global route
     - -54.3 with global-route parasitics after the stage (R26 -92.9)
     - -3.08 (R26 -39.93)
     - FF +5.2
     - 15 (M6 11), 8 markers
     - not run
     - 43,457 with macros
   * - R39 crossbar logic voted into the bays, no routability inflation (``runs/r36_new_rtl_groute.rst``)
     - c22a056's flow with 4d47d15's zones, target density 0.62 and then 0.66
     - global placement, stopped: did not converge
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not written
   * - R40 the grant FIFOs' logic in the bank bays (``runs/r40_bays_fifo_logic.rst``)
     - 959d32b with the crossbar's logic voted, the lane column where no sink has a zone; in the flow since 23429ec
     - placement, then a global route without repair
     - -74.9 with placement parasitics
     - -10.18 at placement
     - not read
     - 46 (M2 12, M4 17, M6 17) without repair (R36 18,787)
     - not run
     - not read

   * - R41 ``make signoff`` with the mended duplicate window (``runs/r41_make_signoff.rst``)
     - e517d8c from an empty ``build/``, 8 threads, 14 for the route; sign-off at 448865a
     - base to its views and part of its sign-off; the ECO stage's route did not end
     - -141.2 extracted at SS (323 endpoints)
     - -12.17
     - SS +24.5, FF -14.7 (3 endpoints)
     - 70 (M2 10, M4 23, M6 37), 102 markers
     - 0 router violations; sign-off drc failed, 3 of 7 items passing (the rules not read)
     - not read
   * - R42 ``make signoff``, release 1.2 (``runs/r42_make_signoff.rst``)
     - 7177d42 from an empty ``build/``, 8 threads, 14 for the route; sign-off at d5c5a40
     - the base to its views; stopped at the start of the ECO stage; its sign-off lost with the machine before its verdict (drc failed)
     - -119.0 extracted at SS (402 endpoints)
     - -15.28
     - SS +21.2, FF -0.4 (1 endpoint)
     - 65 (M2 13, M4 24, M5 1, M6 27), 67 markers
     - 0 router violations; sign-off drc fails 4 rules (V5, V6, V7 spacing in the power grid's via stacks, V1 corner spacing)
     - 43,094 with macros
   * - R43 the base rebuilt with the power grid's duplicate stacks removed, release 1.3 (``runs/r43_base_rebuild.rst``)
     - e5e6216 from an empty ``build/``, 8 threads, 14 for the route; sign-off at e5e6216
     - the base to its views and its sign-off; the ECO revision's function checks
     - -111.8 extracted at SS (409 endpoints)
     - -12.47
     - SS +20.1, FF -13.6 (5 endpoints)
     - 71 (M2 10, M4 19, M6 41, M7 1), 69 markers
     - 0 router violations; sign-off drc fails V1.S.2 alone (3 markers at signal vias)
     - 43,124 with macros
   * - R44 the ECO revision laid out on R43's base, release 1.3 (``runs/r44_eco_on_r43.rst``)
     - e5e6216's RTL, patches and flow on R43's build, 8 threads, 14 for the route; sign-off and checks with the pending rows of d6324da
     - the ECO revision to its views and its sign-off
     - -107.2 extracted at SS (438 endpoints)
     - -13.09
     - SS +20.8, FF -12.4 (4 endpoints)
     - not reported by the incremental global route
     - 0 router violations; sign-off drc fails V1.S.2 alone (2 markers at the base's cause)
     - 43,135 with macros
   * - R45 the base laid out without the DC clock-gate masters (``runs/r45_base_v1_mend.rst``)
     - 88aab7d; placement of R43's empty build (equal to a clean ``make place`` at 88aab7d), 8 threads, 14 for the route; sign-off at 88aab7d with R43's rows
     - the base to its views and its sign-off
     - -91.7 extracted at SS (314 endpoints)
     - -11.59
     - SS +18.1, FF +1.9
     - 53 (M2 11, M4 19, M6 23), 52 markers
     - 0 router violations; sign-off drc passes V1.S.2 (fails on its stale row alone); ``make check-v1-spacing`` 0 markers in the whole GDS (R43 7)
     - 42,117 with macros
   * - R46 the ECO revision laid out on R45's base (``runs/r46_eco_on_r45.rst``)
     - 88aab7d's RTL, patches and flow on R45's build (checkout at 3034793), 8 threads, 14 for the route
     - the ECO revision to its views and its sign-off (FAIL: drc and slack on stale rows, clocks 2 pins, electrical open)
     - -78.8 extracted at SS (298 endpoints)
     - -10.40
     - SS +19.5, FF +2.9
     - not reported by the incremental global route
     - 0 router violations; ``make check-v1-spacing`` 0 markers in the whole GDS (R44 5)
     - 68 cells added to the base
   * - R47 the base with a repair on its routed wires (``runs/r47_route_repair.rst``)
     - 474dee3 from an empty build folder to the detailed route, 8 threads, 14 for the route; the route repair stage at 76ce24d, then d6767ec
     - the detailed route; the route repair's first attempt killed for memory in its route, its second not finished when recorded
     - -135.1 extracted by the flow at SS before the repair (368 endpoints); -75.2 after it with the new nets unrouted
     - -18.35 before the repair
     - SS +20.6, FF -4.6 (1 endpoint) before the repair; met after it, unrouted
     - 65 (M2 15, M4 25, M6 25), 78 markers
     - 0 router violations in the detailed route; 80 signal pins over 320 ps on the flow's extraction before the repair
     - 42,120 with macros at the detailed route
