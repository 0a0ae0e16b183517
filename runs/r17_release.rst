R17: release 1.0, both revisions in one make signoff
=====================================================

Run: ``make signoff`` in a clean clone of the repository at commit f58f91a, with an empty
``build/`` under ``/var/cache`` and the specification's locked limits beside the clone, so
that the lock was compared. It ran once, uninterrupted, with the defaults that it sets (8
threads a stage, 14 for the detailed routes, the timing ECO stage off), from 13:13 to
18:06 (4 h 53 min). In the same folder, ``signoff run --release`` ran on the base once its views
were written (beside the ECO stage), and on the ECO revision once its views were written
(beside the two full sign-off runs; stopped after six minutes, see below). After the two
full runs had ended, in a second clone at commit aa332f8, which removes the pending
row that the base's routing check found stale and changes no input of the flow, three
runs read this run's databases (``-D build`` set to its folders): ``--release`` on the
ECO revision, ``--record`` on the ECO revision (sign-off asks for the configuration's row
in ``runs/signoff.csv``), and the base again in full.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - run
     - base revision
     - ECO revision
   * - ``signoff run`` in full, inside ``make signoff`` (f58f91a)
     - SIGNOFF FAIL: 25 passed; slack, clocks, electrical open; routing failed on the
       stale pending row only
     - SIGNOFF FAIL: 24 passed; coverage, mutants, slack, clocks, electrical open; record
       failed (no row in ``runs/signoff.csv``)
   * - ``signoff run --release``
     - SIGNOFF FAIL (f58f91a): 25 passed; routing (the stale row), slack, clocks,
       electrical failed
     - SIGNOFF FAIL (aa332f8): 25 passed; coverage, mutants, slack, clocks, electrical
       failed
   * - at aa332f8, on the same databases
     - in full: SIGNOFF OPEN: 26 passed; slack, clocks, electrical open
     - ``--record``: SIGNOFF OPEN: 24 passed; coverage, mutants, slack, clocks,
       electrical open; its row committed in ``runs/signoff.csv``
   * - project checks, each with its failing cases (inside ``make signoff``)
     - 11 of 12 pass; ``make check-clock`` fails (skew, clock-pin slew)
     - 11 of 12 pass; ``make check-clock`` fails as on the base

Neither revision is signed off. The items that hold them are the pending list's:
setup, hold and removal, clock slew and skew, and signal slew on both; on the ECO
revision also its patch's setup cost, its unbuffered ``reg_wdata[1]``, and the small-batch
rate (coverage and mutants stop on test=small_rate).

Base revision
-------------

Stage times from the checkpoints' times: synthesis 3.9 min, floorplan to placement 11.5
min, clock tree 14.6 min, global route 40.2 min, detailed route 51.8 min (the router on
14 threads, peak 37,429 MiB), extraction, final timing and GDS 10 min, views 8.8 min:
2 h 21 min from the empty ``build/`` to the base's views. The release run's base
``signoff run --release`` started then and ran beside the ECO stage, whose route it
pushed into swap for a while (below).

=====================================  ======================  ======================
figure                                 R16                     R17 (release 1.0)
=====================================  ======================  ======================
cells after synthesis (make)           124,770                 124,770
setup after placement repair (SS)      -32.7 ps                -59.8 ps
setup after tree repair (SS)           -28.5 ps, -1.08 ns      -28.2 ps, -1.88 ns
gate clones                            2,256                   2,313
setup after global-route repair (SS)   -40.1 ps, -1.16 ns      -24.0 ps, -1.19 ns
global-route congestion markers        11                      5
router violations at the end           1                       0
detailed route, peak memory            42.5 min, 37,532 MiB    50.8 min, 37,429 MiB
cells after routing                    132,977                 133,087
setup at SS after routing (flow)       -45.7 ps                -48.1 ps, -3.52 ns, 276
                                                               endpoints
