R06: a sealed batch held back by the drain priority
===================================================

Runs: ``make model`` (fourth run, ``bank_pipeline_wait``), a full-size reproduction in a
scratch bench, and the bench's ``test=workload`` (``make sim``) with three versions of the
bank's offer rule.

The Murphi model of the append pipeline bounds the wait of a sealed batch, and its fourth
run failed on the bank of commit 066ca0f. The drain priority offers the slots whose active
buffer is half full or blocked first. While one slot stays in that state, for example with
one append a cycle to one endpoint, every offer goes to it and a sealed batch of another
slot in the same bank is never offered. At full size 1,994 batches of slot 1 passed while
slot 0's aged batch waited for over 20,000 cycles.

Fix
---

The bank keeps the priority but counts priority offers in a row. After three, the next
offer goes round robin over every slot with a sealed batch, with an arbiter and pointer of
its own, so a sealed batch is offered within 128 offers of its bank.

.. list-table::
   :header-rows: 1

   * - offer rule
     - updates_per_cycle (test=workload)
     - wait of a sealed batch
   * - priority alone (066ca0f)
     - 1.0000
     - unbounded
   * - priority and round robin alternating
     - 0.9995
     - 64 offers
   * - fourth offer round robin (this fix)
     - 1.0000
     - 128 offers

The alternating rule was tried in the working tree only and not committed. The other
eleven bench runs passed with each rule. The Murphi model and a directed bench check of the
bound follow the fix in later commits.
