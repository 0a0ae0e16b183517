# Yalu-MBU

Yalu-MBU is the multicast message batching unit of a graph-analytics NIC. Software sends
tagged updates on a 128-bit valid/ready stream; the unit looks up each update's multicast
group, walks the group's destination list over eight lanes and appends a copy of the update
to a batch buffer of every destination endpoint in eight queue banks. Full or aged batches
leave on a 256-bit stream to the transmit pipeline. A four-phase register port on its own
clock loads the tables and reads the counters. The block is one flat level, `yalu_mbu`, in
ASAP7 at 1.06 GHz (943 ps) with 21 SRAM macros; the NIC carries four instances.

![final layout of run R14: macros labelled, cells coloured by unit, keep-out hatched](runs/img/r14_final.png)

The design is **not signed off**. The RTL is frozen (commit a62c733) and the outline with
it. Run R14 took the frozen netlist through a rebuilt clock tree, a redone power grid,
repair at global route and a detailed route with no violation, and `signoff run` judged
the result: routing, IR drop and DRC now pass with 22 other checks, while slack, clocks
and electrical stay open. Setup and hold still miss by tens of picoseconds, clock skew
and slew are over their budgets, and the scan-enable tree keeps 1.1 ns of slew at its far
pins; each open item is in `signoff/pending` with its figure and cause. R14's stages were run one make call
at a time while the flow changed, not as one `make signoff` from a clean checkout, and the
timing ECO stage has not yet run on a routed base through to sign-off.

## Targets and measured results

Figures are run R14 (record `runs/r14_closure.rst`) unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, fan-out four | 1.0 update a cycle | 1.0000 | `make sim`, test=workload, commit a62c733 |
| burst, full lines to eight banks | 8 destinations a cycle | 7.96 appends a cycle, 1.0000 lines a cycle | same run, test=burst |
| wait of a sealed batch | bounded | at most 128 offers of its bank | R06 |
| cells | about 52,000 (estimate) | 124,749 after synthesis, 134,155 after routing (18,717 buffers) | R08, R14 |
| core clock at SS, routed and extracted | WNS 0 | WNS -44.5 ps, TNS -1.93 ns (201 endpoints); R13: -210.1 ps | R14 `make finish` |
| hold, routed and extracted, func | met at SS and FF | SS -20.6 ps, FF -49.5 ps (940 endpoints) | R14 `make finish` |
| scan shift, 100 MHz | met | setup met (+1,518 ps SS); hold SS -36.4 ps, FF -49.5 ps | R14 `make finish` |
| clock insertion, skew, slew | the specification's budgets | insertion 443.8 ps at SS (500); skew 119.0 ps SS, 104.9 ps TT (80, 70); 205 clock pins over 60 ps at TT, worst 167 ps at a gate buffer's input | R14 `make check-clock` |
| starting utilization | 48% | 47.79% (frozen); 47% after routing | R08 floorplan, R14 |
| outline | about 1.6:1 | 369.8 x 231.1 um (1.600, frozen) | R08 floorplan |
| keep-out, north-east | about a tenth | 64.4 x 131.8 um, 9.9% | R08 floorplan |
| global-route overflow | none before detailed routing | 5 edges, all at the keep-out's south-west corner (R13: 131) | R14 global route |
| channel routing cells above 90% | at most 1% | 0.00% (M6 over the macros: 0.70% of cells) | R14 `make check-channels` |
| detailed-route violations | none | 0 | R14 |
| detailed-route memory | under 36 GB | 36,208 MiB peak (35.4 GiB), 50.7 min on 12 threads (R13: 47.8 GB, 60 min) | R14 |
| SLVT share | at most 32% | 4.87% of cells | R14 `make check-vt` |
| scan chains | 16, shift through every chain | 15 core_clk chains and one reg_clk chain (R13 `make check-scan`) | R13 |

Sign-off on R14: `signoff run signoff/yalu_mbu.toml -D build=build/flow3 --record`,
commit 38c4b80's configuration, ended **SIGNOFF OPEN** with 25 checks passed and slack,
clocks and electrical open (`runs/signoff.csv`).

