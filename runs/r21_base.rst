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

The global route stage was first started with the 8 ps hold margin and stopped at the
start of its setup repair, to leave the machine's memory to R22's route and a CI trial:
total overflow 6 (R20 6), usage 25.0% (R20 22.2%), 400 slew repeaters on 217 nets, and
setup -258.9 ps before repair at 3,553 endpoints (R20 -218.4 ps at 2,134), its worst in
bank 2's urgent arbiter.

Global route, run to its end
----------------------------

The stage was then run again from the same tree database (``NUM_THREADS=4 make groute``
in the same clone, beside R23). It took 2 h 33 min (``run_time_s 9177.0``) and peaked at
5,646 MiB.

==============================  ===================================================
Step                            Figure
==============================  ===================================================
global route                    total overflow 6, all on M6 (23 congestion markers);
                                usage 25.04%
slew and capacitance repair     400 buffers on 217 nets, 31 cells resized
setup before repair             SS -258.9 ps, TNS -187.07 ns, 3,553 endpoints
setup repair (300 passes)       -82.2 ps, 1,404 endpoints, 44 buffers, 1,183 cells
                                resized (1,079 of them to a faster flavour)
hold before repair              FF -62.7 ps, TNS -12.00 ns (1,011 endpoints at the
                                stage's start; 2,439 under the 8 ps margin)
hold repair                     one pass over the 2,439 endpoints, 2,570 iterations,
                                about 2,900 buffers (cells 148,082 to 150,983); its
                                log showed the worst slack standing at -20.4 ps for
                                most of the pass, since that endpoint came last, and
                                ended at +4.6 ps against the 8 ps margin (RSZ-0064)
stage's final report            setup SS -105.4 ps, TNS -33.75 ns, 1,423 endpoints;
                                hold SS +24.4 ps, FF -5.7 ps at 5 endpoints
cells, area                     150,983 cells, 41,738 um2 with macros (50%)
==============================  ===================================================

The hold repair ended, unlike R20's with 15 ps: its progress column showed the worst
slack flat for about 90 minutes, which read as a stall, but the total fell throughout and
the worst endpoint was reached in the last 130 iterations. The stage's final report reads
23 ps worse in setup than the end of the setup repair; the hold buffers and the
incremental route after them lie between the two, and which of them cost it was not
traced.

The worst path in the final report runs from a slot's ``active_q`` to
``g_bank[2].u_bank.batch_count[3]`` through thirteen cells (about 870 ps of logic at
SS), with the capture register clocked 68 ps before the launch (361.0 against
429.1 ps)::

       429.1  clock network delay (propagated), launch
       active_q/QN, AND2, AO32, OR3, AND4, OA211, AND5, AO32, AO32, OA211, OR5, OR5, OA31
                                                    1382.0  data arrival
       361.0  clock network delay (propagated), capture
      -105.4  slack (VIOLATED)

Not run: detailed route, sign-off. R23 builds the same RTL and flow to the end.
