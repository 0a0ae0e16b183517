R41: both revisions with the mended duplicate window, from an empty build
==========================================================================

R41 lays out the RTL with the duplicate window's mend (commit 7a4ac19) and the shift
constraints that time the gated registers (commit e517d8c), in the bays floorplan with
R40's zones, equal clock-gate clones and the scan order by clock leaf. It is the first
full build of the RTL frozen at commit b878a22 and of the flow since R29.

``make signoff`` ran in a clean clone of commit e517d8c with no ``build/`` folder, on 8
threads for the stages and 14 for the detailed routes, from 19:11 to 22:05 for the base's
stages and views. It did not finish, and R41 judged the base in part only:

- Its shell was stopped after the base's views, while its ECO stage went on, so that the
  base's sign-off run and project checks could run beside the ECO stage. The clone was
  brought to commit 448865a first (pending rows, the ECO revision's bench list, ``make
  signoff``'s list of checks, the model and documents; none is an input of a stage, so
  every stage's content hash held).
- ``signoff run signoff/yalu_mbu.toml -j 8 -D build=build/flow`` ran on the base, and the
  base's fourteen project checks one after the other beside it.
- The ECO stage's detailed route, beside the sign-off run and ``make check-clock``, was
  killed by the kernel out of memory; started again alone, it did not end before the
  machine's cache, which held the clone and its databases, was cleared. Nothing of the ECO
  revision was judged, and the base's sign-off run gave no verdict line.

R42 repeats the run from an empty ``build/`` at commit 7177d42 (the same layout inputs but
one line of the bank written for Icarus), and its base is judged in full.

Stage by stage, base revision
-----------------------------

==================  ========================================  ========================================
Stage               R24 (release 1.1, commit 6169c4b)          R41 (commit e517d8c)
==================  ========================================  ========================================
synthesis           132,185 cells                              135,549 cells, 250 s
placement           WNS -132.0 ps, TNS -24.30 ns               WNS -99.2 ps, TNS -20.32 ns (40 ps ECO
                                                               margin in); 176 s global placement
                                                               converges; each bank 98.9 to 99.0% in
                                                               its bay; starting utilization 50.10%
tree                -72.1 ps after repair (526 endpoints);     -78.4 ps after repair (566 endpoints);
                    FF hold +1.0 ps                            hold met (+24.4 SS, +6.5 ps FF) with
                                                               4,137 hold buffers; 145,679 cells
global route        overflow 0; setup -251.3 ps before         overflow 70 (M2 10, M4 23, M6 37), 102
                    repair, -159.4 ps after (2,543             markers; setup -160.2 ps before repair,
                    endpoints); hold FF +3.7 ps                -37.2 ps after the setup repair and
                                                               -110.0 ps (248 endpoints) after the hold
                                                               repair and the last route; hold FF
                                                               -21.2 ps (8 endpoints); 45 min
detailed route      0 violations, 43.6 min in the router,      0 violations (64,698 after the first
                    peak 37,502 MiB                            pass), 62.5 min in the router, 71.9 min
                                                               for the step, peak 37,640 MiB
final report        func SS setup -146.1 ps (2,547             func SS setup -141.2 ps (323 endpoints,
(flow, extracted)   endpoints, -91.81 ns); hold FF -8.7 ps     -12.17 ns); hold SS +24.5, FF -14.7 ps
                    (55); 220 slew pins over                   (3); shift setup +1,498.2 ps, hold FF
                                                               -14.7 ps (3); 118 slew pins over
cells routed        150,571                                    146,299 (18,236 buffers, 11,238 taps)
==================  ========================================  ========================================

The worst path at every stage from global route on starts at a crossbar stage register
and ends at a bank's slot append enable. From the final report::

  u_crossbar.g_bank[1].stage[82]$_DFF_P_/QN (SDFHx1)   fanout 7, slew 216.8 ps   545.4
  u_crossbar._20030_/Y (INVx1)                          slew 184.6 ps            680.0
  u_crossbar._20784_/Y (OAI22x1)                        fanout 9                 896.2
  g_bank[1].u_bank._15947_ ... _16013_ (OA211, OR4, OR5, OR4, OA211)            1202.0
  g_bank[1].u_bank._16324_/Y (NOR2x2), two slew buffers, AO32                   1383.4
  clock at launch 404.6 ps, at capture 325.2 ps                      slack   -141.2

It is the head view's load from the stage word (the FIFO holds only the head) through the
32-way read of the next slot's state into the append enables, the path that finding D21
left open at R36's placement. The stage flop is the kit's only scan flop, whose output
drives seven loads at 217 ps of slew, and the capture is clocked 79 ps before the launch.
The global route stage's setup repair took it from -160.2 to -37.2 ps, but its hold
repair and the route after it brought it back to -110.0 ps, and extraction to -141.2 ps.
The hold repair stopped at the scan input of a crossbar grant FIFO register
(``u_crossbar.g_bank[3].fourth[21]``, RSZ-0064), which also stays the worst hold endpoint
at FF in both modes.

Sign-off
--------

Read from the base's sign-off run before it ended (no verdict line): lock, size,
structure, grid, placement, design, bench (16 of 16), equiv, coverage, crossings, lvs,
power, parasitics, corners, rtl, gatesim (24 of 24), macros, ir and mutants passed; slack
(42 of 45 items) and electrical (7 of 13) were open on their pending rows; drc failed, with 3
of its 7 items passing; the failing rules were not read before the results were lost. An earlier ``--only`` run
of clocks, sdc and constrained on the same database passed all three (clocks 16 of 16
items).

Project checks on the base: check-floorplan open (its utilization row); check-scan,
check-vt and check-eco-patch passed, and their ``-bad`` targets and check-floorplan-bad
failed their cases as they must; the result of check-channels was not read. check-clock failed: core_clk skew 149.3, 134.3 and 129.4 ps at SS, TT
and FF (budgets 80, 70 and 60), register arrivals at SS 330.4 to 479.7 ps (median 384.9),
an SRAM clock pin 45.4 ps before the register median (40), and 58 clock-network pins over
60 ps at TT, worst 186.9 ps at a clock-gate clone of bank 3's grant FIFO. xcheck and
xcheck-bad failed: Icarus 13 could not elaborate a part-select of a variably indexed
element in an ``always_comb`` loop of the bank (since commit b878a22, outside CI then);
commit 7177d42 gives those bits a vector of their own, and CI runs both since.

Shift mode
----------

The shift constraints no longer hold ``scan_en`` at 1, so sign-off now times every
register behind a clock gate in shift: 102,752 hold endpoints at FF in shift against
67,690 in func. Shift setup has 1,498.2 ps to spare at SS. Shift hold misses at FF by
14.7 ps at the same three scan inputs as func hold, and has +24.5 ps at SS.

ECO revision
------------

The ECO stage synthesized the patched RTL, wrote the patch against the base and placed
the patch's cells, and its detailed route was then killed twice, once
out of memory beside the base's sign-off run and once by the end of the machine's cache.
It was not judged.

What was not run
----------------

The ECO revision's route, views, sign-off and project checks; the base's sign-off run to
its verdict; ``signoff run --record``; the timing ECO stage (off). R42 runs them.

.. image:: img/r41_base.png
   :alt: R41's routed base: every bank in its bay beside its two macros, the lane column between the bank columns, egress south of the keep-out
