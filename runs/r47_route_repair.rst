R47: the base with a repair on its routed wires
===============================================

R45 and R46 left two misses worse than release 1.3: signal slew (129 pins over 320 ps at
SS in R45, 529.1 ps at scan-enable splitter inputs) and two register clock pins over 60
ps at TT in sign-off's clocks check. R47 adds a stage that repairs both on the extracted
routes and lays out the base again. It did not reach its views in this run: the first
attempt of the new stage was killed for memory, and the second was still running when
this record was written. R45 and R46 stay the layouts that ship.

Cause
-----

The global route stage repairs slew for the last time, on global-route parasitics and
with no margin. A net that the detailed router lays longer than its estimate stays over
the limit, and no later stage reads the routed wires (the timing ECO stage is off). The
tree stage judges a leaf's slew on placement parasitics, which do not see a leaf wire led
round a macro. Neither depends on the cut fix of R45: the placement and the splitter tree
were R43's, and R45's tree and routes moved the misses.

Fix
---

The route repair stage (``flow/route_repair.tcl``, commits 935d192 to d6767ec) runs
between the detailed route and ``finish``:

- It extracts the routed wires with the flow's rules and reads them at SS and FF.
- ``repair_design`` repairs every pin over the slew and capacitance limits less 10%, the
  scan enables included, from the extracted wires.
- A clock net with a load over the tree's 70 ps at SS gets a stronger driver (``BUFx24``
  for a tree buffer, ``ICGx5`` for a clone). A register clock pin still over moves to a
  nearby leaf with the same source and arrival.
- Setup is repaired by sizing alone and hold by buffers, at the global route stage's
  margins.
- Only the nets that changed, and the signal nets of their cells' row neighbours, lose
  their wires and are routed again. Threshold swaps keep their wires.
- The ECO revision runs the same stage after its own route, with the signal repair alone
  and every base cell untouchable.

How it ran
----------

The build folder of R45 and R46 was gone, so the base was built from an empty folder:
``make place`` at commit 474dee3 (16:33 to 16:57), then ``make cts groute route`` (16:58 to
20:51, 8 threads and 14 for the route). The flow of those stages is R45's (commit 88aab7d),
but the results differ from R45's from the tree on. R45's tree came from a trial in a
build folder of its own.

==================  ========================================  ========================================
Stage               R45                                       R47
==================  ========================================  ========================================
tree                -62.4 ps after repair (396 endpoints,     -62.4 ps after repair (391 endpoints,
                    -7.38 ns); hold +21.8 SS, +7.1 FF;        -7.35 ns); hold +21.8 SS, +7.3 FF;
                    1,026 s                                   1,261 s
global route        overflow 53 (M2 11, M4 19, M6 23),        overflow 65 (M2 15, M4 25, M6 25),
                    52 markers; setup -141.5 before repair,   78 markers; setup -185.3 before repair,
                    -54.6 after (153 endpoints); hold FF      -128.6 after (292 endpoints); hold FF
                    -3.6 after (1 endpoint); 38 min           -4.0 after (1 endpoint); 69 min
detailed route      0 violations, 68.1 min, 36,830 MiB        0 violations, 141 min, 37,184 MiB
==================  ========================================  ========================================

R47's global route reads -128.6 ps where its setup repair had reported -29.2 ps. The
worst path runs from bank 1's crossbar stage[81] through a NAND2x1 with 275.5 ps of
slew to bank 1's slot_append registers, whose clock arrives 92 ps before the launch.

Route repair, first attempt
---------------------------

From ``6_3_repair.log`` (the stage as of commit 76ce24d, one session), on the flow's own
extraction of R47's route::

  routed signal_pins_over_320_ps 80 worst_ps 457.7 clock_pins_over_70_ps 35 worst_ps 171.3
  SS setup_wns_ps -135.1 setup_tns_ps -18353.0 hold_wns_ps 20.6 hold_tns_ps 0.0
  FF setup_wns_ps 123.8 setup_tns_ps 0.0 hold_wns_ps -4.6 hold_tns_ps -4.6
  [INFO RSZ-0038] Inserted 29 buffers in 74 nets.
  ROUTE REPAIR 6 clock drivers swapped for stronger masters
  ROUTE REPAIR 0 clock pins moved to another leaf
  [INFO RSZ-0051] Resized 299 instances: 24 up, 0 up match, 0 down, 275 VT
  [INFO RSZ-0032] Inserted 106 hold buffers.
  SS setup_wns_ps -75.2 setup_tns_ps -9436.6 hold_wns_ps 27.0 hold_tns_ps 0.0
  ROUTE REPAIR 135 cells added, 164 cells new, resized or moved, 261 threshold swaps, 806 nets to route again

The last timing is before the new routes, with the new nets unrouted. The 32 clock-network
pins that stay over 70 ps at SS are inputs of buffers, 21 of gate buffers and 11 of the
tree's leaf buffers, whose drivers are already the strongest and which the stage does not
move. No register clock pin was over at SS.

The detailed route then ran in the same session and was killed by the kernel at 49 GB,
ten minutes into its first pass::

  Out of memory: Killed process 13841 (openroad.bin) total-vm:50528848kB, anon-rss:49009812kB

The timer, two corners of extracted parasitics and the global route were still held
beside the router, which takes 37 GB alone. The stage now runs as three sessions
(commit d6767ec): the repair writes the database with the changed nets unrouted, a second
session routes it, and a third extracts the result and counts the pins over the limits.

Second attempt
--------------

``make route-repair finish gds views`` at commit d6767ec started at 21:38 on R47's route.
Its repair session gave the same figures as the first attempt. At 22:22 its route
session alone held 46 GB in its first pass, against 37 GB for the whole route of the base
and 37.5 GB for the ECO stage's, so keeping the untouched nets' wires costs the router
memory rather than saving it, and this attempt may be killed as the first was. It had not
finished when this record was written.

What was not run
----------------

R47's sign-off, its project checks and the ECO revision on it; ``make signoff`` as one
command. The figures above are the flow's own extraction, not sign-off's.
