R12: clock gate clones and an SLVT tree
=======================================

Runs: ``make cts groute BUILD_DIR=build/flow2 NUM_THREADS=8`` on the R08 placement (RTL of
commit a62c733), with the tree of commit 09f3fb3. The trial trees below were built by a
scratch copy of ``flow/cts.tcl`` that stopped before repair (not committed). Every figure
is the func mode's at SS (setup) and SS or FF (hold), with propagated clocks and
placement parasitics, unless the row says otherwise.

Cause
-----

The R09 tree reached the free registers through eleven buffer levels (median arrival
459 ps at SS) and each clock gate's registers through the gate and two more levels below
it. The builder clocked each gate ahead of its registers by that small tree's delay, 86
to 131 ps, so every enable path lost as much, and the worst setup paths before repair all
ended on gate enables:

::

  u_egress.g_engine[2].u_engine.g_buffer[0].g_entry[1].u_entry_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
                                         1029.00 1155.57 -126.56 (VIOLATED)

  Clock core_clk
    448.5 source latency u_crossbar.g_bank[4].head_select[28]$_DFF_P_/CLK ^
   -229.8 target latency g_bank[4].u_bank.u_write_gate.u_icg/CLK ^

Fix
---

- The tree takes SLVT buffers (BUFx12, BUFx24 at the root), which cut the free registers'
  median arrival from 459 to 400 ps.
- Each of the 162 gates is split by location into clones of ICGx4 SLVT with at most 24
  registers each (887 gates in all). The builder builds no tree below a clone, so a
  clone drives its registers directly and is clocked only its own delay ahead of them.

A third step was tried and dropped. It moved each gate, after the tree was built, onto
the tree net whose arrival put its registers on the free registers' median. Its first
version took the taps from every clock buffer, including those below other gates, and
looked good (-101.9 ps before repair, -14.1 ps after). Sign-off's equivalence check on
that global route then found 10,586 registers whose next state differed from the
synthesized netlist, and its structure check 28 loops, because some gates were now
clocked through another gate or through their own clones (commit e1ba62c). With taps
from the free tree alone, the moves made the tree worse, so they were removed (commit
09f3fb3).

.. list-table::
   :header-rows: 1

   * - tree, before repair
     - SS setup WNS / TNS
     - SS hold WNS / TNS
     - FF hold WNS / TNS
   * - R09 (LVT buffers, trees below the gates)
     - -185.8 ps / -75.9 ns
     - -98.3 ps / -114.0 ns
     - -80.1 ps / -164.6 ns
   * - SLVT buffers
     - -158.8 ps / -55.2 ns
     - -77.9 ps / -65.5 ns
     - -73.6 ps / -141.9 ns
   * - SLVT, clones with the builder's trees below them
     - -183.4 ps / -69.8 ns
     - -73.5 ps / -39.4 ns
     - -71.2 ps / -115.8 ns
   * - SLVT, clones without trees (R12)
     - -155.2 ps / -58.9 ns
     - -67.7 ps / -27.6 ns
     - -59.8 ps / -87.6 ns
   * - the same, gates moved on the free tree
     - -204.0 ps / -67.6 ns
     - -119.1 ps / -93.7 ns
     - -90.5 ps / -233.9 ns

After repair
------------

.. list-table::
   :header-rows: 1

   * - figure
     - R09
     - R12
   * - SS setup WNS / TNS
     - -115.1 ps / -44.8 ns
     - -70.9 ps / -21.3 ns
   * - SS hold WNS / TNS
     - -96.5 ps / -32.3 ns
     - -28.5 ps / -0.5 ns
   * - FF hold WNS / TNS
     - -68.4 ps / -33.5 ns
     - -42.2 ps / -8.5 ns
   * - failing endpoints, setup / hold
     - 1,340 / 2,079
     - 898 / 1,172
   * - hold buffers
     - 8,619
     - 8,465
   * - cells (without taps)
     - 139,209
     - 134,359
   * - stage time, peak memory
     - 890 s (4 threads), 3.3 GB
     - 643 s (8 threads), 3.2 GB

Global route
------------

.. image:: img/r12_congestion.png
   :width: 600

Routing cells coloured by usage over the capacity left after the layer reserve, summed
over M2 to M7 (blue under 50%, green to 70%, yellow to 80%, orange to 90%, red above).
Drawn by ``scripts/congestion_picture.tcl`` from ``6_2_groute.odb``.

.. list-table::
   :header-rows: 1

   * - global route
     - R09
     - R12
   * - SS setup WNS / TNS
     - -185.7 ps / -153.6 ns
     - -201.4 ps / -122.4 ns
   * - SS hold WNS / TNS
     - -86.4 ps / -24.6 ns
     - -56.9 ps / -2.7 ns
   * - FF hold WNS / TNS
     - -61.0 ps / -34.4 ns
     - -71.2 ps / -20.9 ns
   * - failing endpoints, setup / hold
     - 3,172 / 3,202
     - 2,583 / 2,098
   * - edges over capacity
     - 75 (M4 39, M6 19)
     - 131 (M4 50, M6 65)

The worst path at global route launches from a free register and is captured by a
register on a clone 100 ps earlier:

::

    462.3  462.3   clock network delay (propagated)
    462.3 ^ u_egress.pick_select[4]$_SDFFE_PN0P_/CLK (SDFHx2_ASAP7_75t_R)
   1484.6 v u_egress.second_data[35]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    360.9 1303.9   clock network delay (propagated)
   -201.4   slack (VIOLATED)

The builder puts the 887 clones on a tree of their own (its "macro" tree), which it
balances against the registers without the clones' own delay, so the gated registers
now come out about 100 ps before the free ones where R09 had them 30 to 90 ps before.
The overflow gathers over the east macros of bank column 0 and at the corner of the
keep-out above bank 7, where egress's wiring passes between the keep-out and the macro.

What is open
------------

- Detailed routing was started from this database (R13) with 131 edges over capacity
  and -201.4 ps of setup, for lack of time in the session for another tree.
- The clones must be hung at the free registers' depth less their own delay. The moves
  tried here did not do that well enough, and the builder's macro tree does not do it.
