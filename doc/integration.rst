Yalu-MBU integration notes
==========================

Yalu-MBU is delivered as one flat hard block, ``yalu_mbu``, in ASAP7. The NIC carries four
instances, one per fabric port, each with its own ingress and egress streams, register
port, clocks, resets and scan pins. The chip may drive the clocks and resets of the four
from common sources. Each instance serves its own window of 512 groups, set by its
``GROUP_BASE`` register.

The first-cut outline is 315 x 197 um. It is fixed at RTL freeze from the synthesized scan
netlist and may grow (the specification, section Floorplan). The figures below that depend
on it will be updated then.

Pins
----

No pin sits on the north edge. Positions along each edge come from the floorplan script
and are delivered in the LEF and the pin order file.

.. list-table::
   :header-rows: 1
   :widths: 16 64 10

   * - Edge
     - Pins
     - Count
   * - west
     - ``in_valid``, ``in_data[127:0]``, ``in_ready``
     - 130
   * - east, south of the keep-out
     - ``out_valid``, ``out_data[255:0]``, ``out_endpoint[7:0]``, ``out_keep[3:0]``,
       ``out_last``, ``out_aged``, ``out_ready``
     - 272
   * - south
     - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``
     - 83
   * - south
     - ``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``
     - 4
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34

The east pins share the 92 um of the east edge below the keep-out, about 0.34 um a pin.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Functional mode
     - Notes
   * - ``core_clk``
     - 943 ps (1.06 GHz)
     - ingress, egress, tables and banks, with 28 ps of setup and 10 ps of hold uncertainty
   * - ``reg_clk``
     - 4 ns (250 MHz)
     - register port, asynchronous to ``core_clk`` with no phase relation needed
   * - both, shift mode
     - 10 ns (100 MHz)
     - ``scan_en`` and ``scan_mode`` high, 15 chains on ``core_clk`` and one on ``reg_clk``

In functional mode ``scan_en`` and ``scan_mode`` must be held low. Both clocks must run while
their reset is asserted, because the block's internal reset is synchronous.

Resets
------

- ``core_rst_n`` and ``reg_rst_n`` are active low. Assertion is asynchronous and closes the
  domain's ports at once. Release may be asynchronous to the clock, because the block
  synchronizes it.
- Each reset must be held low for at least 8 cycles of its own clock.
- A core reset alone clears the datapath, batches and counters and keeps the tables.
  Updates and batches in flight are lost. The transmit pipeline must discard any batch that
  it has open when ``core_rst_n`` is asserted, because no beat with ``out_last`` follows.
- A register-port reset alone returns ``CONTROL``, ``GROUP_BASE`` and ``AGE_LIMIT`` to their
  reset values, with the ingress disabled. The core keeps running and delivers what it has
  accepted.
- The two resets may come in any order or overlap.
- After a core reset alone the configuration is kept, and the ingress reopens by itself once
  the core has reloaded its shadows. After a register-port reset, software writes
  ``GROUP_BASE`` and ``AGE_LIMIT`` again where they differ from their reset values, then sets
  ``CONTROL.ENABLE``.
- In scan mode the reset pins reach the flops directly, without the synchronizers.

The interface document gives what each port does in reset.

Keep-out
--------

The north-east corner holds a keep-out for the chip's eFuse bank, which carries the SRAM
repair data. The first cut is 58 um wide and 105 um high, about a tenth of the outline,
against the north and east edges.

- Inside the block it has placement and routing blockages on every layer, power included.
  The block places no cell, wire or strap there.
- The abstract leaves it open to the chip, which places the eFuse bank there and routes and
  powers it from outside.
- The block's egress logic and pins sit directly south of it.

Power
-----

- The block has two rails, ``VDD`` and ``VSS``. M8 and M9 carry power, and signals route on M1
  to M7 only.
- The static IR limit is 3% per rail, at the workload's power with 2.0 mW for each of the 17
  256x64 macros and 3.5 mW for each of the four 256x128 macros (48 mW of macro power per
  instance).
- The block's sign-off feeds assume the NIC's bumps on a 50 um pitch for each rail, each
  spread over the M9 strap under its 16 um pad. The VDD bumps form a square grid centred on
  the block, and the VSS bumps a second grid offset from it by 25 um in x and in y. No bump
  feeds the block through the keep-out. The chip's power plan must provide bumps at that
  pitch and alignment over the block, or the block's IR result does not hold.
- The 3% is the block's share from those bumps to its cells. Drops add between levels, so
  the chip's budget from the package to the bumps is set apart from it. The block takes
  2.05% on VDD (14.3 mV) and 2.47% on VSS (17.3 mV) of it on the R15 layout.
- The bank array in the south-centre carries about 1.5 W/mm2 from its macros alone and is
  the densest part of the block.

Ports, drivers and loads
------------------------

Timing assumes every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
10 fF. Port budgets count from the mean clock arrival at the block's port registers, and
the specification lists them for both modes in section Timing.

- ``in_ready`` does not depend on ``in_valid``, and ``out_valid`` does not depend on
  ``out_ready``, so the streams can be joined to logic that waits for the other side.
- ``in_ready``, ``out_valid`` and ``reg_ack`` also fall through a short asynchronous path
  from their reset pin.

Hand-off views
--------------

``make gds views`` builds these views in ``build/flow/views/`` for each revision, the base
and the ECO. The base's latest views come from the R15 layout (written from it with the
same script, one session a corner), which is not signed off (setup, hold, clock slew and
signal slew are open), so they serve floorplanning and early timing at the top only. The ECO revision's RTL and bench exist as patches; its layout does not yet. Each Liberty file is written in a
session that holds its corner alone, at SS, TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - routed layout of the block
   * - LEF
     - abstract with pins, obstructions and the open keep-out
   * - Liberty
     - timing model of the routed block at the sign-off corners
   * - netlist
     - Verilog gate netlist with scan chains
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints for the ``func`` and ``shift`` modes
   * - pin order
     - ``yalu_mbu.pins.txt``: edge, port, layer and centre in um of every signal port, in
       order along each edge (west and east from south to north, south and north from west
       to east)
