R23: ``make signoff`` at commit 126a247, toward release 1.1
=============================================================

R23 runs ``make signoff`` as one command in a clean clone of commit 126a247 with no
``build/`` folder, on the machine as delivered (47 GiB, no swap file), with the RTL frozen
at commit a84ceb4. It builds the base revision from the RTL to its GDS and views, then the
ECO revision on the base's final database, then runs ``signoff run`` on both and every
project check. Stages ran on 8 threads, the detailed routes on 14. A memory log sampled
the machine's used memory each minute.

Stage by stage, base revision
-----------------------------

Synthesis wrote the same netlist as R21's, byte for byte (132,185 cells), and placement
and the tree stage gave R21's figures within a few endpoints; the global route stage,
on 8 threads against R21's 4, came out differently.

=================  ======================================  ======================================
Stage              R21 (same commit's flow, 4 threads at   R23
                   global route)
=================  ======================================  ======================================
synthesis          132,185 cells                           132,185 cells (the same netlist)
placement          WNS -132.0 ps, TNS -24.30 ns            WNS -132.0 ps, TNS -24.30 ns
tree               -72.1 ps after repair (523 endpoints);  -72.1 ps after repair (529
                   FF hold -3.8 ps (43)                    endpoints); FF hold -3.8 ps (44);
                                                           147,630 cells, 41,446 um2 (50%)
global route       overflow 6 (M6), 23 markers; setup      overflow 4 (M6), 13 markers; setup
                   -258.9 before repair, -105.4 ps at      -259.1 ps before repair, -73.4 ps
                   the end (1,423 endpoints, -33.75 ns);   at the end (1,091 endpoints,
                   hold FF -5.7 ps (5); 2 h 33 min         -23.77 ns); hold FF -14.7 ps (21);
                                                           2 h 6 min, 5,698 MiB
detailed route     not run                                 0 violations, 70.5 min on 14 threads,
                                                           peak 37,820 MiB (R19: 45.2 min,
                                                           35,514 MiB); 222,647 fill and decap
                                                           cells placed after it
final report       not run                                 func at SS: setup -87.2 ps, TNS
(flow, extracted)                                          -25.90 ns, 1,131 endpoints; hold SS
                                                           +15.5 ps, FF -17.5 ps at 41
                                                           endpoints; shift: hold FF -17.5 ps
                                                           at 43; 272 pins over the signal
                                                           slew limit
=================  ======================================  ======================================

.. image:: img/r23_base.png
   :alt: R23's base revision, routed: cells coloured by unit, macros labelled, keep-out hatched

Base revision: what the figures say
-----------------------------------

**Setup.** The worst path in the flow's final report (extracted, SS) runs from a slot's
``state_q`` in bank 2 to ``batch_count[1]`` through twelve cells, about 860 ps of logic,
and the capture register is clocked 44 ps before the launch::

       391.4  clock network delay (propagated), launch
       state_q[3]/QN, INV, AOI22, AO221, OA211, AND2, AND4 (fan-out 23), AO32, OA21,
       AO222, OR5, OR5, OA21                           1350.2  data arrival
       347.3  clock network delay (propagated), capture
       -87.2  slack (VIOLATED)

The next paths run from the crossbar's ``head`` registers into banks 1 and 3's slot state
(-74.0 to -65 ps). At global route a third family stood among the worst: ``out_ready``
into the 256 output data registers, through a hold buffer on the input (42 ps at SS) and a
daisy chain of eight BUFx12f and BUFx16f repeaters (about 250 ps), each driving 18 to 24
loads and the next repeater, where a tree of two levels would take about 70 ps.
Estimated from the same figures, not run: the same loads on a tree of two levels would
pass two repeater delays, about 60 ps. The batch count's next-value logic alone takes
about 860 ps at SS; the repairs at the tree and global route stages did not bring it
within the period, and no useful skew was given to the count registers.

**Hold.** The global route stage repaired hold with the 8 ps margin and ended (FF -14.7 ps
at 21 endpoints in its report); after the detailed route 41 endpoints read down to
-17.5 ps at FF. The timing ECO stage, which would repair them on the routed database, is
off.

**Placement.** Egress fills bank 3's channel and the south-east corner, and bank 3's
cells sit north of it, between bank 5's macros (picture); bank 5 in turn sits north of
its own queue macros. This is finding D6, unchanged.

**Memory.** The detailed route peaked at 37,820 MiB on 14 threads, over the 36 GB
target, with fill out of the rows. The memory log's peak was 38,352 MiB used
on the machine, and the machine did not swap (it has no swap file).

ECO revision
------------

``make signoff`` went on to the ECO stage on the base's final database. Its layout step
placed the patch (67 cells, 12 of them flops) and the buffers of its long nets, sized the
patch on placement parasitics (22 of 70 cells resized), and then stopped: the legalizer
found no place for ``eco_buffer_021175``, the first buffer put on the patch's long nets
(``eco_buffer_0`` with the number that ``insert_buffer`` appends), with fill cleared 2 x
1.2 um and then 6 x 2.4 um around it::

    [INFO DPL-0035]  eco_buffer_021175
    [ERROR DPL-0036] Detailed placement failed.
    ECO legalization with fill cleared 6.0 x 2.4 um around each cell failed: DPL-0036
    Error: eco_revision.tcl, 574 ECO legalization failed with fill cleared 6 um around each new cell

