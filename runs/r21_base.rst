R21: base revision with three batches per egress engine, to the tree stage
===========================================================================

R21 builds the base revision from an empty ``build/flow`` in a clone of commit 4e20197,
with the RTL frozen at commit a84ceb4 (three batches per egress engine and the offer-first
pick) and the flow of R20 with the global route stage's hold margin at 8 ps. Stages ran
through ``make`` on 6 threads, beside R20 and a CI trial. It was judged at the tree stage.

.. image:: img/r21_place.png
   :alt: R21's placement, cells coloured by kind, macros grey, keep-out hatched

=================  ======================================  ======================================
Stage              R20 (RTL 84386dd)                       R21 (RTL a84ceb4)
=================  ======================================  ======================================
synthesis          126,034 cells, egress 16,523            132,185 cells, egress 22,516 (8,461
                                                           flops, 96 entry clock gates)
placement          WNS -119.4 ps, TNS -34.65 ns            WNS -132.0 ps, TNS -24.30 ns
tree, clones       2,781 gates                             4,327 gates
tree, setup        -148.3 ps before repair, -55.6 after,   -167.6 ps before repair, -72.1 after,
                   507 endpoints                           523 endpoints
tree, hold         met at SS and FF                        FF -3.8 ps at 43 endpoints after
                                                           10,986 hold buffers
tree, area         39,387 um2, 137,246 cells               41,447 um2 (50%), 147,636 cells
=================  ======================================  ======================================

All figures carry the flow's 30 ps ECO margin on the seal paths. Egress takes bank 3's
channel and the lower part of the lane column in the picture, where R20's egress stayed
east of bank 3's west queue macro.

The worst path at the tree stage is not in egress. It runs from
``u_crossbar.g_bank[2].head_select[31]`` through bank 2's seal compare to a slot's
``older_q``, held to 913 ps::

       391.3  clock network delay (propagated), launch
     2 ... u_compare_large._0_/Y (AND3x2)           785.0
     4 ... load_slew993, load_slew992 (BUFx6f, BUFx12f)
     ... wire580, load_slew581, load_slew582, wire512 to wire516 (nine BUFx4f to BUFx12f)
                                                    1255.2  data arrival
       303.2  clock network delay (propagated), capture
       -72.1  slack (VIOLATED)

Two causes stand out. The capture register is clocked 88 ps before the launch register,
since the gated slot registers and the crossbar's registers sit behind different gate
buffers, and eleven repeaters that the slew repair put in with its 20% margin carry
the seal compare's fan-out, about 330 ps of the path. Neither was changed in this run.

The global route stage was started with the 8 ps hold margin and stopped at the start of
its setup repair, to leave the machine's memory to R22's route and a CI trial: total
overflow 6 (R20 6), usage 25.0% (R20 22.2%), 400 slew repeaters on 217 nets, and setup
-258.9 ps before repair at 3,553 endpoints (R20 -218.4 ps at 2,134), its worst in bank 2's
urgent arbiter. Its hold repair, which R20 could not finish with 15 ps, was not reached.

Not run: the global route's repairs, detailed route, sign-off.
