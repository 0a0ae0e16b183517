R16: the release run, both revisions (not completed as one make signoff)
========================================================================

Run: ``make signoff`` in a clean clone of the repository with an empty ``build/`` under
``/var/cache``, started at commit 976b280 with the defaults that it sets (8 threads a
stage, 14 for the detailed routes, the timing ECO stage off), with the specification's
locked limits beside the clone, so that the lock was compared. What happened, in order:

1. ``make signoff`` built the base revision from the RTL to its views (2 h 3 min).
2. It began the ECO stage on the base (``make eco-layout eco-views``). The clone had taken
   commit 65520f7 before the stage began and 300a15a during it; both have the ECO scripts
   of commit cfd4972, and the commits after 976b280 change the ECO stage's scripts, the
   pending list and documents and no input of a base stage (the base stages' content
   hashes are the same at all of them). The ECO
   stage's detailed route stopped at DRT-1231 and its retry could not legalize (below),
   so ``make signoff`` went on with the base's sign-off run.
3. While the ECO stage was being mended, the command that stopped the stage's own rerun
   (``pkill -f`` on its command line) also matched and stopped the ``make signoff``
   process. The base's sign-off run, already under way, ran to its end on its own, with
   no exit code written.
4. The base's project checks then ran in the same folder, each as ``make signoff`` runs
   it, and ``signoff run --release`` on the base.
5. The ECO revision was built from commit f229811: its route and timing sessions ran
   directly on the layout session's database of commit 71dea7e (the later commits change
   the route only), and then ``make eco-layout eco-views`` with those databases taken as
   made (``make -o``).

So no single ``make signoff`` ran through, and R16 is not release 1.0.

Base revision
-------------

Stage times from the checkpoints' times: synthesis 3.3 min, floorplan to placement 13
min, clock tree 12.2 min, global route 33.6 min, detailed route 46.7 min (the router
42.5 min on 14 threads, peak 37,532 MiB), extraction, final timing and GDS 9 min, views 8
min.

=====================================  ======================  ======================
figure                                 R15 (best attempt)      R16 (release run)
=====================================  ======================  ======================
cells after synthesis (make)           124,770                 124,770, another
                                                               netlist
setup after placement repair (SS)      -52.9 ps                -32.7 ps
setup after tree repair (SS)           -26.2 ps, -1.51 ns      -28.5 ps, -1.08 ns
gate clones                            2,342                   2,256
setup after global-route repair (SS)   -24.4 ps, -1.27 ns      -40.1 ps, -1.16 ns
global-route overflow                  17 edges                11 edges
router violations at the end           0                       1
detailed route, peak memory            41.4 min, 37,202 MiB    42.5 min, 37,532 MiB
cells after routing                    132,891                 132,977
=====================================  ======================  ======================

The picture ``runs/img/r16_base.png`` shows R16's routed base.

Synthesis does not repeat here: R15's and R16's netlists have the same content hash of
their inputs (RTL, scripts, ABC script, carry map, lane count, Yosys version) and differ
from line 126,258 on. Each later stage therefore starts from another netlist.

The router's last violation lies at (305.41, 130.09) um: net ``entry_data[961]`` runs
from bank 7 east on M4, down the 2.3 um slot between the east macro column (x = 303.1 um)
and the keep-out (x = 305.4 um) on M3, and a via on its east side stands 13 nm from the
keep-out's blockage on M2. That is the slot where global routing has overflowed since
R14; R15's router cleared its nets there, and R16's did not in 64 passes.

Base sign-off
~~~~~~~~~~~~~

``signoff run signoff/yalu_mbu.toml -j 7 -D build=build/flow --out build/signoff/base``
(started by ``make signoff``): **SIGNOFF OPEN**, 25 checks passed; routing, slack, clocks
and electrical open, each on the pending list; frozen, antenna, rebuilt, levels and
faults not applicable.

=========================================  ========================  ========================
check                                      R15                       R16
=========================================  ========================  ========================
setup, func, SS                            -30.2 ps, 90 endpoints    -45.7 ps, 111 endpoints
                                                                     (-1.457 ns)
