R09: clock trees and global route of the frozen netlist
=======================================================

Runs: ``make cts`` and ``make groute`` with ``BUILD_DIR=build/flow2`` on the R08 database
(RTL of commit a62c733), four threads. Stage times: clock trees with repair 890 s (peak
3.3 GB), global route with its reports 890 s (5.1 GB).

.. image:: img/r09_congestion.png
   :width: 600

Routing cells coloured by usage over the capacity left after the layer reserve, summed
over M2 to M7: blue under 50%, green to 70%, yellow to 80%, orange to 90%, red above
90%. Over the macros only M5 to M7 have capacity, so those cells read high.
Drawn by ``scripts/congestion_picture.tcl`` from ``6_2_groute.odb``.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree, before repair
     - after the tree and repair
     - global route
   * - SS setup WNS / TNS
     - -185.8 ps / -75.9 ns
     - -115.1 ps / -44.8 ns
     - -185.7 ps / -153.6 ns
   * - SS hold WNS / TNS
     - -98.3 ps / -114.0 ns
     - -96.5 ps / -32.3 ns
     - -86.4 ps / -24.6 ns
   * - FF setup WNS
     - +179.0 ps
     - +164.4 ps
     - +150.6 ps
   * - FF hold WNS / TNS
     - -80.1 ps / -164.6 ns
     - -68.4 ps / -33.5 ns
     - -61.0 ps / -34.4 ns
   * - failing endpoints, setup / hold
     - 2,162 / 8,709
     - 1,340 / 2,079
     - 3,172 / 3,202
   * - cells (without taps), buffers
     - 
     - 139,209, 25,214
     - 139,209, 25,214

All figures are the func mode's (constraints/func.sdc) with propagated clocks; shift mode
was not timed here. The SRAMs have a typical view only, so their arcs are estimates.

Clock tree
----------

The registers' tree and one tree for each clock gate's branch are built with BUFx12
(BUFx24 at the root) and the clock wires estimated on M5. The 21 macro clock pins are taken
off before the build and hung on the nearest leaf afterwards, three of the adjacency
macros on a buffer of their own. The tree is not balanced across the gated branches:
``report_clock_skew`` gives 283.6 ps of setup skew on core_clk, from 499.4 ps at the reset
retiming flop to 243.8 ps at a bank's write clock gate, and the macros' clock arrives up
to 541.7 ps, 185 ps after the flops that drive their inputs.

Repair inserted 8,619 hold buffers and stopped with hold misses left (RSZ-0064). The worst,
-96.5 ps at SS, is a scan input of a bank's counter flop fed by the previous flop of its
chain on another branch of the tree.

Global route
------------

With the layer reserve of ``flow/back_config.tcl`` (M2 0.35, M3 to M5 0.25, M6 and M7
0.15) and five rip-up passes, 75 edges stay over capacity, 39 of them on M4 and 19 on M6.
The channel check (``make check-channels``) finds 0.01% of the macro-channel routing cells
above 90% of their capacity, against the limit of 1%, and on M6 over the macros 1.89% of
the cells above 90%. The worst setup paths at global route are egress's pick (-185.7 ps)
and the crossbar's arbitration into the grant FIFO (-184.1 ps). Both start on a leaf that
the tree reaches late (518 ps) and end on one that it reaches early (366 to 466 ps).

Detailed routing was started from this database with the overflow and the setup misses
still open, because the session had no time for a second tree. The next tree must
balance the gated branches against the free ones and bring the macro pins onto leaves of
the same depth as the flops that drive them.
