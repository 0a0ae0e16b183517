R07: placement after the decision-path changes
==============================================

Run: ``make place`` on commit 08a51d3 (RTL, flow and settings), four threads, in
``build/flow``. The RTL changes against R05 are in commits 31c8e7a and 08a51d3.

.. image:: img/r07_place.png
   :width: 600

Banks in red, lane FIFOs in green, crossbar in light green, egress in purple, expander in
orange, the west units and the register port in the south-west.

.. list-table::
   :header-rows: 1

   * - figure
     - R05
     - R07
   * - cells after synthesis (with ABC's buffers)
     - 131,401
     - 128,295 (11,327 buffers removed at the floorplan)
   * - die
     - 376.7 x 235.4 um
     - 373.2 x 233.3 um (1.600)
   * - keep-out
     - 60.5 x 146.9 um, 10.0%
     - 65.7 x 131.8 um, 9.9%
   * - starting utilization
     - 47.50%
     - 47.35%
   * - WNS / TNS at SS, placement parasitics, ideal clocks
     - -419.9 ps / -1,691 ns
     - -141.6 ps / -100.7 ns (2,341 failing endpoints)
   * - placer routing overflow
     - 127.8 (9.38% of tiles)
     - 87.8 (9.14% of tiles)
   * - stage times
     - 
     - global placement 218 s, stitch, repair and legalization 334 s

Changes
-------

Three causes were read from the R05 paths and from a timing run of the synthesized netlist
without wires.

- ABC mapped against the full period. With no wire model every path met it, and ABC then
  recovered area: the 32-bit event counters became chains of 14 OR gates (88 ps of slack
  before any wire) and the arbiters' searches stayed serial. ABC now maps against 60% of
  the period. Its ``buffer -c`` step strings BUFx2 in series on high-fanout nets, so every
  synthesis buffer is removed at the floorplan and repair_design buffers the placed nets.
- The bank's decision had binary selects on its inputs: the grant slot drove a 32-way
  decode and 32:1 selects, and the age visit read a 32:1 select, an increment and a
  compare in the same cycle. The crossbar now registers the slot one-hot, each slot judges
  its own stall, the next visit's age step and expiry are registered a cycle ahead, the
  AGE_LIMIT tests are registered in each bank, and the offer fields are selected by the
  arbiter's ungated pick. The counters carry by bytes.
- After repair_design the worst path (-620 ps in a trial) ran from a slot's state through
  the retire into the crossbar's grant FIFO, with nine wire buffers: the bank's cells were
  spread over 60 um and more. The retire now opens a clock gate on the FIFO head, and
  global placement starts each bank's cells (with its grant FIFO), the lane FIFOs and egress
  spread over their zones of the floorplan. The placer's own regions could not be used
  (GPL-0301 counts every fixed cell against each region). A worst-path repair_timing
  (``-repair_tns 0``, 200 passes) runs after legalization.

Worst path
----------

::

  Startpoint: g_bank[3].u_bank.g_slot_group[0].g_slot[3].active_q (slot state)
  458.5 ^ g_bank[3].u_bank._11375_/Y (NOR2x1)       stall of the selected slot
  584.4 v g_bank[3].u_bank._11618_/Y (NAND2x1)      append
 1010.8 v wire126/Y (BUFx6f)                         13th buffer of a chain
 1026.6 ^ g_bank[3].u_bank.window_tag[101]/D
  slack -141.6

The append reaches the 168 window registers' multiplexers through a serial chain of 13
buffers from repair_design. Commit a62c733 moves the window words onto the write
register's gated clock. The seeded zones hold only in part: the lane FIFOs sit west of
the lane column, near the expander that fills them, and egress reaches into bank column
1's channel. Hold, routing and clock trees were not run on this database.
