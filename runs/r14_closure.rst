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

===================  =================  ==================
SS, placement RC     R12                R14
===================  =================  ==================
setup before repair  -155.2 ps          -150.9 ps, -48.3 ns
setup after repair   -70.9 ps, -21.3 ns  -25.2 ps, -1.1 ns (105 endpoints)
hold after repair    SS -28.5, FF -42.2  SS +20.6, FF +3.6
hold buffers         8,465              9,501
===================  =================  ==================

The setup misses before repair start at the gates' enables (``u_write_gate`` in the
banks), which the review's C4 predicted: a gate is clocked a leaf buffer ahead of the
registers that launch its enable.
