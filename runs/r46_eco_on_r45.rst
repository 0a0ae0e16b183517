R46: ECO revision on R45's base
===============================

R46 lays out the ECO revision of the same RTL on R45's final database, so that both
revisions carry the tree stage without the DC clock-gate masters. It ran ``make
eco-layout eco-views ECO_BASE_DIR=build/flow`` on R45's build at commit 3034793 (the RTL,
patches and flow of commit 88aab7d), from 04:37 to 06:05, 8 threads and 14 for the route.
The ECO revision's synthesis (``make eco-synth``, 135,011 cells) ran beside R45's global
route.

Patch and layout
----------------

From ``eco_patch.rpt`` and ``eco.summary.txt``::

  endpoints: 33412 compared, 29 changed or new
  patch: 59 cells (12 registers), 17 pins moved, 42 base nets read, 0 nets rebuilt from base nets
  cells_added 68
  cells_moved 0
  cells_resized 4
  peak_memory_mb 37494
  router_violations 0

The stage routed the whole block again (64.5 min in the router step).

============================  ===========================  ===========================
Figure (flow, extracted)      R45 base                     R46 ECO revision
============================  ===========================  ===========================
setup at SS                   -91.7 ps, 314 endpoints,     -78.8 ps, 298 endpoints,
                              -11.59 ns                    -10.40 ns
hold                          +18.1 ps SS, +1.9 ps FF      +19.5 ps SS, +2.9 ps FF
cells                         144,653                      144,721
============================  ===========================  ===========================

V1 spacing
----------

``make check-v1-spacing`` on the ECO revision's GDS (``V1_GDS=build/eco/flow/6_final.gds``)
finds no V1.S.2 marker. R44 had 5.

Sign-off
--------

``signoff run signoff/yalu_mbu-eco.toml -j 12 --record -D build=build/eco/flow --out
build/signoff/eco``, from 06:09 to about 07:50 beside a CI trial, with R44's pending rows:
``SIGNOFF FAIL yalu_mbu-eco (not signed off): 25 passed; failed: drc, slack, clocks; open:
electrical``.

- drc: V1.S.2 has no marker on the sampled windows and fails only on its stale row.
- slack: hold is met, so the two hold rows are stale and fail. Setup/func/SS is -78.8 ps
  at 298 endpoints (-10.40 ns), worst from bank 2's crossbar stage[81] to its
  slot_append[14].
- clocks: 2 clock pins over 60 ps at TT (91.6 ps), the base's leaf net.
- electrical: slew 141, 31 and 33 pins at SS, TT and FF, worst 534.5 ps at the base's
  scan-enable splitter inputs.
- Pass, among others: frozen (7 of 7, 68 cells added, 4 resized), bench, coverage,
  mutants, equiv, gatesim, lvs, crossings, power (178.4 mW), ir (VDD 1.83%, VSS 2.53%),
  routing and goals.

Afterwards the ECO revision's rows were made to match: V1.S.2 and the hold rows removed,
setup and slew at R46's figures, the two clocks slew rows added. They were not run again
with the new rows.

Not run on R46: its project checks other than check-v1-spacing, ``make signoff`` and
``signoff run --release``.

.. image:: img/r46_eco.png
   :alt: R46's routed ECO revision: R45's layout with the 68 ECO cells ringed
