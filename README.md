# Yalu-MBU

Yalu-MBU is the multicast message batching unit of a graph-analytics NIC. Software sends
tagged updates on a 128-bit valid/ready stream; the unit looks up each update's multicast
group, walks the group's destination list over eight lanes and appends a copy of the update
to a batch buffer of every destination endpoint in eight queue banks. Full or aged batches
leave on a 256-bit stream to the transmit pipeline. A four-phase register port on its own
clock loads the tables and reads the counters. The block is one flat level, `yalu_mbu`, in
ASAP7 at 1.06 GHz (943 ps) with 21 SRAM macros; the NIC carries four instances.

![routed layout, M4 to M7, run R13](runs/img/r13_route.png)

The design is **not signed off**. The RTL is frozen (commit a62c733) and the outline with
it. The first full pass of the frozen netlist is routed to GDS (run R13), and `signoff
run` has run on it in full. Timing, clock and signal slew, IR drop, a few power-grid DRC
markers and one routing marker are still open, each listed in `signoff/pending` with its
figure. The steps of `make signoff` were run one at a time for R13 (the stages to the
hand-off views, `signoff run` in full, then each project check), not as that one command.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, fan-out four | 1.0 update a cycle | 1.0000 | `make sim`, test=workload, commit a62c733 |
| burst, full lines to eight banks | 8 destinations a cycle | 7.96 appends a cycle, 1.0000 lines a cycle | same run, test=burst |
| wait of a sealed batch | bounded | at most 128 offers of its bank | R06 |
| cells | about 52,000 (estimate) | 124,749 after synthesis, 134,359 after the clock trees and repair | R08, R12 |
| core clock at SS, placed, ideal clocks | 943 ps | WNS -48.3 ps, TNS -5.9 ns | R08 |
| core clock at SS, routed and extracted | WNS 0 | WNS -210.1 ps, TNS -99.6 ns (2,152 endpoints) | R13, commit 09f3fb3 |
| hold, routed and extracted, func | met at SS and FF | SS -50.1 ps, TT -56.2 ps, FF -66.8 ps (1,839 endpoints at FF) | R13 |
| scan shift, 100 MHz | met | setup met; hold SS -77.4 ps, FF -57.2 ps (154 endpoints); core_rst_n removal -75.3 ps | R13 |
| register port, 250 MHz | met | setup +1,716.4 ps (SS), hold +3.8 ps (FF); crossings +743.3 ps | R13, `make finish` |
| starting utilization | 48% | 47.79% (frozen); 47% after routing | R08 floorplan, R13 |
| outline | about 1.6:1 | 369.8 x 231.1 um (1.600, frozen) | R08 floorplan |
| keep-out, north-east | about a tenth | 64.4 x 131.8 um, 9.9% | R08 floorplan |
| global-route overflow | none before detailed routing | 131 edges (M4 50, M6 65) | R12 |
| channel routing cells above 90% | at most 1% | 0.01% (M6 over the macros: 2.17% of cells) | R12, `make check-channels` |
| detailed-route violations | none | 1 (M2 spacing at the keep-out) | R13 |
| DRC | no class beyond a stock block's | 299 M6.W.2 and 19 V7.M7.EN.1 markers in the power grid | R13, `signoff run` |
| LVS | clean | passes (metal traced to the cells' pins; the kit has no LVS deck) | R13, `signoff run` |
| static IR drop | at most 3% per rail | VDD 4.44%, VSS 7.47% | R13, `signoff run` |
| SLVT share | at most 32% | 3.04% of cells | R13 database, `make check-vt` |
| scan chains | 16, shift through every chain | 15 core_clk chains of 1,739 to 1,740 flops and one reg_clk chain of 147 shift their patterns; only the reset synchronizers' flops are off the chains | R13 database, `make check-scan` |
| clock slew | at most 60 ps at TT | 103.9 ps at 1,044 register clock pins | R13, `signoff run` |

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
- Setup misses by 210 ps at SS after routing. The clock gates are cloned, each clone
  driving up to 24 registers, and the tree builder clocks the clones about 100 ps ahead
  of the free registers (R12, R13).
- The clones were joined to their gates' enable and `scan_en` nets with no repair of
  those nets, which left 4,214 slew misses, and their registers' clocks reach 103.9 ps of
  slew at TT (R13).
- Hold misses remain at every corner, mostly on scan inputs across tree branches.
- 68 input ports reach logic with no buffer, because the floorplan stage removes every
  synthesis buffer, the ports' included (R13).
- Static IR drop is 4.44% on VDD and 7.47% on VSS at the bank macros, and the power grid's
  M6 to M7 connections leave 318 DRC markers (R13).
- Detailed routing was started with 131 global-route edges over capacity and setup far
  from met, against the flow's own rule, for lack of time for another tree. It needs
  about 48 GB, so the build machine needs swap (R11, R13).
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

A stage is redone when the content of its inputs changes. `NUM_THREADS` (default 4) and
`ROUTE_THREADS` (default 12) are fixed for repeatable runs. Detailed routing peaks at
about 48 GB (R13), so a machine with 48 GB of memory needs swap for it. `build/` may be
a link to a cache folder.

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
