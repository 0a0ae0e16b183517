R10: detailed route stopped by the machine's memory
===================================================

Run: ``make route BUILD_DIR=build/flow2`` (eight threads) on the R09 global route, with the
back-end scripts that commit 1762de0 holds. ``flow/back_config.tcl`` was edited while the
run was going (comments, the form of the fill list and the pass limit), so its exact
content at the start is not on record. Fill and decap cells were placed first (224,053
instances). The router was killed by the kernel's out-of-memory handler
after 37 minutes, at 44.4 GB of the machine's 47 GB, in its first pass.

::

  [INFO DRT-0194] Start detail routing.
  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 10% with 0 violations.
      elapsed time = 00:02:17, memory = 18564.11 (MB).
      Completing 20% with 9865 violations.
      elapsed time = 00:04:58, memory = 33307.68 (MB).
      Completing 50% with 20468 violations.
      elapsed time = 00:14:07, memory = 37038.73 (MB).
      Completing 80% with 30093 violations.
      elapsed time = 00:28:23, memory = 42294.43 (MB).
  Out of memory: Killed process 13462 (openroad.bin) anon-rss:44420468kB

A shake-out of the same scripts on the R05 database (152,000 cells after the tree) was
stopped twice for memory: 41.2 GB at 40% of the first pass with eight threads, 34.5 GB at
30% with four.

Diagnosis
---------

The router's memory grows with the part of the die it has routed, not with its threads,
so fewer threads only slow the growth. Pin access and track assignment took under 5 GB.
The region query holds 6.08 million V1 shapes from the M1 and M2 rails of the power grid,
which is the first suspect. The fill and decap instances that go in before routing were
measured apart (below) and account for little. The violation count in a first pass is a running
total and says nothing yet about convergence.

Next
----

- Measure the router's memory with and without the M1 to M2 rail vias, then route the die
  in the configuration that fits.
- A rerun with four threads from the same database reached 17.7 GB at 10% of the first
  pass (4 minutes) and 32.8 GB at 20% (10 minutes), the same as with eight threads. It was
  stopped there, since it could not finish in the session.
- A scratch session (its script not committed) ran ``detailed_route`` with four threads on
  the same global route without fill: 3.3 GB at the start of routing against 4.6 GB with
  fill, then 16.1 GB at 10%, 30.4 GB at 20% and at 30% of the first pass. Fill accounts
  for about 2.5 GB, so it is not the main cause. The rail vias remain to be measured.
