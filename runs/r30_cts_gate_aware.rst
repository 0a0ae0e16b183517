R30: the tree builder's own gate-aware tree on R24's placement
==============================================================

The present tree stage takes the SRAM clock pins and the clock gates off the clock nets,
clones each gate over clusters of its registers and joins gates and SRAMs to the
builder's register tree afterwards. Routed, it gave R24 177.1 ps of core_clk skew at SS,
with the spread arising below the builder's leaves (design review, finding D16). R30
tries the other way: every sink stays on the clock nets, the builder makes its own tree
below each of the 194 RTL gates and balances the latencies, and no gate is cloned.

R30 ran the tree stage (``flow/cts.tcl``) with ``CTS_STYLE=gate_aware`` on R24's placed
database and the global route stage (``flow/groute.tcl``) on its tree database, in a
clone of its own, with the code of commit b88e2b8 (its comments were edited after the
run). The style lost on every figure but skew, and commit 03da120 takes it out of the
flow again, so the code stays in the history only. Against R24 the tree stage also has
twelve reset delay buffers instead of six (R28), and the global route stage repairs setup
on 5% of the failing endpoints instead of the worst alone (R26)::

  CTS_STYLE=gate_aware BUILD_DIR=build/flow openroad -exit -no_init -threads 4 \
    -log build/flow/6_1_cts.log flow/cts.tcl
  BUILD_DIR=build/flow openroad -exit -no_init -threads 3 -log build/flow/6_2_groute.log groute_wrap.tcl

The global route ran on 3 threads so that the measuring sessions below could run beside it
on one, from a scratch wrapper (``groute_wrap.tcl``, not committed) that sources
``flow/groute.tcl`` and then writes the stage's global-route parasitics to a SPEF file.
That stage was stopped in its hold repair after 68 minutes (below), so it wrote no
database and no SPEF file.

How the clocks were read
------------------------