hold at FF after routing (flow)        -36.8 ps                -39.3 ps, 441 endpoints
slew over the limit (flow, SS)         744 pins                792 pins
=====================================  ======================  ======================

The release run's synthesis is that of commit f58f91a, whose netlist does not repeat run
to run (names only; found and mended after this run started, in commit 291e6cc), so its
base is again another layout of the same RTL and flow.

Base sign-off
~~~~~~~~~~~~~

``signoff run signoff/yalu_mbu.toml -j 7 -D build=build/flow --out build/signoff/base``
(started by ``make signoff``): **SIGNOFF FAIL**, 25 checks passed; slack, clocks and
electrical open, each on the pending list; routing failed with no violation in the layout
(0 opens of 134,895 signal nets, 0 rule violations), only because the pending list still
held R16's routing row, under which nothing failed now ("remove the row"). Frozen,
antenna, rebuilt, levels and faults are not applicable.

=========================================  ========================  ========================
check                                      R16                       R17 (release 1.0)
=========================================  ========================  ========================
setup, func, SS                            -45.7 ps, 111 endpoints   -48.1 ps, 276 endpoints
                                                                     (-3.52 ns)
hold, func, SS / TT / FF                   -11.0 / -25.5 / -36.8 ps  -28.1 / -31.3 / -39.3 ps
                                                                     (441 endpoints at FF)
removal, ``core_rst_n``, shift             -19.8 to -30.8 ps         -28.1 to -39.5 ps
register clock-pin slew at TT              108.0 ps at 18 pins       115.3 ps at 27 pins
signal slew over 320 ps (SS)               744 pins, up to 504 ps    792 pins, up to 467 ps
routing                                    one M2 spacing marker     no violation (the check
                                           at the keep-out           failed on the stale row)
static IR drop, VDD / VSS                  2.05% / 2.46%             2.05% / 2.47%
power (estimate)                           170.6 mW                  170.9 mW
DRC (judged rules), LVS, gate-level runs,  pass                      pass
equivalence, mutants, coverage
=========================================  ========================  ========================

The worst setup path runs from the core reset's retiming register to an egress entry's
clock gate enable; the worst hold path at FF from one lane FIFO entry to the next one's
scan input.

``signoff run --release`` on the base (started beside the ECO stage, in
``build/release/base``): **SIGNOFF FAIL**: the same 25 checks pass, and routing (the
stale row), slack, clocks and electrical fail, since the release bars allow no open item.

