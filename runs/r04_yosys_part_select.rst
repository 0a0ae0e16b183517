R04: adjacency writes lost in the Yosys reading of the RTL
==========================================================

Run: ``signoff run signoff/yalu_mbu.toml --only mutants`` on commit 2ea38be. Before
it draws mutants it runs the bench on the RTL as Yosys reads it, with no mutant on. Every run
but ``test=age`` failed there, although all twelve passed on the RTL in ``--only bench``:

::

  error run: with no mutant on, run test=workload of yalu_mbu_tb does not pass on the RTL
  as Yosys reads it: BENCH FAIL egress sent 8192 beats for 16384 updates in the window
  test=config: BENCH FAIL table readback after unmapped writes: register 2fff read 00000000,
  expected ddd018b9

Diagnosis
---------

We repeated the failure outside signoff: ``read_slang``, ``proc``, ``flatten`` and
``write_verilog`` of the RTL, simulated with the same bench (build/ydbg, not committed).
A print of the expander's register-access state showed the merged 128-bit line for pair 3
with bits [127:96] zero instead of the written word, and the read of pair 3 returning zero.
The RTL merged the pair with ``access_merged[32*access_pair +: 32] = adjacency_wdata`` in an
``always_comb`` block, and read it with the same part-select; the Yosys front end dropped
that write. The synthesized netlist would have carried the same fault, and lists that used
the last pair of a line would have lost their destinations.

Fix
---

The expander selects the pair word by word (commit 71b3382). All twelve runs then passed on
the Yosys-read RTL. No other variable part-select remains in the RTL. The placement runs up
to R02 used netlists with the fault; their timing figures are not affected.
