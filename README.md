# Yalu-MBU

Yalu-MBU is the multicast message batching unit of a graph-analytics NIC. Software sends
tagged updates on a 128-bit valid/ready stream; the unit looks up each update's multicast
group, walks the group's destination list over eight lanes and appends a copy of the update
to a batch buffer of every destination endpoint in eight queue banks. Full or aged batches
leave on a 256-bit stream to the transmit pipeline. A four-phase register port on its own
clock loads the tables and reads the counters. The block is one flat level, `yalu_mbu`, in
ASAP7 at 1.06 GHz (943 ps) with 21 SRAM macros; the NIC carries four instances.

It comes in two revisions with the same outline, pins, macros and clock tree. The **base
revision** is built from the frozen RTL. The **ECO revision** adds the small-batch mode
(`CONTROL` bit 1: every bank seals a batch at four entries while it is set) as a scripted
ECO on the base's routed database. The integration notes say which to take.

![Base revision of run R42 (release 1.2), routed: macros labelled, cells coloured by unit, keep-out hatched](runs/img/r42_base.png)

## Status: release 1.2 (run R42), base revision, not signed off

**Release 1.2 is run R42: `make signoff` from an empty `build/` in a clean clone of commit
7177d42, with the duplicate window's mend and the shift constraints that time every
register behind a clock gate. It built the base revision to its views; the base was then
judged by hand with the commands that `make signoff` uses. Neither revision is signed
off, and the ECO revision of this RTL has no layout yet.** The run record (run R42 in the
runs folder) gives each stage's figures, the worst paths and what was done by hand:

- `make signoff` was stopped when the base's views were written, at the start of its ECO
  stage. A full run takes about eight hours on this machine at R42's pace (base to its
  views 4 h 36 min, of which the detailed route 125 min), more than the time left for the
  ECO revision's stage, its route and both sign-off runs one after the other.
- The base's sign-off run, `signoff run signoff/yalu_mbu.toml -j 12 --record`, ran at
  commit d5c5a40 (pending rows narrowed; no stage input changed). About an hour in, the
  machine was replaced and the run, its output and R42's databases were lost; the
  results below are those read from its log before then. drc had failed, so its verdict
  is FAIL. The base's project checks had run beside it, one after the other, with the
  variables that `make signoff` gives them.
- The ECO revision's synthesis of the patched RTL and its project checks that need no
  layout (xcheck, the ECO patch script's cases, check-small-rate, each with its failing
  cases) ran by hand in the same clone while the base was built.

| | base revision (R42) | ECO revision |
|---|---|---|
| `signoff run` | **FAIL** on drc (not listed), read from its log before the verdict line: the run's output was lost when the machine was replaced, about an hour in, with routing, antenna, clocks, sdc, constrained, exceptions, levels, goals, faults, record and lock not yet reported; 18 checks had passed and slack and electrical were open on their item rows | not run on a layout of this RTL: its last layout, R24's (release 1.1), predates the mend; its `signoff run --only lock,design,bench,coverage,mutants` on R42's clone read design 14 of 14, bench 16 of 16 and coverage pass before it was lost with the machine, mutants not yet reported |
| project checks (each with its failing cases) | 12 of 14 targets pass, and every failing case fails as it must; `make check-floorplan` is open on its listed utilization (49.98%); `make check-clock` fails on core_clk skew (96.5, 86.3 and 83.1 ps at SS, TT and FF against 80, 70 and 60) and on 62 clock-network pins over 60 ps at TT | xcheck, check-eco-patch and check-small-rate with their failing cases: every check passes but check-small-rate, which is open on its listed miss; the layout checks need its layout |
| open items | drc (fails, not listed); setup, hold and signal slew on their item rows; check-clock (skew); starting utilization; the sign-off checks not reported before the run was lost | the layout and its sign-off; small batches (check-small-rate) |

## Targets and measured results

