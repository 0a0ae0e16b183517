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

![Base revision of run R43 (release 1.3), routed: macros labelled, cells coloured by unit, keep-out hatched](runs/img/r43_base.png)

## Status: release 1.3 (runs R43 and R44), both revisions laid out, not signed off

**Release 1.3 is run R43's base revision, built again from an empty `build/` at commit
e5e6216, whose power grid stage removes the duplicate via stacks that failed drc on
releases before it, and run R44's ECO revision, laid out on R43's routed base with the
same RTL and flow. Each was judged by `signoff run --record` and the project checks.
Neither revision is signed off.** The run records (runs R43 and R44 in the runs folder)
give each stage's figures and the worst paths.

- R42's databases (release 1.2, the same RTL) were lost with the machine before its
  sign-off ended; its figures stay in its record.
- R43 ran the base's stages by make one after the other (`make scan pdn`, then `make place
  cts groute route finish gds views`: 3 h 28 min from synthesis to the views), then the
  base's sign-off run and its fourteen project checks, rather than `make signoff`, whose
  ECO stage and second sign-off run would have ended after the time left for the run.
- The ECO revision's synthesis ran beside the base's global route. R44 then ran `make
  eco-layout eco-views ECO_BASE_DIR=build/flow` on R43's build (1 h 32 min), its
  sign-off run and its sixteen project checks.

| | base revision (R43) | ECO revision (R44) |
|---|---|---|
| `signoff run` | **SIGNOFF FAIL: 25 checks pass, drc fails on V1.S.2 alone (3 markers), slack and electrical are open on their item rows**; the V1.S.2 item has had its row since that run | **SIGNOFF FAIL: 26 checks pass (frozen 7 of 7, bench 16 of 16, coverage 3 of 3, mutants 2 of 2 on its own benches without test=small_rate), drc fails on V1.S.2 alone (2 markers), slack and electrical fail**; the ECO revision's item rows were written from this run's figures afterwards |
| project checks (each with its failing cases) | 12 of 14 targets pass, and every failing case fails as it must; `make check-floorplan` is open on its listed utilization (49.98%); `make check-clock` misses on core_clk skew (112.6, 97.9 and 91.3 ps at SS, TT and FF against 80, 70 and 60), on the group lookup table's clock pin at -40.3 ps from the register median (40), and on 84 clock-network pins over 60 ps at TT, each now on its item row: run again on R43's base with the rows, the check reads open on its 10 listed misses and check-clock-bad still fails both cases | all sixteen with their failing cases (R44, with the rows of commit d6324da): 13 pass, and check-floorplan (49.98%), check-small-rate (0.9987, seed 1) and check-clock (skew 110.6, 96.3 and 91.0 ps; the group lookup table's clock pin at -40.0 ps; 82 clock pins over 60 ps at TT) read open on their listed misses |
| open items | drc V1.S.2, setup, hold and signal slew on their item rows; check-clock's skew, macro and slew items; starting utilization | drc V1.S.2, setup, hold and signal slew on their item rows; check-clock's items; starting utilization; small batches (check-small-rate) |

## Targets and measured results

Each figure names its run. "R43 sign-off" is the base's `signoff run --record` on R43's
databases, "R43 `make check-...`" a project check on them; bench figures name the binary
that made them. "R44 sign-off" and "R44 `make check-...`" are the same on the ECO
revision's databases.

| target | specification | base revision | ECO revision |
|---|---|---|---|
| sustained rate, fan-out four (test=workload: 64 groups of four endpoints in four banks, each endpoint in one group, random group order, `AGE_LIMIT` 0x0800, window of 16,384 cycles from 3,000 after the traffic) | 1.0 update a cycle, idle counter still | 1.0000 on each of seeds 1 to 18, the idle counter moving by 0 to 6 in the window (0 with seed 1, the one that the bench and sign-off run); readings of those seeds, not a bound: other seeds read lower and move it by more (0.9989 and 9 at worst over 480 seeds) (`make sim` binary at commit 7a4ac19, `+seed=N`) | the same with the bit clear (`make eco-sim` binary) |
| sustained rate, small batches (test=small_rate: the same workload with SMALL_BATCH set) | (ECO) 1.0 update a cycle | no such mode | **0.9982 to 0.9997** over seeds 1 to 18, the idle counter moving by 8 to 27 (seed 1: 0.9987 and 17, `make check-small-rate` at commit e5e6216); other seeds read lower and move it by more (0.9968 and 40 at worst over 480 seeds); a listed miss (`make eco-sim` binary at commit 7a4ac19, `+seed=N`) |
| burst of full lines to eight banks, while no slot receives more entries than its two buffers hold (test=burst: 512 lines over 32 groups, each line naming one slot in every bank) | 8 destinations a cycle | 512 lines taken in 512 cycles, eight destinations a cycle, which the run checks; its figure of 7.96 appends a cycle is an estimate from two banks' append counters read about 300 cycles apart (R43 sign-off bench) | the same (ECO revision's bench) |
| cells | about 52,000 (estimate) | 134,517 after synthesis, 145,395 placed after routing (R43) | 135,011 after synthesis of the patched RTL (R43's `make eco-synth`); 68 cells added to the base, none moved, 145,463 after routing (R44) |
| core clock at SS | WNS 0 | WNS -111.8 ps, TNS -12.47 ns, 409 endpoints, from lane 5's FIFO head bank select through the crossbar's select logic to bank 6's stage register; the crossbar's reset copy to bank 2's grant FIFO clock gates -78.8 ps (R43 sign-off) | WNS -107.2 ps, TNS -13.09 ns, 438 endpoints, the base's paths; the reset copy to bank 2's grant FIFO clock gates -78.6 ps (R44 sign-off) |
| hold, func and shift | met at SS, TT and FF | met at SS and TT; FF -13.6 ps at 5 endpoints in func and in shift, worst a chain hop inside bank 3's crossbar stage (R43 sign-off) | met at SS and TT; FF -12.4 ps at 4 endpoints in func and in shift, the base's chain hop (R44 sign-off) |
| clock insertion, skew, slew | the specification's budgets | insertion 452.4 ps at SS (500); core_clk skew 112.6 ps SS, 97.9 TT, 91.3 FF (80, 70, 60); SRAM clock pins -40.3 to -8.1 ps from the register median (40); 84 clock-network pins over 60 ps at TT, worst 157.6 ps at the input of clock-gate buffer clkbuf_gate_103 (R43 `make check-clock`); sign-off's clocks check passes its 16 items (R43 sign-off) | insertion 451.3 ps at SS; core_clk skew 110.6 ps SS, 96.3 TT, 91.0 FF; SRAM clock pins -40.0 to -6.0 ps from the register median; 82 clock-network pins over 60 ps at TT, worst 157.6 ps at the same pin (R44 `make check-clock`); sign-off's clocks check passes its 16 items (R44 sign-off) |
| signal slew | 320 ps at SS | 107 pins over at SS, 25 at TT and 26 at FF, worst the scan-enable inputs of bank 3's crossbar clock gates (381.2 ps at SS); no capacitance pin over (R43 sign-off) | 97 pins over at SS, 21 at TT and 23 at FF, worst u_crossbar._16958_/B at 385.0 ps at SS (R44 sign-off) |
| routing | no violation | 0 router violations (R43 route); sign-off's routing check passes its 5 items (R43 sign-off) | 0 router violations (R44 route); routing passes its 5 items (R44 sign-off) |
| DRC | no marker | V5, V6 and V7 spacing pass; V1.S.2 fails with 3 markers at signal vias on 178 sampled windows of 888 (R43 sign-off) | V1.S.2 fails with 2 markers of the same cause (R44 sign-off) |
| static IR drop | at most 3% per rail | VDD 1.91% (13.4 mV), VSS 2.53% (17.7 mV) (R43 sign-off) | VDD 1.92% (13.4 mV), VSS 2.54% (17.7 mV) (R44 sign-off) |
| global-route overflow | none before detailed routing | 71 overflowed edges (M2 10, M4 19, M6 41, M7 1), 69 congestion markers, routed without violation (R43) | not measured: the ECO stage's incremental global route, which adds the patch's nets to the base's, reports no overflow figure, and the detailed route ended without violation (R44) |
| detailed route | under 36 GB | 0 violations, 85.8 min for the step on 14 threads, 37,493 MiB (R43) | 0 violations, the whole block routed again in 65 min on 14 threads, 37,530 MiB (R44) |
| SLVT share, channels | at most 32%; at most 1% of channel cells above 90% | SLVT 6.71% of cells (R43 `make check-vt`); 0.18% of the routing cells in macro channels above 90% (M6 over the macros: 3.61% of its cells) (R43 `make check-channels`) | SLVT 6.71% (R44 `make check-vt`); 0.77% of the channel cells above 90%, from the ECO stage's global route (R44 `make check-channels`) |
| scan chains | 16, shift through every chain | 16 chains, 30,821 flops (15 of 2,044 or 2,045 on core_clk, 147 on reg_clk); shift passes through every chain (R43 `make check-scan`) | 16 chains, 30,833 flops (15 of 2,045 to 2,048 on core_clk, 148 on reg_clk); shift passes through every chain (R44 `make check-scan`) |
| starting utilization, outline, keep-out | 48%, about 1.6:1, a tenth | 49.98% at global placement (50.42% placed), over the 48% within one point, a listed miss (R43 `make check-floorplan`); 369.8 x 231.1 um (1.600); 57.9 x 131.8 um, 8.9% | the same outline |
| power (estimate) | | 186.6 mW at sign-off's corner, with the SRAMs' stated power and no glitch power (R43 sign-off) | 186.6 mW (R44 sign-off) |

## What was run, and what was not

- Run R43 (release 1.3): the base's stages by make at commit e5e6216 from an empty
  `build/`, from synthesis to the views; the base's `signoff run --record` and its
  fourteen project checks; the ECO revision's synthesis and its `signoff run --only
  lock,design,bench,coverage,mutants`; `make picture`.
- Run R42 (release 1.2): `make signoff` at commit 7177d42, base to its views; its sign-off
  read FAIL on drc before the machine was replaced and its output and databases were lost
  (its record). Run R41: the same at commit e517d8c, also lost.
- Run R44 (release 1.3): the ECO revision's `make eco-layout eco-views` on R43's build,
  with the RTL and flow of commit e5e6216; its `signoff run --record`; its sixteen project
  checks; `make eco-picture`. R43's base `make check-clock` and `check-clock-bad` ran
  again at commit d6324da, whose pending rows list that check's items.
- Not run on this RTL: `make signoff` as one command; a whole sign-off run of either
  revision with the drc rows and the ECO revision's rows in place (with its rows, the ECO
  revision's `signoff run --only slack,electrical` reads open on both); `signoff run --release`; the timing ECO stage (off);
  `make model` after commit 66e2345; a `--seed` review of the DRC windows or mutants.
  ASAP7 has no LVS deck: sign-off's LVS traces metal and vias to the cells' pins and
  extracts no device. The SRAMs have typical timing views only, so every path through a
  macro is an estimate at SS and FF.

## What is open

Release 1.3 (R43 and R44) is not signed off. Each item below that sign-off judges has its row in
`signoff/pending` with its figure and cause; every figure is R43's base unless named.

- DRC (`drc`, row rule/V1.S.2): V1.S.2, the corner-to-corner spacing of two V1 cuts that
  both have a 5 nm M2 end-cap, has 3 markers on the 178 sampled windows of 888 (R42: 2),
  and a fourth lies in the margin of a sampled window, which the count leaves out. Each is
  on an ICGx5p33DC clock-gate clone (three of egress entries, one of a lane FIFO entry):
  the router's V1 onto the gate's CLK pin, where the clock feed enters, stands 10 nm
  across and 18 nm up from the cell's own V1 on that pin, 20.6 nm apart at the corners
  against 23 (the sign-off run's DRC windows and a query of the routed database). The
  detailed router does not model the rule. The block has 2,133 such clones, so the other
  windows may hold more. No repair was run (design review finding D28).
  V5, V6 and V7 spacing, R42's other failures, pass since the power grid stage removes its
  duplicate via stacks.
- Setup (`slack`, row setup/func/SS): -111.8 ps at SS, 409 endpoints, -12.47 ns. The worst
  paths run from lane 5's FIFO head bank select through the crossbar's select logic and
  nine wire and slew buffers to bank 6's stage register; the crossbar's reset copy to the
  grant FIFO clock-gate enables, R42's worst, reads -78.8 ps. The global route stage ended
  at -44.4 ps with placement-estimated wires.
- Hold (`slack`, rows hold/func/FF and hold/shift/FF): -13.6 ps at FF at 5 endpoints in
  both modes, worst a chain hop inside bank 3's crossbar stage whose two registers hang on
  different clock-gate clones (212.8 against 283.6 ps); the global route stage's repair
  read -17.6 ps there and inserted no buffer on it. Met at SS and TT.
- Signal slew (`electrical`, rows slew/func and slew/shift at SS, TT and FF): 107 pins over
  320 ps at SS, 25 at TT and 26 at FF, worst the scan-enable inputs of bank 3's crossbar
  clock gates (381.2 ps at SS); no capacitance pin over.
- Clocks (`make check-clock`, project keys `clock-skew/...`, `clock-macro/...` and
  `clock-slew/...` for each clock, corner and mode that misses): core_clk skew 112.6 ps at SS,
  97.9 at TT and 91.3 at FF against 80, 70 and 60 (R42: 96.5 at SS), from the group lookup
  table's clock pin to lane 2's FIFO entry 4; the group lookup table's clock pin 40.3 ps
  before the register median at SS (40); 84 clock-network pins over 60 ps at TT, worst
  157.6 ps at a clock-gate buffer's input. Insertion (452.4 ps at SS) meets its budget. The
  tree stage's result is R42's within one endpoint; the spread grew with the detailed
  routes. Sign-off's own clocks check passes its 16 items.
- Starting utilization (`make check-floorplan`, project key `floorplan-utilization`):
  49.98%, over the specification's 48% within one point; the outline is fixed.
- Sign-off record: the base's rows of the sign-off record hold R43's figures and the ECO
  revision's rows R44's, each written by its `--record` run.
- ECO revision (R44): the same misses as the base, on their own item rows: drc V1.S.2 with
  2 markers of the base's cause; setup -107.2 ps at SS (438 endpoints); hold -12.4 ps at
  FF (4 endpoints) in func and shift; signal slew 97, 21 and 23 pins at SS, TT and FF;
  check-clock's skew (110.6 ps at SS), macro offset (-40.0 ps) and clock slew (82 pins at
  TT). The patch added 68 cells and moved no base cell; sign-off's frozen check passes.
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
- Memory and duration: the detailed route peaked at 37,493 MiB, over the 36 GB target;
  the base takes about 3.5 hours to its views and its sign-off run about 40 minutes,
  so that `make signoff`, which runs both revisions' stages and sign-off runs one after the
  other, takes about eight hours.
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
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, synthesis to global placement, `signoff run --early` on the placed database, the four-state power-up run and its spoiled copy, the floorplan and scan check and its failing cases, the ECO patch script's cases with the one that must fail, and the V1 spacing check's two cases |
| `make sim` | the fourteen bench runs in Verilator, as signoff runs them |
| `make xcheck`, `make xcheck-bad` | four-state power-up run in Icarus, and the same on a spoiled copy that must fail |
| `make model` | the Murphi models of the queue bank (outside CI) |
| `make synth floorplan scan pdn place` | the flow stages to placement, each with its checkpoint in `build/flow/` |
| `make cts groute route finish gds views` | clock trees, global routing with repair, detailed routing and fill, extraction and final timing, GDS, and the base revision's hand-off views (LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, pin order) in `build/flow/views/` |
| `make timing-eco`, `TIMING_ECO=1` | setup and hold repair on the routed database (once per mode) between the route and `finish`; off by default, since its route did not converge on R15 |
| `make signoff` | both revisions: every base stage to its views, then the ECO revision on the base's final database to its views; `signoff run` in full on each (one after the other), then every project check on each; it fails unless both verdicts are SIGNOFF PASS and every check passes, and `build/signoff/summary.txt` lists each result |
| `make check-scan`, `check-channels`, `check-vt`, `check-clock` and their `-bad` targets | scan shift simulation of every chain with the off-chain flop query, channel usage from global routing, SLVT share, clock insertion delay, skew and slew of every sink in each mode and corner; each with its failing cases |
| `make check-v1-spacing`, `make check-v1-spacing-bad` | the platform deck's V1.S.2 rule (corner spacing of two V1 cuts with 5 nm M2 end-caps) over the whole GDS (`V1_GDS`, default the base's), where sign-off's drc reads a sample of windows; and one ICGx5p33DC gate, alone and with the router's cut 20.6 nm from its own, which must pass and fail |
| `make picture` | the final layout drawn with macros labelled, cells coloured by unit and the keep-out hatched |
| `make eco-src`, `eco-sim`, `eco-function` | the ECO revision: the patched RTL, model and bench under `build/eco/src`, its bench runs, and `signoff run --only lock,design,bench,coverage,mutants` on `signoff/yalu_mbu-eco.toml` |
| `make eco-layout`, `eco-views`, `eco-picture` | the ECO stage on the base's final database (`ECO_BASE_DIR`, default `build/flow`): synthesis of the patched RTL, the patch against the base netlist, its cells placed and sized among the locked base cells, the block routed again from its global route, extraction, GDS; then its views in `build/eco/flow/views/` and its layout picture with the new cells ringed |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan and scan check, and its failing cases |
| `make check-small-rate`, `make check-small-rate-bad` | test=small_rate of the ECO revision (seed 1) outside sign-off's benches, read from its `FIGURE` and verdict lines (open while its miss is listed under the project key `small-rate`), and four spoiled logs that the reader must fail |
| `make check-eco-patch`, `make check-eco-patch-bad` | the ECO patch script on three small cases (a port read, a port driven, a register renamed by synthesis), and a spoiled patch that joins a cell to the bare port `reg_wdata[1]`, which the check must fail |

A base stage is redone when the content of its inputs changes; the ECO stage's steps follow
their inputs' dates. `NUM_THREADS` (default 8) and `ROUTE_THREADS` (default 14, for the
detailed routes) are fixed for repeatable runs. Detailed routing peaked at 37,493 MiB in
R43 on 14 threads (47.8 GB in R13 before the rail cuts were thinned), so it fits the 48 GB
machine with little to spare and runs alone: `make signoff` runs its stages one after the other, its
two sign-off runs too (side by side, as up to commit 89059dd, they took more than the
machine's memory in R24, and the kernel killed the ECO revision's run).
A `make signoff` from an empty `build/` took 4 h 53 min in R17 (base to views 2 h 21 min,
ECO stage 1 h 14 min, the two sign-off runs 40 min, the project checks 38 min); in R43 the
base took 3 h 28 min from synthesis to its views (the tree stage 15 min, global route 49
min, the detailed route 86 min). `build/` may be a link to a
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