A scratch OpenROAD session (not committed and not a project check) loads a database with
one corner's libraries and the functional constraints, and reads either the placement
estimate or a SPEF file. It lists every register and SRAM clock pin with its worst rising
arrival and its slew, each gate's clock arrival against its registers' median (the
gate's lead, which its enable path loses), and the ten enable pins of least setup slack.
A register is gated when it is reached from a gate's output through buffers. The
stage summaries' own ``clock_arrival`` lines count every register below a gate-aware
gate as free, because a buffer drives it, so they are not used for the classes here.

- Tree stage: the placement estimate of ``6_1_cts.odb``, for R24 and for R30.
- Global route: a fresh ``global_route`` with the stage's layer adjustments, since the
  databases do not keep the global routes that the timer needs. For R24 it ran on its
  ``6_2_groute.odb`` and read setup at SS -181.6 ps on 2,773 endpoints, where the stage
  itself had ended at -159.4 ps on 2,543, so the two routes are alike but not the same.
  For R30 it ran on ``6_1_cts.odb``, since the global route stage wrote no database. The
  clock nets are the tree stage's in both, and the global route stage's repairs change no
  clock net, but R30's data paths lack that stage's repairs.

The estimates use one resistance and capacitance for every corner, so one SPEF file from
each estimate served all three corners. The global-route SPEF files were also given to
``scripts/check_clock.tcl`` (``CLOCK_ODB``, ``CLOCK_SPEF``, ``CLOCK_DIR``, as
``make check-clock`` sets them), so its skew, insertion, SRAM offset and slew figures
below are the project check's own reading of the two global-route estimates, in both
modes. It fails on both databases: 8 failures on R24's and 16 on R30's.

The builder alone
-----------------

The first tree stage (no balancing of our own) was stopped in its hold repair. From its
log::

  [INFO CTS-0011]  Clock net "core_clk" for macros has 215 sinks.
  [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 8781 sinks.
  [INFO CTS-0033] Balancing latency for clock core_clk
  [INFO CTS-0036]  inserted 127 delay buffers
  [INFO RSZ-0046] Found 16815 endpoints with hold violations.

The tree was built with ``-balance_levels``, which this OpenROAD accepts but calls
obsolete (CTS-0132), and with the stage's own sink clustering options. The builder puts
the 194 gates on its macro tree with the 21 SRAMs, builds a register tree
of nine levels and a tree of two or three levels below each gate, and inserts delay
buffers to balance them. Within one gate the registers came within 9 ps of each other
(median, 23 ps at most), but the gates' subtrees did not land on the free registers: read
at SS on placement parasitics, their register medians lay from 80.5 ps early to 43.6 ps
late, and the SRAM clock pins from 50.6 ps early to 49.4 ps late. The latest SRAM pin
(bank 4's ``u_queue_0``) sat at the end of a private chain of six delay buffers. All
registers spanned 334.6 to 476.2 ps (141.6 ps, R24 63.8 ps), and hold at FF read -76.7 ps
on 16,815 endpoints before repair. Setup after repair read -69.3 ps on 580 endpoints.

What changed
------------

The tree stage now corrects the builder's balance by whole buffer stages. A gate (by its
registers' median) or an SRAM clock pin more than 14 ps from the free registers' median
is moved one BUFx12 stage (about 28 ps at SS) for each 28 ps of offset, in two passes:
tree buffers go in front of an early pin, a late pin first skips buffers that drive it
alone, and a late gate on a shared net gets a buffer of its own fed from that many
stages further up. From the final stage's log::

  CTS balance pass 1: free register median 423.2 ps, gates and SRAMs -80.5 to +49.5 ps, 47 delayed, 91 late
  CTS balance pass 2: free register median 423.2 ps, gates and SRAMs -23.3 to +36.1 ps, 11 delayed, 32 late
  CTS balance: 139 buffers added, 52 skipped, gates and SRAMs -32.1 to +29.6 ps from the free register median

A first version moved a late gate onto the net above its driver instead. The builder's
delay buffers drive up to 34 gates, so the moves loaded those nets further: that tree
stage left gates up to +43.5 ps late, all registers over 73.6 ps at SS, and hold at FF
-46.1 ps on 2,354 endpoints after 5,981 hold buffers. Its database is not routed.

In every run here the gates take ``ICGx5`` SLVT, the clones' master, instead of the
RTL's ``ICGx1`` LVT, since each drives a subtree.

Figures
-------

Tree stage with placement parasitics, then global route. Skew and insertion span every
core_clk register and SRAM clock pin. The lead is a gate's clock arrival before its
registers' median, at SS.

=========================================  ===================================  ===================================
figure                                     R24 (clones)                         R30 (gate-aware)
=========================================  ===================================  ===================================
**tree stage**
core_clk skew SS, TT, FF                   63.8, 56.9, 54.8 ps                  69.2, 61.4, 61.2 ps
register and SRAM arrivals, SS             343.8 to 407.6 ps                    387.0 to 456.2 ps
SRAM pins from the free median, SS         -32.6 to +17.1 ps                    -8.3 to +24.3 ps
register clock pins over 60 ps, TT         0 (worst 27.7 ps)                    30 (worst 65.7 ps, slot groups)
gate lead, SS                              24.7 ps median, 19.0 to 36.0         86.6 ps median, 70.2 to 117.4
                                           (4,327 clones)                       (194 gates)
enable pins failing setup, SS              69, worst -61.6 ps                   0, worst +7.5 ps
setup after repair, SS                     -72.1 ps, 526 endpoints, -10.67 ns   -62.5 ps, 654 endpoints, -12.49 ns
hold after repair, FF                      +1.0 ps                              -52.4 ps, 2,342 endpoints, -22.63 ns
hold buffers                               1,376                                10,228
cells, stage time                          147,676; 1,447 s on 8 threads        150,385; 1,232 s on 4 threads
**global route**
core_clk skew SS, TT, FF (check_clock)     129.2, 115.9, 109.9 ps               122.3, 114.1, 115.0 ps
insertion, SS (budget 500 ps)              352.5 to 481.7 ps                    407.2 to 529.6 ps
SRAM pins from the register median, SS     -37.6 to +30.7 ps                    -28.0 to +40.9 ps
clock pins over 60 ps, TT (check_clock)    162, worst 137.6 ps at a gate        712, worst 289.9 ps at a lane FIFO
                                           buffer                               register
of them register clock pins                23, worst 116.8 ps                   572
arrival less the tree stage's, free        +24.0 ps mean, +74.8 worst           +16.0 ps mean, +80.9 worst
the same, gated registers                  +22.4 ps mean, +89.8 worst           +23.4 ps mean, +100.3 worst
the same, SRAM pins                        +20.3 ps mean, +66.1 worst           +20.6 ps mean, +68.6 worst
sinks more than 15 ps off                  19,839 of 28,289                     18,419 of 28,289
gate lead, SS                              25.4 ps median, 19.5 to 64.4         93.0 ps median, 71.8 to 133.9
enable pins failing setup, SS              187, worst -114.2 ps                 23, worst -113.5 ps (no global-route
                                                                                repair)
setup before repair, SS (stage's route)    -251.3 ps, 3,456 endpoints           -295.7 ps, 2,764 endpoints
setup after repair, SS (repair's report)   -139.99 ps, 2,478 endpoints          -83.48 ps, 835 endpoints, -20.87 ns
                                           (R26 on R24's tree: -78.39, 1,202)
hold, FF                                   +3.7 ps after 2,482 hold buffers     8,764 endpoints, worst -115.3 ps;
                                                                                stopped after 100 passes
overflow after global route                0                                    14 (M4 1, M5 1, M6 5, M7 7)
=========================================  ===================================  ===================================

The stage summaries give the setup, hold, buffer and cell figures, the scratch session
the arrivals, slews, leads and enable slacks, and the logs the repairs' own reports. Port
skew is not measured: the clock check does not report it, and sign-off was not run.

Enable paths
------------

The gate-aware tree clocks each gate three to four times as far ahead of its registers
as the clones do: 86.6 ps at SS at the median against 24.7 ps, because the builder's
subtree below a gate takes two or three buffer stages where a clone drives its registers
directly. This is R12's finding again. Even so, R30's enables pass at the tree stage and
R24's do not, since one gate's enable drives one ICG pin where a bank's write gate enable
in R24 drives 20 to 236 clones (236 in banks 3 and 4, one for each register, whose spread
exceeds the 40 um bound), through chains of slew buffers. The worst enable pins at SS,
from the scratch session:

=========  =========  ====================================================  ========================================================
where      slack      start                                                 enable pin
=========  =========  ====================================================  ========================================================
R30 tree   +7.5 ps    ``g_bank[5]...g_slot[5].active_q``                    ``u_crossbar.g_bank[5].u_head_gate.u_icg/ENA``
R30 tree   +12.2 ps   ``u_crossbar.g_bank[5].head[1]``                      ``g_bank[5].u_bank.u_write_gate.u_icg/ENA``
R30 tree   +15.4 ps   ``g_bank[3]...g_slot[5].active_q``                    ``u_crossbar.g_bank[3].u_head_gate.u_icg/ENA``
R30 tree   +22.3 ps   ``u_crossbar.g_bank[2].head[2]``                      ``g_bank[2].u_bank.u_write_gate.u_icg/ENA``
R30 GR     -113.5 ps  ``u_egress.g_engine[3].u_engine.buffer_bank[2]``      ``...g_buffer[0].g_entry[5].u_entry_gate.u_icg/ENA``
R30 GR     -95.1 ps   ``u_crossbar.g_bank[5].head[1]``                      ``g_bank[5].u_bank.u_write_gate.u_icg/ENA``
R30 GR     -92.2 ps   ``u_egress.g_engine[3].u_engine.buffer_bank[2]``      ``...g_buffer[2].g_entry[1].u_entry_gate.u_icg/ENA``
R30 GR     -65.9 ps   ``g_bank[1]...g_slot[1].active_q``                    ``u_crossbar.g_bank[1].u_head_gate.u_icg/ENA``
R24 tree   -61.6 ps   ``g_bank[3]...g_slot[2].active_q``                    ``g_bank[3].u_bank.u_write_gate.u_icg_29/ENA``
R24 GR     -114.2 ps  ``u_crossbar.g_bank[5].head[1]``                      ``g_bank[5].u_bank.u_write_gate.u_icg_5/ENA``
R24 GR     -108.9 ps  ``u_egress.g_engine[3].u_engine.buffer_bank[2]``      ``...g_buffer[1].g_entry[5].u_entry_gate.u_icg_21/ENA``
=========  =========  ====================================================  ========================================================

"Tree" is the tree stage's database with placement parasitics, after the stage's repair.
"GR" is a fresh global route: of R30's tree database, so without the global route
stage's repair, and of R24's global-route database.

The same enables lead in both trees: the banks' write gates, the crossbar's head gates
and the egress entry gates. Each is decoded from state in the cycle it is needed:

- A bank's write gate opens on a compare of the crossbar's head pointer (``head[1]``
  through XNOR, OR4, OR5, OR5, OA33 and AND5, then fan-outs of 13 and 22). In R30 at the
  tree stage the launch register's clock arrives at 413.9 ps, the gate's capture clock
  at 275.8 ps.
- A crossbar head gate opens on an OR over the bank's slot states (``active_q`` through
  ten cells).
- An egress entry gate opens on a decode of ``buffer_bank`` through two 16-way split
  buffers, an XNOR and an OR4, and a NAND2 whose 29.7 fF net to the gate reads 396 ps of
  slew without the global-route repair.

Each of these enables can be made a register of its own, set in the cycle before from the
next state of the terms it decodes: a one-hot write select for each bank, a registered
"any slot active" for each bank's head gate, and one-hot registered entry selects in each
egress engine. The enable path is then a clock-to-output (120 to 150 ps at SS here) and a
wire into the gate's setup of about 40 ps, which leaves more than 600 ps of the 943 ps
period for the gate's lead. Whether each such register stays cycle-exact with the decode it
replaces was not examined here.

Conclusion
----------

Gate-aware, as tried here, is no better than the clones. At global route the skew reads
122.3 ps at SS against 129.2 ps, and both fail every core_clk skew budget, while R30
adds faults that R24 does not have:

- Clock slew: 712 clock pins over 60 ps at TT, worst 289.9 ps at the lane FIFO entry
  registers, against 162 pins. Below the gates the builder made leaf clusters only for
  the 236-register write gates: its log gives 0 leaf buffers for every net of 192 sinks
  or fewer, and 30 to 72 um of average sink wire for the 88-register lane FIFO entries,
  whose registers spread along the lane column. At the tree stage 30 register clock pins
  already read over 60 ps at TT, R24's none.
- Insertion: 529.6 ps at SS against the 500 ps budget, since the gated registers sit two
  or three stages below the gate and the register tree has nine levels.
- Hold: 10,228 hold buffers at the tree stage against 1,376, with FF still -52.4 ps on
  2,342 endpoints; at global route 8,764 endpoints at -115.3 ps, which did not converge.
  The worst are scan inputs of lane FIFO and egress entry registers and SRAM inputs
  (``ce_in``); the paths behind them were not traced.

Setup comes out about even: with 194 gates the enable and test enable nets stay small,
and the setup repair at global route reached -83.5 ps on 835 endpoints where R26, with the
same repair on R24's tree, reached -78.4 ps on 1,202. The gates' lead of about 90 ps is
safe only with registered enables (above), and those would also take away the clones'
first reason, the lead. The flow keeps ``clones`` as its default tree style.

What failed or was not checked
------------------------------

- The global route stage was stopped after 68 minutes, in its hold repair at 100 passes
  (289 buffers, TNS -114.7 ns), so there is no R30 ``6_2_groute.odb``, and its setup
  figure is the setup repair's own last line, before the hold repair and the incremental
  route. R30's global-route clock and enable figures come from a fresh global route of
  the tree database instead.
- R24's global-route figures come from a fresh global route of its database, which reads
  setup 22 ps worse than the stage did.
- The global route stage ran on 3 threads; the scratch sessions beside it ran on one.
- Nothing was routed in detail or extracted, and sign-off was not run, so port skew, the
  extracted clock and the removal at the reset synchronizers (R28) are not known.
- The balance step is judged at SS with placement parasitics alone. Its late gates on
  shared nets were moved by whole stages and not checked one by one.
- The registered enables were not written or simulated.
- The default style, ``clones``, was run with the same code through its tree, joins and
  slow-net pass on R24's placement (a scratch copy that stops before repair): its clock
  arrival lines equal R24's tree stage (free registers 353.8 to 407.5 ps, gated 343.7 to
  405.8 ps, SRAM pins 346.4 to 396.2 ps). Its repairs and later stages were not rerun.

.. image:: img/r30_cts.png
   :alt: R30's tree-stage database: cells coloured by unit, the 194 clock gates and 125 balance buffers ringed (R24's placement)

The ringed cells are the 194 clock gates and the 125 balance buffers left after the second
pass; the picture's legend calls every ringed cell an ECO cell.