Each figure names its run. "R42 sign-off" is the base's `signoff run` on R42's databases,
"R42 `make check-...`" a project check on them; bench figures name the binary that made
them. The ECO revision's last layout figures, R24's, are in the history of releases and
runs.

| target | specification | base revision | ECO revision |
|---|---|---|---|
| sustained rate, fan-out four (test=workload: 64 groups of four endpoints in four banks, each endpoint in one group, random group order, `AGE_LIMIT` 0x0800, window of 16,384 cycles from 3,000 after the traffic) | 1.0 update a cycle, idle counter still | 1.0000 on each of seeds 1 to 18, the idle counter moving by 0 to 6 in the window (0 with seed 1, the one that the bench and sign-off run); readings of those seeds, not a bound: other seeds read lower and move it by more (0.9989 and 9 at worst over 480 seeds) (`make sim` binary at commit 7a4ac19, `+seed=N`) | the same with the bit clear (`make eco-sim` binary) |
| sustained rate, small batches (test=small_rate: the same workload with SMALL_BATCH set) | (ECO) 1.0 update a cycle | no such mode | **0.9982 to 0.9997** over seeds 1 to 18, the idle counter moving by 8 to 27 (seed 1: 0.9987 and 17, R42 `make check-small-rate`); other seeds read lower and move it by more (0.9968 and 40 at worst over 480 seeds); a listed miss (`make eco-sim` binary at commit 7a4ac19, `+seed=N`) |
| burst of full lines to eight banks, while no slot receives more entries than its two buffers hold (test=burst: 512 lines over 32 groups, each line naming one slot in every bank) | 8 destinations a cycle | 512 lines taken in 512 cycles, eight destinations a cycle, which the run checks; its figure of 7.96 appends a cycle is an estimate from two banks' append counters read about 300 cycles apart (R42 sign-off bench) | the same (ECO revision's bench) |
| cells | about 52,000 (estimate) | 134,517 after synthesis, 145,176 placed after routing (R42) | 135,011 after synthesis of the patched RTL (R42's ECO synthesis); not laid out |
| core clock at SS | WNS 0 | WNS -119.0 ps, TNS -15.28 ns, 402 endpoints, from the crossbar's retimed core reset copy to the grant FIFO clock-gate enables of banks 2 and 3 (R42 sign-off) | not laid out |
| hold, func and shift | met at SS, TT and FF | met at SS and TT; FF -0.4 ps at one lane FIFO scan input in func and in shift, where every register behind a clock gate is now timed (102,664 endpoints) (R42 sign-off) | not laid out |
| clock insertion, skew, slew | the specification's budgets | insertion 440.8 ps at SS (500); core_clk skew 96.5 ps SS, 86.3 TT, 83.1 FF (80, 70, 60); SRAM clock pins -37.8 to -6.8 ps from the register median (40); 62 clock-network pins over 60 ps at TT, worst 136.0 ps at the input of clock-gate buffer clkbuf_gate_94 (R42 `make check-clock`); sign-off's clocks check had not reported when R42's sign-off run was lost | not laid out |
| signal slew | 320 ps at SS | 42 pins over at SS, up to 470.0 ps at a crossbar net; 3 at TT and 2 at FF, at the scan-enable split buffers; no capacitance pin over (R42 sign-off) | not laid out |
| routing | no violation | 0 router violations (R42 route); sign-off's routing and antenna checks had not reported when the run was lost | not laid out |
| static IR drop | at most 3% per rail | VDD 1.91% (13.4 mV), VSS 2.53% (17.7 mV) (R42 sign-off) | not laid out |
| global-route overflow | none before detailed routing | 65 overflowed edges (M2 13, M4 24, M5 1, M6 27), 67 congestion markers, routed without violation (R42) | not laid out |
| detailed route | under 36 GB | 0 violations, 125.5 min for the step on 14 threads, 37,409 MiB (R42) | not laid out |
| SLVT share, channels | at most 32%; at most 1% of channel cells above 90% | SLVT 6.55% of cells (R42 `make check-vt`); 0.14% of the routing cells in macro channels above 90% (M6 over the macros: 3.69% of its cells) (R42 `make check-channels`) | not laid out |
| scan chains | 16, shift through every chain | 16 chains, 30,821 flops (15 of 2,044 or 2,045 on core_clk, 147 on reg_clk); shift passes through every chain (R42 `make check-scan`) | not laid out |
| starting utilization, outline, keep-out | 48%, about 1.6:1, a tenth | 49.98% at global placement (50.42% placed), over the 48% within one point, a listed miss (R42 `make check-floorplan`); 369.8 x 231.1 um (1.600); 57.9 x 131.8 um, 8.9% (R42) | the same outline |
| power (estimate) | | sign-off's power check passed (R42); its figure was lost with the run's output before it was read | not laid out |

## What was run, and what was not

- Run R42 (release 1.2): `make signoff` at commit 7177d42 from an empty `build/`, every
  base stage from synthesis to the views, stopped at the start of the ECO stage; the
  base's `signoff run --record` and its fourteen project checks by hand (above); the ECO
  revision's synthesis and its layout-free project checks by hand; `make picture`.
- Run R41: `make signoff` at commit e517d8c; its base was built and judged in part, and
  its databases were lost with the machine's cache before its ECO stage ended (its record).
- Not run on this RTL: the ECO revision's layout, views, sign-off and layout checks;
  `signoff run --release`; the timing ECO stage (off); `make model` after commit 66e2345;
  a `--seed` review of the DRC windows or mutants. ASAP7 has no LVS deck: sign-off's LVS
  traces metal and vias to the cells' pins and extracts no device. The SRAMs have typical
  timing views only, so every path through a macro is an estimate at SS and FF.

## What is open

Release 1.2 (R42) is not signed off. Each item below that sign-off judges has its row in
`signoff/pending` with its figure and cause; every figure is R42's base unless named.

- DRC (`drc`, not listed, so the verdict is FAIL): 4 of the 7 rules that sign-off judges
  fail in its 178 sampled windows of 888. V5, V6 and V7 spacing (8 markers each) lie in
  the power grid's via stacks at (202.3 to 207.7, 113.2 to 113.3) um, where three cuts of
  each layer stand 30 to 40 nm apart, against 33 and 45 nm; sign-off points at the cut
  pitch of the grid's `add_pdn_connect` via arrays. V1.S.2 (corner-to-corner spacing of
  V1) has 2 markers at signal vias. R41's base failed as many rules (which ones was not
  read). The power grid stage and the route must run again, or a scripted
  ECO of the routed database must remove the cuts; neither was run.
