R31: tree stage with equal clock-gate clones and feed splitters
===============================================================

R24's routed clock skew arises below the builder's leaves: a clone whose registers spread
over 27.8 um takes far more gate and wire delay than one over 7.0 um, and the tree stage
does not see it (design review, finding D16). R27 halved the extent and overloaded the
gate feeds. R31 tries clones of equal load and extent, each sized for its own delay, with
a feed level that grows with the clones. It ran ``flow/cts.tcl`` of commit cfb0485 with
``gate_clone_style equal`` on R24's ``5_place.odb``, then ``flow/groute.tcl`` unchanged on
its ``6_1_cts.odb``, each on 4 threads with other flows running on the machine::

  BUILD_DIR=build/flow openroad -exit -no_init -threads 4 -log build/flow/6_1_cts.log flow/cts.tcl
  BUILD_DIR=build/flow openroad -exit -no_init -threads 4 -log build/flow/6_2_groute.log flow/groute.tcl

Note that the global route stage now repairs setup on 5% of the failing endpoints (R26),
where R24's repaired the worst endpoint alone. R26 ran the same stage on R24's own tree
database, so it is the fair comparison for the stage's repairs.

What changed
------------

- Each gate's registers are halved across their longer side, the halves taking counts in
  proportion to the clusters each must hold, until every cluster holds at most 12
  registers within 15 um of width plus height. Gates and gate buffers are shared out among
  their buffers and feeds in the same way, with the 40 um bound as before.
- Each clone is timed with ICGx3, ICGx4, ICGx5, ICGx5p33DC and ICGx8DC in turn (placement
  parasitics, SS) and keeps the master that brings its latest register nearest the free
  registers' median, within 70 ps of slew at SS.
- A net of the builder's takes at most six gate feeds. More are shared among splitters
  placed beside the net's driver and hung on the net above it, so the feeds keep their
  depth. The rule repeats upwards for the splitters.
- The SRAM clock pins are handled as before.

The builder's help lists no option that sets the insertion delay of one sink (only
``-no_insertion_delay``, which turns off its own), so the clones were not handed to the
builder as sinks. Their own delay is balanced by their size instead.

From ``6_1_cts.log``::

  CTS 4885 clock gates after cloning
  CTS clone registers: min 1.0 median 3.0 p90 12.0 max 12.0
  CTS clone extent_um: min 0.0 median 7.0 p90 12.9 max 15.0
  CTS gate feeds on 16 nets, 28 splitters above them
  CTS 4885 clock gates on 655 gate buffers below 61 feed nets,  149 gate feeds on 31 nets above them
  CTS clone masters for the free registers' medians (core_clk 372.9 reg_clk 123.6): ICGx5p33DC_ASAP7_75t_SL 1211
      ICGx5_ASAP7_75t_SL 2607 ICGx8DC_ASAP7_75t_SL 170 ICGx3_ASAP7_75t_SL 753 ICGx4_ASAP7_75t_SL 144, error median 1.6 max 24.5 ps
  CTS 2 tree buffers swapped for BUFx24_ASAP7_75t_SL ...
  CTS 7 tree buffers twinned ...

R24 had 4,327 clones spanning up to 39.9 um (median 8.7, 90th percentile 25.2 um), 187
feeds hung directly on the builder's nets, and 5 buffers swapped and 10 twinned in the
slow-net pass.

How it was measured
-------------------

The clock figures come from ``scripts/check_clock.tcl``, run as ``make check-clock`` runs
it (``CLOCK_ODB``, ``CLOCK_DIR``) on four databases: R24's and R31's tree and global route
databases. Its SPEF files were written by a scratch OpenROAD script, not committed, with
``estimate_parasitics -spef_file`` at SS, TT and FF. On a tree database it took placement
parasitics. A global route database keeps no routes for the estimate, so the script routed
it again with the stage's layer adjustments and no pin access step (both databases alike),
then took global-route parasitics. These are therefore a fresh route of the stage's final
netlist, not the stage's own incremental routes. The per-sink comparison joins the two
``arrivals.csv`` tables of each run by sink name (func mode).

