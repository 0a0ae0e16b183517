Yalu-MBU design review
======================

The plan was reviewed before design work by reviewers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it step by step, recomputed its
budgets, and reported only faults that they could show with a failing case (R1 to R14). A
second review of the revised plan gave five more cases (S1 to S5). The plan was fixed for
each finding, and this table keeps the result.

The status column says what has been run, and where. The bench runs are
``test=workload``, ``test=burst``, ``test=hot_group``, ``test=tables``, ``test=duplicates``,
``test=age``, ``test=errors``, ``test=core_reset``, ``test=reg_reset``, ``test=reset_xfer``,
``test=config`` and ``test=random``.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 24 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - At fan-out four each egress engine must send a batch every 8 cycles. With one
       two-beat buffer a batch took 4 reads, 2 to 3 cycles of latency and 2 beats, and cycle
       models gave 0.77 to 0.94 updates a cycle.
     - high
     - Two batches per engine, the next read while the current one waits. Each queue macro
       is arbitrated on its own, and a buffer is freed at its last read.
     - test=workload, which needs ``updates_per_cycle`` of 1.0 over at least 16,384 steady
       cycles with the egress idle counter unchanged
     - bench passes (signoff ``--only bench``, commit 2ea38be)
   * - R2
     - At 315 x 197 um the west column stacked two 84 um adjacency macros and the 42 um group
       table, 210 um in a 197 um core.
     - high
     - The group table moved to the south edge at the foot of the transport band, pins
       facing the lookup logic. The width budget was redone.
     - first floorplan in CI, with the floorplan check and ``signoff --early``
     - floorplan check and ``signoff --early`` pass (run R05)
   * - R3
     - With ``GROUP_BASE`` = 5, a reset of either domain alone left the register and the
       core's copy at 5 and 0. Updates were dropped as group misses, and readback
       disagreed with the core.
     - high
     - The register side repeats the shadow load whenever it is out of reset. After a core
       reset the ingress stays closed until the first load.
     - test=core_reset and test=reg_reset, with non-default ``GROUP_BASE`` and ``AGE_LIMIT``,
       checking for no new misses and seals at the programmed age
     - bench passes (signoff ``--only bench``, commit 2ea38be)
   * - R4
     - Gated slot state got no clock edge in reset. A slot with both buffers sealed stayed
       busy after a core reset had emptied the sealed list, so the next update to it stalled
       for ever.
     - high
     - The ``clock_gate`` wrapper ORs the internal reset into its enable. The minimum reset
       length covers the gate's latch.
     - test=core_reset, with both buffers of a slot sealed and an update to it in the first
       cycle after the reset, and the bench on the netlist from all ones in sign-off
     - test=core_reset passes; sign-off's gatesim check ran it, with the other eleven bench
       runs, on R15's synthesized and final netlists from three random states and from all
       ones, and every run passed
   * - R5
     - A core reset between the core's read and the register side's capture cleared the held
       read data. A register-side reset in mid-write cleared the held address and data, so
       the write landed at address 0.
     - high
     - Held address, write data and read data have no reset and load only when a transfer
       starts or completes. The register side captures on its synchronized acknowledge.
     - test=reset_xfer, with each reset at its minimum length in every cycle of a read and of
       a write
     - bench passes (signoff ``--only bench``, commit 2ea38be)
   * - R6
     - The kit's only flop with an asynchronous clear has no scan pins, so synchronizers
       with a clear, the ECO's included, could never join a chain. The kit has no test
       cells, and the platform makes ``SDF*`` and ``ICG*`` don't-use.
     - high
     - Data synchronizers are scan flops without reset. Only the clear stages of the reset
       synchronizers stay off the chains, with the reason in the specification. Our own
       script swaps and stitches, and the don't-use is lifted.
     - netlist query after scan insertion, and scan shift simulation through every chain,
       including the one with the ECO's synchronizer
     - ``make check-scan`` on the R08 placement: all 16 chains shift their patterns, and
       only the four reset-synchronizer flops are off the chains; on run R16's ECO
       revision (placed database) the twelve new flops, the synchronizer's three stages
       among them, are on the chains and every chain shifts
   * - R7
     - The seal compared the appended index for equality with ``LAST_ENTRY``. When the ECO's
       bit rose over a buffer of five entries, indices 5 to 7 never equalled 3, the index
       wrapped, and eight updates were overwritten.
     - high
     - Seal when the index is at least ``LAST_ENTRY``, in the base RTL too.
     - the ECO's bench run, which sets the bit while slots hold three to seven entries and
       appends back to back, checking that every update leaves exactly once
     - test=small_fill in the patched bench passes (``make eco-sim``), with the bit set
       over three to seven entries and nine appends back to back
   * - R8
     - A register-port adjacency write stalled the ingress, but a three-line walk already in
       the expander read the same macro in that cycle. The walk read a wrong line, or the
       write was lost while ``reg_ack`` returned.
     - high
     - A table access takes its macro in the stage that owns it, holding the lookup stage
       (two cycles for a descriptor write) or the expander between two lines.
     - test=tables, with writes and reads into the macro of an active multi-line walk under
       full traffic, every copy and readback checked
     - bench passes (signoff ``--only bench``, commit 2ea38be)
   * - R9
     - With ``core_rst_n`` falling 300 ps after an edge, ``in_ready`` was still high at the
       next edge, so the sender counted a handshake that the resetting skid buffer lost.
       ``out_valid`` could cut a batch after its first beat.
     - medium
     - ``in_ready``, ``out_valid`` and ``reg_ack`` are ANDed with their domain's reset
       synchronizer output. The specification states what the transmit pipeline sees when
       a batch is cut.
     - test=core_reset and test=reg_reset, with resets at random offsets within a cycle of a
       handshake and of a two-beat batch
     - bench passes (signoff ``--only bench``, commit 2ea38be)
   * - R10
     - Lane credits were out for 5 cycles, from the line's address sample to the pop, so
       four-entry FIFOs carried at most 0.8 words a lane per cycle. Random traffic with two
       destinations in one bank lost about 1.5%.
     - medium
     - Six-entry lane FIFOs, with the credit loop derived in the specification.
     - test=burst (eight appends a cycle once the FIFOs have filled) and test=random
     - bench passes (signoff ``--only bench``, commit 2ea38be)
   * - R11
     - With each bank a mirrored pair around its own channel and the rows abutting, the lane
       spine faced only macro backs. Rows 1 and 2 needed about 630 of 656 M6 tracks over
       the inner macro.
     - medium
     - Each bank column forms one north-south channel, the lane FIFOs sit in a lane column
       between the two, grant registers sit in the bank channels, and crossings are spread
       over all four rows.
     - global routing with the channel-usage script, with M6 usage over the macros
     - ``make check-channels`` on the R12 global route: 0.01% of the macro-channel routing
       cells above 90% (limit 1%); M6 over the macros 2.17% of cells above 90% (R09: 0.01%
       and 1.89%)
   * - R12
     - The 16 queue macros put 32 mW on about 0.02 mm2. Scaling the kit's measured case gave
       about 3.6% per rail, and a grid with nothing between M2 and M8 added about 1.2%.
     - medium
     - M5 straps over the cell areas tied to the M8 and M9 mesh, M6 free over the macros,
       and a fixed feed model of bumps on a 50 um pitch per rail.
     - sign-off IR check with those feeds on the first placed design, per rail
     - failed on the first routed layout (R13): 4.44% on VDD and 7.47% on VSS against 3%;
       passes on R14 with the M8 and M9 mesh at three times the metal and more cuts per
       macro: 2.04% and 2.46% (``signoff run --only ir``)
   * - R13
     - Two updates to endpoint 10 on lanes 3 and 4 left in the wrong order when lane 3
       waited behind a word for bank 5.
     - medium
     - No hardware change. Order between updates to one endpoint is free, as the interface
       document states, and the reference model compares each endpoint's entries as a set.
     - the directed case in test=random, and the set comparison in every run
     - bench passes (signoff ``--only bench``, commit 2ea38be)
   * - R14
     - A stream to one group at one update a cycle gives each endpoint an append every
       cycle, so a sealed buffer is read only from the macro that the append leaves free.
       Models gave 0.5 to 0.73 updates a cycle.
     - medium
     - No hardware change. The specification states the full-rate bound, and the README
       repeats it.
     - test=hot_group, a single-group stream checked against the stated bound
     - bench passes (signoff ``--only bench``, commit 2ea38be), 0.80 updates a cycle
   * - S1
     - Credits were taken at the address sample for the lanes that a line would use, but
       the valid bits come a cycle later. A full line with one removed entry leaked one
       credit, and within 48 such lines the expander stopped. With short lists, words could
       reach lanes without a credit and overflow a FIFO.
     - high
     - One credit is taken on every lane at the address sample, and the credits of lanes
       that get no word are returned when the words are rotated.
     - test=burst with more than 48 consecutive lines that have a removed entry, and
       test=random with removed entries
     - bench passes (signoff ``--only bench``, commit 2ea38be)
   * - S2
     - The reset synchronizer's asynchronous fall reached synchronous resets and gate
       enables untimed. In a descriptor read-modify-write, some flops could reset one edge
       before others, so the macro wrote a wrong line and destroyed the neighbouring
       descriptor. A gate could give a short pulse.
     - high
     - Two retiming flops give the internal reset at one timed edge. The asynchronous
       output only closes the ports.
     - sign-off timing, in which the internal reset is an ordinary timed path, and
       test=reset_xfer with the neighbouring descriptor checked. RTL simulation alone
       cannot show the fault.
     - RTL fixed; test=reset_xfer passes, timing of the retimed reset not judged yet
   * - S3
     - The duplicate window held the last eight appends however old. A new update that
       reused a tag for the same endpoint, after traffic had gone to other banks, was
       dropped as a duplicate.
     - high
     - Window entries expire between 1,024 and 2,048 cycles after their append. The
       specification gives the tag-reuse rule for software.
     - test=duplicates, with copies at both edges of the window and a reused tag after it
     - bench passes (signoff ``--only bench``, commit 2ea38be)
   * - S4
     - A ``GROUP_BASE`` write landing just after a repeat load with the old value had started
       reached the core about 28 ns later. A ``CONTROL`` write 16 ns after it opened the
       ingress about 9 ns early, and about nine updates were dropped as group misses.
     - medium
     - A ``GROUP_BASE`` or ``AGE_LIMIT`` write is acknowledged only after a load that
       started after it has completed.
     - test=config, with ``GROUP_BASE`` and then ENABLE written back to back while
       ``in_valid`` is high, and no group miss
     - bench passes (signoff ``--only bench``, commit 2ea38be)
   * - S5
     - The window check came after the skid buffer. A register-port reset reloaded the
       default ``GROUP_BASE``, and two accepted updates waiting behind a 4,096-entry walk
       were then dropped as group misses.
     - medium
     - The window is checked at the ingress handshake, and the result is stored with the
       update.
     - test=reg_reset, with the reset pulsed while accepted updates wait behind a long walk,
       and both delivered
     - bench passes (signoff ``--only bench``, commit 2ea38be)