The first buffer of a net with several groups of loads is its trunk, put at the middle
of the groups. Read from the script, not traced in the database: that middle can lie over
a macro or beside the rows, where clearing fill frees no site near the buffer. Since commit
f069f04 each new cell first goes to the nearest place in a row. In a clone of that commit
the ECO stage's layout step ran again on R23's base database (``make
build/eco/flow/eco_placed.odb ECO_BASE_DIR=...`` on 4 threads): all 67 patch cells before
sizing and 3 buffers after it were moved onto the rows, legalization passed, and the step
ended with 70 cells added, 0 base cells moved, 2,132 fill cells replaced and 6,792 nets to
route. The ECO's route, timing and sign-off were not run before this record.

With the ECO build failed, ``make signoff`` runs sign-off on the base alone and fails.

Sign-off of the base revision
-----------------------------

``make signoff`` ran ``signoff run signoff/yalu_mbu.toml -j 7`` on the base in its own
folder (``build/signoff/base``), and a second run with ``--record`` and ``-j 3`` started
beside it from a clone of the same commit, reading the same databases, once the views
were written. Results of the first, as far as it had come when this record was written:

================  ========  ==============================================================
Check             Result    Figures
================  ========  ==============================================================
lock, size,       pass      equiv compared with scan_en = 0; gatesim 24 of 24 items; IR
placement, grid,            drop VDD 2.04%, VSS 2.48%
design,
structure,
equiv, bench,
coverage, lvs,
macros,
parasitics,
corners,
gatesim, power,
ir
crossings         FAIL      8 of 9 items; the chain end below (finding D13)
slack             open      setup func SS -87.2 ps (1,131 of 62,967 endpoints, -25.91 ns);
                            hold func FF -17.5 ps (43 endpoints, -0.198 ns) and the same in
                            shift; ``core_rst_n`` removal in shift at FF -15.0 ps (2 of 4
                            endpoints); hold at SS and TT met
electrical        open      slew over 320 ps at 272 pins at SS (worst 404.5 ps, an egress
                            engine's ``arrival_data`` register), 21 at TT, 16 at FF; no
                            capacitance pin over
clocks            open      14 of 16 items; clock slew at TT over 60 ps at 13 of 28,417
                            register clock pins in both modes, worst 100.37 ps at
                            ``g_lane[2].u_lane_fifo.g_entry[0].stored[56]``
exceptions,       pass      drc 3 of 3 items, routing 5 of 5, mutants 2 of 2, goals 3 of 3
constrained,
sdc, rtl, drc,
routing,
mutants, goals
record            FAIL      12 of 20 items: ``runs/signoff.csv`` holds R19's figures (setup
                            -57.1 ps, 126,220 synthesized cells), and two figures have no
                            entry (``bench_updates_per_cycle``, ``power_mw``)
================  ========  ==============================================================

Levels and faults are not applicable. The run's verdict line::

    SIGNOFF FAIL yalu_mbu (not signed off): 24 passed; failed: crossings, record;
    open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The second run with ``--record``, which would write R23's row in ``runs/signoff.csv``, had
not ended when this record was written, so the committed file still holds R19's row.
``make signoff`` then ran the project checks on the base; their results are not in this
record.

``make check-clock`` on the final database (run on its own, beside the sign-off runs):
core_clk skew 162.9 ps at SS and 146.4 ps at TT (the specification's 80 and 70), insertion
from 337.6 to 500.6 ps at SS, latest at egress engine 3's entry registers and earliest at
bank 2's slot registers; SRAM clock pins from -57.2 to +59.1 ps of the register median
(40); 187 clock-network pins over 60 ps at SS and 140 at TT, worst 124.0 ps at TT at
``clkbuf_leaf_688_core_clk/A``; reg_clk skew 6.4 ps.

Crossings
---------

Sign-off's crossings check failed one item::

    fail synchroniser/u_reg_port.xfer_req*: u_reg_port.load_req to
    u_core_access.u_load_req_sync.stage[0][0]: stage 2 of 3
    (u_core_access.u_load_req_sync.stage[0][1]) must feed one flip-flop of its own clock
    and nothing else, and feeds scan_out[0], u_core_access.u_load_req_sync.stage[0][2]

Chain 0's serpentine ended on that second stage, and the stitch moved only a
synchronizer's first stage off a chain's end. Since commit f00e716 it keeps every stage
of a synchronizer off the end (a flop fed through buffers and inverters only by a first
stage or by such a flop of its clock). On R23's placed database the new rule marks the
three stages of ``u_load_req_sync`` and not ``load_ack``, and chain 0 ends on
``load_ack``. A full build with it has not been run.

Next
----

- Build again from an empty ``build/`` with the two fixes (``make signoff``).
- Setup: the bank's batch count (twelve cells at SS) and the crossbar's heads into the
  slot state; the ``out_ready`` fan-out built as a chain of repeaters.
- Hold and removal: the timing ECO stage, still off.
- Clocks: the latest sinks are egress engine entry registers (500.6 ps at SS, at the
  specification's insertion budget), the earliest bank 2 slot registers.
- Memory: the detailed route's 37,820 MiB is over the 36 GB target.
