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

![Base revision of run R45, routed: macros labelled, cells coloured by unit, keep-out hatched](runs/img/r45_base.png)

## Status: runs R45 and R46, both revisions laid out, not signed off

**The layout that ships is run R45's base revision and run R46's ECO revision, laid out on
R45's routed base. R45 builds the base's clock tree and every stage after it again at
commit 88aab7d, whose tree stage no longer sizes clock-gate clones to ICGx5p33DC or
ICGx8DC, so that no router cut stands too close to those cells' own V1 (design review
finding D28). Each revision was judged by `signoff run --record` and the project checks.
Neither revision is signed off.** The run records (R45 and R46 in the runs folder) give
each stage's figures and the worst paths.

- V1.S.2 passes in the base: no marker on sign-off's sampled windows, and none in the
  whole GDS by `make check-v1-spacing` (R43 had 7).
- Against release 1.3 (R43 and R44, kept in the history of releases in the runs folder),
  setup, hold, core_clk skew and the SRAM clock offset improved. Two misses grew: signal
  slew, at a scan-enable splitter net, and two clock pins over the slew limit at TT in
  sign-off's clocks check, which passed in R43.
- R45's stages before the tree are R43's, whose inputs are unchanged in content; a clean
  `make place` at commit 88aab7d gave the same placement, instance for instance. R46 ran
  `make eco-layout eco-views ECO_BASE_DIR=build/flow` on R45's build.
- The flow now has a route repair stage, which repairs slew, setup by sizing and hold on
  the extracted routes and routes again only what it changed (`make route-repair`, commit
  d6767ec). Neither shipped layout ran it. Run R47, the base built again from an empty
  folder with the stage, has not finished: the stage's first attempt ran out of memory
  in its route, and its second was running when this was written. The last finished
  layouts are R45 and R46, at commit 88aab7d, and they ship.

| | base revision (R45) | ECO revision (R46) |
|---|---|---|
| `signoff run` | **SIGNOFF FAIL: 24 checks pass; drc passes V1.S.2 and failed only on its stale row; slack failed only on its two stale hold rows, with setup open; clocks fails on 2 clock pins at TT; electrical is open.** The rows were brought in line with the run afterwards, and `signoff run --only slack,electrical,clocks` then read open on all three | **SIGNOFF FAIL: 25 checks pass (frozen 7 of 7); drc passes V1.S.2 and failed only on its stale row; slack failed on its stale hold rows, with setup open; clocks fails on 2 clock pins at TT; electrical is open.** The rows were brought in line afterwards and not run again |
| project checks (each with its failing cases) | all sixteen: 14 pass, and check-floorplan (49.98%) and check-clock (8 listed misses: skew 102.3, 91.0 and 85.7 ps at SS, TT and FF in each mode; 47 clock pins over 60 ps at TT in each mode) read open | check-v1-spacing passes (0 markers in the whole GDS, R46); the others were not run on R46 |
| open items | setup, signal slew and clock-pin slew on their item rows; check-clock's skew and slew items; starting utilization | setup, signal slew and clock-pin slew on the ECO revision's own rows; small batches (check-small-rate), not run on R46 |

## Targets and measured results

Each figure names its run. "R45 sign-off" is the base's `signoff run --record` on R45's
databases, "R45 `make check-...`" a project check on them; bench figures name the binary
that made them. "R46 sign-off" and "R46 `make check-...`" are the same on the ECO
revision's databases.