Clock structure review
----------------------

The clock tree was rebuilt after the first routed layout (R13), where the tree builder put
the clock gate clones on its macro tree about 100 ps ahead of the free registers. The new
structure is the specification's "Clock tree" section. It was reviewed as the plan was, by
one reviewer who had only the requirements, the plan and that section, and who reported
only faults shown with a failing case (C1 to C6).

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 24 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - In the lane column about 4,300 gated flops need some 380 gate clones, while only
       70 to 80 free flops give the builder three or four leaves. All their gate buffers
       would hang on one or two nets that the builder sized for a few loads, so those
       nets switch slowly and every free register below them arrives late.
     - high
     - Measure every clock net's load and slew after the gates are joined, and add a level
       of buffers where a net is overloaded.
     - the clock check's slew and skew figures on the routed database, at each corner
     - fixed in the tree script after R14, where the 288 gate buffers hung on 30 of the
       builder's nets, up to 19 on one, with 167 ps of slew at their inputs once routed.
       Gate buffers now take their clock from gate feeds of at most six, beside the
       builder's drivers one level up. R15, routed: no gate buffer among the slow pins;
       clock pins over 60 ps at TT 104 (R14 205), skew 115.7 ps at SS (R14 119.0), the
       latest registers behind egress clones about 35 ps later than the tree stage read
   * - C2
     - The SRAM inputs need about 55 ps of hold at FF. The plan clocks the SRAM pins up to
       40 ps after the register median (20 ps in the trial), which adds about 40 ps of hold
       buffers on each of some 1,800 macro input pins in the bank channels.
     - medium
     - Clock the SRAM pins one buffer early, from a buffer of their own on the net above
       their nearest leaf's feed.
     - SS and FF hold at every SRAM input, and the hold buffer count
     - fixed in the tree script. Trial CTS on the R14 placement: SRAM pins' median
       364.8 ps against 382.0 ps at the free registers (SS), where joining the leaf nets
       gave 403.9 ps
   * - C3
     - The clone transition is derived at TT only. R13's 24-register clusters read 104 ps
       on ICGx4, so about 83 ps is to be expected from ICGx5 at that load, and the cluster
       rule bounds the register count but not the cluster's extent.
     - medium
     - Bound each cluster's extent and size the clones from the SS tables with the real
       input slew.
     - clock slew at every gate output and register clock pin at SS, TT and FF
     - open: a cluster is at most 40 um wide plus high since R14 (R14's ran to 81 um,
       124 ps at TT), but R15 still reads 124.1 ps at TT at 25 lane FIFO register clock
       pins once routed. The clock check reads slew at every clock pin at each corner and
       fails over 60 ps at TT
   * - C4
     - A gate is clocked one buffer ahead of the registers that launch its enable, so the
       enable loses a leaf buffer's delay (30 to 50 ps at SS). On the bank's one-cycle append
       loop, which enables slot-state gates, this comes off a critical path.
     - medium
     - Enable the slot-state gates from registered terms, or leave the loop's state ungated.
     - SS timing of the clock gating checks in ``queue_bank``
     - open: gate enables lead the setup misses after the trial tree (-150.9 ps at
       ``u_write_gate`` before repair)
   * - C5
     - The clock check measured insertion delay and skew only, so R13's 104 ps at the gate
       outputs would have passed it.
     - medium
     - Read the slew at every clock network pin, each corner and mode, and fail over the
       limit.
     - ``make check-clock`` on the R13 database
     - check extended; result on R13 in the run records
   * - C6
     - The check's sink set was not defined (gate clock pins stand one buffer early by
       design and would fail the skew budget), and ``reg_clk`` had no budget.
     - low
     - Sinks are register and SRAM clock pins; gate pins are read for slew only. ``reg_clk``
       gets its own budget.
     - ``make check-clock``
     - fixed in the check and the specification

