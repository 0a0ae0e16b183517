R32: a bay for each bank
========================

In R24's placement banks 3, 4 and 5 kept 2 to 3% of their cells between their own macros,
and banks 4 to 7 lay in the band north of the macro columns, with bank 3 between bank 5's
macros. Egress covered the south of the lane column and bank 3's channel. R18 had found the
cause: a bank's own cells filled its channel to 75%, so the placer pushed the banks out, and
no fence tried then gave a usable placement. R32 makes the room in the floorplan and then
fences each unit into it. It runs on R24's synthesized netlist (``1_synth.v``, copied from
R24's build with its hash), on 4 threads, in a clone of its own at commit 3e96d82.

We ran::

  make place NUM_THREADS=4
  make check-floorplan CHECK_ODB=build/flow/5_place.odb NUM_THREADS=1
  make check-floorplan-bad CHECK_ODB=build/flow/5_place.odb NUM_THREADS=1
  make picture PICTURE_ODB=build/flow/5_place.odb PICTURE_PNG=runs/img/r32_place.png
  make cts NUM_THREADS=4
  BUILD_DIR=build/flow openroad -exit -no_init -threads 4 -log build/flow/6_2_groute.log flow/groute.tcl
  CHANNEL_ODB=build/flow/6_2_groute.odb openroad -exit -no_init -threads 1 scripts/check_channels.tcl
  make picture PICTURE_ODB=build/flow/6_2_groute.odb PICTURE_PNG=runs/img/r32_groute.png

The global route stage ran as a plain command because commit 599cf95 changed
``flow/floorplan.tcl`` after the tree stage had started, and ``make groute`` would have
rebuilt every stage from the floorplan. That commit reads the queue macro's height from
its master instead of a literal 42 um. Its floorplan, run again into a scratch folder, has
the same log lines and the same macros, rows and taps as R32's ``2_floorplan.odb``.

Diagnosis
---------

The same rule measures both runs. A bank's bay runs from its west macro to its east macro
and from its row up to the next row's macros, or to the north edge for the top row. The
bank's own cells are those named under ``g_bank[b]`` and ``u_crossbar.g_bank[b]``.

In R24 a bay had 2,039 um2 of rows (51.5 um channel, 43.2 um row), and the top row's bay ran
97 um up to the north edge. The rows in the lower bays were 48 to 60% full, but mostly with
other units' cells. An OpenROAD session read every placed cell by the centre of its box:

====  ==========  ================  ==================  ===================
bay   rows (um2)  own cells (um2)   other units (um2)   buffers (um2)
====  ==========  ================  ==================  ===================
3     2,039       26                1,063               87
4     2,039       64                1,011               157
5     2,039       39                987                 62
====  ==========  ================  ==================  ===================

The bank's own logic alone is 1,337 um2 once placed (1,248 um2 and its crossbar slice of
89 um2), 66% of a 2,039 um2 bay before any buffer. Egress (4,436 um2 named, about 4,700 with
its split buffers) had a 64.5 um zone of about 6,060 um2 of rows under the keep-out and
spilled west into banks 1 and 3.

What changed
------------

Floorplan (``flow/floorplan.tcl``, ``flow/config.tcl``):

- The four bank rows stand at a pitch of 56.16 um from the south edge instead of 43.2 um, so
  the top row's macros end 16.3 um under the north edge. The gap above each pair belongs to
  that bank's bay, and no band is left over. A bay has 2,775 um2 of rows (3,031 in the top
  row), and the check asks for 2,730: R24's 1,490 um2 a bank with a tenth more for the stage
  register, at 60%.
- The transport band narrows from 25.6 to 16.5 um and the lane column from 36.0 to 29.9 um.
  The bank channels shrink from 51.5 to 47.2 um. The egress zone grows from 64.5 to 88.3 um.
- The keep-out is a setting from freeze, at (311.904, 99.360) with 57.888 x 131.760 um as
  before. Rows beside it now end at the 8.64 um routing channel along its west edge, not at
  the macros, so 21.7 um of rows stand between bank column 1 and that channel.

Placement (``flow/place.tcl``): global placement fences each bank's cells and its crossbar
slice into its channel, the lane FIFOs and the rest of the crossbar into the lane column,
and egress under the keep-out. Split buffers and scan ties join the zone of most of their
sinks. Ingress, lookup, the expander and the register block stay free. The fences are
removed after global placement, and repair and legalization see an open floorplan. The
specification's section Floorplan gives the zones and the drawing.

Three tries led to this form. Each was stopped or replaced after its global placement:

1. Fences over each whole bay, macros included, and egress as two rectangles (under the
   keep-out and up the rows beside it), with the free cells unfenced. The regions converged
   by iteration 600, but the 38,390 free cells (2,803 um2), among them the 28,429 scan ties
   whose flops sat in fences, did not: overflow 0.36 at iteration 310, then 0.60 to 0.82 up
   to iteration 1,670, with the density penalty at 1.3e10. We stopped it there.
