R38: the re-frozen RTL in R24's floorplan, to global route
==========================================================

R36 put the re-frozen RTL (crossbar stage register and bank head view, RTL of commit
b878a22) into the bank bays, and its global route overflowed on crossbar nets. R38 builds
the same RTL in R24's floorplan, so that the RTL's effect on timing can be read apart from
the bays'. It ran ``make groute NUM_THREADS=8`` in a scratch clone at commit 4d47d15 with
``flow/floorplan.tcl``, ``flow/place.tcl`` and ``flow/config.tcl`` taken back to commit
03a9961 (R24's floorplan and placement seeds, R29's fitted estimate, target density 0.62)
and two edits: the ECO margin of 40 ps, and the crossbar's stage registers, credits and
arbiters seeded in the lane column instead of the bank's channel. The tree stage is R31's
equal clones with R35's scan order. Synthesis was the netlist of R36 (same RTL, same hash).

Results
-------

========================================  ==============================  ==========================
figure                                    R26 (R24's tree, 5% repair)     R38
========================================  ==============================  ==========================
placement, setup at SS after repair       -132.0 ps (R24)                 -104.9 ps, -20.79 ns
tree stage, setup at SS after repair      -72.1 ps (R24, old estimate)    -61.7 ps, 378 endpoints
tree stage, hold buffers                  1,376 (R24)                     4,779
global route, setup before repair         -251.3 ps, 3,456                -213.3 ps, 748
global route, setup after the stage       -92.9 ps, 1,406, -39.93 ns      -54.3 ps, 204, -3.08 ns
global route, FF hold after the stage     -2.3 ps (3 endpoints)           +5.2 ps
global route, overflow                    0                               15 (M6 11), 8 markers
global route wire length                  1,757,336 um                    1,818,977 um
cells after global route                  150,636                         149,697
global route time, peak memory            60.7 min, 5,683 MB              46.9 min, 5,776 MB
========================================  ==============================  ==========================

The figures of R38 are on global-route parasitics, from the stage's summary. Against R26
the change is the RTL, R29's estimate in the earlier stages, the equal clones and the scan
order together, so no single cause is separated here.

The worst five endpoints at global route are no longer in the append loop or the
crossbar::

  g_bank[1] ... g_slot[5].active_q  ->  g_bank[1].u_bank.batch_count[3]    -54.3 ps
  g_bank[2] ... g_slot[7].state_q[3] -> g_bank[2].u_bank.batch_aged        -54.0 ps
  g_bank[3].u_bank.timebase[1]       -> g_bank[3].u_bank.slot_append[8]    -50.4 ps
  g_bank[3].u_bank.timebase[1]       -> g_bank[3].u_bank.slot_append[0]    -49.6 ps
  out_ready (port)                   -> u_egress.beat_event                -49.3 ps

The first two are the bank's sealed-batch offer (the urgent and fair picks and the count
select), the next two the age visit's slot decode into the head view's append enables,
and the last the output port's budget. Read on the global-route database with R29's
placement estimate (an OpenROAD session, not committed), the worst path into a crossbar
register is -18.0 ps (a lane FIFO's head to bank 5's stage register) and the worst path
from one is -38.4 ps (bank 4's stage register to its head view's append enable), against
the 47 ps of slack asked of crossbar paths. At placement the worst path was the lane
column's own loop, a lane FIFO's head through the arbitration into another lane's
``head_valid`` (-104.9 ps), which the stage does not cut.

What was not checked: the tree stage's clock figures, detailed routing and extraction,
the shift mode, and the bank bays (by design of the run).

.. image:: img/r38_place.png
   :alt: R38's placed database: the re-frozen RTL in R24's floorplan, banks spilling out of their channels as in R24