| target | specification | base revision | ECO revision |
|---|---|---|---|
| sustained rate, fan-out four (test=workload: 64 groups of four endpoints in four banks, each endpoint in one group, random group order, `AGE_LIMIT` 0x0800, window of 16,384 cycles from 3,000 after the traffic) | 1.0 update a cycle, idle counter still | 1.0000 on each of seeds 1 to 18, the idle counter moving by 0 to 6 in the window (0 with seed 1, the one that the bench and sign-off run); readings of those seeds, not a bound: other seeds read lower and move it by more (0.9989 and 9 at worst over 480 seeds) (`make sim` binary at commit 7a4ac19, `+seed=N`) | the same with the bit clear (`make eco-sim` binary) |
| sustained rate, small batches (test=small_rate: the same workload with SMALL_BATCH set) | (ECO) 1.0 update a cycle | no such mode | **0.9982 to 0.9997** over seeds 1 to 18, the idle counter moving by 8 to 27 (seed 1: 0.9987 and 17, `make check-small-rate` at commit e5e6216); other seeds read lower and move it by more (0.9968 and 40 at worst over 480 seeds); a listed miss (`make eco-sim` binary at commit 7a4ac19, `+seed=N`) |
| burst of full lines to eight banks, while no slot receives more entries than its two buffers hold (test=burst: 512 lines over 32 groups, each line naming one slot in every bank) | 8 destinations a cycle | 512 lines taken in 512 cycles, eight destinations a cycle, which the run checks; its figure of 7.96 appends a cycle is an estimate from two banks' append counters read about 300 cycles apart (R45 sign-off bench) | the same (ECO revision's bench) |
| cells | about 52,000 (estimate) | 134,517 after synthesis, 144,653 placed after routing (R45) | 135,011 after synthesis of the patched RTL; 68 cells added to the base, none moved, 4 resized, 144,721 after routing (R46) |
| core clock at SS | WNS 0 | WNS -91.7 ps, TNS -11.59 ns, 314 endpoints; the worst paths run from the crossbar's retimed core reset copy to the enables of bank 3's second-entry grant FIFO clock gates (R45 sign-off) | WNS -78.8 ps, TNS -10.40 ns, 298 endpoints, worst from bank 2's crossbar stage to its slot append register (R46 sign-off) |
| hold, func and shift | met at SS, TT and FF | met: +18.1 ps at SS and +1.9 ps at FF in func and shift (R45 sign-off) | met at SS and FF in func and shift (R46 sign-off; +2.9 ps at FF in the flow) |
| clock insertion, skew, slew | the specification's budgets | insertion 444.4 ps at SS (500); core_clk skew 102.3 ps SS, 91.0 TT, 85.7 FF (80, 70, 60); SRAM clock pins -36.1 to -7.5 ps from the register median (40); 47 clock-network pins over 60 ps at TT, worst 116.7 ps at the input of clock-gate buffer clkbuf_gate_126 (R45 `make check-clock`); sign-off's clocks check fails on 2 register clock pins over 60 ps at TT, worst 93.1 ps at g_lane[3].u_lane_fifo.write_select[2] (R45 sign-off) | sign-off's clocks check fails on 2 clock pins over 60 ps at TT, 91.6 ps at the same pin (R46 sign-off); `make check-clock` not run on R46 |
| signal slew | 320 ps at SS | 129 pins over at SS, 30 at TT and 33 at FF, worst 529.1 ps at the inputs of nine scan-enable splitters on one net; no capacitance pin over (R45 sign-off) | 141, 31 and 33 pins, worst 534.5 ps at the same splitters (R46 sign-off) |
| routing | no violation | 0 router violations (R45 route); sign-off's routing check passes its 5 items (R45 sign-off) | 0 router violations (R46 route) |
| DRC | no marker | V1.S.2 passes on the 178 sampled windows of 888 (R45 sign-off), and `make check-v1-spacing` finds no V1.S.2 marker in the whole GDS (R45) | `make check-v1-spacing` finds no V1.S.2 marker in the whole GDS (R46) |
| static IR drop | at most 3% per rail | VDD 1.83% (12.8 mV), VSS 2.53% (17.7 mV) (R45 sign-off) | VDD 1.83%, VSS 2.53% (R46 sign-off) |
| global-route overflow | none before detailed routing | 53 overflowed edges (M2 11, M4 19, M6 23), 52 congestion markers, routed without violation (R45) | not measured: the ECO stage's incremental global route, which adds the patch's nets to the base's, reports no overflow figure |
| detailed route | under 36 GB | 0 violations, 68.1 min for the step on 14 threads, 36,830 MiB (R45) | 0 violations, the whole block routed again in 64.5 min on 14 threads, 37,494 MiB (R46) |
| SLVT share, channels | at most 32%; at most 1% of channel cells above 90% | SLVT 6.81% of cells (R45 `make check-vt`); 0.19% of the routing cells in macro channels above 90% (M6 over the macros: 3.54% of its cells) (R45 `make check-channels`) | not run on R46 |
| scan chains | 16, shift through every chain | 16 chains, 30,821 flops (15 of 2,044 or 2,045 on core_clk, 147 on reg_clk); shift passes through every chain (R45 `make check-scan`) | not run on R46 |
| starting utilization, outline, keep-out | 48%, about 1.6:1, a tenth | 49.98% at global placement (50.42% placed), over the 48% within one point, a listed miss (R45 `make check-floorplan`); 369.8 x 231.1 um (1.600); 57.9 x 131.8 um, 8.9% | the same outline |
| power (estimate) | | 178.4 mW at sign-off's corner, with the SRAMs' stated power and no glitch power (R45 sign-off) | 178.4 mW (R46 sign-off) |

## What was run, and what was not

