# History of releases and runs

These sections stood in the README, release 1.1's until run R42 and release 1.3's until run
R45. They give the status, targets and open items of release 1.3 (runs R43 and R44), of
release 1.1 (run R24) and of the runs before it, as they were written then. Each run
has its record in this folder and a row in the runs table.

## Release 1.3 (runs R43 and R44), not signed off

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

### Release 1.3: Targets and measured results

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

### Release 1.3: What was run, and what was not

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

### Release 1.3: What is open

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

## Release 1.1 (run R24), not signed off

**Release 1.1 is run R24 (its run record): one `make signoff` from an
empty `build/` in a clean clone, started at commit 6169c4b. Neither revision is signed
off.** Setup, hold, removal, clock slew and skew and signal slew stayed open after more
than three recorded attempts toward this release (R19, R20, R21, R23, R24), so each stays
in `signoff/pending` with its best figure and cause, and the release goes on from R24's
databases, the one run in which `make signoff` built both revisions and every check ran on
both. R23's base reads better setup (-87.2 against -146.1 ps at SS) but fails crossings (a
scan chain ended on a synchronizer stage), and its ECO revision (R25) was built outside
`make signoff`.

Three things were done to the run from outside, and one failed inside it, each in its
record: its detailed route was held stopped (SIGSTOP) for 93 minutes while R25 routed; its
checkout was brought to commit ec0bf54 (the ECO stage's slew repair of the patch's nets)
while the base routed, before its ECO stage; it was ended from outside during the ECO
revision's views and started again in the same clone, where the stages' content hashes
kept everything built; and its two sign-off runs, side by side, took more than the
machine's memory, so the kernel killed the ECO revision's run. The ECO revision was judged by a run of its own on the same databases,
and `make signoff` runs the two sign-off runs one after the other since commit 98f7abb.
The flow and RTL that built release 1.1 are those of commit 6169c4b for the base and
ec0bf54 for the ECO stage; later commits change `make signoff`'s order of sign-off runs,
the setup repair at global route (R26, commit 2e9e3e9) and the reset delay buffers (R28,
commit c67508e), neither yet through a full build, the records, this README and
`signoff/pending`.

| | base revision | ECO revision |
|---|---|---|
| `signoff run` inside `make signoff` (commit 89059dd) | SIGNOFF FAIL: 24 checks pass; crossings failed only on its stale pending row (no chain ends on a synchronizer stage; the row was removed in commit 939c1bd), record on R23's figures; slack, clocks and electrical open | killed out of memory beside the base's run: no verdict |
| `signoff run --record` on the same databases | SIGNOFF OPEN (commit 939c1bd): 25 checks pass; slack, clocks and electrical open, each on its pending row; its figures are in `runs/signoff.csv` | SIGNOFF FAIL (commit 89059dd): 23 checks pass; crossings failed only on its stale pending row (removed in commit 939c1bd); coverage, mutants, slack, clocks and electrical open; its figures are in `runs/signoff.csv` |
| `signoff run --release` | SIGNOFF FAIL (commit 939c1bd with the base's row of `runs/signoff.csv`): 26 checks pass (record among them); slack, clocks and electrical fail, since the release bars allow no open item | SIGNOFF FAIL (commit 939c1bd with the base's row of `runs/signoff.csv`): 25 checks pass (record among them); slack, clocks and electrical fail, since the release bars allow no open item; coverage (lines 99.54%, branches 99.29%) and mutants (100%, control 90%) ran on the design's own bench alone (twelve tests, test=small_rate not among them), pass every item of their own, and fail only on their pending rows, which have nothing to fail under here while the run without `--release` needs them |
| project checks (seven checks and their failing cases, 14 targets, inside `make signoff`) | 13 of 14 targets pass, and every failing case fails as it must; `make check-clock` fails on skew (177.1 ps at SS against 80), insertion (509.1 ps against 500), an SRAM clock pin 63.8 ps before the register median and 141 clock pins over 60 ps at TT | 13 of 14 targets pass, and every failing case fails as it must; `make check-clock` fails as on the base (skew 177.7 ps at SS, insertion 510.1 ps, 144 clock pins over 60 ps at TT) |
| open items | setup (-146.1 ps at SS), output setup at `out_valid`, hold at FF, `core_rst_n` removal in shift; clock slew, port skew, core_clk skew and insertion; signal slew at the egress scan-enable split buffers | the base's (it is the base's layout with the patch), the patch's 95 ps of setup in bank 2, and coverage and mutants, which stop on test=small_rate (0.9987 updates a cycle, a listed miss) |

