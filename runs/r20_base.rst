R20: base revision with per-engine reset copies, clustered gate buffers and hold repair at global route
=========================================================================================================

R20 builds the base revision from an empty ``build/flow`` in a clone of commit e0e2989, with
the RTL of commit 84386dd, taking three later flow commits as they were made: b819acf
(placement), 9c5a2b5 (tree stage) and c495e85 (global route). Stages ran through ``make``
on 8 threads. The run was stopped in the global route stage's hold repair, so it has no
detailed route, final database or sign-off. It judges its changes at placement, tree and
global route.

.. image:: img/r20_place.png
   :alt: R20's placement, cells coloured by kind, macros grey, keep-out hatched

What changed against R19
------------------------

- RTL: a core reset copy for each egress engine, 26 copies in all (R19's worst setup path
  ran from egress's one copy through eight wire buffers to an engine's clock gate).
- Placement: cells that global placement leaves in the keep-out or in its rowless routing
  channel go south of the keep-out. The first try of R20 without this failed legalization
  (DPL-0036) on ``u_egress.g_engine[3].u_engine.arrival_data[108]``, which global
  placement had put in the channel at 137.1 um, 38 um from the nearest row.
- Tree stage: the gates of one feed and the gate buffers of one driver are shared out in
  clusters by place, with the register clusters' 40 um extent, instead of runs sorted by x.
  In R19's final database one gate buffer (``clkbuf_gate_229``) drove eight gates over
  22.6 x 51.0 um, and its net had 174.7 ps of slew at TT at a ``g_lane[3]`` clone's clock
  pin, the worst clock pin of R19 and the source of its latest sinks.
- Global route stage: hold repair at SS and FF after the setup repair, with a 15 ps margin.

Stage by stage
--------------

=================  ==========================================================================
Stage              Result
=================  ==========================================================================
synthesis          126,034 cells (R19 126,217), egress 16,523
placement          WNS -119.4 ps, TNS -34.65 ns, with the seal paths held to 913 ps (R19
                   -98.0 ps, -19.06 ns); 7 cells moved out of the keep-out and its channel
tree               2,781 gates after cloning on 455 gate buffers and 144 gate feeds (R19
                   2,876, 385 and 78); before repair -148.3 ps, after -55.6 ps at SS (R19
                   -135.7 and -41.5), 507 endpoints; hold met at SS and FF
global route       total overflow 6 (1 edge on M5, 5 on M6; R19 8); setup -218.4 ps before
                   repair, -51.5 ps after with the seal margin (R19 -190.5 and -39.3), 458
                   endpoints; hold repair stopped, below
=================  ==========================================================================

Clock arrivals at the tree stage (placement parasitics, SS, after repair)::

  clock_arrival core_clk free sinks 8681 min_ps 351.1 median_ps 376.2 max_ps 411.7
  clock_arrival core_clk gated sinks 17439 min_ps 343.4 median_ps 380.1 max_ps 409.6
  clock_arrival core_clk macro sinks 21 min_ps 336.2 median_ps 358.3 max_ps 397.3

R19 read 347.6 to 400.9 ps at the free registers and 342.3 to 404.2 ps at the gated ones,
so the clustering hardly moves the tree stage's estimate. It shows at global route: the hold
repair there started from -37.3 ps, at a ``g_lane[1]`` scan input, where R19's global
route read -73.3 ps at FF behind the gate buffer above.

Hold repair at global route
---------------------------

The repair found 12,425 endpoints under the 15 ps margin. The tree stage repairs hold to
8 ps, so most paths sit between the two margins. Its first pass took the total hold slack
(against the margin) from -5,253 ps to -52 ps in about 770 iterations and stopped near
1,190 iterations with 2,035 buffers, the worst endpoint at -14.2 ps on five lane FIFO scan
inputs of ``g_lane[1].u_lane_fifo.g_entry[3]``, which it did not improve::

       0 |       0 |       0 |  +0.0% | -37.298 | -5252.931 | g_lane[1]...g_entry[3].stored[84]/SI
     770 |       0 |    1545 |  +0.3% | -14.206 |   -52.058 | g_lane[1]...g_entry[3].stored[84]/SI
    1190 |       0 |    2035 |  +0.4% | -14.206 |   -52.058 | g_lane[1]...g_entry[3].stored[84]/SI
    2400 |       0 |     849 |  +0.6% | -14.206 |   -44.269 | g_lane[1]...g_entry[3].stored[84]/SI

Its second pass went on adding buffers (858 more by iteration 2,410, area +0.6%) with the
worst endpoint unchanged. The first try of the stage was stopped at iteration 210 of the
first pass by mistake (its log file lagged the terminal) and run again unchanged. The second
try of the stage added ``-max_iterations 800``, which did not bound the repair. It was
stopped after 55 minutes in the hold repair.

What R20 settles, and what it leaves
------------------------------------

- Settled: the placement of cells in the keep-out's channel.
- Read at global route only: with the clustered gate buffers the worst hold slack before
  repair was -37.3 ps against R19's -73.3 ps. The setup repair started from
  ``u_egress.batch_event`` (-218.4 ps) and ended with bank, crossbar and expander paths
  worst; no path from a reset copy was among the five worst at the tree stage.
- Not measured: routed setup and hold, skew, clock and signal slew, sign-off.
- Setup at the tree and global route is 12 to 14 ps worse than R19's, on bank slot-state
  paths through the seal compare, with the launch clocked up to 56 ps after the capture
  (gated slot registers against free ones, ``g_bank[4]`` at the tree).
- Next: hold margin 8 ps at global route, as in R19's trial (commit 4e20197), and the RTL
  of commit a84ceb4 (three batches per egress engine), which adds about 6,000 cells to
  egress.
