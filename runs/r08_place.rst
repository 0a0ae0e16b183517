R08: placement with the window on the gated clock
=================================================

Run: ``make place BUILD_DIR=build/flow2`` on commit a62c733, four threads. The clock
trees, routing and the sign-off runs of the first full pass start from this database.

.. image:: img/r08_place.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - R07
     - R08
   * - cells after synthesis (with ABC's buffers)
     - 128,295
     - 124,749 (10,734 buffers removed at the floorplan)
   * - die
     - 373.2 x 233.3 um
     - 369.8 x 231.1 um (1.600)
   * - keep-out
     - 65.7 x 131.8 um, 9.9%
     - 64.4 x 131.8 um, 9.9%
   * - starting utilization
     - 47.35%
     - 47.79%
   * - WNS / TNS at SS, placement parasitics, ideal clocks
     - -141.6 ps / -100.7 ns
     - -48.3 ps / -5.9 ns (397 failing endpoints)
   * - repair_design
     - 5,167 buffers, 588 resized
     - 4,177 buffers, 586 resized
   * - placer routing overflow
     - 87.8
     - 112.2
   * - stage times
     - global placement 218 s, stitch, repair and legalization 334 s
     - global placement 224 s, stitch, repair and legalization 264 s

The only change is in the bank (commit a62c733): the window words and the write register
load on the write register's gated clock without a multiplexer, so the late append opens
one clock gate. WNS is 5.1% of the period, at the issue's aim of about 5%.

Worst path
----------

::

  Startpoint: g_lane[4].u_lane_fifo.head_bank[2]
  293.2 ^ u_crossbar._10700_/Y (AND4x2)      request of lane 4 for a bank
  491.4 v u_crossbar._10777_/Y (AND3x1)      grant
  629.7 v load_slew1017/Y (BUFx6f)            fourth buffer of a chain
  742.7 v u_crossbar._17956_/Y (OR4x1)       pop of lane 2
  877.6 ^ g_lane[2].u_lane_fifo._1392_/Y (OAI21x1)
  934.9 ^ g_lane[2].u_lane_fifo.count[1]/D
  slack -48.3

The ten worst endpoints are the crossbar's arbitration and lane pop (-48.3 ps), the bank's
offer (-47.1 ps), the slot state after the decision (-46.4 ps), the offer arbiter's mask
behind the drain's last read (-44.1 ps) and the visit lookahead (-43.0 ps). The rest of
the margin is left to the repair after the clock tree. Hold, the clock trees and routing
were not run in this record.