At commit aa332f8, in the second clone, on this run's base databases
(``signoff run signoff/yalu_mbu.toml -j 4 -D build=<release folder>/build/flow``, after
make signoff's two sign-off runs): **SIGNOFF OPEN**: 26 checks passed (routing among them: 0 opens of 134,895 signal nets, 0 rule violations); slack, clocks and electrical open, each on the pending list; frozen, antenna, rebuilt, levels and faults not applicable. Its figures equal the full run's above. A ``--release`` run on the base at
aa332f8 was started beside it and stopped at once, to leave the machine's memory to the
ECO revision's runs; the base's ``--release`` verdict is the one above.

Base project checks
~~~~~~~~~~~~~~~~~~~

Run by ``make signoff`` after the two sign-off runs (``build/signoff/checks-base``):
every check and every failing case passes except ``make check-clock``, which fails on
skew at every corner and on clock-pin slew at TT.

==========================  ===============================================================
check                       R17
==========================  ===============================================================
floorplan and scan          pass
four-state power-up         pass
scan shift                  16 chains, 26,241 flops (chains 0 to 14: 1,739 or 1,740 each;
                            chain 15 on reg_clk: 147), only the four reset-synchronizer
                            stages off the chains
channels                    0.01% of macro-channel cells above 90% (limit 1%); M6 over the
                            macros 0.63%
SLVT share                  5.67% of cells (limit 32%)
clock                       core_clk insertion 445.4 ps at SS (500); skew 112.3 ps SS,
                            98.1 TT, 92.2 FF (80, 70, 60); SRAM clock pins 13.0 to 36.3 ps
                            before the register median at SS (40: passes, where R16's
                            42.6 ps failed); 97 clock-network pins over 60 ps at TT, worst
                            115.3 ps; reg_clk skew 7.2 ps
==========================  ===============================================================

ECO revision
------------

The ECO stage (``make eco-layout eco-views`` inside ``make signoff``) ran on the base's
final database from 15:34 to 16:48: synthesis of the patched RTL 6 min, the patch and the
layout session 4 min, the route session 50 min, timing, GDS and views 14 min.

- The patch (``flow/eco_patch.py``): 60 cells with 12 flops, 137 pins moved, 36 base nets
  read and 3 rebuilt; its check compared all 28,704 endpoints of the patched base with
  the patched RTL's netlist (652 changed or new) by bit-parallel simulation.
- With the four buffers of the fan-out to the banks, 64 cells were added and no base cell
  moved (limits 150 and 600). The resizer sized 22 of the 64 on placement parasitics with
  every base cell dont_touch (48 resizings, 18 up and 30 to a faster Vt): the worst setup
  slack on placement parasitics went from -200.4 ps to -51.4 ps. 2,077 fill cells were
  replaced around the new cells.
- The layout session took the wires off 7,560 nets (the patch's, 151 of the new cells'
  row neighbours', 138 crossing new cells and 7,120 crossing cells on rerouted nets); the
  route session took them off the other 127,375 signal nets, kept the guides and routed
  the block again as a whole: 44,900 violations after the first pass, 7,232 after the
  second, none at the end, no retry; 45.9 min in the router on 14 threads (51.7 min for
  the session), peak 37,405 MiB. The base's ``signoff run --release`` ran beside it, and
  for about twenty minutes the two needed more than the machine's memory: up to 6.6 GB
  of the router's pages went to swap and came back at up to 13 MB/s. The thread count
  was fixed, so the route's result does not depend on its speed.

Timing before and after, in the ECO stage's own sessions (SS and FF loaded, each with its
extracted parasitics; the base's figures are read on the base's final database):

======================  =========================  =========================
figure                  base (before)              ECO revision (after)
======================  =========================  =========================
setup, SS               -48.1 ps, -3.52 ns, 276    -108.1 ps, -12.69 ns, 461
                        endpoints                  endpoints
hold, SS                -28.1 ps                   -27.0 ps
hold, FF                -39.3 ps, 443 endpoints    -39.1 ps, 455 endpoints
setup, FF               +215.5 ps                  +215.9 ps
======================  =========================  =========================

The worst setup path runs from ``u_crossbar.g_bank[1].head_select[14]`` through bank 1's
seal compare (an OR tree of five levels) and the patch's cells (``eco_cell_34``, ``_37``,
``_30``, ``_106``, sized to SLVT by the layout session), then the base's buffer
``wire852`` (BUFx16f), a NAND2x2 and three ``load_slew`` buffers to a slot's
``active_q`` register: 1,362.8 ps of arrival. The patch's seal term stands on the base's
critical seal-compare path and drives its high fan-out, and the sizing on placement
parasitics (-51.4 ps) did not hold once routed: the ECO costs 60 ps of setup on this base
(R16: 37 ps). The picture ``runs/img/r17_eco.png`` shows the routed ECO revision with its
64 cells ringed.

ECO sign-off
~~~~~~~~~~~~

