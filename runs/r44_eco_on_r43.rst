R44: ECO revision on R43's base
===============================

R43 laid out the base revision with the duplicate window's mend but left the ECO revision
without a layout. R44 builds the ECO revision of the same RTL on R43's final database and
signs it off, so that both revisions of release 1.3 are laid out with the mend. It ran
``make eco-layout eco-views ECO_BASE_DIR=build/flow`` on R43's build, with the RTL,
patches and flow of commit e5e6216 (the checkout stood at 9aea42a, which changes documents
only), from 19:45 to 21:17 (1 h 32 min), 8 threads and 14 for the route. The ECO
revision's synthesis was R43's (``make eco-synth``, 135,011 cells). ``signoff run
signoff/yalu_mbu-eco.toml -j 12 --record`` then judged it (47 min), and its fourteen
project checks and two of its own followed, each with its failing cases.

Patch and layout
----------------

From ``eco_patch.rpt`` and ``eco.summary.txt``::

  rectification points: 9 nets, 0 endpoints
  check: 33412 of 33412 endpoints equal the new netlist
  patch: 59 cells (12 registers), 17 pins moved, 42 base nets read, 0 nets rebuilt from base nets
  cells_added 68
  cells_moved 0
  fill_replaced 1761
  run_time_s 4024.4
  peak_memory_mb 37530
  router_violations 0

The 59 patch cells and nine sizing buffers went into the base's white space beside the
banks' seal logic, the new flops on existing clock leaves and chains; no base cell moved.
The stage then routes the whole block again from its global route (141,597 nets, 65 min
in the router), as the README says. Sign-off's frozen check counts 68 cells added, none
removed, resized or moved, and no change to ports, pins, pin order, outline, clock tree
or placement.

============================  ===========================  ===========================
Figure (flow, extracted)      R43 base                     R44 ECO revision
============================  ===========================  ===========================
setup at SS                   -111.8 ps, 412 endpoints,    -107.2 ps, 450 endpoints,
                              -12.47 ns                    -13.31 ns
hold at FF                    -13.6 ps, 5 endpoints        -12.4 ps, 4 endpoints
cells                         145,395                      145,463
============================  ===========================  ===========================

Sign-off
--------

``SIGNOFF FAIL yalu_mbu-eco (not signed off): 26 passed; failed: drc, slack, electrical``.
The ECO revision had no item rows in ``signoff/pending`` then; they were written from this
run's figures afterwards.

- Pass: lock, size (134,990 cells), grid, design, structure, placement (utilization
  52.04%), equiv, bench (16 of 16), coverage (lines 99.6%, branches 99.3%), frozen (7 of
  7), mutants (2 of 2, 100%), lvs, gatesim (24 of 24), crossings (11 of 11), macros,
  power (186.6 mW), rtl, parasitics, corners, ir (VDD 1.92%, 13.4 mV; VSS 2.54%, 17.7 mV),
  exceptions, constrained, clocks (16 of 16), sdc (21 of 21), routing (5 of 5) and goals.
- Fail, slack: setup/func/SS -107.2 ps at 438 of 67,677 endpoints (-13.09 ns), the base's
  path from lane 5's FIFO head bank select to bank 6's crossbar stage register, and the
  crossbar's reset copy to bank 2's grant FIFO clock gates at -78.6 ps; hold/func/FF and
  hold/shift/FF -12.4 ps at 4 endpoints, the base's chain hop from bank 3's crossbar
  third[21] to stage[23]'s scan input.
- Fail, electrical: slew at SS, TT and FF in each mode, 97, 21 and 23 pins, worst
  u_crossbar._16958_/B at 385.0 ps at SS and the scan-enable inputs of bank 3's crossbar
  clock gates at 348.4 ps at TT.
- Fail, drc: V1.S.2 with 2 markers on the 178 sampled windows, at (311.10, 19.27) um, the
  base's marker on the ICGx5p33DC clone of egress engine 1's entry, and at (341.23, 13.33)
  um on the clone of egress engine 3's entry 4 (a query of the routed database). Both
  have the base's cause (design review finding D28). The other two base markers are gone,
  since every net was routed again.

Project checks
--------------

The ECO revision's checks ran with ``ECO_CHECK_VARS`` (its final database, chain list,
placed database and patched RTL), after the sign-off run, with the pending rows of
commit d6324da, which list check-clock's missing items:

- Pass, each with its failing cases: xcheck, check-eco-patch, check-vt (SLVT 6.71% of
  cells), check-channels (0.77% of the routing cells in macro channels above 90%, from the
  ECO stage's global route; the base read 0.18%), check-scan (15 core_clk chains of 2,045
  to 2,048 flops, the reg_clk chain of 148, shift through every chain) and the -bad cases
  of check-floorplan, check-clock and check-small-rate.
- Open on listed misses: check-floorplan (starting utilization 49.98%), check-small-rate
  (0.9987 updates a cycle, seed 1) and check-clock: core_clk skew 110.6, 96.3 and 91.0 ps
  at SS, TT and FF (80, 70, 60), the group lookup table's clock pin -40.0 ps from the
  register median at SS (40), and 82 clock-network pins over 60 ps at TT, worst 157.6 ps
  at clkbuf_gate_103/A. Insertion is 451.3 ps at SS (500).

What was not run
----------------

``make signoff`` as one command; ``signoff run --release``; a ``--seed`` draw of other DRC
windows; a whole sign-off run with the ECO revision's item rows in place. With them,
``signoff run --only slack,electrical`` on the same database reads ``SIGNOFF PARTIAL ...
open: slack, electrical`` (setup -107.22 ps, hold -12.41 ps); drc was not run again. Not
run either: any repair of the V1.S.2 markers, of the hold hop or of the slew.

.. image:: img/r44_eco.png
   :alt: R44's routed ECO revision: the base's layout with the 68 ECO cells ringed beside the banks' seal logic, the new synchronizer and control bit in the south-west corner
