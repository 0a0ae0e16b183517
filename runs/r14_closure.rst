R14: clock tree rebuilt, power grid redone, repair at global route and on the routed database
==============================================================================================

Run: ``make place cts groute route BUILD_DIR=build/flow3 NUM_THREADS=8`` on the frozen RTL
(a62c733), then ``make finish gds views`` and ``signoff run`` on the result. The stages
were run one make call at a time while the flow was being changed, so their scripts come
from successive commits, named with each stage below. Synthesis was not rerun: the
checkpoint is R08's netlist, copied with its hash.

This is the second closure attempt after R13 (the first). It changes the clock structure,
the power grid, the port buffers and the repair steps, each at a cause read in R13.

Placement (commit 2ca7c7b)
--------------------------

The power grid was rebuilt before placement (the specification's "Power" section gives
the derivation) and every data port got a buffer after the scan stitch.

- M1 to M2 rail cuts every 0.54 um instead of every 36 nm: 1,882 via arrays per net with
  425 cuts or fewer, where R13 had up to 6,375 cuts in one array and 6.08 million in all.
- M5 to M8 stacks of seven rows (M6 landing 0.55 um, M6.W.2 allows 0.64), two over the
  macros; M8 and M9 straps 2.0 um, one of each net every 10.8 um on M8 and 12.8 um on M9.
- ``buffer_ports`` put 174 buffers on inputs and 321 on outputs; ``scan_mode`` and
  ``scan_en``, held by case analysis, got theirs from ``insert_buffer``.

Placement repair ended at -48.3 ps and -5.4 ns (SS, ideal clocks), as R08's.

A trial static IR analysis on the R08 placement with the new grid, a uniform map of
117.5 mW over the cells plus the specified macro power, and sign-off's resistances (its
script's layer and via values, not its power map) read:

==========  ==========  ==========
grid        VSS drop    VDD drop
==========  ==========  ==========
R13         35.2 mV     not run
R14         12.1 mV     8.8 mV
==========  ==========  ==========

Clock tree (commit 232fef8)
---------------------------

The builder saw the 8,657 free registers alone. The 162 RTL clock gates became 1,598
clones of ``ICGx5`` (12 registers at most), hung on 288 new buffers on 53 nets one level
above the builder's leaf buffers. The 21 SRAM clock pins joined their nearest leaf nets
(the review's C2 moved them one buffer earlier after this run, commit dd28ef9).

Arrivals at SS with placement parasitics, from the stage's summary:

===================  ======  ========  ========  ========
sinks                count   min (ps)  median    max
===================  ======  ========  ========  ========
free registers       8,657   352.6     381.8     411.0
gated registers      17,439  355.9     389.3     418.2
gates (CLK pins)     1,598   327.1     357.3     380.9
SRAM clock pins      21      382.8     403.9     431.3
reg_clk registers    149     114.2     115.8     117.0
===================  ======  ========  ========  ========

R12 had clocked the clones' registers about 100 ps before the free ones. ``repair_design``
after the hook-up found 63 slew violations and inserted 121 buffers.

===================  ===================  ==================================
SS, placement RC     R12                  R14
===================  ===================  ==================================
setup before repair  -155.2 ps            -150.9 ps, -48.3 ns
setup after repair   -70.9 ps, -21.3 ns   -25.2 ps, -1.1 ns (105 endpoints)
hold after repair    SS -28.5, FF -42.2   SS +20.6, FF +3.6
hold buffers         8,465                9,501
===================  ===================  ==================================

The setup misses before repair start at the gates' enables (``u_write_gate`` in the
banks), which the review's C4 predicted: a gate is clocked a leaf buffer ahead of the
registers that launch its enable.

Global route (commits ba86d68 and c921870)
------------------------------------------

The first global route of this tree, with ten rip-up passes and no repair, left 10 edges
over capacity (R12: 131 with five passes) but read -264.5 ps and -105.6 ns at SS, where
the tree stage had read -25.2 ps. The worst path shows why:

::

   32   81.2  150.9  114.4  599.1 v split_core_sync_rst_n_1_0/Y (BUFx4_ASAP7_75t_L)
    4   20.1   83.2  369.8  968.9 v split_core_sync_rst_n_0_24/Y (BUFx4_ASAP7_75t_L)
  ...
                            -264.5   slack (VIOLATED)

A 370 ps stage on the synchronous reset tree, a long wire that the placement estimate
had read as short, and 80 ps between the launching and capturing clocks with the routed
layers' resistance. The stage now repairs slew and setup on global-route parasitics, each
followed by a legalization and an incremental route. A first version also repaired hold
there; with global-route parasitics every hold buffer reroutes its nets, and it had done
770 of some 2,100 endpoints (20 to 40 ps, most at SRAM inputs) after 45 minutes, so it was
stopped and hold left to the tree stage and the timing ECO.

===========================  =========================  ==========================
SS, global-route RC          before repair              after repair
===========================  =========================  ==========================
setup                        -228.8 ps, -60.4 ns        -22.3 ps, -0.92 ns
setup endpoints              1,419                      122
hold                         SS -16.6, FF -47.9 ps      unchanged (914 endpoints)
overflow                     10 edges                   5 edges
===========================  =========================  ==========================

The stage took 34 minutes, most of it in ``repair_design`` on global-route parasitics.
The five edges left over capacity all lie at the keep-out's south-west corner, between
the east macro column (its edge at x = 303.1 um) and the keep-out (x = 305.4 um), where
bank 5's read data and egress nets pass: the same corner as R13's one router marker.
The detailed route was started with these five edges and -22.3 ps, a little outside the
flow's rule of no overflow and setup within about 20 ps.

Detailed route (commit c921870)
-------------------------------

Run with ``openroad ... flow/route.tcl`` on 12 threads, outside make so that the stage
hashes of the earlier stages, whose scripts had changed since they ran, would not start
them again; the route's hash file was written by hand with make's recipe. Fill and decap
went in first (225,243 cells).

.. list-table::
   :header-rows: 1

   * - figure
     - R13
     - R14
   * - rail cuts in the router's V1 index
     - 5,806,477
     - 763,581
   * - violations after the first pass
     - 45,160 (17 min)
     - 45,456 (14 min)
   * - after the second pass
     - 7,260
     - 7,223
   * - at the end
     - 1 (M2 spacing at the keep-out)
     - 0
   * - time
     - 60 min
     - 50.7 min
   * - peak memory (VmHWM)
     - 47.8 GB, partly in swap
     - 36,208 MiB (35.4 GiB)

The peak came at the end of the first pass. For part of the run a trial of the ECO
revision's route shared the machine and pushed 29 GB into swap, until it was stopped; the
peak above is the router's own resident high-water mark. The route's memory still grows
with the part of the die it has routed, and the rail cuts were about a quarter of it.
The five global-route edges over capacity at the keep-out corner were cleared, and the
router left no marker there this time.
