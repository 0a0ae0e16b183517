R18: reading release 1.0 on its own databases
==============================================

R18 is a set of short runs on the databases of release 1.0 (R17, commit f58f91a), each
testing one cause named in that release's figures. Nothing here was routed to the end or
signed off. The scripts were throw-away OpenROAD sessions that read R17's checkpoints,
and the flow changes that follow from them are in the commit that carries this record.

Clock arrivals by sink class
----------------------------

Every core_clk sink's rising arrival at SS in the functional mode was read three ways: on
the tree stage's database with placement parasitics (as the tree was built), on the global
route stage's database after a fresh global route with its parasitics, and from the
project's clock check on the final database with extracted parasitics.

=================  ======  ======================  ======================  ======================
Sinks              Count   Placement estimate      Global route estimate   Extracted
=================  ======  ======================  ======================  ======================
free registers     8,657   370.6 (342.6 to 394.2)  383.1 (348.8 to 432.3)  363.8 (333.1 to 419.2)
clone leaves       17,439  378.1 (346.6 to 401.2)  389.4 (350.9 to 467.8)  372.6 (334.2 to 445.4)
SRAM clock pins    21      353.0 (342.9 to 380.2)  362.6 (353.0 to 387.8)  343.1 (333.3 to 356.6)
spread, all sinks          58.7                    118.9                   112.3
=================  ======  ======================  ======================  ======================

Mean in ps, range in parentheses. The extracted arrival is on average 5.5 to 9.9 ps
*earlier* than planned in every class, so the routed clock is not late as a whole. The skew
comes from a tail: 430 sinks arrive more than 20 ps after their placement estimate, up to
51.9 ps, and the global route already shows that tail. The latest sinks sit behind single
clone nets, among them ``g_lane[2].u_lane_fifo.g_entry[1].u_entry_gate.u_icg_6`` (eleven
registers at 429.8 to 445.4 ps) and an entry gate of egress engine 3. The FF hold misses
of R17 are at those registers (``g_lane[0]`` entry 3 at 419.0 ps against 381.3 planned).

Layers. The global router applies the clock layer range (M4 to M7) to the tree's inner
nets only. A net that drives register clock pins is routed in the signal range: 38% of the
clone nets' guide area is on M2 and 35% on M3, against 5% and 5% for the inner nets. In
the routed DEF the clone nets run 13,577 um on M2 and 20,241 um on M3 of 43,997 um. These
nets are short (19 um on average) and most are routed at 1.38 times their half-perimeter
(median, 2.07 at the 99th percentile), so the layer alone moves an arrival by a few ps.
The late ones are detoured: the clone net above runs 100 um for a 27.6 x 7.0 um box, on M5
and M6, from a gate placed at x = 93.7 um in the transport band, where lane FIFO logic
spilled. Of 15 clone nets routed at more than 2.5 times their half-perimeter and over
40 um, 6 have their gate in the tile x 150 to 200 um, y 100 to 150 um (bank 4's channel and
the lane column) and 3 in x 50 to 100 um (the band and the expander channel). The cause to remove is therefore the
congestion where the lanes spilled (placement), not the layer range.

Keep-out slot
-------------

The tree stage's database was routed globally (no repair) three times with only the
keep-out's west edge moved. The 2.3 um slot between the east macro column and the
keep-out's south-west corner holds no rows.

==========================================  ===================  ==============
Keep-out west edge                          Congested edges      Total overflow
==========================================  ===================  ==============
305.424 um (R17, slot of 2.3 um)            18, all at the slot  20
303.136 um (against the macros, no slot)    60                   101
311.904 um (channel of 8.8 um)              0                    0
==========================================  ===================  ==============

The slot is the way down to egress for wires from banks 5 and 7 that cross their east
macro on M5 to M7. Closed, they crowd the corner; widened to 8.8 um, nothing overflows.
The floorplan now leaves that channel (specification, section Floorplan).

Placement fences
----------------

Each bank's logic, the lane FIFOs and egress were given dbRegion fences for global
placement, in four trials on R17's scan database:

- Fences as drawn (each bank's channel, the lane column, the egress zone): the placer stops
  with GPL-0301 at 2,047% in the lane column. It counts the keep-out's placement blockage
  (8,062 um2 in 480 pieces) into the fixed area of every region, unclipped.
- The same with the keep-out's blockage taken off during global placement (the keep-out has
  no rows): the regions read their true use, 75 to 76% for a bank in its channel, and the
  placer's congestion estimate reads 3.3 for every bank.
- Each bank's region widened into a quarter of the lane column (47% use): the unfenced
  cells did not converge (overflow 0.4 to 0.6 after 2,350 iterations, density penalty
  4e19). The 8,448 cells of the crossbar's flattened logic were not in any fence.
- The crossbar's cells and the split buffers joined the fence of most of their neighbours
  (11,196 cells): the unfenced cells still did not converge (overflow 0.42 at iteration
  1,790, penalty 1.9e14).

None of the trials gave a usable placement, and the flow keeps R17's seeded zones. In R17's
placement 2 to 4% of the cells of banks 3, 4 and 5 lie in their own channels (mean
distance 33 to 60 um), against 71 to 78% for banks 0, 1 and 2, and 13% of the lane FIFOs
lie in the lane column.

Detailed-route memory
---------------------

The router ran its first two passes on R17's global route database without the fill and
decap cells (the taps stay), on 8 threads.

====================================  ==============================  ==============================
Pass                                  R17 (with fill, 14 threads)     R18 (no fill, 8 threads)
====================================  ==============================  ==============================
before routing                        4,822 MB                        4,009 MB
first pass, violations and peak       45,078, 36,525 MB               45,121, 32,477 MB
second pass, violations and peak      7,259, 37,429 MB                7,315, 33,108 MB
====================================  ==============================  ==============================

The violation counts match, so the fill changes nothing that the router does, and the
flow now fills after the detailed route. The thread count differs between the two runs, so
the saving from the fill alone is not separated here. The next full route (14 threads) gives
its peak.

Removal and slew in R17's reports
---------------------------------

- ``core_rst_n`` removal in shift at ``u_core_reset.u_stage_1``: at FF the tester's edge
  stands at 216.9 ps (the registers' mean arrival), the clear arrives at 246.9 ps through
  the port buffer, and the flop's clock at 258.2 ps, with 10 ps of uncertainty and 18.2 ps
  of removal time: -39.5 ps. ``reg_rst_n`` misses by 4.1 ps at FF. The tree stage now puts
  six BUFx2 in front of both synchronizers' clear pins.
- The 793 slew pins over 320 ps at SS sit mostly on the leaves of the split nets of the
  egress output selects (``split_u_egress__14167__`` to ``14171__``, BUFx4 with 32 sinks),
  whose half-perimeter is 61 um at the median over 119 such nets and up to 104 um. The
  split now takes 16 sinks a buffer, and slew and capacitance repair aims 20% under the
  limits.
