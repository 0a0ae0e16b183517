R05: placement of the current RTL with wider bank channels
==========================================================

Run: ``make place`` on commit 71b3382's RTL with the flow settings of the commit that adds
this record (bank channels 50 um in the settings, global placement without the
timing-driven mode), four threads, in ``build/flow``.

.. image:: img/r05_place.png
   :width: 600

Banks in red, lane FIFOs in light green, expander in green, egress in purple, ingress and the
register port in the south-west, the keep-out hatched in the north-east.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 131,401 (25,251 flops, 154 clock gates), 17,475 um2 before scan
   * - die, core
     - 376.7 x 235.4 um (1.600), core 372.4 x 231.1 um
   * - keep-out
     - 60.5 x 146.9 um, 10.0% of the outline
   * - starting utilization
     - 47.50% (36,872 of 77,625 um2)
   * - bank channels, lane column, egress zone
     - 54.1, 38.1 and 60.6 um after scaling to the outline
   * - WNS / TNS at SS, placement parasitics, ideal clocks, after repair_design
     - -419.9 ps / -1,691 ns
   * - placer routing overflow
     - 127.8, 9.38% of tiles
   * - stage times
     - synthesis 273 s, floorplan 13 s, scan 10 s, pdn 127 s, global placement 139 s,
       stitch, repair and legalization 62 s
   * - checks
     - ``make check-floorplan`` and ``check-floorplan-bad`` pass; ``signoff run --early`` on
       ``5_1_gplace.odb`` is PARTIAL with lock, placement, constrained, exceptions and sdc
       passing (55,046 timed endpoints, 16 exceptions)

Worst path (from ``5_place.timing.rpt``):

::

  Startpoint: u_crossbar.g_bank[7].head[80]   (grant FIFO head, slot bit)
   89.3 v u_crossbar.g_bank[7].head[80]/QN (SDFHx1)
  257.2 ^ g_bank[7].u_bank._10041_/Y (BUFx2), one of five BUFx2 in series
  584.0 ^ g_bank[7].u_bank._10502_/Y (BUFx2)
  797.3 v g_bank[7].u_bank._10552_/Y (OR3x1)
 1312.5 v g_bank[7].u_bank.g_slot_group[1].g_slot[4].fill_q[4]/D (SDFHx1)
  slack -419.9

Diagnosis
---------

- Every one of the worst paths is a bank's one-cycle append decision, from the grant FIFO's
  slot bits to a slot's fill or state register. The slot bits fan out to the 32-way slot
  decode and the 32:1 state selects through chains of BUFx2 left by synthesis, which
  repair_design does not replace; no repair_timing runs at placement yet.
- The placer still does not follow the plan's zones. The lane FIFOs sit in bank column 0's
  channel, egress spreads into column 1's channel, and the banks spill into the north strip.
  Without the timing-driven mode nothing pulls a bank's logic to its macros.
- Against R02, WNS is 150 ps worse. The bank now in the design decides in one cycle from
  the grant FIFO head with a deeper select than the first version's.

Next
----

- Restructure the decision in the RTL: decode the slot to one-hot and select the slot's
  state in the cycle before, as the grant is written into the FIFO, so that the decision
  cycle starts from registered per-slot data.
- Run repair_timing at placement, and steer the lane FIFOs and bank logic into their zones
  (placement guides or soft blockages; the placer's regions failed with GPL-0301 in a trial).
