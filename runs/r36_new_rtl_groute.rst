R36: the re-frozen RTL in the bank bays, to global route
========================================================

R36 is the first build of the RTL with the crossbar's stage register and the bank's head
view (commits 062009f and b878a22), in R32's floorplan with a bay for each bank, with R29's
placement estimate and R35's scan order by clock leaf. It ran ``make groute NUM_THREADS=4``
in a clean clone at commit c22a056, from the synthesized netlist of the same RTL (136,242
cells, the synthesis inputs' hash equal to the clone's). A first start at commit e1f10d3,
with the crossbar's unnamed logic voted into the zones of the registers that it feeds,
stopped in global placement::

  PLACE zone bank_0    11935 cells,  1542.1 um2 in  2450.1 um2 of rows (63%) ...
  [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing
  relative to minimum,and the HPWL has significantly worsened.

The banks' zones were fuller than the placer's target density (0.62), and commit c22a056
sent that logic back into the lane column, as in R32. The zones then filled to 59 to 62%
and global placement converged.

Placement and tree stage
------------------------

======================================  =====================================
figure                                  R36
======================================  =====================================
placement, setup at SS after repair     -56.1 ps, TNS -3.90 ns (154 endpoints)
worst placement paths                   bank 3's offer (``active_q`` to
                                        ``batch_count``), then the view's load
                                        from the stage (``stage[80]`` to
                                        ``slot_append``)
tree stage, setup at SS before repair   -81.8 ps, 715 endpoints
tree stage, setup at SS after repair    -22.5 ps, -0.95 ns, 95 endpoints
tree stage, hold at FF after repair     +4.3 ps, 2,796 hold buffers
shifts between leaves                   5,108 of about 28,400
cells after the tree stage              144,270
======================================  =====================================

On the same placement estimate R24's tree database reads -150.5 ps (R29), so the new RTL
and the bays took about 128 ps off the tree stage's setup.

Global route
------------

The global route ended with an overflow on 18,696 edges, and the stage was stopped in its
setup repair::

  M2             1255291        496543           39.56%             4 /  0 / 1284
  M4             1602185        614822           38.37%             4 /  0 / 8803
  M6             1636859        383159           23.41%             3 /  0 / 8504
  Total          9947570       2940908           29.56%            14 /  4 / 18696
  [INFO GRT-0018] Total wirelength: 2064283 um

R32 routed R24's netlist in the same floorplan to 1,787,289 um with an overflow of 48. The
10,007 congestion markers lie between x = 140 and 220 um, over the lane column and the two
macro columns beside it. Their sources are crossbar nets: the crossbar's unnamed cells
(47,086 mentions), ``refill`` (8,211), ``stage`` (8,110), the bank's ``next_word``
(7,156) and ``grant_word`` (7,154), ``refill_select`` and ``grant_select``. The grant
FIFO's registers were in the bay and its multiplexers in the lane column, so each FIFO
bit crossed a macro column twice, and the four-entry FIFO has twice the bits of the old
two-entry one. Placement's legalized wire length was 1,246 mm against R32's 1,155 mm.

R37 ran R31's equal clock-gate clones (commit cfb0485) on R36's placed database. Its tree
stage read -21.3 ps of setup after repair (121 endpoints), FF hold -7.3 ps on 2 endpoints
after 280 hold buffers, 4,075 clones and 52% utilization. Its global route ran into the
same congestion and was stopped with R36's.

Fix
---

Commit 4d47d15 let the crossbar's unnamed logic follow the registers that it feeds again
and raised the placer's target density to 0.66, above the banks' zones' fill. Global
placement diverged again (GPL-0307): the placer's own congestion estimate read 1.45 for
its most congested cells, where R36's zones had read 1.05, and inflating cells did not
lower it. Commit 6bdae36 returns to R36's zones and density, so the flow as committed
reaches global placement, and the bays need a floorplan that gives the grant FIFOs room
beside the lane column. R38 built the same RTL in R24's floorplan instead, to separate
the RTL's effect from the floorplan's.

R39 tried the voted logic once more in a scratch clone, with global placement's
routability inflation off, first at a target density of 0.62 and then at 0.66. Neither
converged: at iteration 2,290 the first read an overflow of 0.65 with the wire length at
6.1 m against about 1.1 m, and the second 0.54 and 5.9 m at iteration 1,890. Both were
stopped. So the divergence does not come from the target density or the inflation alone,
and its cause was not found.

The congestion map below comes from a global route of R36's tree database alone (the
stage's layer settings, no repair; 18,787 overflowed edges, 2,064,639 um). The macros on
either side of the lane column are saturated over their whole height, and the lane column
is congested at its middle. Over a macro M6 is the only east-west layer, and every bus
between the lane column and a bay must cross one of these macros.

What was not checked: anything after the global route's first pass, and the shift mode.

.. image:: img/r36_place.png
   :alt: R36's placed database: banks in their bays, the lane column between the bank columns, egress under the keep-out

.. image:: img/r36_congestion.png
   :alt: R36's global route without repair: routing cells coloured by usage over capacity, saturated over the macros beside the lane column
