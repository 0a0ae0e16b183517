R42: ``make signoff`` at commit 7177d42, release 1.2
====================================================

R42 lays out the RTL with the duplicate window's mend (commit 7a4ac19), the shift
constraints that time the gated registers (commit e517d8c) and the bank's next-word fill
written for Icarus (commit 7177d42), in the bays floorplan with R40's zones, equal
clock-gate clones and the scan order by clock leaf. It built and judged the base revision,
which is release 1.2; the ECO revision's stage was not run past its synthesis.

``make signoff`` ran in a clean clone of commit 7177d42 with no ``build/`` folder, on 8
threads for the stages and 14 for the detailed routes, from 03:52. The base reached its
views at 08:28 (4 h 36 min; the detailed route alone took 125.5 min against R41's 72). What
was done by hand, in the same clone:

- From 03:53 a CI trial of ``.ci/run`` and ``make sim`` ran beside its
  synthesis and global placement (the global placement took 374 s against R41's 176 s;
  its result does not depend on the load).
- At 04:47, beside the global route, ``make eco-synth`` synthesized the ECO revision's
  patched RTL (135,011 cells, 555 s), and the project checks that need no layout ran with
  the variables that ``make signoff`` gives them: xcheck, check-eco-patch and their
  ``-bad`` targets on both revisions, and check-small-rate and check-small-rate-bad on the
  ECO revision.
- At 08:28, when the base's views were written, ``make signoff`` was stopped as its ECO
  stage began (in the step that reads the base's database). At R42's pace the ECO
  stage's route and the two sign-off runs one after the other would have ended after the
  time left for the run.
- The clone was brought to commit d5c5a40 (specification text and pending rows only; no
  stage's content hash changed), and the base was judged with ``signoff run
  signoff/yalu_mbu.toml -j 12 --record -D build=build/flow``, writing its figures to the
  sign-off record, with the base's remaining project checks one after the other beside it.

Stage by stage, base revision
-----------------------------

==================  ========================================  ========================================
Stage               R41 (commit e517d8c)                      R42 (commit 7177d42)
==================  ========================================  ========================================
synthesis           135,549 cells                             134,517 cells
placement           WNS -99.2 ps, TNS -20.32 ns               WNS -95.0 ps, TNS -14.43 ns (40 ps ECO
                                                              margin in); global placement 374 s
                                                              (beside a CI trial run)
tree                -78.4 ps after repair (566 endpoints);    -62.4 ps after repair (529 endpoints);
                    hold met (+24.4 SS, +6.5 ps FF), 4,137    hold met (+23.2 SS, +5.6 ps FF) with
                    hold buffers                              4,124 hold buffers; 144,750 cells
global route        overflow 70 (M2 10, M4 23, M6 37), 102    overflow 65 (M2 13, M4 24, M5 1, M6 27),
                    markers; setup -160.2 ps before repair,   67 markers; setup -114.2 ps before
                    -110.0 ps (248 endpoints) after the       repair, -34.7 ps (206 endpoints) after
                    stage; hold FF -21.2 ps (8 endpoints)     it; hold FF -24.2 ps before, +3.4 ps
                                                              after (4 hold buffers; the repair ended
                                                              short of its margin, RSZ-0064); 62 min
detailed route      0 violations, 62.5 min in the router,     0 violations (63,173 after the first
                    peak 37,640 MiB                           pass), 125.5 min for the step, peak
                                                              37,409 MiB
final report        func SS setup -141.2 ps (323 endpoints,   func SS setup -119.0 ps (402 endpoints,
(flow, extracted)   -12.17 ns); hold SS +24.5, FF -14.7 ps    -15.28 ns); hold SS +21.2, FF -0.4 ps
                    (3); shift setup +1,498.2 ps, hold FF     (1); shift setup +1,477.4 ps, hold FF
                    -14.7 ps (3); 118 slew pins over          -0.4 ps (1); 42 slew pins over
cells routed        146,299                                   145,176 (17,980 buffers, 11,238 taps,
                                                              184,318 fill)
==================  ========================================  ========================================

The worst path of the final report starts at the crossbar's retimed copy of the core reset
and ends at the enable of a grant FIFO clock gate in bank 2::

  u_core_reset.g_copy[4].retime_2/QN (SDFHx2)            clock 408.8 ps        477.8
  _61_ (INVx8), three BUFx16f wire buffers                                       739.6
  u_crossbar._20537_ (INVx8), three BUFx16f wire buffers                        1049.8
  u_crossbar._23109_, _23110_ (AO21x1), slew 168 ps                             1279.7
  u_crossbar.g_bank[2].u_second_gate.u_icg_2/ENA (ICGx5p33DC)   clock 315.3 ps  slack -119.0

The reset copy reaches the grant FIFO clock gates of the banks through six wire buffers
and two AO21x1 at 168 ps of slew, and the gate's clock arrives 93.5 ps before the launch,
since a clock gate sits above its registers in the tree. The ten setup paths that the
report lists all start at this copy (-119.0 to -90.3 ps, at the gate clones of bank 2's
and bank 3's ``second`` registers); R41's worst path, the head view's load from the stage
word, is not among them. The one hold miss at FF (-0.4 ps) is a lane 7 FIFO entry's scan
input from its chain neighbour.

Sign-off
--------

``signoff run signoff/yalu_mbu.toml -j 12 --record -D build=build/flow`` at commit
d5c5a40, from 08:28. About an hour in, the machine was replaced, and the run, its output and R42's databases were lost before its verdict line; drc had failed, so the verdict is FAIL, and the ``--record`` figures were never written. Read from its log:

- Pass: size, grid, placement, structure, design, bench (16 of 16), coverage, equiv,
  crossings (11 of 11), mutants, lvs, macros, parasitics, corners, gatesim (24 of 24),
  power, ir (VDD 1.91%, 13.4 mV; VSS 2.53%, 17.7 mV), rtl; routing, antenna, clocks, sdc, constrained, exceptions, levels, goals, faults, record and lock had not reported.
- Open on their item rows: slack, 42 of 45 items (setup/func/SS -119.0 ps, 402 of 67,653
  endpoints; hold/func/FF and hold/shift/FF -0.4 ps, one endpoint each), and electrical,
  7 of 13 items (slew in each mode: 42 pins at SS, 3 at TT, 2 at FF).
- Fail: drc, 3 of 7 items passing, on 178 sampled windows of 888. V5.S.1-2-3, V6.S.1-2-3 and
  V7.S.1-2-3 fail with 8 markers each in the power grid's via stacks at (202.26 to 207.66,
  113.23 to 113.34) um, three cuts of each layer 30 to 40 nm apart (limits 33 and 45 nm);
  sign-off names the cut pitch of the grid's via arrays. V1.S.2 fails with 2 markers at
  (176.15, 140.23) and (351.92, 22.85). The 101,455 markers of the 15 rules that stock
  blocks break too are not judged.

Project checks on the base (the fourteen targets, one after the other beside the sign-off
run, with ``SCAN_ODB`` and ``VT_ODB`` at the final database): xcheck, check-eco-patch,
check-scan, check-channels (0.14% of macro-channel cells above 90%), check-vt (SLVT
6.55%) and every ``-bad`` target pass, each failing case failing as it must;
check-floorplan is open on its listed utilization (49.98% at global placement); and
check-clock fails: core_clk skew 96.5, 86.3 and 83.1 ps at SS, TT and FF (80, 70, 60), 62
clock-network pins over 60 ps at TT (worst 136.0 ps at clkbuf_gate_94/A). Insertion, 440.8
ps at SS, and the SRAM clock pins' offsets from the register median, -37.8 to -6.8 ps,
meet their budgets.

ECO revision
------------

Not laid out. Its synthesis of the patched RTL gave 135,011 cells (the base's 134,517).
Its project checks that need no layout ran: xcheck and xcheck-bad, check-eco-patch and
check-eco-patch-bad pass, check-small-rate is open on its listed miss (0.9987 updates a
cycle, seed 1) and check-small-rate-bad fails its four spoiled logs as it must.

What was not run
----------------

The ECO revision's layout (the ECO stage past its synthesis), its views, its sign-off and
its layout checks; ``signoff run --release``; the timing ECO stage (off by default); a
``--seed`` draw of other DRC windows; any repair of the four DRC rules. The ECO revision's
``signoff run --only lock,design,bench,coverage,mutants`` ran on R42's clone after the
base's sign-off began: design (14 of 14), bench (16 of 16) and coverage passed; mutants had not reported when the run was lost with the machine.

.. image:: img/r42_base.png
   :alt: R42's routed base: every bank in its bay beside its two macros, the lane column between the bank columns, egress south of the keep-out