hold, func, SS / TT / FF                   -7.5 / -24.2 / -35.9 ps   -11.0 / -25.5 / -36.8 ps
                                                                     (472 endpoints at FF)
removal, ``core_rst_n``, shift             -17.9 to -29.3 ps         -19.8 to -30.8 ps
register clock-pin slew at TT              124.1 ps at 25 pins       108.0 ps at 18 pins
signal slew over 320 ps (SS)               865 pins, up to 479 ps    744 pins, up to 504 ps
routing                                    pass                      one M2 spacing marker
                                                                     at the keep-out
static IR drop, VDD / VSS                  2.05% / 2.47%             2.05% / 2.46%
power (estimate)                           171.0 mW                  170.6 mW
DRC (judged rules), LVS, gate-level runs   pass                      pass
=========================================  ========================  ========================

The worst setup path is in the egress unit (``pick_select[0]`` to ``second_data[0]``);
the worst hold path runs from an egress arrival register to a bank entry's scan input.

Base project checks
~~~~~~~~~~~~~~~~~~~

Each ran as ``make signoff`` runs it, in the same folder (``build/signoff/checks-base``):
every check and every failing case passes except ``make check-clock``, which fails on
skew at every corner and on an SRAM clock pin 42.6 ps before the register median at SS
(limit 40 ps).

==========================  ===============================================================
check                       R16
==========================  ===============================================================
floorplan and scan          pass
four-state power-up         pass
scan shift                  16 chains, 26,241 flops, only the four reset-synchronizer
                            stages off the chains
channels                    0.00% of macro-channel cells above 90% (limit 1%); M6 over the
                            macros 0.64%
SLVT share                  5.63% of cells (limit 32%)
clock                       core_clk insertion 433.5 ps at SS (500); skew 111.2 ps SS,
                            95.5 TT, 88.4 FF (80, 70, 60); 72 clock-network pins over 60
                            ps at TT, worst 108.0 ps; reg_clk skew 5.5 ps
==========================  ===============================================================

Base release bars
~~~~~~~~~~~~~~~~~

``signoff run signoff/yalu_mbu.toml --release -j 7 -D build=build/flow --out
build/release/base``: **SIGNOFF FAIL**. The same 25 checks pass, and routing, slack,
clocks and electrical fail, since the release bars allow no open item.

ECO revision
------------

The patch (``flow/eco_patch.py``, the same on every try): 60 cells with 12 flops, 133
pins moved, and the bit-parallel simulation check found all 28,704 endpoints of the
patched base equal to the patched RTL's netlist. With the four buffers of the fan-out to
the banks, 64 cells were added and no base cell moved (limits 150 and 600). The resizer
sized 25 of the 64 on placement parasitics with every base cell dont_touch (55 resizings,
22 up and 33 to a faster Vt): the worst setup slack on placement parasitics went from
-126.7 ps, on paths through the patch's drive-1 cells in the banks' seal compare, to
-35.9 ps. 1,896 fill cells were replaced around the new cells.

The route took four tries:

- Commit cfd4972's scripts (inside ``make signoff``): the patch's nets, the new cells' row
  neighbours' nets and the nets crossing new cells (437 nets) lost their wires, and one
  detailed route of the block ran with every other net's wires kept. Five minutes into
  its first pass it stopped at DRT-1231 on the scan-enable pin of
  ``u_egress.g_engine[3].u_engine.g_buffer[0].g_entry[0].stored[33]``, on a scan-enable
  net that a new flop had joined; the retry, which moves the blocked cell's row
  neighbours, could not legalize them among the fill (DPL-0036).
- Commit 71dea7e: the nets crossing any of the 2,316 cells with a pin on a rerouted net
  were stripped too (7,106 nets). The route stopped at DRT-1231 on the same pin after
  18 minutes. Its retry (the cell's, its neighbours' and the crossing nets stripped, no
  cell moved) was stopped before its end.
- Commit 4b16c8d, whose retry takes every net's wires off, was stopped while its first
  attempt, the same as 71dea7e's, was still setting up.
