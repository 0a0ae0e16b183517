R22: ECO stage on R19's base
============================

R22 runs the ECO stage (``make eco-layout``) on R19's final database, in a clone of commit
5a10aff (R19's RTL and patches) with the ECO stage commits 8151830 and 6424429 (fill out
for the whole-block route) and the legalization retry of commit a88fc76. It is the first
ECO revision since R17, and the first with the patch script of commit eb2a724 (ports
through their buffers, seal compares as modules). Layout steps ran on 4 threads and the
route on 8, beside R21.

Patch
-----

From the patch report::

  check: 28724 of 28724 endpoints equal the new netlist
  patch: 67 cells (12 registers), 105 pins moved, 42 base nets read, 0 nets rebuilt from base nets

R17's patch had 60 cells on its base. The seven more come from the select between the two
finished compares.

Layout
------

The first try stopped after sizing: the patch's 74 cells (67 and seven fan-out buffers)
had legalized among the locked base cells before sizing, and after it one buffer found no
room in the fill cleared around it (DPL-0036). Commit a88fc76 clears the fill wider (6 x
2.4 um) after a failed legalization and runs it again, and the legalizer restores the cells
it locked when it fails. With it::

  ECO sizing: 22 of 74 patch cells resized
  ECO legalization with fill cleared 2.0 x 1.2 um around each cell failed: DPL-0036
  ECO 74 cells added, 0 base cells moved, 8866 fill cells replaced, 7493 nets to route

Against the revision's goals (at most 150 cells added and 600 moved) that is 74 and 0.

Not finished: the whole-block route without fill was stopped in its second pass (15,486
violations at 90%) after 68 minutes on 8 threads, to leave the machine to a CI trial, so
extraction, the ECO timing report, the route's peak memory, views and sign-off were not
reached.
