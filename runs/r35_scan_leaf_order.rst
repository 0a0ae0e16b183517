R35: scan chains ordered by clock leaf
======================================

Placement stitches the scan chains by position alone, in a serpentine over each chain's
band (``flow/scan_stitch.tcl``). Two flops next to each other then often hang on
different clock leaves, and a shift between them sees the whole skew between those leaves
with no logic in the path. On R24's tree database 19,282 of about 28,400 shifts
crossed leaves. R24's tree stage inserted 1,376 hold buffers, R26's global route on the
same database 2,486 more, and R20's hold repair had stalled on lane FIFO scan inputs.

Fix
---

The tree stage now orders every chain by clock leaf once the tree is built
(``flow/scan_reorder.tcl``, sourced by ``flow/cts.tcl`` after the reset delay buffers).
Each chain keeps exactly the flops and ports that placement gave it, so chain lengths,
ports and the shift test are unchanged. A chain visits its leaves in the serpentine
order of their centres and takes every flop of a leaf in one run, in nearest-neighbour
order from the end of the run before. The end rule for synchronizer stages is applied
again, and ``scan_chains.txt`` is written anew. The stitching procedures moved unchanged
into ``flow/scan_procs.tcl``. Placement's stitch with them reproduces R24's chain file
byte for byte on R24's global placement database.

R35 ran the tree stage and then the global route stage of commit 2992a03's flow on R24's
placed database, in a scratch clone on 4 threads::

  BUILD_DIR=build/flow openroad -exit -no_init -threads 4 -log build/flow/6_1_cts.log flow/cts.tcl
  BUILD_DIR=build/flow openroad -exit -no_init -threads 4 -log build/flow/6_2_groute.log flow/groute.tcl

From the tree stage's log::

  SCAN 16 chains stitched, 92275 um between flops, order in build/flow/scan_chains.txt
  SCAN shifts between flops of different clock leaves: 19282 before, 6634 after the leaf order
  [INFO RSZ-0032] Inserted 368 hold buffers.

``make check-scan`` on R35's tree database traces all 16 chains against the new list and
shifts every chain in the netlist simulation: SCAN CHECK PASSED.

Results
-------

The reference for the tree stage is R24's own (flow of commit 6169c4b, six reset delay
buffers instead of twelve; R28 showed that the twelve change nothing else). The reference
for global route is R26, the same global route stage (``repair_tns 5``) on R24's tree
database.

=========================================  ========================  ========================
figure                                     R24 tree, R26 groute      R35
=========================================  ========================  ========================
shifts between different leaves            19,282                    6,634
scan wire between flops (Manhattan)        46,732 um                 92,275 um
tree stage: FF hold before repair          -48.2 ps, 3,526           -48.6 ps, 1,259
tree stage: FF hold TNS before repair      -23.95 ns                 -10.59 ns
tree stage: hold buffers                   1,376                     368
tree stage: setup at SS after repair       -72.1 ps, 526 endpoints   -74.0 ps, 522 endpoints
tree stage: cells                          147,676                   140,754
global route: hold endpoints found         2,017                     1,084
global route: hold buffers                 2,486                     568
global route: FF hold after repair         -2.3 ps, 3 endpoints      -13.5 ps, 9 endpoints
global route: setup at SS after repair     -92.9 ps, 1,406           -86.7 ps, 850
global route: wire length                  1,757,336 um              1,797,571 um
global route: overflow                     0                         7 (M6), 9 markers
global route: stage time, peak memory      60.7 min, 5,683 MB        73.9 min, 5,713 MB
=========================================  ========================  ========================

The tree stage ends with 6,922 fewer buffers. Of R24's placed buffers 1,289 fed scan
inputs or other such buffers alone, and the new stitch removes them with their dead nets.
Another 1,008 are the hold buffers not needed. The rest of the difference was not traced.

The leaf order doubles the wire between scan flops, by 45.5 mm, and the global route is
2.3% longer. R35's global route ends with an overflow of 7 on M6, where R26 had none. The
nine markers lie over the east macro column of bank column 1 at about x = 218 to 224 um,
on egress clock nets and bank read data (R24's floorplan), not on scan nets. The hold
repair at global route still stops at -13.5 ps at FF on 9 endpoints, where R26 stopped at
-2.3 ps on 3. Its worst endpoints in the repair's log are SI pins in bank 2's slot state
and egress entries.

What was not checked: detailed routing and extraction, the shift mode's timing at global
route, and leaf orders that cost less wire (for example the nearest leaf from the end of
the last run instead of the serpentine of centres). The setting is in the flow since
commit 2992a03 and R36 is the first full build with it.

.. image:: img/r35_groute.png
   :alt: R35's global-route database on R24's placement: cells coloured by unit, macros labelled, keep-out hatched