### Since release 1.1: closure architecture (R29 to R40)

Release 1.1 missed setup by 146.1 ps on the base, and eleven runs of settings did not
converge. The work since then fixes the structure at its source and judges each change at
placement, the tree stage or global route. **No full build has been made with it yet, and
release 1.1 (R24) is still the release.** The RTL was frozen again at commit b878a22:

- The crossbar gets a stage register beside the lane column for each bank, a four-entry
  grant FIFO in the bank's channel and four credits (commit 062009f, for R24's crossbar
  paths). The first destination is written at edge 10, the requirement's limit.
- Each bank decides its append from a registered head view, loaded a cycle ahead with
  bypasses for the slot's events in that cycle (commit b878a22, for R26's 900 ps loop).
  Unplaced, the loop fell from 20 cells to 9. The bench checks back-to-back appends across
  both seals at exact edges, and the Murphi pipeline model checks the view against the
  slot registers (`make model`, five runs as required).

Flow and floorplan:

| run | change | result |
|---|---|---|
| R29 | placement estimate fitted to R24's global route | the tree stage's offset to global route falls from -66 to -7 ps on the failing endpoints (re-timing of R24) |
| R30 | the builder's gate-aware tree | lost: 712 clock pins over 60 ps, insertion 529.6 ps, hold not met; taken out again |
| R31 | equal clock-gate clones, sized, with feed splitters | every register clock pin under 60 ps at TT and setup -60.8 ps at global route (R26 -92.9), skew 120.5 ps at SS (R24 112.0); the flow's style |
| R32 | a bay for each bank, fenced at global placement | 99.8 to 100% of each bank's cells in its bay, but 48 overflowed edges at global route |
| R33 | egress engines shared over all banks | test=small_rate reaches 1.0 on no seed; not taken |
| R34 | the ECO revision's RTL placed | its seal select costs 37.5 ps, and the ECO margin is 40 ps |
| R35 | scan chains ordered by clock leaf | hold buffers 2,486 to 568 at global route, chain wire doubled |
| R36 | the new RTL in the bays | tree stage -22.5 ps of setup on the fitted estimate, but 18,696 overflowed edges on crossbar nets |
| R37, R39 | equal clones on R36's placement; the grant FIFOs' logic voted into the bays | tree stage -21.3 ps; global placement did not converge |
| R40 | the grant FIFOs' logic voted into the bays, the lane column where no sink has a zone | global placement converges; a global route of the placement overflows on 46 edges against R36's 18,787; the flow's zones |
| R38 | the new RTL in R24's floorplan | setup -54.3 ps at global route (R26 -92.9), FF hold met, 15 overflowed edges; worst paths are the bank's offer and the age visit decode |

With R40's zones the new RTL places in the bays and its first global route overflows on
46 edges, near the gap above the first row of macros. No tree stage or global route stage
has run on them yet, and R38 gives the new RTL's timing in R24's floorplan. The new RTL's
starting utilization is 50.13% in the frozen outline, over the specification's 48% within
one point. The floorplan check reports it as open, since it is listed in
`signoff/pending`. What stays open
is in the design review (findings D17 to D23).

### Release 1.0 (R17)

**Release 1.0 is run R17 (its run record), made from commit f58f91a.
Neither revision is signed off:** closure ended after three recorded attempts (R13, R14,
R15), and the release goes on from the databases of one `make signoff`, with the open
items below.

R17 ran `make signoff` once, uninterrupted, in a clean clone at f58f91a with an empty
`build/`: it built the base revision from the RTL to its GDS and views (2 h 21 min), the
ECO revision on the base's final database to its GDS and views (1 h 14 min), ran
`signoff run` on both side by side and then every project check on both. `signoff run
--release` ran on the base in the same folder, and on the ECO revision from a second clone
at commit aa332f8 on the same databases.

