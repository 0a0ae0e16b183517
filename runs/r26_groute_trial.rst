R26: global route with the setup repair on 5% of the failing endpoints
=======================================================================

R24's setup repair at global route worked on the worst endpoint alone (``repair_tns 0``,
the flow's setting since R19) and stuck on it: from its 157th pass it held at -140 ps on
one crossbar select, and the stage ended at -159.4 ps with 2,543 endpoints failing, where
R23's same repair on the same netlist had reached -73.4 ps (``runs/r24_make_signoff.rst``).
R26 runs the global route stage (``flow/groute.tcl`` of commit a6828eb, whose flow equals
commit 2c7bee8's) on R24's own tree database, ``6_1_cts.odb``, with one change: the
setup repair works on 5% of the violating endpoints (``repair_tns 5``). It ran in a scratch
clone on 4 threads (R24's stage ran on 8), with nothing else routing on the machine. The
stage was judged here, at global route, and not routed: setup is still far from met.

From ``6_2_groute.log``::

  [INFO RSZ-0094] Found 3456 endpoints with setup violations.
  [INFO RSZ-0099] Repairing 172 out of 3456 (5.00%) violating endpoints...
      final |  5 | 1167 | 85 | 5 | 48 | +0.0% | -78.392 | -33768.4 | -30631.7 | 1202 | g_bank\[1\].u_bank.u_urgent_arbiter.priority_mask\[31\]$_SDFFE_PN1P_/D
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 2017 endpoints with hold violations.
      final |  0 | 2486 |  0 | +0.4% |   8.002 |   0.000 | g_lane[4].u_lane_fifo.g_entry[3].stored[86]$_DFF_P_/SI
  [INFO RSZ-0032] Inserted 2486 hold buffers.
  STAGE groute done in 3575.2 s

The hold repair that follows held at -27.5 ps on one egress arrival register for about
1,800 of its passes, adding buffers elsewhere, before it met its 8 ps margin.

From ``6_2_groute.summary.txt``, after the incremental route of what the repairs moved,
against R24's same stage:

===============================  ================================  ================================
figure (global-route RC)         R24 (repair_tns 0)                R26 (repair_tns 5)
===============================  ================================  ================================
setup before repair, SS          -251.3 ps, 3,456 endpoints        the same database
setup after the stage, SS        -159.4 ps, 2,543 endpoints,       -92.9 ps, 1,406 endpoints,
                                 -91.68 ns                         -39.93 ns
hold after the stage, FF         +3.7 ps                           -2.3 ps, 3 endpoints
setup repair's own report        -139.99 ps (2,478 endpoints)      -78.39 ps (1,202 endpoints)
buffers (all kinds), cells       25,989; 150,571                   26,051; 150,636
overflow, congestion markers     0, 0                              0, 0
stage time, peak memory          69.4 min, 5,639 MB                60.7 min, 5,683 MB
===============================  ================================  ================================

The worst path after the stage (``6_2_groute.timing.rpt``) is again bank 2's seal compare
into a slot's state, in the ECO margin's path group (913 ps), launched from the crossbar's
``head_select[28]`` at 404.7 ps and captured at 330.1 ps::

  u_crossbar.g_bank[2].head_select[28] -> OA211, OR4, OR5, OR4, u_compare_large AND3,
  a rebuffer, an inverter, load_slew579 (BUFx16f, fan-out 17), AND2, two wire buffers,
  a slew buffer, AND3, AO21, AO21, AND2 -> g_slot[6].state_q[2]/D     1304.3 arrival
  -92.9 slack (VIOLATED)

So the repair no longer ends on one endpoint that it cannot move, and what is left is the
class that R23 also ended on (bank slot state through the seal compare with an early
capture clock). The setting moves into the flow at global route only
(``groute_setup_repair_tns 5`` in ``flow/back_config.tcl``); the tree stage keeps the
worst endpoint alone, as it was not tried there. Not known until a full build: the routed
and extracted figures, and whether the detailed route and the ECO stage behave as on R24.

.. image:: img/r26_groute.png
   :alt: R26's global-route database: cells coloured by unit, macros labelled, keep-out hatched (the placement is R24's)