- Commit f229811: every signal net loses its wires and keeps its guides, and the block is
  routed again as a whole. The session ran directly on the layout session's database of
  commit 71dea7e, whose layout code the later commits do not change; make then wrote the
  GDS, the summary and the views (``build/eco/flow/views``), with those databases taken as
  made.

The first run of commit f229811's route session was started outside make without
``ROUTE_THREADS``, so it ran on four threads (its first pass took 45 minutes and left
45,146 violations); it was stopped and run again on 14 threads, as ``make`` runs it.

The route of commit f229811 on 14 threads took every signal net's wires off (127,719
nets; the other 7,106 had lost theirs in the layout session) and routed the block from
the guides: 45,146 violations after the first pass, 7,434 after the second, 5,167 after
the third, and none at the end; 56.4 minutes for the session, peak 37,561 MiB.

Timing before and after, in the ECO stage's own sessions (SS and FF loaded, each with its
extracted parasitics; the base's figures are read on the base's final database):

======================  =========================  =========================
figure                  base (before)              ECO revision (after)
======================  =========================  =========================
setup, SS               -45.7 ps, -1.51 ns, 125    -82.6 ps, -8.73 ns, 388
                        endpoints                  endpoints
hold, SS                -11.0 ps                   -17.0 ps
hold, FF                -36.8 ps, 471 endpoints    -40.7 ps, 504 endpoints
setup, FF               +177.7 ps                  +180.3 ps
======================  =========================  =========================

The worst setup paths run from ``u_crossbar.g_bank[1].head_select[15]`` through the
patch's cells in bank 1's seal compare (``eco_cell_34``, ``_37``, ``_30``, ``_106``, sized
to SLVT by the layout session) to the bank's slot-state registers. The patch's seal term
stands on the base's critical seal-compare path, and the sizing on placement parasitics
(-35.9 ps there) did not hold once routed: the ECO costs 37 ps of setup on its base.
The picture ``runs/img/r16_eco.png`` shows the routed ECO revision with its 64 cells
ringed.

ECO project checks on the routed database, each as ``make signoff`` runs it
(``build/signoff/checks-eco``): floorplan and scan, four-state power-up, scan shift
(26,253 flops), channels (0.02%), SLVT share (5.64%) and their failing cases pass;
``make check-clock`` fails as on the base: core_clk insertion 435.9 ps at SS, skew 113.1
ps SS, 97.4 TT, 90.2 FF, an SRAM clock pin 42.2 ps before the register median, 72 clock
pins over 60 ps at TT (worst 109.3 ps); 26,128 core_clk and 150 reg_clk sinks, eleven and
one more than the base's. Its failing cases were still running when this record was
written.

The ECO revision's sign-off runs (``signoff run signoff/yalu_mbu-eco.toml``, in full and
with ``--release``) started once its GDS was written and had not ended when this record
was written. By then the full run had passed lock, size, placement, grid, structure,
design, frozen (7 of 7: ports, pins, pin order, outline, clock tree and placement kept
against the base's database, with the twelve new flops as the only new clock sinks),
equiv and lvs, and listed coverage as open (pending: test=small_rate). The rest of both
runs goes in the next record.

ECO project checks on the placed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the route ran, the ten checks that need no routing ran on the ECO revision's
placed database (``eco_placed.odb``: the same cells, places and netlist as the routed
one), each as ``make signoff`` runs it on the ECO revision with that database in place of
the final one (``build/signoff/checks-eco-placed``). All pass, and every failing case
fails as it must:

- floorplan and scan: pass. Its failing cases first stopped at the mixed-chain case,
  which could not be applied: it looked for flops clocked straight from a port, and after
  the tree there are none. The case now walks back through the tree (commit 8dc0988),
  and all six cases then failed the check as they must.
- four-state power-up on the patched RTL: pass.
- scan shift: 16 chains, 26,253 flops (the base's 26,241 and the twelve new ones; the
  reg_clk chain has 148), every chain shifts its pattern.
- channels: 0.02% of macro-channel routing cells above 90% (limit 1%), M6 over the macros
  0.21%, on the global route that the layout session left (incremental for the patch).
- SLVT share: 5.64% of cells.