| | base revision | ECO revision |
|---|---|---|
| `signoff run` (full, inside `make signoff`, commit f58f91a) | SIGNOFF FAIL: 25 checks pass; slack, clocks, electrical open (pending); routing failed only on a stale pending row (the layout has no routing violation, and the row was removed in commit aa332f8) | SIGNOFF FAIL: 24 checks pass; coverage, mutants, slack, clocks, electrical open (pending); record failed: `runs/signoff.csv` had no row for the ECO configuration; the `--record` run below wrote it |
| `signoff run --release` | SIGNOFF FAIL (commit f58f91a): the same 25 pass; routing (the stale row), slack, clocks and electrical fail, since the release bars allow no open item | SIGNOFF FAIL (commit aa332f8, on R17's ECO databases): 25 checks pass; coverage, mutants, slack, clocks and electrical fail, since the release bars allow no open item |
| `signoff run` again at commit aa332f8 | SIGNOFF OPEN: 26 checks pass (routing among them); slack, clocks and electrical open, each in `signoff/pending` | `--record`: SIGNOFF OPEN: 24 checks pass; coverage, mutants, slack, clocks and electrical open (pending); its row is committed in `runs/signoff.csv` |
| project checks (12, each with its failing cases) | 11 of 12 pass, and every failing case fails as it must; `make check-clock` fails on skew (112.3 ps at SS against 80) and on 97 clock pins over 60 ps at TT | 11 of 12 pass, and every failing case fails as it must; `make check-clock` fails as on the base (skew 113.1 ps at SS, 92 clock pins over 60 ps at TT) |
| open items | setup, hold, removal; clock slew and skew; signal slew on the egress split nets | the base's (it is the base's layout with the patch), the patch's 60 ps of setup, `reg_wdata[1]` without its port buffer, and coverage and mutants, which stop on test=small_rate |

The base revision's best closure attempt remains R15 (setup -30.2 ps,
run R15's record); each build of the same flow came out differently (R16 -45.7 ps,
R17 -48.1 ps): until commit 291e6cc synthesis wrote netlists that differ in names only
from run to run, so each build started from another netlist. The ECO revision exists on R16's and R17's bases; R17's databases
are the released ones.

### Runs toward release 1.1 (R18 to R28)