- Setup (`slack`, row setup/func/SS): -119.0 ps at SS, 402 endpoints, -15.28 ns. Every
  listed path runs from the crossbar's retimed core reset copy through six wire buffers
  and two AO21x1 at 168 ps of slew to the enables of the grant FIFO clock-gate clones of
  banks 2 and 3, whose clock arrives 93.5 ps before the launch. The global route stage
  ended at -34.7 ps with placement-estimated wires; the detailed route and extraction
  added the rest.
- Hold (`slack`, rows hold/func/FF and hold/shift/FF): -0.4 ps at FF at one lane FIFO
  scan input in both modes; met at SS and TT.
- Signal slew (`electrical`, rows slew/func and slew/shift at SS, TT and FF): 42 pins over
  320 ps at SS (worst 470.0 ps at a crossbar net), 3 at TT and 2 at FF at the scan-enable
  split buffers; no capacitance pin over.
- Clocks (`make check-clock`, a project check that fails): core_clk skew 96.5 ps at SS,
  86.3 at TT and 83.1 at FF against 80, 70 and 60 (R41: 149.3 ps at SS), from the
  earliest SRAM clock pins to the latest registers, bank 4's grant FIFO; 62 clock-network pins over 60 ps
  at TT, worst 136.0 ps at a clock-gate buffer's input. Insertion (440.8 ps at SS) and
  the SRAM clock pins' offsets (-37.8 ps at worst) meet their budgets. Sign-off's own clocks check had not reported when R42's sign-off run was lost.