Results
-------

Clock figures on global-route parasitics, func mode (shift reads the same):

=========================================  =========================  =========================
figure                                     R24                        R31
=========================================  =========================  =========================
core_clk skew SS, TT, FF                   112.0, 99.2, 93.9 ps       120.5, 108.8, 104.5 ps
insertion at SS (median)                   354.1 to 466.2 (399.9) ps  359.8 to 480.3 (412.0) ps
register and SRAM clock pins over 60 ps,   22, worst 90.7 ps at a     0, worst 48.8 ps
TT                                         lane FIFO register
every clock network pin over 60 ps, TT     173, worst 114.5 ps        127, worst 143.6 ps at
                                                                      ``clkbuf_gate_51/A``
SRAM pins from the register median, SS     -34.4 to +22.2 ps          -51.9 to +0.4 ps
tree stage skew SS, TT, FF (placement)     63.8, 56.9, 54.8 ps        67.3, 60.2, 57.6 ps
=========================================  =========================  =========================

Global-route arrival less the tree stage's estimate at SS, by sink class (mean, worst):

=====================  =========================  =========================
sink class             R24                        R31
=====================  =========================  =========================
free registers         +20.9, +66.3 ps            +33.5, +67.0 ps
gated registers        +19.2, +72.0 ps            +34.3, +89.4 ps
SRAM clock pins        +19.7, +54.6 ps            +28.1, +53.9 ps
=====================  =========================  =========================

At TT and FF the means are 3 to 6 ps and the worst differences up to 10 ps smaller in
both runs.

Timing, from each stage's ``summary.txt`` and log:

