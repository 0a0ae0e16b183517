R45: the base laid out without the DC clock-gate masters
========================================================

R43's base failed sign-off's drc on V1.S.2 alone: 3 markers on the 178 sampled windows and
a fourth in a window's margin, each on an ICGx5p33DC clock-gate clone. R45 mends the cause
in the tree stage and lays out the base again. The ECO revision on it is run R46.

Cause
-----

V1.S.2 wants 23 nm at the corners between two V1 cuts that both have a 5 nm M2 end-cap.
In R43's GDS, around (311.10, 19.27) um::

  V1  (311.076,19.242;311.094,19.260)  VIA_VIA12 (router)
  V1  (311.104,19.278;311.122,19.296)  ICGx5p33DC_ASAP7_75t_SL (the cell's own)

10 nm across and 18 nm up, 20.6 nm apart. The router's cut lands on the gate's CLK pin,
at (2.304, 0.180) um in the cell, and the cell's own V1 on that pin stands at (2.332,
0.144). The router's rules do not hold V1.S.2. ICGx8DC has the same cuts.

The new project check ``make check-v1-spacing`` runs the deck's V1.S.2 statements over the
whole GDS (4 minutes). On R43's GDS it found 7 markers, where sign-off's windows held 3, and
a query of the database put all 7 on ICGx5p33DC clones (6 on the CLK pin's cut, one on the
cut at (0.248, 0.144) in the cell). On R44's ECO revision it found 5.

Fix
---

The tree stage sizes each equal clone from ``gate_clone_masters``. ICGx5p33DC and ICGx8DC
are left out of that list (commit 88aab7d), so the clones take ICGx3, ICGx4 or ICGx5.
ICGx5 had 1,467 clones in R43 and ICGx3 318, with no marker on either.

From ``6_1_cts.log``::

  R43: ICGx5p33DC 2133 ICGx5 1467 ICGx8DC 234 ICGx3 318 ICGx4 45, error median 3.1 max 37.1 ps
  R45: ICGx3 2000 ICGx5 2148 ICGx4 49, error median 5.7 max 46.0 ps

The DC masters had been taken where the clone had to be late, so ICGx3 takes their place.

How it ran
----------

The stages before the tree were not run again. Their inputs are R43's in content, so make's
content hashes kept R43's placement, which was built from an empty ``build/`` at commit
e5e6216. To show that this placement is what a clean build gives, ``make place`` ran once
more from an empty build folder at commit 88aab7d, 8 threads. Its netlist is R43's byte for
byte, and every instance of its placed database has R43's master, location, orientation
and nets (a dump of all 145,104 instances compared equal). The database files themselves
differ in their bytes.

The tree stage ran at 8 threads in a build folder of its own, at commit c434dfe with the
clone list alone changed, and its database was taken into ``build/flow``. Its inputs differ
from commit 88aab7d's only in the comment above the list, which was written after it. Then ``make groute
route finish gds views`` ran from 01:48 to 04:00, 8 threads and 14 for the route.

==================  ========================================  ========================================
Stage               R43 (commit e5e6216)                      R45 (commit 88aab7d)
==================  ========================================  ========================================
tree                -62.4 ps after repair (528 endpoints,     -62.4 ps after repair (396 endpoints,
                    -10.60 ns); hold +23.2 SS, +6.6 FF;       -7.38 ns); hold +21.8 SS, +7.1 FF;
                    4,117 hold buffers; 922 s                 3,600 hold buffers; 1,026 s
global route        overflow 71 (M2 10, M4 19, M6 41, M7 1),  overflow 53 (M2 11, M4 19, M6 23),
                    69 markers; setup -122.0 before repair,   52 markers; setup -141.5 before repair,
                    -44.4 after (151 endpoints); hold FF      -54.6 after (153 endpoints); hold FF
                    -17.6 after (1 endpoint); 49 min          -3.6 after (1 endpoint); 38 min