Release 1.0 findings
--------------------

Release 1.0 (run R17) shipped with neither revision signed off. Reading its reports and
layout gave eleven findings, each with the run or test that settles it (D1 to D11). The R18
runs were made on R17's own databases, and R19 is the base built with the fixes. D12 came
from the bench after R19, D13 and D14 from ``make signoff`` in R23, D15 from ``make
signoff`` in R24, D16 from reading R24's routed clock network.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 24 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - Clone nets ran 33,800 of their 44,000 um on M2 and M3 although the clock layers are
       M4 to M7, and the gated registers were thought to arrive late as a whole.
     - high
     - None to the layers: the global router gives the clock range to the tree's inner nets
       only, and the routed arrival is 5.5 to 9.9 ps earlier than planned in every sink
       class. The skew is a tail of 430 sinks up to 51.9 ps late behind detoured clone and
       feed nets where lane logic spilled into the band and bank 4's channel (D6).
     - R18's arrival table (placement, global route and extraction, by sink class);
       ``make check-clock``
     - open: the tail follows D6; R19 reads 158.5 ps of skew at SS, lane FIFO registers
       late again. Its latest sinks sat behind one gate buffer whose eight gates spanned 51
       um in y (174.7 ps of clock slew at TT), since the gates of a feed were shared out
       sorted by x. Since commit 9c5a2b5 they are clustered by place with the registers'
       extent; R20's global route read -37.3 ps of hold before repair against R19's -73.3
       ps. Not routed yet
   * - D2
     - 793 pins over the 320 ps slew limit at SS on the leaves of 32-sink splits of the
       egress output selects (half-perimeter 61 um at the median), which global-route
       repair read under the limit.
     - high
     - Splits of 16 sinks, and slew and capacitance repair 20% under the limits at every
       repair.
     - sign-off's electrical check on R19
     - R19: the flow's final report counts 108 slew pins over at SS (R17: 792); open: R23
       272 and R24 (release 1.1) 220 pins over at SS in sign-off, the worst now at the
       egress scan-enable split buffers (566.3 ps)
   * - D3
     - The timing ECO stage is off, so hold misses left by routing (441 endpoints at FF in
       R17) are never repaired.
     - high
     - Route the timing ECO's changes as the ECO revision does (every signal net's wires
       off, guides kept), with repair in both modes.
     - a routed run with the stage on
     - open: not run; the stage adds about an hour after the route. Instead the global
       route stage repairs hold (commit e0e2989). R20, with a 15 ps margin, found 12,425
       endpoints under it, took the worst to -14.2 ps in a first pass of 2,035 buffers and
       then added buffers without gain until it was stopped; the margin is 8 ps since
       commit 4e20197, as in R19's trial (50 buffers, 29 minutes). Not routed yet. R21's
       and R23's global routes ran the 8 ps repair to its end (one pass, about 2,900
       buffers in R21, 1 h 45 min); after R23's detailed route the flow's final report
       reads hold FF -17.5 ps at 41 endpoints (func), and the stage is still off
   * - D4
     - R17's worst setup paths start at the core reset's one retiming flop, whose net
       crosses the die through ten buffers to the egress clock gates.
     - high
     - Copies of the second retiming flop, one for each unit, lane FIFO and bank (22, R19),
       then one more for each egress engine (26), with the latency unchanged.
     - test=core_reset, test=reg_reset, test=reset_xfer check the release edge exactly and
       fail on a latency one edge early or late; R19's setup paths
     - open: R19's worst setup path (-57.1 ps at SS) runs from egress's own copy through a
       chain of wire buffers to an engine's clock gate, since one copy still drives the
       6,300 flops and 64 gates of egress, spread over bank 3's and 5's channels. A copy for
       each egress engine since commit 84386dd (26 copies); in R20 no path from a copy was
       among the five worst at the tree stage. Not routed yet
   * - D5
     - ``core_rst_n`` misses removal in shift at the synchronizer's asynchronous clears by
       up to 39.5 ps at FF, ``reg_rst_n`` by 4.1 ps.
     - medium
     - Six BUFx2 before the clear pins of each synchronizer, put in by the tree stage.
     - sign-off's shift timing on R19
     - open again: R19 met removal at +92.4 ps SS, +47.4 ps TT, +19.8 ps FF, but R23 reads
       -15.0 ps at FF and R24 (release 1.1) -7.6 ps at TT and -34.0 ps at FF, with the
       same chain: the synchronizer's clock branch arrives 101 ps after the ports'
       reference at FF through three hops of 53 to 57 ps (``runs/r24_make_signoff.rst``),
       and the same late clock gives output setup at ``out_valid`` -44.1 ps and port skew
       62.9 ps; twelve delay buffers instead of six since commit c67508e (R28: +78.5
       ps at FF at the tree stage on R24's placement, where six gave +12.0), not routed
   * - D6
     - Banks 3, 4 and 5 have 2 to 4% of their cells in their own channels, and 13% of the
       lane FIFO cells lie in the lane column.
     - high
     - Fences for global placement were tried four ways (R18). The placer counts the
       keep-out's blockage into every region, a bank's channel alone is 75% full, and with
       wider fences the unfenced cells did not converge.
     - R18's zone shares
     - open. R20's first placement failed legalization on an egress register that global
       placement had left in the keep-out's rowless channel, 38 um from a row; cells in
       the keep-out or its channel now go south of it (commit b819acf). R23: egress
       fills bank 3's channel and the south-east corner, bank 3 sits north of it between
       bank 5's macros, and bank 5 north of its own (``runs/img/r23_base.png``)
   * - D7
     - The 2.3 um slot between the east macro column and the keep-out overflowed at global
       route in every run since R14.
     - medium
     - An 8.6 um routing channel without rows along the east macro column.
     - R18: 18 congested edges, none with the channel; R19's global route
     - fixed at the keep-out: R19 has none there; it has 8 edges over bank 1's west queue
       macro at y = 34.8 um instead
   * - D8
     - The ECO's seal term cost 60 ps on the banks' seal compare, and the patch joined
       ``reg_wdata[1]`` itself, not its port buffer's output.
     - high
     - The patch reads and drives ports through their buffers; the mode bit selects between
       two finished compares in the last gate; paths through the base's ``seal_full``
       keep 30 ps in the flow's repairs.
     - ``make check-eco-patch`` and its failing case; an ECO revision on R19
     - port fixed and checked. R22 ran the ECO stage on R19's base: 67 patch cells, 74
       added with the fan-out buffers, 0 base cells moved, after a legalization retry that
       commit a88fc76 added. Its route was stopped in its second pass, so the ECO's timing
       is not measured. R25, the ECO revision on R23's base: sign-off's port_buffers
       passes; setup at SS -123.4 ps against the base's -87.2 ps, since the selected seal
       term still feeds the slot state's next value through eight cells and five wire
       buffers; the new ``small_mode`` flops' D pins reach 461.1 ps of slew at SS. The
       patch's nets get slew repair since commit ec0bf54 (on R23's base, three buffers,
       588 to 159 ps at the worst pin on the placement estimate). R24's ECO revision
       (release 1.1) was built with it: no pin of the patch is over the slew limit in
       sign-off, while setup reads -241.2 ps against the base's -146.1 ps, through the
       patch's compare and select in bank 2 with the capture clocked 146 ps early. Open:
       sizing the patch on extracted parasitics
   * - D9
     - test=small_rate reaches 0.9118 updates a cycle and had no analysis.
     - medium
     - Analysed: each engine buffer turns over in 8.79 cycles, and two buffers then give
       0.910 beats a cycle. Bank-side read changes reached 0.9981 in scratch runs, never
       1.0, and are not in the RTL (specification, section ECO revision).
     - test=small_rate
     - open: listed miss, at 0.9987 with three buffers per engine and the offer-first
       pick (D12)
   * - D10
     - The egress idle counter counted a condition that cannot arise, so a counter stuck at
       0 read the same as a working one.
     - medium
     - It counts output restarts while a chosen batch waits, and the bench counts the same
       at the port.
     - test=idle_count, which fails on a counter stuck at 0
     - fixed; test=workload moved it by 10 with two buffers per engine and does not move it
       with three and the offer-first pick (D12)
   * - D11
     - Detailed routing peaked at 37.4 GB and R17's runs swapped into a swap file made by
       hand.
     - medium
     - The swap file is gone. Fill and decap go in after the detailed route.
     - R18: 33.1 GB over the first two passes; R19's full route
     - R19: 35,514 MiB at the peak on 14 threads and 45.2 min, 0 violations (R17: 37,429
       MiB, 50.8 min); R23 (``make signoff``): 37,820 MiB and 70.5 min, 0 violations,
       over the 36 GB target; the machine did not swap (no swap file); R24 (release
       1.1): 37,502 MiB on the base and 37,918 MiB in the ECO stage, and its two sign-off
       runs side by side took more than the machine's memory (D15)
   * - D12
     - The turnaround of each engine's two buffers leaves gaps in the output at the full
       rate and caps the small-batch rate. test=workload moved the idle counter by 10 in its
       window (8 to 9 with seeds 2 to 4), and test=small_rate reached 0.9118 updates a cycle.
     - medium
     - A third batch buffer in each engine (``ENGINE_BUFFERS``). A take goes to the lowest
       free buffer, an entry to the oldest open buffer of its bank, and the pick inside an
       engine to the oldest complete buffer, by one age bit for each pair of buffers. The
       output serves first, round robin, the engines whose banks offered a sealed batch in
       the cycle before, so a backlogged row drains while the other rows keep their ready
       batches as a reserve.
     - ``make sim``; test=workload with seeds 1 to 8 and a 262,144-cycle scratch window;
       ``make eco-sim`` (test=small_rate); test=burst, whose held bursts check that a slot's
       older batch leaves first; sign-off's bench, coverage and mutant rows
     - test=workload passes in ``make sim`` (seed 1), and the counter moves by 8 over seeds 1
       to 8 against 20 with three buffers alone, and 3 gaps in 262,144 cycles against 8.
       Open: seeds 3 to 7 still move it by 1 to 4, in gaps where nothing or little was
       sealed, which a pick cannot remove (specification, section Throughput). No check runs
       them. test=small_rate reaches 0.9987 and stays a listed miss. Sign-off's bench,
       coverage and mutant rows of the base pass (lines 99.5%, branches 99.3%, mutants 100%
       with the one equivalent slot-gate mutant), and their pending entries are removed. A
       complete batch of a row without an offer now waits up to 56 cycles for its pick in
       test=workload (15 with the round robin). The pick itself gives no bound: such a batch
       leaves when the offering engines have nothing ready or its own banks offer, at the
       latest at their next age seal. R21 placed the change and built its tree: egress
       grows from 16,523 to 22,516 cells and takes bank 3's channel, and the tree stage
       reads -72.1 ps (R20 -55.6 ps), its worst path in bank 2's seal compare, not in
       egress.
   * - D13
     - Scan chain 0 ended on the second of three stages of ``u_load_req_sync``, whose output
       then fed ``scan_out[0]`` as well as the third stage, and sign-off's crossings check
       failed (R23). The stitch kept only first stages off a chain's end.
     - medium
     - Every stage of a synchronizer, found as a flop fed through buffers and inverters
       only by a first stage or by such a flop of its clock, stays off a chain's end
       (commit f00e716).
     - sign-off's crossings check on a full build; on R23's placed database the rule marks
       the three stages and chain 0 ends on ``load_ack``
     - fixed: in R24 (``make signoff``, release 1.1) no chain ends on a synchronizer stage
       and crossings passes on both revisions
   * - D14
     - ``make signoff`` built no ECO revision in R23: after sizing, the legalizer found no
       place for the first buffer of the patch's long nets with fill cleared up to 6 x 2.4
       um around it (DPL-0036).
     - high
     - Each new cell first goes to the nearest place in a row (commit f069f04).
     - the ECO stage's layout step on R23's base: it legalizes, 70 cells added, 0 base
       cells moved
     - fixed: R25 built the ECO revision on R23's base to its views (70 cells added, 0
       moved, 0 router violations) and sign-off judged it (``runs/r25_eco_on_r23.rst``)
   * - D15
     - ``make signoff`` ran its two sign-off runs side by side at 7 cores each, and in R24
       the kernel killed the ECO revision's run out of memory (its own process held 15.4 GB
       resident beside the base's run and their tools), so that revision had no verdict.
     - high
     - The two runs go one after the other, at 12 cores each (commit 98f7abb). One run at
       10 to 12 cores peaked at 30 to 35 GB of the machine's memory in use.
     - R24's ECO revision judged by a run of its own on the same databases
     - fixed in ``make signoff``, not yet through a full build
   * - D16
     - core_clk skew reads 177.1 ps at SS on R24's routed base, while the tree stage read
       the registers within 64 ps on placement parasitics. The worst path's launch gate
       clone drives 10 registers spread over 27.8 um (67 ps in the gate, 23 ps of wire),
       its capture gate 9 registers within 7.0 um: 147 ps between the clocks.
     - high
     - Not found yet. Clusters of at most 20 um instead of 40 um (R27) made 11,112 gates
       instead of 4,327, whose feeds overloaded the tree's nets (up to 1,072 ps of slew),
       and setup at the tree stage fell from -72.2 to -151.0 ps.
     - R24's clock reading (``runs/r24_make_signoff.rst``); R27
       (``runs/r27_cts_cluster_extent.rst``)
     - open: the feeds need a hierarchy that grows with the gates, or the clusters a
       tighter shape at the present count