=================================  =====================  =====================  =====================
figure                             R24                    R26                    R31
=================================  =====================  =====================  =====================
tree: setup after repair, SS       -72.1 ps, 526 endp.,   (R24's tree)           -75.8 ps, 438 endp.,
                                   -10.67 ns                                     -6.49 ns
tree: hold after repair, FF        +1.0 ps                (R24's tree)           +3.4 ps
tree: hold buffers (log)           1,376                  (R24's tree)           10,047
groute: setup before repair, SS    -251.3 ps, 3,456       -251.3 ps, 3,456       -242.6 ps, 2,663
groute: setup after the stage, SS  -159.4 ps, 2,543,      -92.9 ps, 1,406,       -60.8 ps, 891,
                                   -91.68 ns              -39.93 ns              -20.55 ns
groute: hold after the stage, FF   +3.7 ps                -2.3 ps (3 endp.)      +5.1 ps
groute: hold buffers               2,482                  2,486                  1,141
congestion markers                 0                      0                      3
cells, area with macros            150,571; 41,701 um2    150,636; 41,711 um2    149,888; 42,298 um2
stage time (tree, groute)          24.1, 68.1 min         R24's, 59.6 min        18.4, 67.9 min
=================================  =====================  =====================  =====================

R24 ran on 8 threads, R26 and R31 on 4. R24's hold repair count in its log fell from
8,634 to 16 near its 9,500th pass and ended at 1,376, so its figure is not a count of what
the repair inserted. Its tree database holds 23,094 buffers against R31's 22,251. The three congestion markers lie in egress near
(226, 53) um, each one track over, left by the incremental route after the repairs. The
first route's report reads no overflow.

Diagnosis
---------

The tree stage balanced the clones: gated registers' median 375.4 ps against the free
registers' 372.6 ps at SS, and an estimated skew close to R24's. Routed, every class
arrives 8 to 15 ps later against its estimate than in R24, which moves the median more
than the skew, and a tail of gated registers in egress arrives up to 89 ps later than
estimated. The 50 latest sinks all hang under one gate feed, ``clkbuf_gate_feed_9`` (111
registers, on average 87.7 ps later than estimated). A query of the global route
database gives its place and four of its six gate buffers::

  clkbuf_gate_feed_9 BUFx12_ASAP7_75t_SL at 242.5 64.3, input net clknet_gate_split_3
    clkbuf_gate_55 at 199.9 67.2, 45.5 um away, 8 gates
    clkbuf_gate_52 at 196.0 66.2, 48.3 um away, 8 gates
    clkbuf_gate_51 at 196.1 62.1, 48.5 um away, 8 gates
    clkbuf_gate_53 at 193.2 68.0, 53.0 um away, 8 gates

The feed stands beside the builder's driver, as in R24, and its six gate buffers lie about
50 um to the west, in egress, where the global router detours. That net gives 143.6 ps of
slew at the gate buffers' inputs at TT. Its clones were already the latest at the tree
stage, so the sizing gave them ICGx5p33DC, whose 5.9 fF clock pins load the gate buffers
further. Below the clones the equal clusters hold, and no register clock pin is over the
slew limit. The skew now comes from the feed nets above them. A feed
placed halfway to its gate buffers was tried at the tree stage (below) and did not help.

The register median at SS moved from 399.9 to 412.0 ps, and six SRAM pins now stand more
than 40 ps ahead of it (R24 none). Their buffers are placed as before, and why they did not
move with the registers was not read.

Feeds halfway to their gate buffers (tree stage only)
-----------------------------------------------------

The tree stage then ran once more on R24's placement, into a build folder of its own, with
one change to ``flow/cts.tcl`` of commit cfb0485 (not committed): an equal clone's gate
feed stood halfway between the builder's driver and its gate buffers' centre. It did not
go through the global route stage. Both tree databases were routed again by the scratch
script and read by the clock check, so the figures compare the clock networks before the
global route stage's repairs.

=========================================  =========================  =========================
figure (tree database, global-route RC)    feeds beside the driver    feeds halfway
=========================================  =========================  =========================
core_clk skew SS, TT, FF                   129.8, 116.2, 110.0 ps     131.7, 115.6, 110.7 ps
insertion at SS (median)                   353.8 to 483.6 (410.9) ps  352.1 to 483.8 (400.5) ps
register and SRAM clock pins over 60 ps,   0, worst 49.1 ps           0, worst 55.0 ps
TT
SRAM pins over 40 ps from the median, SS   7                          6
tree: setup after repair, SS               -75.8 ps, 438 endp.        -69.1 ps, 547 endp.
tree: hold buffers                         10,047                     9,704
=========================================  =========================  =========================

Neither tree bounds the tail. Routed again, the first tree's latest sinks are other
egress registers (483.6 ps) rather than those under ``clkbuf_gate_feed_9``. On the second
the egress entry registers reach 482.8 ps and bank 3's slot registers 483.8 ps, and the
free registers' latest estimate rose from 410.6 to 421.6 ps with the longer nets from the
builder's drivers to the feeds. The change does not reduce the skew, so it stays out of
the flow. The first tree reads 129.8 ps of skew at SS on its own database and 120.5 ps
after the global route stage, whose repairs and routes move the tail by about 10 ps, so
differences of that size between the two trees mean little.

Not checked
-----------

- Port skew. ``scripts/check_clock.tcl`` does not report it, and sign-off was not run.
- Detailed route, extraction and the sign-off figures. The global-route parasitics come
  from a fresh route of each database, without the stage's pin access.
- The shift-mode removal at the reset synchronizers, which R28 read on R24's tree.
- ``make check-clock`` itself fails on both global route databases (skew at every
  corner, and for R31 six SRAM offsets at SS), as on R24's final database.
- The project's other checks were not run on these databases.

.. image:: img/r31_groute.png
   :alt: R31's global-route database: cells coloured by unit, macros labelled, keep-out hatched (R24's placement)