``signoff run signoff/yalu_mbu-eco.toml -j 7 -D build=build/eco/flow --out
build/signoff/eco`` (started by ``make signoff``, beside the base's): **SIGNOFF FAIL**, 24
checks passed; coverage, mutants, slack, clocks and electrical open, each on the pending
list; record failed with an error: ``runs/signoff.csv`` had no row for ``yalu_mbu-eco``,
and signoff wants one written by a ``--record`` run and committed. Antenna, rebuilt,
levels and faults are not applicable.

- frozen: 7 of 7 against the base's database: ports, pins, pin order, outline, clock
  tree and placement with 0 changes, no base cell moved or removed, and the twelve new
  flops as the only new clock sinks.
- equiv: 305 of 305 outputs and 26,257 of 26,257 registers' next states proved equal to
  the patched RTL's netlist; rtl, LVS (traced), DRC (judged rules) and the gate-level
  runs pass; routing: 0 opens of 134,959 signal nets, 0 rule violations.
- slack: setup -108.1 ps at SS (461 endpoints, -12.69 ns), from
  ``u_crossbar.g_bank[1].head_select[14]`` to bank 1's slot ``active_q`` through the
  patch; hold -27.0 / -31.2 / -39.1 ps at SS / TT / FF (455 endpoints at FF); removal in
  shift -27.7 to -38.5 ps.
- clocks: register clock-pin slew 118.3 ps at TT at 25 pins.
- electrical: 845 pins over 320 ps at SS, up to 487 ps, on the base's egress split nets;
  and port_buffers fails on ``reg_wdata[1]``: the patch joined the new ``CONTROL`` bit's
  logic (``u_reg_port.eco_cell_7``) to the port's own net rather than to the net behind
  the base's port buffer ``input137``. That is a fault of the patch script, found here
  and not mended in this run.
- coverage and mutants stop on test=small_rate, the listed miss (0.9118 updates a cycle).
- IR drop VDD 2.03%, VSS 2.50%; power 171.0 mW.

The ECO revision's ``--release`` run started beside the two full runs (16:48) was
stopped after six minutes: four sign-off runs at once (the base's ``--release`` was
still running) left under 1 GB of memory free and pushed 17 GB into swap. It ran again
after the full runs, from the second clone at aa332f8 with ``-D build`` set to this run's
ECO folder, together with a ``--record`` run. Both first stopped at once in design and
bench, since the second clone had no patched sources (``build/eco/src`` is made by
``make eco-src``); they were started again with a copy of this run's ``build/eco/src``.

- ``signoff run signoff/yalu_mbu-eco.toml --release``: **SIGNOFF FAIL**: 25 checks passed; coverage, mutants, slack, clocks and electrical
  failed, since the release bars allow no open item.
- ``signoff run signoff/yalu_mbu-eco.toml --record``: **SIGNOFF OPEN**: 24 checks passed; coverage, mutants, slack, clocks and electrical
  open, each on the pending list; record is not applicable to the recording run. Its
  row of figures (setup -108.1 ps, hold -39.1 ps, 170.96 mW) is committed in
  ``runs/signoff.csv``, so that the ECO configuration's record check has a row to
  compare with.

ECO project checks
~~~~~~~~~~~~~~~~~~

Run by ``make signoff`` after the base's (``build/signoff/checks-eco``), each with the
ECO revision's databases, netlist, chain list and patched sources: every check and every
failing case passes except ``make check-clock``, which fails as on the base.

==========================  ===============================================================
check                       R17, ECO revision
==========================  ===============================================================
floorplan and scan          pass
four-state power-up         pass (patched RTL)
scan shift                  16 chains, 26,253 flops (the base's and the twelve new ones;
                            chain 15 on reg_clk: 148), only the four reset-synchronizer
                            stages off the chains
channels                    0.02% of macro-channel cells above 90% (limit 1%); M6 over the
                            macros 0.15%, on the global route that the layout session left
SLVT share                  5.68% of cells (limit 32%)
clock                       core_clk insertion 445.1 ps at SS; skew 113.1 ps SS, 99.1 TT,
                            93.2 FF; SRAM clock pins 13.9 to 37.5 ps before the register
                            median at SS; 92 clock-network pins over 60 ps at TT, worst
                            118.3 ps; 26,128 core_clk and 150 reg_clk sinks; reg_clk skew
                            6.1 ps
==========================  ===============================================================

``make signoff`` ended at 18:06 with "make signoff FAILED: signoff-base signoff-eco
base:check-clock eco:check-clock": 4 h 53 min from the empty ``build/``.
