# Yalu-MBU

Yalu-MBU is the multicast message batching unit of a graph-analytics NIC. Software sends
tagged updates on a 128-bit valid/ready stream; the unit looks up each update's multicast
group, walks the group's destination list over eight lanes and appends a copy of the update
to a batch buffer of every destination endpoint in eight queue banks. Full or aged batches
leave on a 256-bit stream to the transmit pipeline. A four-phase register port on its own
clock loads the tables and reads the counters. The block is one flat level, `yalu_mbu`, in
ASAP7 at 1.06 GHz (943 ps) with 21 SRAM macros; the NIC carries four instances.

![final layout of run R15: macros labelled, cells coloured by unit, keep-out hatched](runs/img/r15_final.png)

The design is **not signed off**, and closure of the base revision has ended after three
recorded attempts (R13, R14 and R15, each in `runs/`). The RTL is frozen (commit
a62c733) and the outline with it. R15 took the frozen netlist through a clock tree
mended where R14's check found it slow, a detailed route with no violation and extraction,
and `signoff run` judged the result: 25 checks pass, while slack, clocks and electrical stay open,
each in `signoff/pending` with its best figure and cause. Setup misses by 30 ps and hold
by up to 36 ps, clock skew is about 100 ps against budgets of 60 to 80 ps, and 865 pins on
split high-fanout nets in the egress unit exceed the slew limit. The timing ECO stage,
which repairs setup and hold on the routed database, met both on global-route parasitics,
but its route did not come out clean (a pin without access point, DRT-1231, then 1,666
router violations after a retry) and it is not in R15's judged result. R15's stages were run one at a time while the tree stage changed,
not as one `make signoff` from a clean checkout.

## Targets and measured results

Figures are run R15 (record `runs/r15_closure.rst`, commit fb973a6, routed and extracted,
without the timing ECO) unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, fan-out four | 1.0 update a cycle | 1.0000 | `make sim`, test=workload, commit a62c733 |
| burst, full lines to eight banks | 8 destinations a cycle | 7.96 appends a cycle, 1.0000 lines a cycle | same run, test=burst |
| wait of a sealed batch | bounded | at most 128 offers of its bank | R06 |
| cells | about 52,000 (estimate) | 124,770 after synthesis, 132,891 after routing (16,709 buffers) | R15 |
| core clock at SS | WNS 0 | WNS -30.2 ps, TNS -0.82 ns (90 endpoints); R14 -44.5 ps | R15 final timing |
| hold, func | met at SS, TT and FF | SS -7.5 ps, FF -35.9 ps (422 endpoints) | R15 final timing |
| scan shift, 100 MHz | met | setup met (+1,460 ps SS); hold SS -22.4 ps, FF -35.9 ps | R15 final timing |
| clock insertion, skew, slew | the specification's budgets | insertion 447.0 ps at SS (500); skew 115.7 ps SS, 99.8 TT, 93.3 FF (80, 70, 60); 104 clock pins over 60 ps at TT, worst 124.1 ps at a lane FIFO register | R15 `make check-clock` |
| starting utilization | 48% | 47.79% (frozen); 47% after routing | R08 floorplan, R15 |
| outline | about 1.6:1 | 369.8 x 231.1 um (1.600, frozen) | R08 floorplan |
| keep-out, north-east | about a tenth | 64.4 x 131.8 um, 9.9% | R08 floorplan |
| global-route overflow | none before detailed routing | 17 edges, all at the keep-out's south-west corner (R14: 5) | R15 global route |
| channel routing cells above 90% | at most 1% | 0.00% (M6 over the macros: 0.64% of cells) | R15 `make check-channels` |
| detailed-route violations | none | 0 | R15 |
| detailed-route memory | under 36 GB | 37,202 MiB peak (36.3 GiB), 41.4 min on 14 threads (R14: 36,208 MiB on 12) | R15 |
| SLVT share | at most 32% | 5.68% of cells | R15 `make check-vt` |
| scan chains | 16, shift through every chain | 15 core_clk chains and one reg_clk chain, shift passes | R15 `make check-scan` |

Sign-off on R15: `signoff run signoff/yalu_mbu.toml -D build=build/flow4n --record`,
commit fb973a6's configuration, ended **SIGNOFF OPEN** with 25 checks passed and slack, clocks and electrical open (`runs/signoff.csv`).

| check | limit | R15 | R14 |
|---|---|---|---|
| static IR drop | at most 3% per rail | VDD 2.05%, VSS 2.47% | VDD 2.04%, VSS 2.46% |
| DRC, judged rules | no class beyond a stock block's | none | none |
| routing (opens, shorts, rules) | none | pass | pass |
| LVS | clean | passes (metal traced to the cells' pins; the kit has no LVS deck) | passes |
| clock pin slew at TT | 60 ps | 124.1 ps at 25 register pins | 123.7 ps at 54 pins |
| signal slew | 320 ps | 865 pins over at SS, up to 479 ps, egress split nets | 4,039, scan-enable tree |
| setup, hold | 0 | see above | -44.5 ps setup, -49.5 ps hold |
| removal, `core_rst_n` in shift | 0 | -17.9 to -29.3 ps | -31.0 to -39.6 ps |
| power (estimate) | | 171.0 mW | 168.5 mW |

Full-rate bound: the rate of one update a cycle holds when each endpoint receives at most
one append every two cycles and each bank row at most one append a cycle on average, with
lists that start on a line and destinations spread over the banks. A single group streamed
alone reaches 0.80 updates a cycle (test=hot_group).

## RTL freeze

The RTL is frozen at commit a62c733. From there on an RTL change needs a reason from a
report, a review or a failing test, named in its commit. The outline is fixed by its core
height in `flow/config.tcl`, and CI runs coverage.

## What is open

- Closure of the base revision ended with R15, its third recorded attempt. The items
  below stay in `signoff/pending` with R15's figures and causes.
- Setup misses by 30.2 ps at SS (90 endpoints) and hold by up to 35.9 ps at FF. The
  timing ECO stage took R15's route to +20.0 ps setup and +8.0 ps hold on global-route
  parasitics, but its detailed route stopped on a register's scan input without access
  point (DRT-1231), and its retry ended with 1,666 router violations. Extracted, that
  result read -71.0 ps setup and -10.9 ps hold at FF, so it is not the judged database.
- Clock skew is 115.7 ps at SS against 80 ps: the gated registers of the egress batch
  buffers arrive about 35 ps later routed than the placement estimate put them, and 104
  clock pins read over 60 ps at TT (lane FIFO clones on routed wires).
- 865 pins on the egress unit's split high-fanout nets (BUFx4 driving 32 sinks) read up to
  479 ps of slew at SS once extracted, against 320 ps; the repairs on global-route
  parasitics saw only 14 such nets.
- Global routing leaves 17 edges over capacity in the 2.3 um slot between the east macro
  column and the keep-out's south-west corner (the detailed router clears them).
- Detailed routing peaked at 36.3 GiB on 14 threads, just over the 36 GB target.
- No single `make signoff` from a clean checkout has yet run through.
- The ECO revision's rate with small batches set is 0.9118 updates a cycle
  (test=small_rate fails, a listed miss). Its layout stage routes the patch's nets with
  the base's nets held; holding them as special wires left 176 spacing markers, and
  holding them as signal nets has not yet been routed to the end.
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
