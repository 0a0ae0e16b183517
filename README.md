# Yalu-MBU

Yalu-MBU is the multicast message batching unit of a graph-analytics NIC. Software sends
tagged updates on a 128-bit valid/ready stream; the unit looks up each update's multicast
group, walks the group's destination list over eight lanes and appends a copy of the update
to a batch buffer of every destination endpoint in eight queue banks. Full or aged batches
leave on a 256-bit stream to the transmit pipeline. A four-phase register port on its own
clock loads the tables and reads the counters. The block is one flat level, `yalu_mbu`, in
ASAP7 at 1.06 GHz (943 ps) with 21 SRAM macros; the NIC carries four instances.

![placed layout, run R08](runs/img/r08_place.png)

The design is **not signed off**. The RTL is frozen (commit a62c733) and the outline with
it. The first full pass of the frozen netlist has reached the clock trees and global
routing (run R09). Its detailed routing ran out of the machine's memory (R10), so the
GDS and the full `signoff run` are still to come.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, fan-out four | 1.0 update a cycle | 1.0000 | `make sim`, test=workload, commit a62c733 |
| burst, full lines to eight banks | 8 destinations a cycle | 7.96 appends a cycle, 1.0000 lines a cycle | same run, test=burst |
| wait of a sealed batch | bounded | at most 128 offers of its bank | R06 |
| cells | about 52,000 (estimate) | 124,749 after synthesis, 139,209 after the clock trees | R08, R09 |
| core clock at SS, placed, ideal clocks | 943 ps | WNS -48.3 ps, TNS -5.9 ns | R08 |
| core clock at SS, global route, propagated clocks | WNS 0 | WNS -185.7 ps, TNS -153.6 ns | R09 |
| hold at SS and FF, global route | met | SS -86.4 ps, FF -61.0 ps (3,202 endpoints) | R09 |
| starting utilization | 48% | 47.79% (frozen) | R08 floorplan |
| outline | about 1.6:1 | 369.8 x 231.1 um (1.600, frozen) | R08 floorplan |
| keep-out, north-east | about a tenth | 64.4 x 131.8 um, 9.9% | R08 floorplan |
| channel routing cells above 90% | at most 1% | 0.01% (M6 over the macros: 1.89% of cells) | R09, `make check-channels` |
| SLVT share | at most 32% | 1.59% of cells after the clock trees and repair | R09 database, `make check-vt` |
| scan chains | 16, shift through every chain | 15 core_clk chains of 1,739 to 1,740 flops and one reg_clk chain of 147 shift their patterns; only the reset synchronizers' flops are off the chains | R08 database, `make check-scan` |
| static IR drop | at most 3% per rail | not run | |
| register port, 250 MHz; scan shift, 100 MHz | met | constrained; not timed after routing | |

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
- Timing after the clock trees misses the period. The trees are not balanced across the
  clock gates' branches (283.6 ps of setup skew on core_clk), and the SRAM clock pins
  arrive up to 185 ps after the flops that feed them (R09).
- Detailed routing was started with 75 global-route edges over capacity and the setup
  misses open, and the kernel stopped it for memory at 44.4 GB, 80% into its first pass
  (R10). There is therefore no routed database, GDS, set of hand-off views or full
  `signoff run` yet. `signoff/pending` lists every sign-off check that this leaves open,
  with the last figure of each.
- The project's own checks have run on the stages that exist: the scan shift simulation
  of all 16 chains on the R08 placement, the SLVT share and the channel usage on the R09
  global route. Each fails on its bad cases.
- The ECO revision has not been started.

## Use

Tools that the project needs, all installed on the build machine: the `signoff` command
(the project's sign-off), Yosys 0.69 with `read_slang`, OpenROAD, OpenSTA, Verilator 5,
Icarus Verilog 13, KLayout, and `rumur` (Debian package, for `make model` only). The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, synthesis to global placement, `signoff run --early` on the placed database, the floorplan and scan check and its failing cases |
| `make sim` | the twelve bench runs in Verilator, as signoff runs them |
| `make xcheck`, `make xcheck-bad` | four-state power-up run in Icarus, and the same on a spoiled copy that must fail |
| `make model` | the Murphi models of the queue bank (outside CI) |
| `make synth floorplan scan pdn place` | the flow stages to placement, each with its checkpoint in `build/flow/` |
| `make cts groute route finish gds views` | clock trees, global and detailed routing, fill, extraction and final timing, GDS, and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | every stage to GDS, then `signoff run` in full and every project check; it fails unless the verdict is SIGNOFF PASS and every check passes |
| `make check-scan`, `check-channels`, `check-vt` and their `-bad` targets | scan shift simulation of every chain with the off-chain flop query, channel usage from global routing, SLVT share; each with its failing cases |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan and scan check, and its failing cases |

A stage is redone when the content of its inputs changes. `NUM_THREADS` (default 4) is
fixed for repeatable runs. `build/` may be a link to a cache folder.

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
