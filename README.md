# Yalu-MBU

Yalu-MBU is the multicast message batching unit of a graph-analytics NIC. Software sends
tagged updates on a 128-bit valid/ready stream; the unit looks up each update's multicast
group, walks the group's destination list over eight lanes and appends a copy of the update
to a batch buffer of every destination endpoint in eight queue banks. Full or aged batches
leave on a 256-bit stream to the transmit pipeline. A four-phase register port on its own
clock loads the tables and reads the counters. The block is one flat level, `yalu_mbu`, in
ASAP7 at 1.06 GHz (943 ps) with 21 SRAM macros; the NIC carries four instances.

![placed layout, run R05](runs/img/r05_place.png)

The design is **not signed off**. It is at the trial-netlist stage: RTL, testbench, models,
constraints and the flow through placement. Clock trees, routing, GDS and the full sign-off
run have not been run.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, fan-out four | 1.0 update a cycle | 1.0000 | signoff `--only bench`, test=workload, commit 2ea38be |
| burst, full lines to eight banks | 8 destinations a cycle | 7.96 appends a cycle, 1.0000 lines a cycle | same run, test=burst |
| first destination written after the handshake | at most 10 cycles | edge 9 by the cycle table (unit tests of the front end and the bank) | not measured at the top |
| cells | about 52,000 (estimate) | 131,401 after synthesis | R05 (`make synth`) |
| core clock at SS, placed, ideal clocks | 943 ps, WNS 0 | WNS -419.9 ps, TNS -1,691 ns | R05 |
| starting utilization | 48% | 47.50% | R05 floorplan |
| outline | about 1.6:1 | 376.7 x 235.4 um (1.600) | R05 floorplan |
| keep-out, north-east | about a tenth | 60.5 x 146.9 um, 10.0% | R05 floorplan |
| SLVT share | at most 32% | 0 (no SLVT used yet) | R05 |
| hold at FF and SS, setup at SS with OCV | met | not run (no clock tree yet) | |
| static IR drop | at most 3% per rail | not run | |
| channel usage above 90% of tracks | at most 1% | not run (no global route yet) | |
| register port, 250 MHz; scan shift, 100 MHz | met | constrained (`signoff --early` passes); not timed after placement | |

Full-rate bound: the rate of one update a cycle holds when each endpoint receives at most
one append every two cycles and each bank row at most one append a cycle on average, with
lists that start on a line and destinations spread over the banks. A single group streamed
alone reaches 0.80 updates a cycle (test=hot_group).

## What is open

- Cell count is 2.5 times the plan's estimate (runs/r01_first_synthesis.rst). `NUM_LANES`
  stays 8: six or seven lanes would lose destinations on full lines and miss the burst
  requirement.
- Placed timing misses the period (runs/r05_place.rst). Closing it, the clock
  trees, routing, GDS, the full `signoff run`, coverage, gate simulation and the ECO remain.
- The Murphi models (`make model`) now follow the committed bank and egress cycle by cycle.
  Three runs pass; the fourth, a bound on how long a sealed batch waits, fails: while one
  slot of a bank stays blocked or half full, a sealed batch of another slot of that bank is
  never offered (model/murphi/README.rst, finding 5; seen at full size under one append a
  cycle to one endpoint). The RTL is not fixed yet and no bench run covers the case.
- Mutants: 24 of 30 caught against the bar of 85%; the survivors are listed in `tb/pending`
  and each needs a better test.
- Every open sign-off item is listed in `tb/pending`.

## Use

Tools that the project needs, all installed on the build machine: the `signoff` command
(the project's sign-off), Yosys 0.69 with `read_slang`, OpenROAD, OpenSTA, Verilator 5,
Icarus Verilog 13, KLayout, and `rumur` (Debian package, for `make model` only). The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants`, synthesis to global placement, `signoff run --early` on the placed database, the floorplan and scan check and its failing cases |
| `make sim` | the twelve bench runs in Verilator, as signoff runs them |
| `make xcheck`, `make xcheck-bad` | four-state power-up run in Icarus, and the same on a spoiled copy that must fail |
| `make model` | the Murphi models of the queue bank (outside CI) |
| `make synth floorplan scan pdn place` | the flow stages, each with its checkpoint in `build/flow/` |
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
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `config.tcl` with the settings by stage |
| `scripts/`, `tests/` | the project's own checks and their test cases |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