- Run R45: the base's tree stage at 8 threads (the clone list of commit 88aab7d, on R43's
  placement), then `make groute route finish gds views` at commit 88aab7d; `make place` once
  more from an empty build folder, to compare the placement; the base's `signoff run
  --record` and its sixteen project checks; `make picture`.
- Run R46: the ECO revision's `make eco-layout eco-views ECO_BASE_DIR=build/flow` on R45's
  build; its `signoff run --record`; its eighteen project checks; `make eco-picture`.
- Run R47: `make place cts groute route` from an empty build folder at commit 474dee3,
  then `make route-repair` at commit 76ce24d (killed for memory in its route) and again at
  commit d6767ec (not finished when this was written). Before its repair, the flow's
  extraction of R47's route read 80 signal pins over 320 ps at SS (worst 457.7 ps), setup
  -135.1 ps at SS and no register clock pin over the tree's 70 ps at SS.
- Not run on this layout: `make signoff` as one command; `signoff run --release`; the
  timing ECO stage (off); the route repair stage, which came after them; `make model` after commit 66e2345; a `--seed` review of the DRC
  windows or mutants; any repair of the two slew misses. ASAP7 has no LVS deck: sign-off's
  LVS traces metal and vias to the cells' pins and extracts no device. The SRAMs have
  typical timing views only, so every path through a macro is an estimate at SS and FF.

## What is open

Neither revision is signed off. Each item below that sign-off judges has its row in
`signoff/pending` with its figure and cause; every figure is R45's base unless named.

- Setup (`slack`, row setup/func/SS): -91.7 ps at SS, 314 endpoints, -11.59 ns. The worst
  paths run from the crossbar's retimed core reset copy to the enables of bank 3's
  second-entry grant FIFO clock-gate clones. The global route stage ended at -54.6 ps with
  placement-estimated wires.
- Signal slew (`electrical`, rows slew/func and slew/shift at SS, TT and FF): 129 pins over
  320 ps at SS, 30 at TT and 33 at FF, worse than R43's 107, 25 and 26. The worst, 529.1 ps
  at SS, are the inputs of nine second-level scan-enable splitters on one net, driven by
  split_scan_en_1_67, a BUFx4 at (146.8, 52.7) um whose 16 splitters lie up to about 110 um
  away. The placement and the splitter tree are R43's, so the growth comes with the route;
  no capacitance pin is over.
- Clock pin slew (`clocks`, rows slew/func/TT and slew/shift/TT): 2 of 30,825 register clock
  pins over 60 ps at TT, 93.1 ps at g_lane[3].u_lane_fifo.write_select[2]. Its leaf net
  serves six bank 4 registers beside its BUFx12 and two lane 3 FIFO registers 24 um away
  across bank 4's second queue macro. The net is R43's, which passed this check.
- Clocks (`make check-clock`, project keys `clock-skew/...` and `clock-slew/...` for each
  clock, corner and mode that misses): core_clk skew 102.3 ps at SS, 91.0 at TT and 85.7 at
  FF against 80, 70 and 60, from the group lookup table's clock pin to bank 4's crossbar
  third[14]; 47 clock-network pins over 60 ps at TT, worst 116.7 ps at a clock-gate buffer's
  input. Insertion (444.4 ps at SS) and the SRAM clock pins' offset (-36.1 ps) meet their
  budgets.
- Starting utilization (`make check-floorplan`, project key `floorplan-utilization`):
  49.98%, over the specification's 48% within one point; the outline is fixed.
- Sign-off record: the base's rows of the sign-off record hold R45's figures and the ECO
  revision's rows R46's, each written by its `--record` run.
- ECO revision (R46): the base's misses on its own item rows: setup -78.8 ps at SS (298
  endpoints), signal slew 141, 31 and 33 pins, 2 clock pins over 60 ps at TT. Its project
  checks other than check-v1-spacing were not run on R46.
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
- Memory and duration: the detailed route peaked at 36,830 MiB in R45, over the 36 GB
  target; the base takes about 3.5 hours to its views and its sign-off run about 40
  minutes, so that `make signoff`, which runs both revisions' stages and sign-off runs one
  after the other, takes about eight hours.
- The ECO stage routes the whole block again rather than only the patch's nets: three
  ways of an incremental route failed (specification, section ECO stage).
- Route repair: the stage has not yet completed on any layout, so its incremental route,
  the slew it leaves and its effect on setup, hold and skew are unmeasured. R47's global
  route ended at -128.6 ps of setup, against R45's -54.6 ps on the same flow, so R47 may
  end worse than R45 on setup whatever the stage repairs.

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
| `make cts groute route route-repair finish gds views` | clock trees, global routing with repair, detailed routing and fill, the repair of slew, setup and hold on the extracted routes with an incremental route of the nets that it changed, extraction and final timing, GDS, and the base revision's hand-off views (LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, pin order) in `build/flow/views/` |
| `make timing-eco`, `TIMING_ECO=1` | setup and hold repair on the global-route parasitics of the repaired database (once per mode) before `finish`; off by default, since its route did not converge on R15 |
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
R43 and 36,830 MiB in R45 on 14 threads (47.8 GB in R13 before the rail cuts were thinned), so it fits the 48 GB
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
