R11: detailed route of the R09 database with swap
=================================================

Run: ``make route BUILD_DIR=build/flow2 ROUTE_THREADS=8`` on the R09 global route, with the
scripts of commit d664036, after a 48 GB swap file was added to the machine's 47 GB of
memory. The router finished its first pass this time and was stopped by hand early in
the second, because the R12 tree had been built in the meantime and its database is the
one worth routing.

::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 80% with 30093 violations.
      elapsed time = 00:30:56, memory = 42636.66 (MB).
      Completing 100% with 37445 violations.
      elapsed time = 00:47:53, memory = 41342.19 (MB).
  [INFO DRT-0199]   Number of violations = 49396.
  [INFO DRT-0267] cpu time = 05:53:25, elapsed time = 00:48:03, memory = 40356.54 (MB), peak = 44582.64 (MB)

The first pass ran exactly as in R10 (30,093 violations at 80%, as before), so the
router repeats at eight threads. Its peak was 44.6 GB, which the machine alone could not
hold beside the other runs. The swap held at most about 5 GB, while the R12 tree and
global route ran beside the router.

Violations after the first pass, by layer (the router's table, abridged):

::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  Metal Spacing      450      0   1241      0   2986      0   1141      0    339      0     88
  Short                0      1   4497    189   1299     26    751     55    245      2     31
  eolKeepOut           0      0  15729      0   1893      0   1499      0    234      0     20

Most violations sit on M2, where the cells' own pins and the rails leave the fewest free
tracks. They are a first-pass count, which later passes bring down, and they say nothing
yet about the result.

What it decided
---------------

- Routing this die needs about 45 GB, so ``make route`` needs swap on a 48 GB machine. The
  README says so.
- The R09 database was not routed further. The R12 tree (``r12_cts_gates.rst``) came
  out of repair at -70.9 ps of setup and -28.5 ps (SS) and -42.2 ps (FF) of hold, against
  -115.1, -96.5 and -68.4 ps for R09, with 4,900 fewer cells.