2. Every cell fenced, the ties and split buffers by their sinks and the rest into a west
   zone. It converged at iteration 1,313, but the placer had spread egress over the bounding
   box of its two rectangles, and 5,755 cells stood in the keep-out afterwards. A region sees
   no fixed cell either (``Fixed instances: 0`` for every region in the log), so bank cells
   were spread over their macros.
3. One rectangle a zone, clear of macros and the keep-out, with the band narrowed for the
   egress rectangle, and the west units free. All regions and the free cells converged at
   iterations 815 to 857, and no cell was left in the keep-out. This is the committed form.

Whether the ties alone stopped the first try's free cells was not tested on its own; the
third try changed the zones too.

Results at placement
--------------------

From the floorplan check on ``5_place.odb``::

  CHECK info  wire length on each bank's macros (half-perimeter, clock left out): 0 7480 um (276 nets), 1 11459 um (276 nets), 2 7671 um (276 nets), 3 9855 um (276 nets), 4 7926 um (276 nets), 5 9475 um (276 nets), 6 8144 um (276 nets), 7 9635 um (276 nets)
  CHECK ok    bank bays hold 2775 to 3031 um2 of rows; cells in their own bay: 0 100.0%, 1 100.0%, 2 99.8%, 3 99.9%, 4 99.8%, 5 99.8%, 6 99.9%, 7 99.9%

The share counts a bank's own cells whose whole box lies inside its bay. Split, repair and
port buffers carry no unit name and are left out of the share. The wire length is the
half-perimeter of every signal net on the bank's two macros, so it includes the read data
that goes on to egress.

=========================================  ================================  ================================
figure (SS, placement parasitics)          R24                               R32
=========================================  ================================  ================================
own cells in own bay, banks 0 to 7         74.3, 70.2, 41.6, 2.1, 3.1, 2.6,  100.0, 100.0, 99.8, 99.9, 99.8,
                                           79.1, 44.1%                       99.8, 99.9, 99.9%
bay rows                                   2,039 um2 (top row 6,587)         2,775 um2 (top row 3,031)
bay use, all cells and buffers inside      30 to 60%                         46 to 54%
wire on the macros, banks 0 to 7 (um)      14,060, 8,434, 9,966, 10,385,     7,480, 11,459, 7,671, 9,855,
                                           11,370, 7,672, 11,825, 9,772      7,926, 9,475, 8,144, 9,635
wire on the macros, all banks              83,484 um                         71,645 um
legalized half-perimeter, whole design     1,038,788 um                      1,154,731 um
setup WNS, TNS after placement repair      -132.0 ps, -24.30 ns              -57.0 ps, -4.58 ns
endpoints failing after the repair         821                               267
scan chains, length between flops          46,732 um                         42,537 um
global and detailed placement time         423 s and 584 s, 8 threads        136 s and 285 s, 4 threads
=========================================  ================================  ================================

In R32 every macro net but one or two a bank runs straight to the bank's own cells. In R24
16 to 93 nets a bank (bank 1 the most) ran first into a repair buffer, and only the stretch
to that buffer is counted, so R24's figures for banks 1, 3 and 5 read low. Column 1's banks
read 9,420 to 11,452 um against 7,480 to 8,144 um in column 0 on the same bay, and the cause
of that difference was not read. The whole design's half-perimeter grows by 11%. The worst
path at placement is now the crossbar's grant to a lane's pop
(``u_crossbar.g_bank[7].second_valid`` to ``g_lane[7].u_lane_fifo.head_valid``). R24's ran
from ``g_lane[1].u_lane_fifo.head_bank[2]`` to ``g_lane[2].u_lane_fifo.head_valid``.

.. image:: img/r32_place.png
   :alt: R32 at placement: each bank in the channel between its macros, the lanes and crossbar in the lane column, egress under the keep-out

Tree stage and global route
---------------------------

Both stages ran with the flow's settings of this commit: twelve reset delay buffers at the
tree (R28) and the setup repair at global route on 5% of the failing endpoints (R26), where
R24 ran with six and with the worst endpoint alone. R26's row is R24's tree database with
the same repair. The machine ran three other 4-thread jobs during both stages.

From ``6_1_cts.summary.txt`` and ``6_2_groute.summary.txt``, SS setup and FF hold:

