Yalu-MBU integration notes
==========================

Yalu-MBU is delivered as one flat hard block, ``yalu_mbu``, in ASAP7. The NIC carries four
instances, one per fabric port, each with its own ingress and egress streams, register
port, clocks, resets and scan pins. The chip may drive the clocks and resets of the four
from common sources. Each instance serves its own window of 512 groups, set by its
``GROUP_BASE`` register.

The outline is 369.8 x 231.1 um (aspect 1.600), frozen with the RTL, with the keep-out in
its north-east corner.

Revisions
---------

The block comes in two revisions with the same outline, pins, macros, power grid and clock
tree.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * -
     - Base revision
     - ECO revision
   * - RTL
     - the frozen RTL
     - the frozen RTL with the small-batch patch (specification, section ECO readiness)
   * - ``CONTROL`` bit 1
     - reads 0, writes ignored
     - SMALL_BATCH, read-write, 0 after ``reg_rst_n``: while it is 1 every bank seals a
       batch by size at four entries (interface document, section Small-batch mode)
   * - layout
     - the full flow from the RTL
     - the base's routed database with the patch's cells added in its white space, no
       base cell moved or removed, and the block routed again from the base's global route
   * - build folder
     - ``build/flow/``
     - ``build/eco/flow/``
   * - sign-off configuration
     - ``signoff/yalu_mbu.toml``
     - ``signoff/yalu_mbu-eco.toml``

Take the ECO revision where software may use small batches, and the base revision
otherwise. Software that never sets bit 1 sees the same behaviour from both. The layout
that ships is run R45's base revision and run R46's ECO revision, built on R45's routed
base. Neither is signed off (the README gives the verdicts and open items). The figures
below are R45's base unless named, and R46's record gives the ECO revision's.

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

The east pins share the 99.4 um of the east edge below the keep-out, about 0.37 um a pin.
Both revisions have the same pins in the same places.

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

Clock arrivals
~~~~~~~~~~~~~~

Each clock port drives its own tree inside the block, so a port's budget counts from the
clock's arrival at the block's registers, not from the port. The table gives the arrivals
at the register clock pins of run R45's base (``make check-clock``, func mode, extracted;
shift reads the same). The hand-off constraints tie every port budget to one register
whose arrival lies nearest the median, named with ``-reference_pin``, and the Liberty
models carry the arrivals of each corner.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Clock
     - Corner
     - Earliest (ps)
     - Median (ps)
     - Latest (ps)
     - SRAM clock pins (ps)
   * - ``core_clk``
     - SS
     - 348.1
     - 378.2
     - 444.4
     - 342.1 to 370.8
   * - ``core_clk``
     - TT
     - 270.2
     - 294.4
     - 356.8
     - 265.8 to 290.1
   * - ``core_clk``
     - FF
     - 228.3
     - 249.8
     - 310.5
     - 224.8 to 248.5
   * - ``reg_clk``
     - SS
     - 113.7
     - 117.0
     - 121.4
     - none
   * - ``reg_clk``
     - TT
     - 84.3
     - 87.5
     - 91.6
     - none

