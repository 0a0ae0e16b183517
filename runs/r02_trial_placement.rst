R02: first placement on the real netlist
========================================

Run: ``make floorplan scan pdn place`` in a scratch build folder, on the netlist of R01 (the
first queue bank), with the flow of commit 39291df before its last changes: timing-driven
global placement, bank channels scaled from the plan's 30 um, four threads.

.. image:: img/r02_place.png
   :width: 600

Banks in red, lane FIFOs in light green, expander in green, egress in purple, the keep-out
hatched in the north-east.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 366.3 x 229.0 um (1.600)
   * - keep-out
     - 68.7 x 123.1 um, 10.1% of the outline
   * - starting utilization
     - 47.93% (35,124 of 73,276 um2 outside the keep-out)
   * - WNS / TNS at SS, placement parasitics, ideal clocks
     - -270.9 ps / -108.1 ns, 3,445 endpoints
   * - placer overflow / trial global route overflow
     - 0.0996 / 254 (M4 137, M6 68)
   * - stage times
     - floorplan 14 s, scan 9 s, pdn 126 s, global placement 1,620 s, the rest 48 s

Diagnosis
---------

- The ten worst paths ran from a grant FIFO head through the first bank's append decision
  into a 32-bit event counter that counted the decision's pulse in the same cycle, about 38
  cells deep; both ends lay within 25 um of each other, so depth and not wire set them.
- Banks 2 to 7 put 0 to 20% of their cells in their channels and spread into the north
  strip. A bank of about 1,300 um2 with scan does not fit a 37 um channel of one macro row.
- Timing-driven global placement took 27 minutes, nearly all of it in its rebuffering.

Changes that followed
---------------------

- The committed bank registers every counter event before it counts.
- Bank channels are 50 um in the settings (the plan's 30 um is a minimum), paid by the
  expander channel and a narrower lane column.
- Global placement runs without the timing-driven mode, and repair_design after the stitch
  does the buffering.