- Starting utilization (`make check-floorplan`, project key `floorplan-utilization`):
  49.98%, over the specification's 48% within one point; the outline is fixed.
- Sign-off record: R42's `--record` run was lost before it wrote the record, so the
  record's rows of both revisions still hold R24's figures.
- ECO revision: the current RTL's ECO revision (with the duplicate window's mend) has not
  been laid out or judged on a layout. It needs a routed base of this RTL: R42's databases
  were lost with the machine, so the base must be built again first.
- Small batches (`make check-small-rate`, project key `small-rate`): with the bit set the
  sustained workload reads 0.9982 to 0.9997 updates a cycle over seeds 1 to 18, and the
  egress idle counter moves by 8 to 27 in the window (seed 1: 0.9987 and 17); other seeds
  read lower and move it by more (0.9968 and 40 at worst over 480 seeds). test=small_rate
  runs outside sign-off's benches, so coverage and mutants judge the ECO revision's other
  runs.
- Idle counter in the sustained workload: test=workload passes with the testbench's seed,
  but 9 of the seeds 1 to 18, which no check runs, move the counter by 1 to 6 (other seeds
  by up to 9, at a rate down to 0.9989, over 480 seeds), in gaps where almost nothing was
  sealed (specification, section Throughput). A complete batch of a row without an offer
  can wait up to 56 cycles for its pick in that run, and the pick gives no bound.
- Memory and duration: the detailed route peaked at 37,409 MiB, over the 36 GB target, and
  took 125.5 minutes; `make signoff` runs its stages and its two sign-off runs one after
  the other, so that a full run takes about eight hours at R42's pace.
- The ECO stage routes the whole block again rather than only the patch's nets: three
  ways of an incremental route failed (specification, section ECO stage).

## RTL freeze