The RTL was frozen again at commit c497ead, and the flow changed in commits 8412d38 and
ab1b145, each change on a cause read from release 1.0 (the design review, findings D1
to D11). R18 tested those causes on R17's own databases (run R18's record). R19
built the base revision from an empty `build/flow` at commit ab1b145 through its GDS and
views, then ran `signoff run --record` and every project check on it
(run R19's record). The ECO revision was not built on R19 and `make signoff` was not
run, so no revision of release 1.1 exists. **The design is not signed off.**

After R19 the RTL was frozen a second time, at commit a84ceb4: a core reset copy for each
egress engine, and three batches per egress engine with an output pick that serves
backlogged rows first, so test=workload passes and the base's sign-off bench, coverage and
mutants pass (`signoff run --only lock,design,bench,coverage,mutants` at that commit). R20
built the base with the reset copies, gate buffers clustered by place in the tree stage
and hold repair at global route (run R20's record). It was stopped in that hold repair,
which with a 15 ps margin kept adding buffers without gain after its first pass, so it has
no routed figures: at global route setup read -51.5 ps with the ECO margin, and hold
-37.3 ps before the repair against R19's -73.3 ps. R21 placed the RTL of commit a84ceb4
and built its tree (run R21's record): egress grows from 16,523 to 22,516 cells, and
setup at the tree stage reads -72.1 ps with the ECO margin (R20 -55.6 ps), on a bank seal
path whose capture clock is 88 ps early and whose fan-out runs through eleven slew
repeaters. R22 ran the ECO stage on R19's base (run R22's record): the patch
(67 cells) placed with 74 cells added and none of the base's moved, after a legalization
retry added in commit a88fc76; its route was stopped in its second pass, so the ECO's
timing is not measured. R21's global route, run to its end, repaired hold with the 8 ps
margin in one pass and read setup -105.4 ps.

R23 ran `make signoff` once at commit 126a247, in a clean clone with no `build/` folder,
on the machine without a swap file (run R23's record). The base revision was
built to its GDS and views in 4 h 33 min and judged: **SIGNOFF FAIL** (24 checks pass; crossings and record fail; a `--record` run on the same databases at commit 6169c4b read SIGNOFF OPEN with crossings on its pending row, and its figures are in `runs/signoff.csv`), with setup -87.2
ps at SS, hold -17.5 ps at FF, `core_rst_n` removal in shift -15.0 ps at FF, 272 pins over
the slew limit, the clock figures below, and a new failure in `crossings`: scan chain 0
ended on the second stage of a synchronizer. The ECO stage stopped in its legalization
(a trunk buffer off the rows), so `make signoff` built no ECO revision and failed. Both
causes are fixed in the flow since (commits f00e716 and f069f04): the ECO stage's layout
step now legalizes on R23's base, and the stitch keeps every synchronizer stage off a
chain's end; both went through R24's full build.

R24 ran `make signoff` again, in a clean clone of commit 6169c4b with both fixes
(run R24's record), and is release 1.1 (above). Its base had no global-route
overflow and no congestion marker, 0 router violations in 43.6 min at 37,502 MiB, and
every scan chain ends off the synchronizers, so crossings passes on both revisions. Setup
reads -146.1 ps at SS, worse than R23's -87.2 ps, since the setup repair at global route,
which works on the worst endpoint alone (`setup_repair_tns 0`), stuck at -140 ps on a
crossbar select and ended. The ECO stage of commit ec0bf54 added 73 cells (three of them
its slew repair's buffers) and moved none, and no pin of the patch is over the slew limit;
the patch adds 95 ps of setup in bank 2 (-241.2 ps at SS).

R25 built the ECO revision on R23's base with the legalization fix, to its GDS and views,
and judged it (run R25's record): 70 cells added and none of the base's moved,
the whole block routed again with 0 violations in 54.8 min at a peak of 38,056 MiB, and
**SIGNOFF FAIL** (23 checks pass, frozen, goals, DRC and port_buffers among them;
crossings fails on R23's chain end; coverage and mutants stop on test=small_rate; slack,
clocks and electrical open). Setup reads -123.4 ps at SS against the base's -87.2 ps, hold
-17.7 ps at FF, and the new `small_mode` flops' D pins 461.1 ps of slew at SS.

R26 ran the global route stage again on R24's tree database with the setup repair working
on 5% of the violating endpoints instead of the worst one alone
(run R26's record): setup -92.9 ps at SS with global-route parasitics and
1,406 endpoints failing, against R24's -159.4 ps and 2,543, no overflow, hold met at SS
and -2.3 ps at FF on three endpoints, in 61 instead of 69 minutes. It was judged there and
not routed, since setup is still far from met; the flow takes the setting at global route
since commit 2e9e3e9.

R27 ran the tree stage on R24's placement with the clock-gate clusters bounded at 20 um
instead of 40 (run R27's record), after R24's routed clock network showed
its skew arising at widely spread gate clones: 11,112 gates instead of 4,327, their feeds
overloaded the tree's nets, and setup after the stage's repair read -151.0 against -72.2
ps. It was stopped in its hold repair, and nothing of it is in the flow.

R28 ran the tree stage on R24's placement with twelve reset delay buffers instead of six
(run R28's record): shift removal at the core reset synchronizer reads +78.5 ps
at FF with placement parasitics against R24's +12.0 ps, every other figure unchanged. The
flow takes it since commit c67508e.

| | R17 base (release 1.0) | R19 base | R23 base (`make signoff` at 126a247) | R24 base (release 1.1, `make signoff` started at 6169c4b) |
|---|---|---|---|---|
| setup at SS (sign-off) | -48.1 ps, 276 endpoints, -3.52 ns | -57.1 ps, 448 endpoints, -6.08 ns: egress's own reset copy to an engine's clock gate | -87.2 ps, 1,131 endpoints, -25.91 ns: bank 2 slot state to batch count, twelve cells | -146.1 ps, 2,545 endpoints, -91.87 ns: bank 1's crossbar `second_valid` to `head` through five slew repeaters |
| hold (sign-off) | SS -28.1, TT -31.3, FF -39.3 ps (441 at FF) | SS -46.4, TT -62.9, FF -73.6 ps (355 at FF), at lane FIFO scan inputs | SS and TT met, FF -17.5 ps (43), at egress entry registers | SS and TT met, FF -8.7 ps (55), at egress arrival registers |
| removal in shift | `core_rst_n` -28.1 to -39.5 ps | met: +92.4 ps SS, +47.4 TT, +19.8 FF | `core_rst_n` -15.0 ps at FF | `core_rst_n` -7.6 ps at TT, -34.0 ps at FF |
| signal slew over 320 ps at SS | 792 pins, up to 467 ps | 108 pins, up to 373 ps; one capacitance pin over | 272 pins, up to 404.5 ps; no capacitance pin over | 220 pins, up to 566.3 ps at the egress scan-enable split buffers; no capacitance pin over |
| core_clk skew at SS (`make check-clock`) | 112.3 ps | 158.5 ps, lane FIFO registers late and the group table's SRAM early | 162.9 ps, egress entry registers late, bank 2 slot registers early | 177.1 ps, egress entry registers late, bank 2 slot registers early |
| clock pins over 60 ps at TT (`make check-clock`) | 97, worst 115.3 ps | 73, worst 174.7 ps at a lane FIFO clone | 140, worst 124.0 ps at a leaf buffer input | 141, worst 122.5 ps at a leaf buffer input |
| global-route overflow | 5 edges, at the keep-out's slot | 8 edges, over bank 1's west queue macro; none at the keep-out | 4 (M6), 13 congestion markers | 0, no congestion marker |
| detailed route | 0 violations, 50.8 min, 37,429 MiB | 0 violations, 45.2 min, 35,514 MiB (14 threads) | 0 violations, 70.5 min, 37,820 MiB (14 threads) | 0 violations, 43.6 min, 37,502 MiB (14 threads) |
| cells | 124,770 synthesized, 133,087 routed | 126,217 synthesized, 136,557 routed | 132,185 synthesized, 150,666 routed | 132,185 synthesized, 150,577 routed |
| keep-out, starting utilization | 64.4 x 131.8 um (9.9%), 47.79% | 57.9 x 131.8 um (8.9%), 47.32% | 57.9 x 131.8 um (8.9%), 48.86% | 57.9 x 131.8 um (8.9%), 48.86% |
| sign-off verdict | see above | `signoff run --record` at commit ab1b145: SIGNOFF FAIL, 18 checks pass (DRC, LVS, routing, equiv, crossings among them); gatesim, power, ir and goals fail because test=workload fails (their pending rows came after the run); bench, coverage, mutants, slack, clocks and electrical open | SIGNOFF FAIL inside `make signoff`: 24 checks pass (DRC, LVS, routing, equiv, bench, coverage, mutants, gatesim, IR among them); crossings fails (a scan chain ended on a synchronizer's second stage) and record fails (`runs/signoff.csv` holds R19's row); slack, electrical and clocks open (13 register clock pins over 60 ps at TT) | SIGNOFF FAIL inside `make signoff` (crossings on its stale row, record); `--record` at commit 939c1bd: SIGNOFF OPEN, 25 checks pass; slack, clocks and electrical open |
| project checks, each with its failing cases | 11 of 12 pass (check-clock fails) | 13 of 14 pass, the ECO patch script's cases among them; check-clock fails (skew, SRAM offset, clock slew) | `make signoff` stopped at the ECO build, before them; `make check-clock` run alone fails (skew, SRAM offset, clock slew) | 13 of 14 pass on each revision; check-clock fails (skew, insertion, SRAM offset, clock slew) |

## Release 1.1: targets and measured results

Each figure names its run: R24 is release 1.1 (`make signoff` started at commit 6169c4b);
"sign-off" marks a `signoff run` report on R24's databases (the base's inside `make
signoff`, the ECO revision's `--record` run), and `make check-...` the project checks
inside `make signoff`. Release 1.0's figures are in run R17's record, and R23's
(the best setup toward release 1.1) in run R23's record.

| target | specification | base revision | ECO revision |
|---|---|---|---|
| sustained rate, fan-out four (test=workload: 64 groups of four endpoints in four banks, each endpoint in one group, random group order, `AGE_LIMIT` 0x0800, window of 16,384 cycles from 3,000 after the traffic) | 1.0 update a cycle, idle counter still | 1.0000 on seeds 1 to 18; the idle counter moves by 0 to 6 in the window (0 with seed 1, the one that the bench and sign-off run) (`make sim` binary at commit 7a4ac19, `+seed=N`) | the same with the bit clear (ECO revision's `make eco-sim` binary) |
| sustained rate, small batches (test=small_rate: the same workload with SMALL_BATCH set) | (ECO) 1.0 update a cycle | no such mode | **0.9982 to 0.9997** over seeds 1 to 18, the idle counter moving by 8 to 27 (seed 1: 0.9987 and 17), a listed miss (`make eco-sim` binary at commit 7a4ac19, `+seed=N`) |
| burst of full lines to eight banks, while no slot receives more entries than its two buffers hold (test=burst: 512 lines over 32 groups, each line naming one slot in every bank) | 8 destinations a cycle | 7.96 appends a cycle (R24 sign-off bench) | 7.96 (R24 sign-off bench) |
| cells | about 52,000 (estimate) | 132,185 after synthesis, 150,577 placed after routing (R24 sign-off) | base + 73 added (70 patch cells, 3 slew buffers), 0 moved (limits 150 and 600), 23 of the patch's cells sized (R24) |
| core clock at SS | WNS 0 | WNS -146.1 ps, TNS -91.87 ns, 2,545 endpoints; output setup -44.1 ps at `out_valid` (R24 sign-off); R23 -87.2 ps | WNS -241.2 ps, TNS -118.8 ns, 2,796 endpoints, through the patch's compare and select in bank 2; output setup -36.4 ps (R24 sign-off) |
| hold, func and shift | met at SS, TT and FF | SS +9.7, TT +5.7, FF -8.7 ps (55 endpoints) in both modes; `core_rst_n` removal in shift SS +36.5, TT -7.6, FF -34.0 ps (R24 sign-off) | SS +9.7, TT +5.7, FF -7.4 ps (44 endpoints); removal in shift TT -5.8, FF -33.0 ps (R24 sign-off) |
| clock insertion, skew, slew | the specification's budgets | insertion 509.1 ps at SS (500); skew 177.1 ps SS, 159.1 TT, 150.9 FF (80, 70, 60); SRAM clock pins -63.8 to +44.2 ps from the register median (40); 141 clock-network pins over 60 ps at TT, worst 122.5 ps (R24 `make check-clock`); sign-off: 27 register clock pins over 60 ps at TT, worst 92.1 ps, port skew 62.9 ps (47.15) | insertion 510.1 ps at SS; skew 177.7 ps SS, 159.8 TT, 151.5 FF; SRAM clock pins -63.5 to +45.0 ps; 144 clock-network pins over 60 ps at TT, worst 122.3 ps (R24 `make check-clock`); sign-off: 26 register clock pins over, worst 92.7 ps, port skew 61.7 ps |
| signal slew | 320 ps at SS | 220 pins over at SS, up to 566.3 ps at the egress scan-enable split buffers; 35 at TT, 36 at FF; no capacitance pin over (R24 sign-off) | 234 pins over at SS, up to 553.5 ps at the same buffers, none at the patch's cells (R24 sign-off) |
| routing | no violation | 0 router violations, 0 opens and 0 rule violations in sign-off (R24) | the whole block routed again: 0 router violations, 0 opens and 0 rule violations in sign-off (R24) |
| static IR drop | at most 3% per rail | VDD 2.04%, VSS 2.48% (R24 sign-off) | VDD 2.04%, VSS 2.48% (R24 sign-off) |
| global-route overflow | none before detailed routing | 0, no congestion marker (R24) | the base's global route; the patch's nets routed again from it |
| channel routing cells above 90% | at most 1% | 0.02% (M6 over the macros: 1.76% of cells) (R24 `make check-channels`) | 0.07% (M6 over the macros: 0.45% of cells) (R24 `make check-channels`) |
| detailed route | under 36 GB | 0 violations, 43.6 min in the router on 14 threads, 37,502 MiB (R24) | the whole block routed again from the base's guides: 0 violations, 44.5 min in the router on 14 threads, 37,918 MiB (R24) |
| SLVT share | at most 32% | 6.96% of cells (R24 `make check-vt`) | 6.97% of cells (R24 `make check-vt`) |
| scan chains | 16, shift through every chain | 16 chains, 28,413 flops, the four reset synchronizer stages off the chains; shift passes (R24 `make check-scan`) | 16 chains, 28,425 flops with the twelve new ones; shift passes (R24 `make check-scan`) |
| starting utilization, outline, keep-out | 48%, about 1.6:1, a tenth | 48.86%, over the 48%, with the third batch buffer of each egress engine; 369.8 x 231.1 um (1.600); 57.9 x 131.8 um, 8.9% (R24) | the same |
| power (estimate) | | 181.8 mW (R24 sign-off) | 181.8 mW (R24 sign-off) |

## Release 1.1 and earlier: what was run, and what was not

- Release 1.1, R24: `make signoff` started at commit 6169c4b from an empty `build/`, with
  the four interventions listed under Status: every base stage from synthesis to the
  views, the ECO stage to its GDS and views, `signoff run` on the base (the ECO
  revision's run beside it was killed out of memory), and the fourteen project checks
  with their failing cases on both revisions. After it, on the same databases: `signoff
  run --record` on the ECO revision (commit 89059dd) and on the base (commit 939c1bd),
  `signoff run --release` on each, `make eco-picture`, and R26: the global route stage
  with the setup repair on 5% of the failing endpoints, on R24's tree database, not
  routed; R27 and R28, the tree stage on R24's placement with halved clock-gate clusters
  (stopped) and with twelve reset delay buffers, with an OpenROAD session reading
  R24's routed clock network and the removal checks. Not run on R24: the timing ECO
  stage (off), a `--seed` review of the DRC windows or mutants.
- Run toward release 1.1, R25: `make eco-layout eco-views` on R23's base (commit 126a247
  with the ECO stage of f069f04) and `signoff run --record` on it at commit cb75647; the
  project checks were not run on it.
- Run toward release 1.1, R23: `make signoff` at commit 126a247 from an empty `build/`
  (the base to its views and sign-off; the ECO stage stopped in legalization, so neither
  the ECO revision nor the project checks ran inside it); beside it, R21's global route to
  its end, `make check-clock` and a second sign-off run with `--record` on R23's base, and
  the ECO stage's layout step on R23's base with the legalization fix.
- Run toward release 1.1: R18's short runs on R17's databases (global routes with the
  keep-out moved, four fenced global placements, the router's first two passes without
  fill, clock arrivals read three ways); R19, the base from an empty `build/flow` at commit
  ab1b145 through `make synth` to `make views`, `signoff run --record` and every project
  check with its failing cases; a hold repair trial on R19's global route. R19's global
  route stage was stopped once after 16 minutes in its slew repair and run again without
  the repair margins there (commit ab1b145). Not run toward 1.1: the ECO revision, `make
  signoff`, any `--release` run, the timing ECO stage.

- Run in R17, inside one `make signoff` at commit f58f91a: every base stage from synthesis
  to the views; the ECO stage to its GDS and views; `signoff run` in full on both; the
  twelve project checks with their failing cases on both. Beside it, in the same folder:
  `signoff run --release` on the base (during the ECO stage). After it, on its databases
  at commit aa332f8 (the commit that removes the stale routing row): `signoff run
  --release` on the ECO revision, `signoff run` in full on the base, and `signoff run
  --record` on the ECO revision, whose row in `runs/signoff.csv` sign-off asks for.
  The ECO revision's first `--release` run, started beside the two full runs, was
  stopped after six minutes because four sign-off runs at once pushed the machine into
  swap; it ran again afterwards (above).
- Not run: the timing ECO stage (`TIMING_ECO=1`; off by default, see below), `make model`
  (the Murphi models, outside CI, last run with the queue bank's frozen RTL), a base
  `--release` run at commit aa332f8 (started, and stopped at once to leave the machine's
  memory to the ECO revision's runs), and a check of the 16 DRC rules that stock blocks
  break too, which sign-off does not judge. ASAP7 has no LVS deck: sign-off's LVS traces
  metal and vias to the cells' pins and extracts no device. The SRAMs have typical timing
  views only, so every path through a macro is an estimate at SS and FF.

## Release 1.1: what was open

Release 1.1 (R24) is not signed off. Each class below has its row in `signoff/pending`,
with its best figure and cause; every figure is R24's unless named.

- Setup (`slack`, both revisions): -146.1 ps at SS on the base (2,545 endpoints), bank 1's
  crossbar `second_valid` to `head[16]` through five BUFx16f slew repeaters with the capture
  clocked 117 ps early; the best toward this release is R23's -87.2 ps. R24's setup repair
  at global route worked on the worst endpoint alone and stuck at -140 ps. R26 ran the
  stage again on R24's tree database, repairing 5% of the violating endpoints: -92.9 ps
  with 1,406 endpoints against R24's -159.4 ps with 2,543 (run R26's record).
  The flow does so at global route since commit 2e9e3e9; it has not been routed. The ECO
  revision reads -241.2 ps, 95 ps worse, through the patch's compare and select in bank 2
  into the slot state, with the capture clocked 146 ps early.
- Output setup, removal and port skew (`slack`, `clocks`, both revisions): all three end at
  the core reset synchronizer, whose clock arrives 101 ps after the ports' reference at FF
  through three hops of 53 to 57 ps in the tree: `out_valid` -44.1 ps at SS, `core_rst_n`
  removal in shift -7.6 ps at TT and -34.0 ps at FF, port skew 62.9 ps against 47.15.
  The tree stage puts twelve delay buffers before the clears since commit c67508e instead of
  six (R28, run R28's record: removal +78.5 ps at FF at the tree stage on R24's
  placement, where six gave +12.0 ps, and R24 missed it routed by 34.0 ps); not routed.
  The late clock branch itself is not fixed.
- Hold (`slack`, both revisions): -8.7 ps at FF on the base (55 endpoints), -7.4 ps on the
  ECO revision, at egress arrival and entry registers; the timing ECO stage, which would
  repair on extracted parasitics, is off.
- Clocks (`clocks` and `make check-clock`, both revisions): core_clk skew 177.1 ps at SS
  against 80, insertion 509.1 ps against 500, an SRAM clock pin 63.8 ps before the register
  median, 141 clock-network pins over 60 ps at TT (27 register clock pins in sign-off).
  Read on the routed base, the skew arises below the tree's leaves, at the clock-gate
  clones: a gate whose registers spread over 27.8 um clocks them 147 ps after one whose
  registers lie within 7.0 um, which the tree stage does not see on placement parasitics
  (design review, finding D16). R27 halved the clusters' extent at the tree stage; the 2.6
  times as many gates overloaded the tree's nets and setup there fell from -72.2 to -151.0
  ps (run R27's record), so the extent stays.
- Signal slew (`electrical`, both revisions): 220 pins over 320 ps at SS on the base, up to
  566.3 ps at the egress scan-enable split buffers; 234 on the ECO revision, none at the
  patch's cells.
- Small batches (`make check-small-rate`, project key `small-rate`): with the bit set the
  sustained workload reaches 0.9982 to 0.9997 updates a cycle over seeds 1 to 18, and the
  egress idle counter moves by 8 to 27 in the window (seed 1: 0.9987 and 17). test=small_rate
  runs outside sign-off's benches, so coverage and mutants judge the ECO revision's other
  runs.
- Memory: the detailed routes peaked at 37,502 MiB (base) and 37,918 MiB (ECO revision),
  over the 36 GB target. Two sign-off runs side by side took more than the machine's
  47 GiB; `make signoff` runs them one after the other since commit 98f7abb, not yet
  through a full build.
- Duration: `make signoff` needs about five and a half hours on this machine (R24's
  steps, without the 93 minutes its route was held: synthesis 6 min, the rest of the base
  to its views 2 h 55 min, ECO stage about 1 h, a sign-off run about 30 min at 10 to 12
  cores, the project checks 28 min).
- Placement against the data flow (design review, finding D6) and the starting
  utilization of 48.86%, over the specification's 48%, are unchanged since R23.
- The ECO stage routes the whole block again rather than only the patch's nets: three
  ways of an incremental route failed (specification, section ECO stage).
- Synthesis wrote netlists that differ in names only from run to run until commit 291e6cc
  (splitnets' wire order); R17 was built before it, so a rebuild at f58f91a does not
  repeat R17's layout. From 291e6cc on, two syntheses of the same inputs are byte-equal.
- The egress idle counter of release 1.0 read 0 in every case, so a counter stuck at 0
  could not be told apart. Since commit c497ead it counts output restarts while a chosen
  batch waits (the interface), and test=idle_count fails on a counter stuck at 0.
  With two buffers per egress engine test=workload moved it by 10 in its window. Since
  commit a84ceb4 each engine holds three batches and the output serves first the engines
  whose banks offer a batch: test=workload passes with the testbench's seed, but 9 of the
  seeds 1 to 18, which no check runs, move the counter by 1 to 6, in gaps where almost
  nothing was sealed (specification, section Throughput). A complete batch of a row without an
  offer can wait up to 56 cycles for its pick in that run, and the pick gives no bound.
