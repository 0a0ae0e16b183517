R19: base revision with the release 1.1 RTL and flow
=====================================================

R19 builds the base revision from an empty ``build/flow`` with the RTL frozen at commit
c497ead and the flow of commit ab1b145: synthesis to the detailed route, then the final
database, GDS and views, then ``signoff run`` with ``--record`` and the project checks.
Stages ran through ``make`` on 8 threads (14 for the detailed route). The ECO revision was
not built on it.

.. image:: img/r19_base.png
   :alt: R19's final layout, cells coloured by unit, macros labelled, keep-out hatched

What changed against R17
------------------------

- RTL: 22 copies of the core reset's second retiming flop, one for each unit, lane FIFO
  and bank; the egress idle counter redefined; each bank's seal compare a module of its
  own. Synthesis gave 126,217 cells (R17: 124,770), 1,289 of the extra cells in the banks
  from the separate compare.
- Floorplan: the keep-out 8.6 um east of the east macro column (57.9 x 131.8 um, 8.9%),
  starting utilization 47.32%.
- Placement: splits of 16 sinks; slew and capacitance repair 20% under the limits at the
  placement and tree stages.
- Tree stage: six BUFx2 in front of each synchronizer's asynchronous clears. On the tree's
  database (placement parasitics) the chain adds 134 ps at SS and 67 ps at FF, and
  ``core_rst_n`` removal in shift reads +31.4 ps at FF.
- Every repair holds paths through the banks' ``seal_full`` nets to 913 ps, 30 ps under
  the period, for the ECO.
- Fill and decap go in after the detailed route.

Stage by stage
--------------

=================  ==========================================================================
Stage              Result
=================  ==========================================================================
placement          WNS -98.0 ps, TNS -19.06 ns, with the seal paths held to 913 ps (R17:
                   -59.8 ps, -5.29 ns). The worst path ends through ``u_compare_large``.
                   Banks 3, 4 and 5 keep 1.5 to 3.2% of their cells in their own channels,
                   as in R17 (D6).
tree               before repair -135.7 ps, after -41.5 ps at SS (R17 -213.1 and -28.2);
                   8,131 hold buffers; hold +19.3 ps SS, +2.6 ps FF; 2,876 clones
global route       8 congested edges (total overflow 8), all at y = 34.8 um over bank 1's
                   west queue macro, on M4 and M6; none at the keep-out (R17: 5, at the
                   slot). Setup -190.5 ps before repair, -39.3 ps after; hold SS -45.9 ps,
                   FF -73.3 ps at 347 endpoints (not repaired at this stage)
detailed route     0 violations, 45.2 min on 14 threads, peak 35,514 MiB (R17: 50.8 min,
                   37,429 MiB); 225,046 fill and decap cells placed after it
=================  ==========================================================================

The global route started with the margins in its slew repair, as the other stages have
them. There every repeater sends its nets back through the global router (a stack taken
with gdb showed ``RepairDesign::makeRepeater`` under ``GlobalRouter::updateDirtyRoutes``),
and after 16 minutes the repair had not printed its first progress line. The stage was
stopped and run again with the margins at zero, where the repair took about five minutes
and added 393 buffers.

The detailed route started against the bar of the plan (no overflow and setup within
about 20 ps): 8 edges were over and the global-route setup read -39.3 ps, with 30 ps of
it the ECO margin on the seal paths. It ran because it is this session's only way to
extracted figures, and it routed clean.

Global route, worst setup path: ``u_crossbar.g_bank[6].second_valid`` drives the select
of the bank's second word register through a series chain of sixteen ``load_slew``
buffers (BUFx4f, about 36 ps each) that slew repair built along the net, -39.3 ps. Repair
with margins makes more of these chains.

Hold at global route
--------------------

A trial session read the global route database, routed it again and repaired hold at
both corners in the functional mode with the tree stage's 8 ps margin. It found 1,009
endpoints under the margin (worst -46.7 ps at FF), inserted 50 hold buffers and ended at
+16.4 ps at SS and -4.5 ps at FF (one endpoint), in 29 minutes, most of it the global
router following each buffer. The same fresh global route read -157.1 ps of setup at SS,
against -39.3 ps after the stage's incremental routes, so global-route setup figures
depend on how the routes were made.

Sign-off
--------

``signoff run signoff/yalu_mbu.toml -j 7 -D build=build/flow --record`` at commit ab1b145,
with the project checks beside it::

  SIGNOFF FAIL yalu_mbu (not signed off): 18 passed; failed: gatesim, power, ir, goals;
  open: bench, coverage, mutants, slack, clocks, electrical

====================  =================================  ====================================
Item                  R17 base (release 1.0)             R19 base
====================  =================================  ====================================
setup at SS           -48.1 ps, 276 endpoints, -3.52 ns  -57.1 ps, 448 endpoints, -6.08 ns
hold SS, TT, FF       -28.1, -31.3, -39.3 ps (441 FF)    -46.4, -62.9, -73.6 ps (355 FF)
removal in shift      -28.1 to -39.5 ps                  met, +19.8 ps at FF
slew over 320 ps, SS  792 pins, up to 467 ps             108 pins, up to 373 ps
capacitance           none over                          1 pin, 24.5 fF against 23.0
clock pins over 60    27 register pins, 115.3 ps (TT)    15 register pins, 109.7 ps (TT)
DRC, LVS, routing     pass                               pass (fill and decap after the route)
crossings, equiv      pass                               pass, with the 22 reset copies
power, IR             170.9 mW; 2.05% and 2.47%          not measured (test=workload fails)
====================  =================================  ====================================

- setup: ``u_core_reset.g_copy[5].retime_2`` (egress's copy) through an INVx8 and six
  BUFx16f buffers of 49 to 82 ps each, then an inverter, one more BUFx16f, an OR2 and
  three BUFx12f, to an engine's clock-gate enable. Egress
  has one copy for 6,300 flops and 64 gates, and its logic spreads over bank 3's and 5's
  channels, so the copy's tree is as long as the one-flop tree of R17 was.
- hold: lane FIFO scan inputs, ``g_lane[3]`` entries, behind late clone clocks, as in R17.
  Nothing repairs hold after the tree stage.
- gatesim, power, ir, goals: each runs test=workload on a netlist or reads its figure, and
  that run fails on the redefined idle counter as in RTL simulation (moved by 10). Pending
  rows for the four were written after this run, so the run reads them as failures.
- The record wrote 18 figures to ``runs/signoff.csv``; ``bench_updates_per_cycle`` is not
  among them, for the same reason.

Project checks (``make`` targets with their failing cases, on the final database): 13 of
14 pass. ``make check-clock`` fails: core_clk skew 158.5 ps at SS against 80 (a
``g_lane[3]`` register at 473.3 ps, the group table's SRAM at 314.8 ps), the group table's
SRAM clock 55.7 ps before the register median (limit 40), and 73 clock-network pins over
60 ps at TT, worst 174.7 ps at a ``g_lane[3]`` clone's clock input.

What R19 settles, and what it leaves
------------------------------------

- Settled: the keep-out channel (no overflow there), removal in shift, the route's memory
  under 36 GB (35,514 MiB), the slew count (108 from 792), the ECO patch's port rule
  (``make check-eco-patch``), the reset copies' crossings and equivalence.
- Worse than R17: setup (egress's copy), hold and skew (the lane FIFO clones). Both follow
  from where egress and the lane FIFOs are placed (D6), which this run did not change.
- Next: a reset copy for each egress engine; hold repair after the route or at global
  route with its 29 minutes; placement that keeps the lane FIFOs in their column.