The RTL was first frozen at commit a62c733, and again at commit c497ead for release 1.1
after three changes, each named with its reason in that commit: one retimed copy of the
core's internal reset for each unit, lane FIFO and bank; the egress idle counter redefined
to count output restarts while a chosen batch waits; and each bank's seal compare mapped
as a module of its own, so that its net carries the ECO margin. It was frozen again at
commit a84ceb4 after two more: a core reset copy for each egress engine (commit 84386dd),
and three batches per egress engine with the offer-first pick. It was frozen again at
commit b878a22 after two more: the crossbar's stage register with a four-entry grant FIFO
(commit 062009f, for R24's crossbar paths) and the bank's head view (commit b878a22, for
R26's append loop). From there on an RTL change needs a reason from a report, a review or
a failing test, named in its commit: since then the duplicate window's mend (commit
7a4ac19, design review finding D24, for a copy decided exactly 2,048 cycles after an
append made in a tick cycle) and the bank's next-word fill written so that Icarus can
elaborate it (commit 7177d42, for the four-state power-up check). The outline is fixed by
its core height in `flow/config.tcl`, and CI runs coverage.

## Use

Tools that the project needs, all installed on the build machine: the `signoff` command
(the project's sign-off), Yosys 0.69 with `read_slang`, OpenROAD, OpenSTA, Verilator 5,
Icarus Verilog 13, KLayout, and `rumur` (Debian package, for `make model` only). The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, synthesis to global placement, `signoff run --early` on the placed database, the four-state power-up run and its spoiled copy, the floorplan and scan check and its failing cases, and the ECO patch script's cases with the one that must fail |
| `make sim` | the fourteen bench runs in Verilator, as signoff runs them |
| `make xcheck`, `make xcheck-bad` | four-state power-up run in Icarus, and the same on a spoiled copy that must fail |
| `make model` | the Murphi models of the queue bank (outside CI) |
| `make synth floorplan scan pdn place` | the flow stages to placement, each with its checkpoint in `build/flow/` |
| `make cts groute route finish gds views` | clock trees, global routing with repair, detailed routing and fill, extraction and final timing, GDS, and the base revision's hand-off views (LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, pin order) in `build/flow/views/` |
| `make timing-eco`, `TIMING_ECO=1` | setup and hold repair on the routed database (once per mode) between the route and `finish`; off by default, since its route did not converge on R15 |
| `make signoff` | both revisions: every base stage to its views, then the ECO revision on the base's final database to its views; `signoff run` in full on each (one after the other), then every project check on each; it fails unless both verdicts are SIGNOFF PASS and every check passes, and `build/signoff/summary.txt` lists each result |
| `make check-scan`, `check-channels`, `check-vt`, `check-clock` and their `-bad` targets | scan shift simulation of every chain with the off-chain flop query, channel usage from global routing, SLVT share, clock insertion delay, skew and slew of every sink in each mode and corner; each with its failing cases |
| `make picture` | the final layout drawn with macros labelled, cells coloured by unit and the keep-out hatched |
| `make eco-src`, `eco-sim`, `eco-function` | the ECO revision: the patched RTL, model and bench under `build/eco/src`, its bench runs, and `signoff run --only lock,design,bench,coverage,mutants` on `signoff/yalu_mbu-eco.toml` |
| `make eco-layout`, `eco-views`, `eco-picture` | the ECO stage on the base's final database (`ECO_BASE_DIR`, default `build/flow`): synthesis of the patched RTL, the patch against the base netlist, its cells placed and sized among the locked base cells, the block routed again from its global route, extraction, GDS; then its views in `build/eco/flow/views/` and its layout picture with the new cells ringed |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan and scan check, and its failing cases |
| `make check-small-rate`, `make check-small-rate-bad` | test=small_rate of the ECO revision (seed 1) outside sign-off's benches, read from its `FIGURE` and verdict lines (open while its miss is listed under the project key `small-rate`), and four spoiled logs that the reader must fail |
| `make check-eco-patch`, `make check-eco-patch-bad` | the ECO patch script on three small cases (a port read, a port driven, a register renamed by synthesis), and a spoiled patch that joins a cell to the bare port `reg_wdata[1]`, which the check must fail |

A base stage is redone when the content of its inputs changes; the ECO stage's steps follow
their inputs' dates. `NUM_THREADS` (default 8) and `ROUTE_THREADS` (default 14, for the
detailed routes) are fixed for repeatable runs. Detailed routing peaked at 37,409 MiB in
R42 on 14 threads (47.8 GB in R13 before the rail cuts were thinned), so it fits the 48 GB
machine with little to spare and runs alone: `make signoff` runs its stages one after the other, its
two sign-off runs too (side by side, as up to commit 89059dd, they took more than the
machine's memory in R24, and the kernel killed the ECO revision's run).
A `make signoff` from an empty `build/` took 4 h 53 min in R17 (base to views 2 h 21 min,
ECO stage 1 h 14 min, the two sign-off runs 40 min, the project checks 38 min); in R42 the
base alone took 4 h 36 min to its views (the tree stage 23 min, global route 62 min, the
detailed route 125 min), with a CI trial beside its synthesis and placement. `build/` may be a link to a
cache folder.

## History

The status, targets and open items of release 1.1 (run R24), release 1.0 (R17) and the
runs between them and up to R40 are kept, as they were written then, in the history of
releases and runs in the runs folder. Each run has its record there and a row in the runs
table.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `yalu_mbu.sv` |
| `tb/`, `model/` | the top-level testbench and the reference model; local cell and SRAM models in `tb/models/` |
| `model/murphi/` | Murphi models of the bank's batch-buffer life cycle |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage; `config.tcl` and `back_config.tcl` hold the settings by stage |
| `scripts/`, `tests/` | the project's own checks and their test cases |
| `signoff/` | the sign-off configurations of both revisions, the specification's locked limits and the pending list |
| `eco/` | the ECO revision's patches to the RTL, bench and model, and its design file |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
