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
ECO on the base's routed database. `doc/integration.rst` says which to take.

![ECO revision of run R16, routed: macros labelled, cells coloured by unit, the ECO's 64 cells ringed in white, keep-out hatched](runs/img/r16_eco.png)

## Status: release 1.0 not yet made

**Neither revision is signed off, and release 1.0 has not yet been made:** its run, R16
(record `runs/r16_release.rst`), did not complete as one `make signoff`. R16 started
`make signoff` in a clean clone at commit 976b280 with an empty `build/`:

1. `make signoff` built the base revision from the RTL to its views in 2 h 3 min and began
   the ECO stage on it. The ECO stage's detailed route stopped at DRT-1231 on a register's
   scan-enable pin, its retry could not legalize, and `make signoff` went on with the
   base's sign-off run.
2. While the ECO stage was mended, the command that stopped the stage's own rerun also
   stopped the `make signoff` process, whose command line it matched. The base's sign-off
   run, already under way, ran to its end on its own.
3. In the same folder, the base's project checks then ran as `make signoff` runs them,
   and `signoff run --release` ran on the base. The ECO revision's route, from commit
   f229811 on the layout session's database of commit 71dea7e, ran to its end with no
   router violation (56.4 min on 14 threads). Its project checks on the routed database
   ran (11 of 12 pass; `make check-clock` fails), and its sign-off runs, in full and with
   the release bars, started once its GDS was written and were still running when this
   record was written.

The verdicts below are therefore R16's and not a release's.

| | base revision | ECO revision |
|---|---|---|
| `signoff run` (full) | SIGNOFF OPEN: 25 checks pass; routing, slack, clocks and electrical open (all in `signoff/pending`) | running when this record was written: lock, size, placement, grid, structure, design, frozen (no base cell moved or removed, clock tree's cells and places kept), equiv and lvs had passed, coverage was open (pending) |
| `signoff run --release` | SIGNOFF FAIL: the same 25 checks pass, and routing, slack, clocks and electrical fail, since no item may be open | running when this record was written |
| project checks (12, with their failing cases) | 11 of 12 pass, and every failing case fails as it must; `make check-clock` fails (skew) | on the routed database 11 of 12 ran and pass with their failing cases; `make check-clock` fails (skew); its failing cases were still running when this record was written |
| open items | setup, hold, removal; clock skew and slew; signal slew on the egress split nets; one routing violation at the keep-out's edge | the base's (it is the base's layout with the patch), and coverage and mutants, which stop on test=small_rate |

Closure of the base revision ended after three recorded attempts (R13, R14, R15). R15
remains the best of them (setup -30.2 ps, no router violation, `runs/r15_closure.rst`);
R16's build of the same flow and RTL came out at -45.7 ps with one router violation, and
synthesis does not repeat run to run here (the two netlists differ with the same inputs).
The ECO revision exists only on R16's base, so R16's databases are the ones that hold
both revisions.

## Targets and measured results

Each figure names its run: R16 is the release run (base built at commit 976b280, ECO route
at f229811), R15 the best closure attempt (commit fb973a6). "sign-off" marks the
`signoff run` report.

| target | specification | base revision | ECO revision |
|---|---|---|---|
| sustained rate, fan-out four | 1.0 update a cycle | 1.0000 (R16 sign-off bench) | 1.0000 with the bit clear (`make eco-function`, the ECO configuration's bench on the patches of commit a2766c2) |
| sustained rate, small batches | (ECO) 1.0 update a cycle | no such mode | **0.9118**, a listed miss (`make eco-sim`, test=small_rate, commit a2766c2) |
| burst, full lines to eight banks | 8 destinations a cycle | 7.96 appends a cycle (R16 sign-off bench) | 7.96 (same `make eco-function` run) |
| cells | about 52,000 (estimate) | 124,770 after synthesis, 132,977 after routing (R16) | base + 64 added, 0 moved (limits 150 and 600), 25 of the new cells sized (R16) |
| core clock at SS | WNS 0 | WNS -45.7 ps, TNS -1.46 ns, 111 endpoints (R16 sign-off); R15 -30.2 ps | WNS -82.6 ps, TNS -8.73 ns, 388 endpoints (R16, the ECO stage's final timing; its base read -45.7 ps in the same session): the worst paths run through the patch's cells in bank 1's seal compare |
| hold, func and shift | met at SS, TT and FF | func SS -11.0, TT -25.5, FF -36.8 ps (472 endpoints); `core_rst_n` removal in shift -19.8 to -30.8 ps (R16 sign-off) | SS -17.0 ps, FF -40.7 ps, 504 endpoints (R16, the ECO stage's final timing) |
| clock insertion, skew, slew | the specification's budgets | insertion 433.5 ps at SS (500); skew 111.2 ps SS, 95.5 TT, 88.4 FF (80, 70, 60); clock pins over 60 ps at TT 72, worst 108.0 ps at a lane FIFO register (R16 `make check-clock`; sign-off counts 18 register pins over) | insertion 435.9 ps at SS; skew 113.1 ps SS, 97.4 TT, 90.2 FF; 72 clock pins over 60 ps at TT, worst 109.3 ps; 26,128 core_clk and 150 reg_clk sinks, the twelve new flops among them (R16 `make check-clock`) |
| signal slew | 320 ps at SS | 744 pins over at SS, up to 504 ps, on the egress split nets (R16 sign-off) | not yet measured: the ECO revision's sign-off runs were still running when this record was written |
| routing | no violation | one M2 spacing violation, 13 nm from the keep-out's blockage (sign-off and router); R15 none (R16) | 0 router violations (R16); sign-off's routing check still running |
| static IR drop | at most 3% per rail | VDD 2.05%, VSS 2.46% (R16 sign-off) | not yet measured: the ECO revision's sign-off runs were still running when this record was written |
| global-route overflow | none before detailed routing | 11 edges at the keep-out's south-west corner (R16; R15 17) | the base's global route, incremental for the patch |
| channel routing cells above 90% | at most 1% | 0.00% (M6 over the macros: 0.64% of cells) (R16 `make check-channels`) | 0.02% (M6 over the macros: 0.21% of cells) on its global route, incremental for the patch (R16 `make check-channels`) |
| detailed route | under 36 GB | 42.5 min on 14 threads, 37,532 MiB (R16) | the whole block routed again from the base's guides: 0 violations, 56.4 min on 14 threads, 37,561 MiB (R16) |
| SLVT share | at most 32% | 5.63% of cells (R16 `make check-vt`) | 5.64% of cells (R16 `make check-vt`) |
| scan chains | 16, shift through every chain | 16 chains (15 core_clk, one reg_clk), 26,241 flops, shift passes (R16 `make check-scan`) | 16 chains, 26,253 flops with the twelve new ones (the reg_clk chain 148), shift passes (R16 `make check-scan`) |
| starting utilization, outline, keep-out | 48%, about 1.6:1, a tenth | 47.79%; 369.8 x 231.1 um (1.600); 64.4 x 131.8 um, 9.9% (R08, frozen) | the same |
| power (estimate) | | 170.6 mW (R16 sign-off) | not yet measured: the ECO revision's sign-off runs were still running when this record was written |

## What was run, and what was not

- Run in R16: every base stage from synthesis to the views; `signoff run` in full and with
  `--release` on the base; the twelve project checks with their failing cases on the base;
  the ECO stage to its GDS and views; the twelve project checks on the ECO revision (and
  the ten that need no routing on its placed database before). Started and not ended when
  this record was written: the ECO revision's two sign-off runs and the failing cases of
  its clock check.
- Not run: the timing ECO stage (`TIMING_ECO=1`; off by default, see below), `make model`
  (the Murphi models, outside CI, last run with the queue bank's frozen RTL),
  `signoff run --record` on R16 (`runs/signoff.csv` holds R15's figures), and a check of
  the 16 DRC rules that stock blocks break too, which sign-off does not judge (75,587
  markers on R16's base). ASAP7 has no LVS deck: sign-off's LVS traces metal and vias to
  the cells' pins and extracts no device. The SRAMs have typical timing views only, so
  every path through a macro is an estimate at SS and FF.

## What is open

- Release 1.0 itself: one `make signoff` from a clean checkout has to run through both
  revisions; R16's did not (see above).
- Setup, hold and removal (`slack`, both revisions): the base misses setup by 45.7 ps at SS
  in R16 (R15, the best closure attempt: 30.2 ps) and hold by up to 36.8 ps at FF; the ECO
  revision reads -82.6 ps at SS after its route (the ECO stage's own timing), 37 ps worse than its base, on paths through the patch's cells in bank 1's seal compare. Closure ended after three attempts; the causes read from R15
  are in `signoff/pending`. The timing ECO stage, which would repair on the routed
  database, is off: its incremental route did not converge on R15.
- Clock skew and slew (`clocks` and `make check-clock`, both revisions): skew 111.2 ps at
  SS against 80 ps on R16's base, an SRAM clock pin 42.6 ps before the register median
  (limit 40), and 18 register clock pins over 60 ps at TT, worst 108.0 ps.
- Signal slew (`electrical`, both revisions): 744 pins over 320 ps at SS on R16's base, up
  to 504 ps, on the egress unit's split high-fanout nets (BUFx4 driving 32 sinks).
- Routing (`routing`): R16's base has one M2 spacing violation, 13 nm from the keep-out's
  blockage, in the 2.3 um slot between the east macro column and the keep-out where
  global routing has overflowed since R14; the ECO revision's route of the whole block ended with no router violation. Closing or widening the slot
  is a floorplan change.
- Small batches (`coverage` and `mutants` of the ECO revision): with the bit set the
  sustained workload reaches 0.9118 updates a cycle (test=small_rate fails, a listed
  miss), and sign-off's coverage and mutant runs stop on that run.
- The ECO stage routes the whole block again rather than only the patch's nets: three
  ways of an incremental route failed (specification, section ECO stage).
- Detailed routing peaked at 37,532 MiB on R16's base (36 GB target).
- Synthesis gives different netlists from the same inputs run to run (R15 and R16), so a
  rebuilt base does not repeat a recorded one.
- The egress idle counter reads 0 in every case in the frozen RTL, so a counter stuck at
  0 cannot be told apart (a listed miss, `doc/interface.rst`).

## RTL freeze

The RTL is frozen at commit a62c733. From there on an RTL change needs a reason from a
report, a review or a failing test, named in its commit. The outline is fixed by its core
height in `flow/config.tcl`, and CI runs coverage.

## Use

Tools that the project needs, all installed on the build machine: the `signoff` command
(the project's sign-off), Yosys 0.69 with `read_slang`, OpenROAD, OpenSTA, Verilator 5,
Icarus Verilog 13, KLayout, and `rumur` (Debian package, for `make model` only). The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, synthesis to global placement, `signoff run --early` on the placed database, the floorplan and scan check and its failing cases |
| `make sim` | the fourteen bench runs in Verilator, as signoff runs them |
| `make xcheck`, `make xcheck-bad` | four-state power-up run in Icarus, and the same on a spoiled copy that must fail |
| `make model` | the Murphi models of the queue bank (outside CI) |
| `make synth floorplan scan pdn place` | the flow stages to placement, each with its checkpoint in `build/flow/` |
| `make cts groute route finish gds views` | clock trees, global routing with repair, fill and detailed routing, extraction and final timing, GDS, and the base revision's hand-off views (LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, pin order) in `build/flow/views/` |
| `make timing-eco`, `TIMING_ECO=1` | setup and hold repair on the routed database (once per mode) between the route and `finish`; off by default, since its route did not converge on R15 |
| `make signoff` | both revisions: every base stage to its views, then the ECO revision on the base's final database to its views; `signoff run` in full on each (side by side), then every project check on each; it fails unless both verdicts are SIGNOFF PASS and every check passes, and `build/signoff/summary.txt` lists each result |
| `make check-scan`, `check-channels`, `check-vt`, `check-clock` and their `-bad` targets | scan shift simulation of every chain with the off-chain flop query, channel usage from global routing, SLVT share, clock insertion delay, skew and slew of every sink in each mode and corner; each with its failing cases |
| `make picture` | the final layout drawn with macros labelled, cells coloured by unit and the keep-out hatched |
| `make eco-src`, `eco-sim`, `eco-function` | the ECO revision: the patched RTL, model and bench under `build/eco/src`, its bench runs, and `signoff run --only lock,design,bench,coverage,mutants` on `signoff/yalu_mbu-eco.toml` |
| `make eco-layout`, `eco-views`, `eco-picture` | the ECO stage on the base's final database (`ECO_BASE_DIR`, default `build/flow`): synthesis of the patched RTL, the patch against the base netlist, its cells placed and sized among the locked base cells, the block routed again from its global route, extraction, GDS; then its views in `build/eco/flow/views/` and its layout picture with the new cells ringed |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan and scan check, and its failing cases |

A base stage is redone when the content of its inputs changes; the ECO stage's steps follow
their inputs' dates. `NUM_THREADS` (default 8) and `ROUTE_THREADS` (default 14, for the
detailed routes) are fixed for repeatable runs. Detailed routing peaked at 36,208 MiB in
R14 on 12 threads and 37,202 MiB in R15 on 14 (47.8 GB in R13, before the rail cuts were
thinned), so it fits the 48 GB machine with little to spare and should run alone.
`build/` may be a link to a cache folder.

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
