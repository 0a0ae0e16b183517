R01: first synthesis at full size
=================================

Run: ``make synth`` (flow/synth.tcl, Yosys 0.69, SS corner, LVT only, ``NUM_LANES`` = 8),
on the RTL of commit 20d6136 with a first version of the queue bank that was never
committed; commit 4b8ecef replaced it. The figures count the flat netlist by the instance path of each cell.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - clock gates
     - plan
   * - ingress
     - 1,354
     - 284
     - 0
     - 3,800 with lookup and expander
   * - group_lookup
     - 2,166
     - 469
     - 0
     -
   * - expander
     - 4,966
     - 632
     - 1
     -
   * - lane FIFOs (8)
     - 8,440
     - 4,376
     - 48
     - 9,000
   * - crossbar
     - 15,770
     - 1,440
     - 0
     - 3,800
   * - banks (8)
     - 60,317
     - 11,392
     - 1,040
     - 26,000
   * - egress
     - 15,464
     - 6,025
     - 64
     - 8,000
   * - reg_port, core_access
     - 1,970
     - 273
     - 1
     - 2,500 with counters
   * - total
     - 110,503
     - 24,899
     - 1,154
     - 53,000

Timing on the synthesized netlist (OpenSTA, func SDC, ideal clocks, no wires): WNS +5.35 ps,
all ten worst endpoints in the egress engines' state, fed from ``out_ready``.

Diagnosis
---------

The plan's size estimate did not count the state that the plan itself fixes. The banks
alone hold 1,424 flops each (slot state, eight 8-bit age counters per four slots, the window,
the write and read registers and five 32-bit counters), and egress holds 4,096 bits of batch
buffers plus arrival and output registers. The crossbar's two-entry grant FIFO per bank and
its 85-bit 8:1 select cost four times the estimate.

``NUM_LANES`` stays at 8. Six or seven lanes would save about 6,000 cells (lane FIFOs and
crossbar), which still leaves the design near twice the estimate, and a line with more valid
entries than lanes would then need a second cycle and a second set of credits, which the
expander does not have (the unit's own test with 6 lanes lost 1,536 of 39,061 words). The
requirement of bursts of eight destinations a cycle also needs eight lanes. The planned size
is therefore corrected to the measured count, and nothing was padded or cut.

Follow-up
---------

- ``out_ready`` was moved off the engines (commit "Keep out_ready on the egress output stage
  alone"): +105 ps to +254 ps on that path in egress alone.
- The 1,040 clock gates of the first bank (four per slot) went to five per bank in the bank
  that replaced it.
