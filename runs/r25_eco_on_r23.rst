R25: ECO revision on R23's base
===============================

R25 builds the ECO revision on R23's final database (``runs/r23_make_signoff.rst``),
since ``make signoff`` in R23 stopped in the ECO stage's legalization. It ran ``make
eco-layout eco-views`` in a clone of commit 126a247 with the ECO stage of commit f069f04
(each new cell goes to the nearest row place before legalization), with ``ECO_BASE_DIR``
set to R23's build. Layout and timing steps ran on 8 threads, the route on 14, the
flow's own setting. ``signoff run --record`` then judged it from a clone of commit
cb75647 (-j 12). It is the first ECO revision built to its views and judged since R17.
During the ECO route, R24's detailed route (``make signoff`` at commit 6169c4b, in
another clone) was held stopped, so that the machine ran one route at a time.

Patch and layout
----------------

From ``eco_patch.rpt``, ``eco_layout.log`` and ``eco.summary.txt``::

  patch: 67 cells (12 registers), 98 pins moved, 42 base nets read, 0 nets rebuilt from base nets
  ECO 67 new cells moved onto the rows before legalization
  ECO sizing: 22 of 70 patch cells resized
  ECO 3 new cells moved onto the rows before legalization
  ECO 70 cells added, 0 base cells moved, 2132 fill cells replaced, 6792 nets to route
  ECO 145728 nets lose their wires and keep their guides

The row move of commit f069f04 (finding D14) let the legalizer place every new cell on
the first try: R23's ``make signoff`` had failed here with DPL-0036.

Route
-----

From ``eco_route.summary.txt`` and ``eco_route.log``::

  [INFO DRT-0267] cpu time = 09:30:40, elapsed time = 00:47:16, memory = 30929.06 (MB), peak = 38056.06 (MB)
  run_time_s 3289.9
  peak_memory_mb 38056
  router_violations 0

The whole block routed again from the base's guides: 0 violations, 54.8 minutes for the
step (47.3 in the router) on 14 threads, 38,056 MiB at the peak, over the 36 GB target
as the base's route is (R23: 37,820 MiB).

Timing, before and after the ECO
--------------------------------

The ECO stage's own reports, extracted (``eco.summary.txt``), with the base (R23) before::

  before SS setup_wns_ps -87.2 setup_tns_ps -25491.3 hold_wns_ps 15.5
  before FF hold_wns_ps -17.5 hold_tns_ps -338.2
  before setup_violating_endpoints 1112   hold_violating_endpoints 59
  after  SS setup_wns_ps -123.4 setup_tns_ps -43035.2 hold_wns_ps 15.7
  after  FF hold_wns_ps -17.7 hold_tns_ps -307.9
  after  setup_violating_endpoints 1488   hold_violating_endpoints 48

The worst path after the ECO (SS, from ``eco_timing.rpt``) runs from the crossbar's
``head_select`` register into bank 2's slot state through the patch's compare and select::

       390.5  clock network delay (propagated), launch
       head_select[28]/QN, INV, OA211, OR4, OR5, OR4, BUF
        33.6  u_compare_small.eco_cell_47 (AO21x2)
        52.3  u_seal_select.eco_cell_41 (AO22x2)
       BUF, AO21, BUF, BUF, AND3, five wire buffers, AND3, NOR2, BUF, OA21, NOR2
      1340.9  data arrival
       298.3  clock network delay (propagated), capture
      -123.4  slack (VIOLATED)

The select does sit in the last gate of the seal term (finding D8), but the seal term is
not the end of the path: it feeds the slot state's next value through eight more cells
and a chain of five wire buffers, so the patch's 86 ps of compare and select add to a
path that already misses. The capture register is clocked 92 ps before the launch
register (bank 2's slot registers are the tree's earliest sinks, as in R23).

Sign-off
--------

``signoff run signoff/yalu_mbu-eco.toml -j 12 --record`` on R25's databases (clone of
commit cb75647, ``build/signoff/eco``, 30 minutes):

  SIGNOFF FAIL yalu_mbu-eco (not signed off): 23 passed; failed: crossings; open:
  coverage, mutants, slack, clocks, electrical; not applicable: antenna, rebuilt, levels,
  faults, record

================  ==========================================================================
check             R25 (ECO revision on R23's base)
================  ==========================================================================
frozen            pass: ports, pins, pin order, outline, clock tree and placement unchanged;
                  70 cells added, 0 removed, 0 resized, 0 moved
goals             pass: 70 cells added (at most 150), 0 moved (at most 600),
                  bench_updates_per_cycle 1
setup             func SS -123.4 ps, 1,502 of 62,991 endpoints, -43.53 ns; TT and FF met
hold              func and shift: SS +15.7 ps, TT +4.6 ps, FF -17.7 ps (32 endpoints)
removal           shift FF -14.4 ps at ``u_core_reset.u_stage_1`` (2 of 4 endpoints);
                  SS +56.6 ps, TT +13.8 ps
electrical        slew: 271 pins over at SS, worst 461.1 ps at bank 1's new ``small_mode``
                  flop's D (bank 0's 423.7 ps), the rest on the base's egress nets; 24 at TT,
                  21 at FF; capacitance: none over; port_buffers passes (no port meets
                  logic without a buffer, so ``reg_wdata[1]`` is read through its buffer)
clocks            13 register clock pins over 60 ps at TT, worst 99.59 ps at a lane FIFO
                  register; port skew passes (45.0 ps at SS against 47.15)
crossings         fails as on R23's base: chain 0 ends on the second stage of
                  ``u_load_req_sync`` (finding D13; the stitch is fixed since commit f00e716)
coverage,         stop on test=small_rate (a listed miss): the egress idle counter moved by
mutants           19 in the window, 16,357 beats in 16,384 cycles
IR drop           VDD 2.04%, VSS 2.48% (at most 3%)
power             181.7 mW on test=workload at TT
DRC, LVS,         pass
routing, equiv,
gatesim
================  ==========================================================================

The record run wrote the ECO configuration's row in ``runs/signoff.csv`` (setup
-0.1234 ns, hold -0.0177 ns, 181.7 mW).

.. image:: img/r25_eco.png
   :alt: R25's ECO revision, routed: cells coloured by unit, the patch's 70 cells ringed in white, macros labelled, keep-out hatched

What R25 says
-------------

- The ECO stage now runs from legalization to views on a base built by ``make signoff``
  (findings D14 and D8's port part closed on a real build).
- The patch costs 36 ps of setup at SS on R23's base (R17: 60 ps), because the selected
  seal term still feeds the slot state's next value through a long fan-out.
- The new ``small_mode`` flops' D pins are the worst slew pins of the revision (461.1 ps
  at SS): the synchronizer's output net reaches all eight banks, and the layout step sizes
  its buffers on placement parasitics only. Sizing the patch on extracted parasitics
  (finding D8) is not done.
- Not run: the project checks (``make check-*``) on R25's databases.