==========================================  ======================  ======================  ======================
figure                                      R24                     R26 (R24's tree)        R32
==========================================  ======================  ======================  ======================
tree stage, setup after repair              -72.1 ps, 526           \-                      -41.5 ps, 244
                                            endpoints, -10.67 ns                            endpoints, -4.20 ns
tree stage, hold after repair, FF           +1.0 ps                 \-                      +2.6 ps
tree stage, hold buffers                    1,376                   \-                      8,467
global route, setup before repair           -251.3 ps, 3,456        the same                -245.0 ps, 3,134
                                            endpoints                                       endpoints
setup repair's own last line                -139.99 ps (2,478)      -78.39 ps (1,202)       -46.64 ps (280)
global route, setup after the stage         -159.4 ps, 2,543        -92.9 ps, 1,406         -154.2 ps, 2,151
                                            endpoints, -91.68 ns    endpoints, -39.93 ns    endpoints, -94.88 ns
global route, hold after the stage, FF      +3.7 ps                 -2.3 ps, 3 endpoints    -14.9 ps, 13 endpoints
overflow after the stage                    0, no marker            0, no marker            48 (M2 3, M4 20, M6
                                                                                            25), 30 markers
channel cells over 90% (limit 1%)           0.02%                   not run                 0.22%
cells after the stage                       150,571                 150,636                 144,419
stage times                                 24 and 69 min, 8        60 min, 4 threads       19 and 53 min, 4
                                            threads                                         threads
==========================================  ======================  ======================  ======================

From the channel check::

  CHANNEL total     98004       214    0.22%         0    0.00%
  CHANNEL PASS  0.22% of the routing cells in macro channels are above 90% of their capacity, limit 1%

**Overflow.** The first global route already ended with 46 (M2 4, M4 11, M6 31), and after
the repairs 48 remain, counted per layer from the routing cells of ``6_2_groute.odb``. R24
had none. Most of the 30 markers of ``6_2_groute.congestion.rpt`` sit in the 14.2 um gap
above bank 0's east macro (x 151 to 165 um, y 43 to 58 um), and six at the lane column's
south end beside bank 1's west macro (x 198 to 202 um, y 4 um). The nets there are the
crossbar's buses into banks 0 and 2 (``entry_data``, ``grant_select``, ``grant_word``,
``lane_word``) and the flattened crossbar logic. Every wire from the lane column into
bank column 0 must cross an east queue macro, on M6 over it or through the gaps between
the rows, and the router brings many of them through the gap by bank 0 and 2.

**Setup.** The repair itself reached -46.6 ps, but after the hold repair and the
incremental route the stage reads -154.2 ps, as R24 did. The worst path runs from
``u_crossbar.g_bank[3].head_select[12]`` through ``u_crossbar._14285_``, an INVx2 of the
crossbar's flattened logic that the lane column's fence holds, which drives 8 loads and
40.4 fF in bank 3's bay across the west macro with 190 ps of slew; the next gate's arc
reads 313.8 ps. Why the figure rose by 108 ps in the incremental route was not read.

.. image:: img/r32_groute.png
   :alt: R32 at global route: the same zones with the tree and hold buffers

A trial on the worst path's cause
---------------------------------

The lane column's fence holds all of ``u_crossbar`` outside its ``g_bank[b]`` slices,
8,448 flattened cells, among them gates that serve one bank alone. A trial placement let
those cells join the zone of most of their sinks, falling back to the lane column, with no
other change (``flow/place.tcl`` of commit 3e96d82 with two lines changed, run on
``4_pdn.odb`` into a scratch build folder, 4 threads). About 360 such cells went to each bank.

=========================================  ======================  ======================
figure at placement                        R32                     trial
=========================================  ======================  ======================
setup WNS, TNS after placement repair      -57.0 ps, -4.58 ns      -50.7 ps, -2.74 ns
endpoints failing after the repair         267                     151
legalized half-perimeter                   1,154,731 um            1,114,117 um
own cells in own bay                       99.8 to 100.0%          99.8 to 100.0%
wire on the macros, all banks              71,645 um               70,501 um
=========================================  ======================  ======================

The trial was not carried to the tree stage or global route, so its effect on the overflow
by bank 0 is not known, and the flow keeps the committed form.

The accidental rebuild
----------------------

``make check-channels CHANNEL_ODB=build/flow/6_2_groute.odb`` has the database as a
prerequisite, so after commit 599cf95 it rebuilt the floorplan, scan, power grid and
placement stages on one thread and had started the tree stage when it was stopped, 30
minutes in. We stopped it and ran the check as the plain command above.
``2_floorplan.odb`` to ``5_place.odb`` are therefore that rebuild at commit 599cf95. Its placement reads the same figures as R32's first one (WNS -57.0 ps, TNS
-4,575.3 ps, 42,537 um of scan chains). ``6_1_cts.odb`` and ``6_2_groute.odb`` are the
original run's, while ``6_1_cts.hash`` now records the rebuild.

What failed or was not checked
------------------------------

- Global route ends with an overflow of 48, where 0 is required, and with hold at FF
  missed by 14.9 ps on 13 endpoints. Setup after the stage is no better than R24's.
- The first two tries of the fences (above) failed at global placement and were not
  carried further.
- ``check-floorplan-bad`` passes, every case failing with its own message. The two queue
  cases also read a bay under 2,730 um2, because the spoiled macro moves 16.72 um when its
  orientation changes in place; the cases already read a channel misaligned for the same
  reason before R32.
- The trial of the crossbar's flattened cells stopped at placement.
- The detailed route, the final reports, sign-off and the power grid's drop were not run.
- The per-bank stage register and the restructured bank loop are not in this netlist. The
  bays hold 1,640 um2 at 60%, against 1,337 um2 of a bank's own logic today.
