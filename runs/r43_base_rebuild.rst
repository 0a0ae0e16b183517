R43: the base rebuilt at commit e5e6216, release 1.3
====================================================

R42's databases were lost with the machine before its sign-off ended, and its base failed
drc on V5, V6 and V7 spacing in the power grid. R43 builds the base revision again from an
empty ``build/`` at commit e5e6216, whose power grid stage removes the duplicate via stacks
that two grids put on one crossing (design review finding D27), and signs it off. Every
other stage input is R42's. The ECO revision was not laid out: its stage needs the routed
base, and its route and sign-off would have ended after the time left for the run.

The stages ran by make, 8 threads and 14 for the detailed route, one after the other:
``make scan`` and ``make pdn`` from 14:21 (the power grid was read before the layout went
on), then ``make place cts groute route finish gds views`` from 14:39 to 17:49 (3 h 10
min). A CI trial of ``.ci/run`` ran beside the placement, and beside the tree and global
route the ECO revision's ``signoff run --only lock,design,bench,coverage,mutants``, its
synthesis (``make eco-synth``) and the base's project checks that need no layout.

Power grid
----------

pdngen put two via stacks on each crossing where a core M5 strap ends under an M8 strap at
a macro grid's edge: the core grid's of three rows of cuts and the macro grid's of two,
at the 78 nm pitch but 39 nm out of phase. A query of the power grid's via boxes found 31
such crossings, all on VSS, at the top and bottom edges of the macros (for example at
(202.2, 113.2) um, where R42's markers were). The stage now removes the stack with fewer
cuts of each pair of overlapping stacks of one net on one cut layer: 93 removed (31 each of
V5, V6 and V7), no overlap left by the same query, and ``check_power_grid`` finds every
shape of both nets connected.

Stage by stage
--------------

==================  ========================================  ========================================
Stage               R42 (commit 7177d42)                      R43 (commit e5e6216)
==================  ========================================  ========================================
synthesis           134,517 cells                             134,517 cells
placement           WNS -95.0 ps; global placement 374 s      global placement 270 s, placement 513 s
tree                -62.4 ps after repair (529 endpoints);    -62.4 ps after repair (528 endpoints);
                    hold +23.2 SS, +5.6 FF; 4,124 hold        hold +23.2 SS, +6.6 FF; 4,117 hold
                    buffers; 1,390 s                          buffers; 922 s
global route        overflow 65, 67 markers; setup -114.2     overflow 71 (M2 10, M4 19, M6 41, M7 1),
                    before repair, -34.7 after; hold FF       69 markers; setup -122.0 before repair,
                    +3.4; 62 min                              -44.4 after (151 endpoints); hold FF
                                                              -35.5 before, -17.6 after at one
                                                              endpoint (RSZ-0064, 6 hold buffers);
                                                              49 min
detailed route      0 violations, 125.5 min, 37,409 MiB       0 violations, 85.8 min, 37,493 MiB
final report        func SS setup -119.0 ps (402); hold FF    func SS setup -111.8 ps (409, -12.47 ns);
(flow, extracted)   -0.4 ps (1); 42 slew pins                 hold SS +20.1, FF -13.6 ps (5); shift
                                                              setup +1,491.0 ps; 107 slew pins
cells routed        145,176                                   145,395 (18,201 buffers, 11,238 taps,
                                                              184,054 fill)
==================  ========================================  ========================================

The worst setup path starts at lane 5's FIFO head bank select and ends at bank 6's crossbar
stage register, through the crossbar's select logic and nine wire and slew buffers
(-111.8 ps); the reset copy's paths to bank 2's grant FIFO clock gates, R42's worst, read
-78.8 ps. The worst hold path at FF is a chain hop inside bank 3's crossbar stage, from
third[21], clocked through one clock-gate clone at 212.8 ps, to stage[23]'s scan input,
clocked through another at 283.6 ps (-13.6 ps). The global route stage's hold repair read
-17.6 ps there for 740 iterations and inserted no buffer on it.

Sign-off
--------

``signoff run signoff/yalu_mbu.toml -j 12 --record -D build=build/flow --out
build/signoff/base`` at commit e5e6216, from 17:50. It ended at 18:31 (41 min) with SIGNOFF FAIL (exit 1): 25 checks passed, drc failed, slack and electrical were open; frozen, antenna, rebuilt, levels, faults and record were not applicable, and record wrote its 20 figures to the sign-off record.

- Pass: lock, size, placement, grid, structure, design (14 of 14), bench (16 of 16),
  coverage, equiv, crossings (11 of 11), lvs, macros, parasitics, corners, gatesim (24 of
  24), power, mutants, ir (VDD 1.91%, 13.4 mV; VSS 2.53%, 17.7 mV), rtl, exceptions, constrained, clocks (16 of 16), sdc (21 of 21), routing (5 of 5) and goals.
- Open on their item rows: slack, 42 of 45 items (setup/func/SS -111.8 ps, 409 of 67,653
  endpoints, -12.47 ns; hold/func/FF and hold/shift/FF -13.6 ps, 5 endpoints), and
  electrical, 7 of 13 items (slew in each mode: 107 pins at SS, 25 at TT, 26 at FF, worst
  the scan-enable inputs of bank 3's crossbar clock gates at 381.2 ps at SS).
- Fail: drc, on 178 sampled windows of 888: V5, V6 and V7 spacing pass; V1.S.2
  (corner-to-corner spacing of two V1 cuts that both have a 5 nm M2 end-cap, 23 nm) fails
  with 3 markers at (311.10, 19.27), (346.68, 13.33) and (340.15, 17.45) um, and a window's
  margin holds a fourth at (190.25, 47.69) um that the count leaves out. The windows' GDS
  and a query of the routed database put each on an ICGx5p33DC clock-gate clone (three of
  egress entries, one of lane 7's FIFO entry 1): the router's V1 onto the gate's CLK pin,
  at (2.304, 0.180) um in the cell, stands 10 nm across and 18 nm up from the cell's own
  V1 on that pin at (2.332, 0.144), 20.6 nm apart at the corners. Both cuts are on the
  clock feed (clknet_gate_5, 80, 514 and 49). The block has 2,133 ICGx5p33DC clones. The
  101,834 markers of the 15 rules that stock blocks break too are
  not judged.

Project checks (base, with ``SCAN_ODB`` and ``VT_ODB`` at the final database):
check-floorplan is open on its listed utilization (49.98%); check-floorplan-bad, xcheck,
xcheck-bad, check-eco-patch, check-eco-patch-bad, check-scan (16 chains, 15 of 2,044 or
2,045 flops and one of 147), check-scan-bad, check-channels (0.18% of macro-channel cells above 90%), check-channels-bad, check-vt
(SLVT 6.71% of cells), check-vt-bad and check-clock-bad pass; check-clock fails:

- core_clk skew 112.6 ps at SS, 97.9 at TT and 91.3 at FF (80, 70, 60), from the
  group lookup table macro (339.8 ps at SS) to lane 2's FIFO entry 4 (452.4 ps);
- the group lookup table's clock pin 40.3 ps before the register median at SS (40);
- 84 clock-network pins over 60 ps at TT (313 at SS, 77 at FF), worst 157.6 ps at
  clkbuf_gate_103/A.

Insertion (452.4 ps at SS, budget 500) meets its budget. The tree stage's result is
R42's within one endpoint, so the wider skew comes with the routes: the clock nets'
detailed routes differ once the grid's cuts change.

ECO revision
------------

Not laid out. Its synthesis of the patched RTL gave 135,011 cells, as in R42. Its
``signoff run signoff/yalu_mbu-eco.toml --only lock,design,bench,coverage,mutants -j 6`` at
commit e5e6216 passed all five checks: design 14 of 14, bench 16 of 16, coverage 3 of 3,
mutants 2 of 2 (689 s), on the ECO revision's own benches without test=small_rate. After the base's sign-off,
its project checks that need no layout ran on the patched RTL: xcheck, xcheck-bad,
check-eco-patch, check-eco-patch-bad and check-small-rate-bad pass, and check-small-rate is
open on its listed miss (0.9987 updates a cycle, seed 1).

What was not run
----------------

The ECO revision's layout, views, sign-off and layout checks; ``make signoff`` as one
command (its base stages and its base sign-off ran as above); ``signoff run --release``;
the timing ECO stage; a ``--seed`` draw of other DRC windows; any repair of the V1.S.2
markers, which the router does not see.

.. image:: img/r43_base.png
   :alt: R43's routed base: every bank in its bay beside its two macros, the lane column between the bank columns, egress south of the keep-out