Closure architecture findings
-----------------------------

Release 1.1 (run R24) ended 146.1 ps short of setup at SS on the base, and eleven runs of
settings (R18 to R28) did not converge. Reading R24's, R26's and D16's records together gave
the structural causes below, each judged at placement, the tree stage or global route
before another full build (D17 on).

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 24 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D17
     - The placement and tree stages timed wires about 180 ps more kindly than global
       route: R24 read -72.1 ps after repair at the tree stage and -251.3 ps before repair
       at global route. On the 200 worst paths, vias and pin access took 74 ps of the 99
       ps mean, detours 23 ps and netlist changes 2 ps, while layer resistance was not a
       cause. The clock was estimated on M5, but the router put 55% of its length on M2
       and M3.
     - high
     - The placement estimate is fitted to R24's global route: 0.040 kohm/um and 0.205
       fF/um for signal nets, and the router's layer mix for the clock (commit 069a746).
       R24's tree database re-timed then reads -150.5 ps (global route -159.4 ps), and the
       mean offset of the failing endpoints falls from -66.1 to -6.9 ps.
     - R29 (``runs/r29_parasitic_correlation.rst``), re-timing only
     - fixed in the estimate; the spread per endpoint (about 40 ps) stays, and no stage has
       run with the new values yet
   * - D18
     - The scan chains were ordered by position at placement, so consecutive flops often
       hung on different clock leaves. On R24's placement 19,282 of about 28,400 shifts
       crossed leaves, the tree stage added 1,376 hold buffers, and R26's global route
       2,486 more.
     - medium
     - The tree stage orders each chain by clock leaf once the tree is built, keeping
       every chain's flops and ports (commit 2992a03).
     - R35 (``runs/r35_scan_leaf_order.rst``), ``make check-scan`` on its tree database
     - fixed at the tree stage: 6,634 shifts cross leaves, 368 hold buffers; at global
       route 568 hold buffers against R26's 2,486, but the chains' wire doubles (45.5 mm
       more), and R35's global route on R24's floorplan ended with an overflow of 7 on M6
   * - D19
     - Engines shared over all banks were the candidate fix for test=small_rate (0.9987
       against 1.0). They reach 1.0 on none of seeds 1 to 8, cost 9,163 to 12,660 more
       egress cells and four times the drain wires into the engines.
     - medium
     - None: the egress stays one engine per bank row. The bound is the bank's drain,
       which passes at most one four-entry batch every four cycles.
     - R33 (specification, ECO revision section)
     - open: the ECO revision holds open on test=small_rate, and with it on sign-off's
       bench, coverage and mutants
   * - D20
     - The bank's one-cycle append loop was deeper than the period. At R26's global route
       it ran from the registered grant's one-hot slot through the 32-way slot read, the
       seal compare and a fan-out of 17 into slot state: 900 ps of data path in 943 ps.
     - high
     - A registered head view, loaded a cycle ahead from the grant FIFO's next entry with
       bypasses for every event on that slot in the same cycle, so the loop starts at the
       view's flops (commit b878a22). Unplaced, the worst loop path fell from 20 cells
       (657.3 ps) to 9 (325.3 ps). The ECO's seal select moved with the compare onto the
       view's load path, where R34 read it at 37.5 ps, and the margin is now 40 ps.
     - test=age_phase (back-to-back appends across an age seal and a full seal, exact
       decision edges), test=age; the pipeline model's view invariants (a copy without
       the same-slot bypass fails); R34; R36's placement, where the loop is no longer
       among the worst paths
     - fixed in the RTL: at R38's global route (R24's floorplan) the worst paths are the
       bank's offer and the age visit decode into the append enables, at -54.3 to -49.6 ps
   * - D21
     - One cycle arbitrated in the lane column and loaded the grant FIFO in the bank's
       channel. R24's setup repair stuck at -140 ps on a crossbar ``second_select``, and
       its worst routed path ran ``second_valid`` to ``head`` through five BUFx16f.
     - high
     - A stage register beside the lane column per bank, a four-entry grant FIFO in the
       bank's channel and four credits (commit 062009f). The first write moves from edge 9
       to edge 10, the requirement's limit.
     - the bench's latency checks at the new edge; R36's placement
     - open: at R36's placement the view's load from the stage across a macro column is
       the worst path after the bank's offer (-43.1 ps). In R24's floorplan (R38) the worst
       crossbar paths read -18.0 ps into a stage register and -38.4 ps from one, on the
       global-route database with the fitted placement estimate, against the 47 ps asked
   * - D22
     - Banks 3 to 7 sat away from their macros (R24), because a bank's cells filled its
       30 um channel to 75%.
     - high
     - Bank rows spread over the core height and a bay of 2,450 to 2,560 um2 of rows for
       each bank, fenced at global placement (commit 3e96d82).
     - R32 (``runs/r32_bank_bays.rst``), the floorplan check's bay rules and their two
       failing cases; R36 (``runs/r36_new_rtl_groute.rst``)
     - open: 99.8 to 100% of each bank's cells in its bay, but global route overflowed
       on 48 edges with R24's netlist and on 18,696 with the new one (R36), on crossbar
       nets between the lane column and the bays. With the grant FIFOs' logic voted into
       the bays and the lane column where no sink has a zone (R40, commit 23429ec), a
       global route of the placement overflows on 46 edges; the tree stage and global
       route stage have not run on it
   * - D23
     - Neither new tree meets the skew. The builder's own gate-aware tree (R30) led each
       gate by 87 ps, put 712 clock pins over 60 ps at TT and did not meet hold at the
       tree stage. Equal clones with sized gates and feed splitters (R31) took every
       register clock pin under 60 ps and setup at global route from -92.9 to -60.8 ps,
       but core_clk skew read 120.5 ps at SS against R24's 112.0 on the same parasitics.
     - high
     - Equal clones are the flow's style (commit cfb0485); the gate-aware style was taken
       out again (commit 03da120).
     - R30 (``runs/r30_cts_gate_aware.rst``), R31 (``runs/r31_cts_equal_clones.rst``),
       R37
     - open: the latest sinks of R31 hang under one egress gate feed placed 50 um from
       its gate buffers; no sink class is within 15 ps of its estimate

   * - D24
     - A copy decided exactly 2,048 cycles after an append of its {endpoint, tag} made in a
       tick cycle was dropped, against the interface's rule. The head view masked the old
       window entries only for the tick of its load cycle, not for that of the decision
       cycle a cycle later.
     - medium
     - The view masks old entries when the tick falls in the load cycle or the next one
       (timebase at 1,022 or 1,023), in both revisions (commit 7a4ac19).
     - test=duplicates: a copy decided 2,048 cycles after an append at the tick phase must
       append, another update with the tag 1,024 cycles later must be dropped (the
       unmended RTL fails it); the pipeline model with the window's old bit and tick (a
       copy that masks only at the load cycle's tick fails the view invariant)
     - fixed in the RTL
   * - D25
     - The shift constraints held ``scan_en`` at 1, so the timer took the clock gates'
       conditional arc, which passes only the falling edge, and no register behind a gate
       was timed in shift by sign-off or in the hand-off SDC.
     - high
     - ``scan_en`` is free in the shift constraints, with the tester's 4.0 ns budget against
       both clocks (commit e517d8c).
     - R42's sign-off, shift mode: 102,664 hold endpoints at FF against 67,646 in func;
       shift setup +1,477.4 ps at SS; hold -0.4 ps at FF at one scan input, as in func
     - fixed in the constraints
   * - D26
     - Pending rows named whole checks (slack, clocks, electrical), so a new failure of
       another item of those checks would read open. The ECO revision's coverage and
       mutants were waived for the one failing run test=small_rate.
     - medium
     - test=small_rate runs as the project check ``make check-small-rate`` outside the
       sign-off benches (commit 5966c5e), and each timing row names its items.
     - R42's base sign-off (slack and electrical read open on their item rows alone); the
       ECO revision's coverage and mutants on its own bench without test=small_rate
     - fixed for the base; the ECO revision's timing items are unjudged until it is laid
       out
   * - D27
     - Where a core M5 strap ends under an M8 strap at a macro grid's edge, the core and
       macro grids each put a via stack on the crossing, three rows and two rows at the
       same 78 nm pitch but 39 nm out of phase, so that V5, V6 and V7 cuts stood 30 to 40
       nm apart (R41's and R42's base failed drc on V5.S, V6.S and V7.S).
     - high
     - The power grid stage removes, of two overlapping stacks of one net on one cut
       layer, the one with fewer cuts (commit e5e6216): 93 stacks at 31 crossings of this
       floorplan, both nets still connected.
     - R43's sign-off drc on the base
     - fixed: R43's drc passes V5, V6 and V7 spacing on its 178 sampled windows
   * - D28
     - The detailed router does not model V1.S.2 (corner-to-corner spacing of two V1 cuts
       that both have a 5 nm M2 end-cap, 23 nm). On ICGx5p33DC clock-gate clones its V1
       onto the CLK pin stands 10 nm across and 18 nm up from the cell's own V1 on that pin,
       20.6 nm apart at the corners: 3 markers on R43's sampled windows and 7 in its whole
       GDS, all on such clones (2,133 in the block). ICGx8DC has the same cuts.
     - high
     - The tree stage leaves ICGx5p33DC and ICGx8DC out of the clone masters (commit
       88aab7d), and ``make check-v1-spacing`` runs the deck's V1.S.2 rule over the whole GDS
       of each revision.
     - ``make check-v1-spacing`` and its failing case; R45's sign-off drc on the base
     - fixed in the base: R45 has no V1.S.2 marker on the sampled windows or in the whole
       GDS
   * - D29
     - The base flow repairs slew for the last time at global route, on global-route
       parasitics, and the tree stage judges a leaf's slew on placement parasitics. A net
       or a leaf wire that the detailed router lays longer stays over its limit: R45 read
       129 signal pins over 320 ps at SS (529.1 ps at scan-enable splitters) and two
       register clock pins over 60 ps at TT, on a leaf led round a queue macro.
     - medium
     - The route repair stage (commits 935d192 to d6767ec) repairs slew, setup by sizing
       and hold on the extracted routes and routes again only what it changed; the ECO
       revision runs its signal repair after its own route.
     - R47's route repair on the base, then sign-off's electrical and clocks checks on
       both revisions
     - open: R47's first attempt ran out of memory in its route and its second had not
       finished; R45 and R46 ship without the stage
