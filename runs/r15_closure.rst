R15: clock tree mended at its overloaded nets, timing ECO through to extraction
===============================================================================

Run: ``make place BUILD_DIR=build/flow4 NUM_THREADS=8`` on the frozen RTL (a62c733) from
commit f4364e0, then the tree stage of commit fb973a6 and the later stages from the same
commit, each stage run as ``openroad -exit -no_init -threads N -log LOG flow/STAGE.tcl``
with the environment that its make rule sets (8 threads, 14 for the detailed routes),
outside make so that the stage hashes of the trial-built tree would not start it again.
The tree stage ran as trials in ``build/flow4b`` and the chosen one was copied in. Synthesis was rerun by make and gave
124,770 cells (R08's netlist 124,749).

This is the third closure attempt, after R13 and R14. It mends the clock tree where R14's
check found it slow (review findings C1 and C3) and takes the timing ECO stage through
its detailed route on the new base.

Placement (commit f4364e0)
--------------------------

Unchanged from R14 except that ``repair_design`` now runs with ``scan_en`` and
``scan_mode`` free of case analysis. Placement repair ended at -52.9 ps and -5.2 ns (SS,
ideal clocks), utilization 45%.

Clock tree (commit fb973a6)
---------------------------

R14's routed check put the worst clock slew at the gate buffers' inputs (167 ps at TT):
its 288 gate buffers hung on only 30 of the builder's nets, up to 19 on one, about 40 um
from a ``BUFx12`` that the builder had sized for two buffers beside it. Its clusters of
at most 12 registers also spread up to 81 um along the lane FIFO entries (124 ps at the
registers). The trials below each ran the tree stage on R15's placement; the slew column
is read at TT with placement parasitics over every pin of the clock network (a query of
our own, not the project's check, which needs extracted parasitics).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clock pins over 60 ps (TT)
     - worst (ps)
   * - R14's tree
     - as routed in R14
     - 122
     - 107.4
   * - a
     - clusters at most 20 um wide plus high
     - stopped: 7,628 clones
     -
   * - b
     - 40 um; gate buffers of 6 gates on gate feeds of 4
     - 78
     - 113.5
   * - c
     - gate buffers of 8 gates, gate feeds of 6
     - 48
     - 113.5
   * - d
     - a buffer at each clock port; tree buffers over 70 ps at SS swapped for ``BUFx24``
     - 47
     - 113.5
   * - e
     - ``BUFx24`` drivers over the limit twinned, the twin among its loads
     - 14
     - 111.9 (the net above the twins)
   * - f (used)
     - the twin placed beside its driver
     - 20
     - 71.3

In trial e the twins, placed among the loads that they took, stretched the nets above
them and pushed the latest free register 18 ps later; beside the driver they do not. The
over-limit pins left in trial f are the inputs of the twinned nets' leaf buffers, 62 to
71 ps at TT. Trial f has 2,342 clones (1,598 in R14), 317 gate buffers on 66 gate
feeds, two swapped and five twinned tree buffers, and a buffer at each clock port.

Arrivals at SS with placement parasitics, from the stage's summary (trial f):

===================  ======  ========  ========  ========
sinks                count   min (ps)  median    max
===================  ======  ========  ========  ========
free registers       8,657   349.6     370.6     399.1
gated registers      17,439  346.0     379.1     411.7
gates (CLK pins)     2,342   320.8     349.2     373.6
reg_clk registers    149     121.7     123.5     125.8
===================  ======  ========  ========  ========

The SRAM clock pins read 342.3 to 385.9 ps (median 350.0) before repair. Repair after the
tree ended at setup -26.2 ps (1.5 ns, 196 endpoints) at SS and hold met with the 8 ps
margin at SS and FF (R14: -25.2 ps).

Global route (commit fb973a6)
-----------------------------

=========================  ===================  ===================
figure                     R14                  R15
=========================  ===================  ===================
setup before repair (SS)   -228.8 ps            -136.9 ps
setup after repair (SS)    -22.3 ps, -0.92 ns   -24.4 ps, -1.27 ns
hold at FF (not repaired)  not recorded         -40.1 ps, 398 ends
overflow                   5 edges              17 (13 markers)
stage time                 34 min               31 min
=========================  ===================  ===================

Every overflow marker lies in the gcells at the keep-out's south-west corner (x 302.1 to
306.1 um, y 98.6 to 100.9 um), as in R14. There the east macro column ends at x = 303.1
um and the keep-out, an obstruction on every layer, starts at x = 305.4 um, so bank 5's
read data and the egress nets that pass the corner share a slot of 2.3 um and the gcells
that the two edges cut. Closing or widening that slot is a floorplan change, which the
time left for this attempt did not allow, so the detailed route started with the
overflow and 4 ps outside the flow's setup rule, as R14's did.

Detailed route (commit fb973a6)
-------------------------------

Run as ``openroad ... flow/route.tcl`` on 14 threads with nothing else of size running.

=================================  ==================  ==================
figure                             R14 (12 threads)    R15 (14 threads)
=================================  ==================  ==================
violations after the first pass    45,456 (14 min)     44,698 (13.5 min)
after the second pass              7,223               7,562
at the end                         0                   0
detailed route time                46.2 min            41.4 min
stage time                         50.7 min            45.7 min
peak memory (router's high water)  36,208 MiB          37,202 MiB
=================================  ==================  ==================

The peak is 36.3 GiB (39.0 GB), a little over the 36 GB target, with two more threads
than R14; the router's memory grows with the part of the die it has routed, and each
thread adds its own work area.

Timing ECO (commit fb973a6)
---------------------------

The functional session repaired setup with a 20 ps margin and hold with 8 ps on
global-route parasitics, legalized the new cells with a site clear on each side, and
took the wires off the nets that it touched and off its cells' row neighbours' nets. It
took 7.4 minutes.

=========================  =====================  =========================
global-route RC            before                 after
=========================  =====================  =========================
setup at SS                -24.4 ps, -1.27 ns     +20.0 ps
hold at SS                 -3.4 ps                +21.5 ps
hold at FF                 -40.1 ps (398 ends)    +8.0 ps
cells added                                       1,258 (R14's base: 3,228)
nets to route again                               5,579 (2,566 at neighbours)
=========================  =====================  =========================

The shift session then found hold at FF at -14.6 ps (scan inputs and SRAM inputs), added
1,073 cells and left 3,998 more nets to route.

The shift session's detailed route stopped in its third pass with DRT-1231 at
``g_lane[1].u_lane_fifo.g_entry[4].stored[49]/SI``, a register's scan input beside no
other cell within a site, so the stage's retry moved no neighbour: it took the wires off
the cell's five nets (its clock and scan-enable leaves among them) and started the route
again. R14's trial had stopped at the same kind of pin. That second route ran all 64
passes, on a machine short of memory with the sign-off run and the project checks of the
result below beside it, and ended with 1,666 violations spread over the die: 486
end-of-line keep-out, 321 shorts, 299 metal spacing, 105 cut spacing, 92 end-of-line
spacing and 359 rechecks, 307 of them against the supply rails. The stage took 107
minutes and peaked at 38,681 MiB.

Extracted on that unclean route (``make finish`` steps on the stage's output, for the
figures only):

=======================  ======================  ======================
extracted                without the ECO         with the ECO
=======================  ======================  ======================
setup, func, SS          -30.2 ps, 90 ends       -71.0 ps, 152 ends
hold, func, FF           -35.9 ps, 422 ends      -10.9 ps, 9 ends
hold, shift, SS          -22.4 ps                +20.2 ps
slew over 320 ps (SS)    865 pins                697 pins
=======================  ======================  ======================

The ECO's repair read +20.0 ps of setup on global-route parasitics and -71.0 ps once the
rerouted nets were extracted, so repair on those parasitics does not carry to the routed
database, and an incremental route of some 9,600 nets among locked wires did not
converge. Hold, which needs no more than buffers, carried. The pin loses its access
point to wires of nets that still stand over it, not to a neighbouring cell, so a retry
must take the wires off the nets that pass over the pin; and a route of every net along
its guides, which the ECO's incremental route approaches in size anyway, may serve
better than an incremental one.

Final timing without the timing ECO
-----------------------------------

So that R15 has a signed result, the detailed route went straight to extraction, final
timing and GDS in ``build/flow4n`` (``FINISH_INPUT=6_3_route``, as ``TIMING_ECO=0``),
while the ECO's route ran.

======================  ======================  ======================
routed and extracted    R14                     R15
======================  ======================  ======================
setup, func, SS         -44.5 ps, -1.93 ns      -30.2 ps, -0.82 ns
setup endpoints         201                     90
hold, func, SS          -20.6 ps                -7.5 ps
hold, func, FF          -49.5 ps (940 ends)     -35.9 ps (422 ends)
hold, shift, SS         -36.4 ps                -22.4 ps
slew over 320 ps (SS)   4,039 pins              865 pins
======================  ======================  ======================

The slew misses are no longer on the scan-enable tree. They sit on the egress unit's
split high-fanout nets, where a ``BUFx4`` drives a run of 32 sinks (up to 479 ps at SS
once extracted): the repairs at global route and in the ECO read these nets with
global-route parasitics, and found only 14 nets over the limit there.

Clock (``make check-clock`` on the final database):

====================================  ==================  ==================
figure                                R14                 R15
====================================  ==================  ==================
core_clk insertion, max at SS         443.8 ps            447.0 ps
skew SS / TT / FF                     119.0/104.9/98.8    115.7/99.8/93.3
clock pins over 60 ps at TT           205                 104
worst clock slew at TT                167.0 ps            124.1 ps
SRAM pins from the register median    -15.9 to +37.1 ps   -36.7 to -14.3 ps
reg_clk skew SS                       5.0 ps              7.6 ps
====================================  ==================  ==================

The gate buffers are off the list of slow pins. The worst pins are now registers of lane
FIFO clones, and the latest registers are the egress batch buffers' (447.0 ps at SS,
against 411.7 ps with placement parasitics at the tree stage). In R14's route the gates'
output nets ran 33,900 of their 50,700 um on M2 and M3, where the placement estimate
assumes the clock layer M5; R15's were not measured. The earliest are free registers of
the expander (331.3 ps).

Sign-off
--------

``signoff run signoff/yalu_mbu.toml -D build=build/flow4n --record`` (commit fb973a6's
configuration, 48 minutes beside the ECO's route) ended **SIGNOFF OPEN**: 25 checks
passed, and slack, clocks and electrical are open. IR drop is VDD 2.05% (14.3 mV at bank
2's queue 0) and VSS 2.47% (17.3 mV at bank 7's queue 1); DRC, routing and LVS pass; the
bench gives 1.0000 updates a cycle; the power estimate is 171.0 mW.

=========================================  ========================  ========================
open item                                  R14                       R15
=========================================  ========================  ========================
setup, func, SS                            -44.5 ps, 201 endpoints   -30.2 ps, 90 endpoints
hold, func, TT / FF                        -36.7 / -49.5 ps          -24.2 / -35.9 ps
removal, ``core_rst_n``, shift             -31.0 to -39.6 ps         -17.9 to -29.3 ps
register clock-pin slew at TT              123.7 ps at 54 pins       124.1 ps at 25 pins
signal slew over 320 ps at SS              4,039 pins                865 pins
=========================================  ========================  ========================

The project checks ran on the same database as ``make signoff`` runs them (each with
``make -o`` on the stage checkpoints): every check and every failing case passes except
``make check-clock``, which fails on skew at every corner and on slew at TT, as the table
under "Final timing" gives. SLVT share 5.68% of cells (``make check-vt``), channel cells
above 90% 0.00% and M6 over the macros 0.64% (``make check-channels`` on the global
route), utilization 47%, 132,891 cells after routing (16,709 buffers).

What the attempt settles
------------------------

R15 is the third recorded closure attempt. Each class it worked on moved the right way:
setup by 14 ps, hold by 13 ps, clock-network pins over the slew limit halved, and the
scan-enable tree is off the electrical list. None closed. The items stay in
``signoff/pending`` with R15's figures, and closure of the base revision ends here, after
its third attempt. What the figures point to next:

- Repair slew with a margin for the extracted wires, or on the extracted parasitics, so
  that the split high-fanout nets in the egress unit are seen.
- Estimate the gates' output nets on the layers that they are routed on, or route them on
  the clock layers, so that the tree stage sees the 35 ps that the egress clones lose.
- Repair setup in the timing ECO on extracted parasitics, or with a margin measured
  against them, and route its changes by a route of every net along its guides; make its
  retry take the wires off every net that passes over the blocked pin.
- Close or widen the 2.3 um slot between the east macro column and the keep-out.