| check | limit | R14 | R13 |
|---|---|---|---|
| static IR drop | at most 3% per rail | VDD 2.04%, VSS 2.46% | VDD 4.44%, VSS 7.47% |
| DRC, judged rules | no class beyond a stock block's | none | 318 markers in the grid's M6 to M7 stacks |
| routing (opens, shorts, rules) | none | pass | 1 M2 marker at the keep-out |
| LVS | clean | passes (metal traced to the cells' pins; the kit has no LVS deck) | passes |
| clock pin slew at TT | 60 ps | 123.7 ps at 54 pins | 103.9 ps at 1,044 pins |
| signal slew | 320 ps | 4,039 pins over at SS, on the scan-enable tree | 4,214 |
| setup, hold | 0 | see above | -210.1 ps setup |

Full-rate bound: the rate of one update a cycle holds when each endpoint receives at most
one append every two cycles and each bank row at most one append a cycle on average, with
lists that start on a line and destinations spread over the banks. A single group streamed
alone reaches 0.80 updates a cycle (test=hot_group).

## RTL freeze

The RTL is frozen at commit a62c733. From there on an RTL change needs a reason from a
report, a review or a failing test, named in its commit. The outline is fixed by its core
height in `flow/config.tcl`, and CI runs coverage.

## What is open

- Cell count is 2.4 times the plan's estimate. `NUM_LANES` stays 8: six or seven lanes
  would lose destinations on full lines and miss the burst requirement.
- Setup misses by 44.5 ps at SS after routing (201 endpoints), and hold by 20.6 ps at SS
  and 49.5 ps at FF (R14). The timing ECO stage, which repairs both on the routed
  database, took R13 from -201.4 ps to 0 on global-route parasitics, but its route on R14
  stopped with a pin left without access (DRT-1231), so it has not yet produced a routed
  and extracted result.
- Clock skew is 119 ps at SS against 80 ps: the gate buffers hang on nets that the tree
  builder sized for a few loads, whose slew reaches 167 ps (review finding C1).
- The scan-enable tree was never repaired, because `repair_design` leaves nets held at a
  constant by case analysis alone (4,047 slew misses, up to 1.14 ns, R14). The flow now
  frees `scan_en` and `scan_mode` for each repair; R14 ran before that change.
- The ECO revision's rate with small batches set is 0.9118 updates a cycle
  (test=small_rate fails, a listed miss), and its layout stage is being written.
- The egress idle counter reads 0 in every case in the frozen RTL, so a counter stuck at
  0 cannot be told apart (a listed miss, `doc/interface.rst`).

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
| `make cts groute route timing-eco finish gds views` | clock trees, global routing with repair, fill and detailed routing, setup and hold repair on the routed database (once per mode), extraction and final timing, GDS, and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC, pin order); `TIMING_ECO=0` takes the route straight to `finish` |
| `make signoff` | every stage to GDS, then `signoff run` in full and every project check; it fails unless the verdict is SIGNOFF PASS and every check passes |
| `make check-scan`, `check-channels`, `check-vt`, `check-clock` and their `-bad` targets | scan shift simulation of every chain with the off-chain flop query, channel usage from global routing, SLVT share, clock insertion delay, skew and slew of every sink in each mode and corner; each with its failing cases |
| `make picture` | the final layout drawn with macros labelled, cells coloured by unit and the keep-out hatched |
| `make eco-src`, `eco-sim`, `eco-function` | the ECO revision: the patched RTL, model and bench under `build/eco/src`, its bench runs, and `signoff run --only lock,design,bench,coverage,mutants` on `signoff/yalu_mbu-eco.toml` |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan and scan check, and its failing cases |

A stage is redone when the content of its inputs changes. `NUM_THREADS` (default 4) and
`ROUTE_THREADS` (default 12) are fixed for repeatable runs. Detailed routing peaked at
36,208 MiB in R14 (47.8 GB in R13, before the rail cuts were thinned), so it fits the
48 GB machine with little to spare and should run alone. `build/` may be a link to a
cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `yalu_mbu.sv` |
| `tb/`, `model/` | the top-level testbench and the reference model; local cell and SRAM models in `tb/models/` |
| `model/murphi/` | Murphi models of the bank's batch-buffer life cycle |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage; `config.tcl` and `back_config.tcl` hold the settings by stage |
| `scripts/`, `tests/` | the project's own checks and their test cases |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