detailed route      0 violations, 85.8 min, 37,493 MiB        0 violations, 68.1 min, 36,830 MiB
final report        func SS setup -111.8 ps (409); hold SS    func SS setup -91.7 ps (314, -11.59 ns);
(flow, extracted)   +20.1, FF -13.6 ps (5); shift setup       hold SS +18.1, FF +1.9 ps; shift setup
                    +1,491.0 ps; 107 slew pins                +1,480.3 ps; 131 slew pins
cells               145,395                                   144,653 (17,454 buffers, 11,238 taps)
==================  ========================================  ========================================

Sign-off
--------

``signoff run signoff/yalu_mbu.toml -j 12 --record -D build=build/flow --out
build/signoff/base`` at commit 88aab7d, from 04:00 to 04:40, with R43's pending rows:
``SIGNOFF FAIL yalu_mbu (not signed off): 24 passed; failed: drc, slack, clocks; open:
electrical``.

- drc: V1.S.2 has no marker on the 178 sampled windows. The check fails only on its stale
  row (``nothing fails under the pending row yalu_mbu:drc:rule/V1.S.2: remove the row``).
  ``make check-v1-spacing`` finds no marker in the whole GDS.
- slack: hold is met, at +18.1 ps at SS and +1.9 ps at FF in func and shift, so the two
  hold rows are stale and fail. Setup/func/SS is -91.7 ps at 314 endpoints (-11.59 ns),
  from the crossbar's reset copy to bank 3's second-entry grant FIFO clock-gate enables.
- clocks, a new miss: slew/func/TT and slew/shift/TT, 2 of 30,825 clock pins over 60 ps,
  93.1 ps at g_lane[3].u_lane_fifo.write_select[2]/CLK. Its leaf net
  (clknet_leaf_128_core_clk) reaches across bank 4's second queue macro to two lane 3
  registers 24 um from the buffer. R43 passed this check.
- electrical, worse than R43: slew 129, 30 and 33 pins at SS, TT and FF (R43 107, 25, 26),
  worst 529.1 ps at SS at nine scan-enable splitter inputs on one net. The splitter
  split_scan_en_1_67, a BUFx4 at (146.8, 52.7) um, drives 16 splitters up to about 110 um
  away in egress.
- Pass: lock, size, placement, grid, design, structure, bench (16 of 16), coverage, equiv,
  crossings (11 of 11), macros, lvs, parasitics, corners, mutants, power (178.4 mW), rtl,
  gatesim (24 of 24), ir (VDD 1.83%, 12.8 mV; VSS 2.53%, 17.7 mV), exceptions,
  constrained, sdc, routing (5 of 5) and goals.

The two new slew misses come from the changed tree and repairs, not from the cut fix
itself. Neither was repaired in this run.

Project checks
--------------

All sixteen ran on the final database (``SCAN_ODB`` and ``VT_ODB`` at it), before the rows
were changed.

- Pass: check-v1-spacing (0 markers), check-vt (SLVT 6.81%), check-channels (0.19% of the
  macro-channel cells above 90%), check-scan (15 chains of 2,044 or 2,045 flops and one of
  147), xcheck, check-eco-patch, and every -bad target, check-v1-spacing-bad included.
- Open on listed misses: check-floorplan (49.98%) and check-clock with 8 misses. Core_clk
  skew is 102.3, 91.0 and 85.7 ps at SS, TT and FF (R43 112.6, 97.9, 91.3), from the group
  lookup table's clock pin to bank 4's crossbar third[14]. 47 clock-network pins are over
  60 ps at TT (R43 84), worst 116.7 ps at clkbuf_gate_126/A. The lookup table's clock pin
  now stands -36.1 ps from the register median (R43 -40.3), within its 40 ps, so the
  clock-macro rows were removed. Insertion is 444.4 ps at SS.

Afterwards the pending rows were made to match the run. The rows for V1.S.2, the two hold
items and clock-macro were removed. The setup, slew and skew rows now carry R45's figures,
and the two clocks slew rows were added.

What was not run
----------------

``make signoff`` as one command; ``signoff run --release``; a repair of the two slew misses.

.. image:: img/r45_base.png
   :alt: R45's routed base, laid out like R43's