A chip that balances its clock to several instances, or clocks its own logic that talks to
the block, should count on about 378 ps of ``core_clk`` insertion at SS and 250 ps at FF
(R45's medians). The core clock's skew inside the block (102.3 ps at SS, 91.0 at TT and
85.7 at FF, against the specification's 80, 70 and 60) is over its budget and open. The
SRAM clock pins lie within 40 ps of the register median (the group lookup table's at
-36.1 ps at SS).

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
  ``GROUP_BASE`` and ``AGE_LIMIT`` again, then sets ``CONTROL.ENABLE``.
- In scan mode the reset pins reach the flops directly, without the synchronizers.

The interface document gives what each port does in reset.

Keep-out
--------

The north-east corner holds a keep-out for the chip's eFuse bank, which carries the SRAM
repair data. It is 57.9 um wide and 131.8 um high (8.9% of the outline), against the north
and east edges, from run R19 on. Release 1.0 (R17) had it 64.4 um wide (9.9%). The 8.6 um
strip between it and the block's east macro column is the block's own routing channel.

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
  1.83% on VDD (12.8 mV) and 2.53% on VSS (17.7 mV) of it on run R45's base layout
  (its sign-off run).
- The bank array in the south-centre carries about 1.5 W/mm2 from its macros alone and is
  the densest part of the block.

Scan chains
-----------

In the ``shift`` mode (``scan_mode`` and ``scan_en`` high, both clocks at 100 MHz) the block
has 16 chains from ``scan_in[i]`` to ``scan_out[i]``:

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 48

   * - Chains
     - Clock
     - Flops, base
     - ECO revision
   * - 0 to 14
     - ``core_clk``
     - 2,044 or 2,045 each (30,674 in all, runs R42, R43 and R45)
     - the eleven new core_clk flops each join the chain of the nearest base flop of the
       same clock (2,045 to 2,048 each in run R44)
   * - 15
     - ``reg_clk``
     - 147
     - 148: the new ``CONTROL`` bit joins it

- The scan flops have only an inverted output, so a chain inverts at every flop:
  ``scan_out[i]`` carries the last flop's complement, and a chain of odd length inverts end
  to end. The chain list of each build (``scan_chains.txt`` in its folder) gives every
  flop's place and whether it holds the complement of the bit shifted in.
- No chain has a lockup latch, since each chain stays on one clock.
- The chains were stitched by place after placement, so their order follows the layout;
  the ECO revision's list differs from the base's at the new flops only.
- ``make check-scan`` shifts a pattern through every chain of the netlist and checks every
  flop on its chain, for each revision.

Ports, drivers and loads
------------------------

Timing assumes every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
10 fF. Port budgets count from the mean clock arrival at the block's port registers, and
the specification lists them for both modes in section Timing.

- ``in_ready`` does not depend on ``in_valid``, and ``out_valid`` does not depend on
  ``out_ready``, so the streams can be joined to logic that waits for the other side.
- ``in_ready``, ``out_valid`` and ``reg_ack`` also fall through a short asynchronous path
  from their reset pin.

SRAM timing views
-----------------

The 21 SRAM macros (17 of 256x64, four of 256x128) have a typical timing view only: 218 ps
from clock to output, 50 ps of setup and hold. The block uses it at every corner with a 10%
derate on the macros' own delays. What rests on that view:

- every setup and hold figure on a path that starts or ends at a macro pin, at SS and FF,
  including the hold margin at the macro inputs and the cycle budget of the bank and table
  reads;
- the block's Liberty models at SS and FF, which carry the same macro delays as at TT, so
  no path of the block through a macro is a true slow- or fast-corner figure;
- the SRAM's share of the static power (the specification's 2.0 and 3.5 mW per macro), on
  which the IR drop figure rests.

When the macros get corner views, both revisions' timing must be run again.

Hand-off views
--------------

``make views`` writes the base revision's views to ``build/flow/views/``, and ``make
eco-views`` (run by ``make signoff`` after the ECO stage) writes the ECO revision's to
``build/eco/flow/views/``, with the same script. The GDS of each is ``6_final.gds`` in its
build folder. Each Liberty model is written in a session that holds its corner alone, from
constraints without a driving cell on the ports, so no corner's model carries another's
delays and no port driver's delay is counted into the arcs. Neither revision is signed off,
so the views serve floorplanning and timing at the top, and the top's own sign-off must
include the block's open items. The README names the run that built the views of each
revision.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - ``6_final.gds``: routed and filled layout of the block
   * - LEF
     - ``yalu_mbu.lef``: abstract with pins, obstructions and the open keep-out
   * - Liberty
     - ``yalu_mbu_SS.lib``, ``yalu_mbu_TT.lib``, ``yalu_mbu_FF.lib``: timing models of the
       routed block, one a corner
   * - netlist
     - ``yalu_mbu.v``: Verilog gate netlist with scan chains
   * - SPEF
     - ``yalu_mbu.SS.spef``, ``yalu_mbu.TT.spef``, ``yalu_mbu.FF.spef``: extracted
       parasitics of the routed block
   * - SDC
     - ``yalu_mbu.func.sdc``, ``yalu_mbu.shift.sdc``: constraints for the ``func`` and
       ``shift`` modes
   * - pin order
     - ``yalu_mbu.pins.txt``: edge, port, layer and centre in um of every signal port, in
       order along each edge (west and east from south to north, south and north from west
       to east)
