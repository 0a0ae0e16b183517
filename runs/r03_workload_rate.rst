R03: sustained workload below one update a cycle
================================================

Runs: the bench's ``test=workload`` (four destinations in four banks per update, random
endpoints, ``in_valid`` and ``out_ready`` held high, a 16,384-cycle window after the batch
store has filled), built with Verilator from the RTL with three versions of the queue bank.
Counts of stalled grants, credit stalls and idle output cycles came from a scratch copy of
the RTL with print statements, which was not committed.

.. list-table::
   :header-rows: 1

   * - queue bank
     - updates_per_cycle
     - bank stall cycles in the run
   * - first version (offer after the last entry has left, registered take)
     - 0.9846
     - not counted
   * - committed bank without drain priority
     - 0.9952
     - 90 (two banks)
   * - committed bank with drain priority (commit 4b8ecef)
     - 1.0000
     - 0

Diagnosis
---------

The egress idle counter stayed at 0 in every run, so the output never waited with a loaded
batch. The lost handshakes all followed bank stalls: a slot received its ninth entry while
its older sealed batch still waited in the bank's round robin, the grant FIFO head held,
the lane heads for that bank waited, the lane credits ran out and ``in_ready`` fell (79
cycles of ``in_ready`` low with ``in_valid`` high in the scratch run). The output runs at
exactly its capacity in this workload, so a sealed batch can wait many tens of cycles, and
a round robin over 32 slots does not serve the slot that needs it first.

Fix
---

The bank now offers first the slots whose active buffer is at least half full or blocked,
and offers the next batch as soon as the current drain has issued its last read, with the
take seen in the same cycle. The workload then ran at 1.0000 with no stalled grant, and
``signoff run --only lock,design,bench`` passed all twelve runs with
``bench_updates_per_cycle`` = 1.

Open
----

The hot-group run reaches 0.80 updates a cycle for one group streamed alone, which is
outside the full-rate bound that the specification states (each endpoint at most one
append every two cycles); the run checks the bound and passes.
