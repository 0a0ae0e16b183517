R40: the grant FIFOs' logic in the bank bays
============================================

R36 held the crossbar's unnamed logic in the lane column, and the grant FIFOs'
multiplexers sent every FIFO bit across the macros beside the lane column and back: its
global route overflowed on 18,696 edges. Voting that logic into the zone of the registers
that it feeds made global placement diverge three times (R36's first start, commit
4d47d15 and R39). R39's log shows why: the wire length of the cells outside every zone
rose from about 1.1 m to 6 m while the zones converged. The vote gives a cell no zone when
none of its sinks has one yet, so hundreds of crossbar cells were left to the small free
area west of the banks while tied to cells fenced in the lane column and the bays.

R40 gives such a crossbar cell the lane column instead, and keeps the vote otherwise. It
ran ``make place NUM_THREADS=8`` in a scratch clone at commit 959d32b with that change,
target density 0.62, from R36's synthesized netlist, and then one global route of the
placed database with the stage's layer settings and no repair (an OpenROAD session, not
committed), to read the overflow before a tree stage.

Results
-------

==========================================  ========================  ========================
figure                                      R36                       R40
==========================================  ========================  ========================
global placement                            converged (logic in the   converged (logic voted,
                                            lane column)              lane column by default)
cells in the lane column's zone             14,884                    20,475
banks' zones, share of their rows           59 to 62%                 61 to 63%
placement, setup at SS after repair         -56.1 ps, -3.90 ns        -74.9 ps, -10.18 ns
placement, legalized wire length            1,246 mm                  1,185 mm
global route without repair: overflow       18,787                    46 (M2 12, M4 17, M6 17)
global route without repair: wire length    2,064,639 um              1,753,430 um
==========================================  ========================  ========================

R40's placement runs with the ECO margin of 40 ps, R36's with 30 ps, and its worst paths
are the bank's offer (``active_q`` to ``batch_count``, -74.9 ps) and the view's load from
the stage into ``seal_term`` (-74.8 ps), which carries the margin. The 45 congestion
markers gather at y = 40 to 60 um beside the lane column (16 near x = 160 um), where
R32's 48 also lay: the gap above the first row of macros. The flow takes R40's zones
since commit 23429ec.

What was not checked: the tree stage, the global route stage with its repairs, and the
timing at global route.

.. image:: img/r40_place.png
   :alt: R40's placed database: banks with their grant FIFOs' logic in their bays, the lane column between the bank columns
