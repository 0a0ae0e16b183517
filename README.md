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

![ECO revision of run R17 (release 1.0), routed: macros labelled, cells coloured by unit, the ECO's 64 cells ringed in white, keep-out hatched](runs/img/r17_eco.png)

## Status: release 1.0, not signed off; release 1.1 not made

**Release 1.0 is run R17 (record `runs/r17_release.rst`), made from commit f58f91a.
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
`runs/r15_closure.rst`); each build of the same flow came out differently (R16 -45.7 ps,
R17 -48.1 ps): until commit 291e6cc synthesis wrote netlists that differ in names only
from run to run, so each build started from another netlist. The ECO revision exists on R16's and R17's bases; R17's databases
are the released ones.

### Toward release 1.1 (runs R18 to R25, not a release)

The RTL was frozen again at commit c497ead, and the flow changed in commits 8412d38 and
ab1b145, each change on a cause read from release 1.0 (`doc/design_review.rst`, findings D1
to D11). R18 tested those causes on R17's own databases (`runs/r18_reading.rst`). R19
built the base revision from an empty `build/flow` at commit ab1b145 through its GDS and
views, then ran `signoff run --record` and every project check on it
(`runs/r19_base.rst`). The ECO revision was not built on R19 and `make signoff` was not
run, so no revision of release 1.1 exists. **The design is not signed off.**

After R19 the RTL was frozen a second time, at commit a84ceb4: a core reset copy for each
egress engine, and three batches per egress engine with an output pick that serves
backlogged rows first, so test=workload passes and the base's sign-off bench, coverage and
mutants pass (`signoff run --only lock,design,bench,coverage,mutants` at that commit). R20
built the base with the reset copies, gate buffers clustered by place in the tree stage
and hold repair at global route (`runs/r20_base.rst`). It was stopped in that hold repair,
which with a 15 ps margin kept adding buffers without gain after its first pass, so it has
no routed figures: at global route setup read -51.5 ps with the ECO margin, and hold
-37.3 ps before the repair against R19's -73.3 ps. R21 placed the RTL of commit a84ceb4
and built its tree (`runs/r21_base.rst`): egress grows from 16,523 to 22,516 cells, and
setup at the tree stage reads -72.1 ps with the ECO margin (R20 -55.6 ps), on a bank seal
path whose capture clock is 88 ps early and whose fan-out runs through eleven slew
repeaters. R22 ran the ECO stage on R19's base (`runs/r22_eco_on_r19.rst`): the patch
(67 cells) placed with 74 cells added and none of the base's moved, after a legalization
retry added in commit a88fc76; its route was stopped in its second pass, so the ECO's
timing is not measured. R21's global route, run to its end, repaired hold with the 8 ps
margin in one pass and read setup -105.4 ps.

R23 ran `make signoff` once at commit 126a247, in a clean clone with no `build/` folder,
on the machine without a swap file (`runs/r23_make_signoff.rst`). The base revision was
built to its GDS and views in 4 h 33 min and judged: **SIGNOFF FAIL** (24 checks pass; crossings and record fail; a `--record` run on the same databases at commit 6169c4b read SIGNOFF OPEN with crossings on its pending row, and its figures are in `runs/signoff.csv`), with setup -87.2
ps at SS, hold -17.5 ps at FF, `core_rst_n` removal in shift -15.0 ps at FF, 272 pins over
the slew limit, the clock figures below, and a new failure in `crossings`: scan chain 0
ended on the second stage of a synchronizer. The ECO stage stopped in its legalization
(a trunk buffer off the rows), so `make signoff` built no ECO revision and failed. Both
causes are fixed in the flow since (commits f00e716 and f069f04): the ECO stage's layout
step now legalizes on R23's base, and the stitch keeps every synchronizer stage off a
chain's end; neither fix has been through a full build. **Release 1.1 is not made and
the design is not signed off.**

R24 ran `make signoff` again, in a clean clone of commit 6169c4b with both fixes
(`runs/r24_make_signoff.rst`). Its base was built to its GDS and views: no global-route
overflow and no congestion marker, 0 router violations in 43.6 min at 37,502 MiB, and every
scan chain ends off the synchronizers (chain 0 on `load_ack`). Its flow's final report
(extracted) reads setup -146.1 ps at SS (2,547 endpoints), worse than R23's -87.2 ps,
since the setup repair at global route, which works on the worst endpoint alone, stuck at
-140 ps on a crossbar select and ended; hold -8.7 ps at FF in func, and `core_rst_n`
removal in shift -34.2 ps at FF; `make check-clock` fails on core_clk skew (177.1 ps at
SS), insertion (509.1 ps at SS), SRAM offsets and 141 clock pins over 60 ps at TT. When this was written
`make signoff` was routing R24's ECO revision, with the ECO stage of commit
ec0bf54, whose layout step added 73 cells (three of them the new slew repair's buffers)
and moved none; its route had 0 violations and its own extracted report reads setup
-241.2 ps at SS (base -146.1 ps), through the patch's compare and select in bank 2 with
the capture clocked 146 ps early. Neither revision of R24 has been judged by sign-off.

R25 built the ECO revision on R23's base with the legalization fix, to its GDS and views,
and judged it (`runs/r25_eco_on_r23.rst`): 70 cells added and none of the base's moved,
the whole block routed again with 0 violations in 54.8 min at a peak of 38,056 MiB, and
**SIGNOFF FAIL** (23 checks pass, frozen, goals, DRC and port_buffers among them;
crossings fails on R23's chain end; coverage and mutants stop on test=small_rate; slack,
clocks and electrical open). Setup reads -123.4 ps at SS against the base's -87.2 ps, hold
-17.7 ps at FF, and the new `small_mode` flops' D pins 461.1 ps of slew at SS.

| | R17 base (release 1.0) | R19 base | R23 base (`make signoff` at 126a247) |
|---|---|---|---|
| setup at SS (sign-off) | -48.1 ps, 276 endpoints, -3.52 ns | -57.1 ps, 448 endpoints, -6.08 ns: egress's own reset copy to an engine's clock gate | -87.2 ps, 1,131 endpoints, -25.91 ns: bank 2 slot state to batch count, twelve cells |
| hold (sign-off) | SS -28.1, TT -31.3, FF -39.3 ps (441 at FF) | SS -46.4, TT -62.9, FF -73.6 ps (355 at FF), at lane FIFO scan inputs | SS and TT met, FF -17.5 ps (43), at egress entry registers |
| removal in shift | `core_rst_n` -28.1 to -39.5 ps | met: +92.4 ps SS, +47.4 TT, +19.8 FF | `core_rst_n` -15.0 ps at FF |
| signal slew over 320 ps at SS | 792 pins, up to 467 ps | 108 pins, up to 373 ps; one capacitance pin over | 272 pins, up to 404.5 ps; no capacitance pin over |
| core_clk skew at SS (`make check-clock`) | 112.3 ps | 158.5 ps, lane FIFO registers late and the group table's SRAM early | 162.9 ps, egress entry registers late, bank 2 slot registers early |
| clock pins over 60 ps at TT (`make check-clock`) | 97, worst 115.3 ps | 73, worst 174.7 ps at a lane FIFO clone | 140, worst 124.0 ps at a leaf buffer input |
| global-route overflow | 5 edges, at the keep-out's slot | 8 edges, over bank 1's west queue macro; none at the keep-out | 4 (M6), 13 congestion markers |
| detailed route | 0 violations, 50.8 min, 37,429 MiB | 0 violations, 45.2 min, 35,514 MiB (14 threads) | 0 violations, 70.5 min, 37,820 MiB (14 threads) |
| cells | 124,770 synthesized, 133,087 routed | 126,217 synthesized, 136,557 routed | 132,185 synthesized, 150,666 routed |
| keep-out, starting utilization | 64.4 x 131.8 um (9.9%), 47.79% | 57.9 x 131.8 um (8.9%), 47.32% | 57.9 x 131.8 um (8.9%), 48.86% |
| sign-off verdict | see above | `signoff run --record` at commit ab1b145: SIGNOFF FAIL, 18 checks pass (DRC, LVS, routing, equiv, crossings among them); gatesim, power, ir and goals fail because test=workload fails (their pending rows came after the run); bench, coverage, mutants, slack, clocks and electrical open | SIGNOFF FAIL inside `make signoff`: 24 checks pass (DRC, LVS, routing, equiv, bench, coverage, mutants, gatesim, IR among them); crossings fails (a scan chain ended on a synchronizer's second stage) and record fails (`runs/signoff.csv` holds R19's row); slack, electrical and clocks open (13 register clock pins over 60 ps at TT) |
| project checks, each with its failing cases | 11 of 12 pass (check-clock fails) | 13 of 14 pass, the ECO patch script's cases among them; check-clock fails (skew, SRAM offset, clock slew) | `make signoff` stopped at the ECO build, before them; `make check-clock` run alone fails (skew, SRAM offset, clock slew) |

## Targets and measured results

Each figure names its run: R17 is release 1.0 (`make signoff` at commit f58f91a), R15 the
best closure attempt (commit fb973a6). "sign-off" marks the `signoff run` report of
`make signoff`.

| target | specification | base revision | ECO revision |
|---|---|---|---|
| sustained rate, fan-out four | 1.0 update a cycle | 1.0000 (R17 sign-off bench); at commit a84ceb4 1.0000 with the egress idle counter still over the window (sign-off bench of `signoff run --only lock,design,bench,coverage,mutants`) | 1.0000 with the bit clear (R17 sign-off bench; at commit a84ceb4 the ECO sign-off bench passes test=workload) |
| sustained rate, small batches | (ECO) 1.0 update a cycle | no such mode | **0.9987** at commit a84ceb4, a listed miss (test=small_rate, `make eco-function` coverage run; R17: 0.9118) |
| burst, full lines to eight banks | 8 destinations a cycle | 7.96 appends a cycle (R17 sign-off bench) | 7.96 (R17 sign-off bench) |
| cells | about 52,000 (estimate) | 124,770 after synthesis, 133,087 after routing (R17) | base + 64 added, 0 moved (limits 150 and 600), 22 of the new cells sized (R17) |
| core clock at SS | WNS 0 | WNS -48.1 ps, TNS -3.52 ns, 276 endpoints (R17 sign-off); R15 -30.2 ps | WNS -108.1 ps, TNS -12.69 ns, 461 endpoints (R17 sign-off): the worst paths run through the patch's cells in bank 1's seal compare |
| hold, func and shift | met at SS, TT and FF | func SS -28.1, TT -31.3, FF -39.3 ps (441 endpoints); `core_rst_n` removal in shift -28.1 to -39.5 ps (R17 sign-off) | func SS -27.0, TT -31.2, FF -39.1 ps (455 endpoints); removal in shift -27.7 to -38.5 ps (R17 sign-off) |
| clock insertion, skew, slew | the specification's budgets | insertion 445.4 ps at SS (500); skew 112.3 ps SS, 98.1 TT, 92.2 FF (80, 70, 60); SRAM clock pins 36.3 ps at most before the register median (40); 97 clock-network pins over 60 ps at TT, worst 115.3 ps at a lane FIFO register (R17 `make check-clock`; sign-off counts 27 register pins over) | insertion 445.1 ps at SS; skew 113.1 ps SS, 99.1 TT, 93.2 FF; SRAM clock pins 37.5 ps at most before the register median; 92 clock-network pins over 60 ps at TT, worst 118.3 ps; 26,128 core_clk and 150 reg_clk sinks, the twelve new flops among them (R17 `make check-clock`) |
| signal slew | 320 ps at SS | 792 pins over at SS, up to 467 ps, on the egress split nets (R17 sign-off) | 845 pins over at SS, up to 487 ps, on the same nets; `reg_wdata[1]` reaches the patch's logic with no port buffer (R17 sign-off) |
| routing | no violation | no violation: 0 router violations, 0 opens and 0 rule violations in sign-off (R17); R16 had one at the keep-out | no violation: the whole block routed again, 0 router violations, 0 opens and 0 rule violations in sign-off (R17) |
| static IR drop | at most 3% per rail | VDD 2.05%, VSS 2.47% (R17 sign-off) | VDD 2.03%, VSS 2.50% (R17 sign-off) |
| global-route overflow | none before detailed routing | 5 congestion markers at the keep-out's corner (R17; R16 11) | the base's global route, incremental for the patch |
| channel routing cells above 90% | at most 1% | 0.01% (M6 over the macros: 0.63% of cells) (R17 `make check-channels`) | 0.02% (M6 over the macros: 0.15% of cells) on its global route, incremental for the patch (R17 `make check-channels`) |
| detailed route | under 36 GB | 50.8 min on 14 threads, 37,429 MiB (R17) | the whole block routed again from the base's guides: 0 violations, 45.9 min in the router on 14 threads, 37,405 MiB (R17) |
| SLVT share | at most 32% | 5.67% of cells (R17 `make check-vt`) | 5.68% of cells (R17 `make check-vt`) |
| scan chains | 16, shift through every chain | 16 chains (15 core_clk, one reg_clk), 26,241 flops, shift passes (R17 `make check-scan`) | 16 chains, 26,253 flops with the twelve new ones (the reg_clk chain 148), shift passes (R17 `make check-scan`) |
| starting utilization, outline, keep-out | 48%, about 1.6:1, a tenth | 47.79%; 369.8 x 231.1 um (1.600); 64.4 x 131.8 um, 9.9% (R08, frozen) | the same |
| power (estimate) | | 170.9 mW (R17 sign-off) | 171.0 mW (R17 sign-off) |

## What was run, and what was not

- Run toward release 1.1, R24: `make signoff` at commit 6169c4b from an empty `build/`,
  to the base's views (the checkout brought to commit ec0bf54 for the ECO stage while the
  base routed, and its route held stopped for 93 minutes during R25's); not yet run for
  R24: sign-off, the ECO revision's figures and the project checks.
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

## What is open

- R24, the second `make signoff` toward release 1.1 (commit 6169c4b): the base's flow
  report reads setup -146.1 ps at SS, hold -8.7 ps at FF, `core_rst_n` removal in shift
  -34.2 ps at FF and 220 slew pins over; not yet judged by sign-off.
- R25, the ECO revision on R23's base: it fails sign-off on crossings (R23's chain end)
  and is open on slack (setup -123.4 ps at SS, 36 ps worse than its base, through the
  patch's compare and select into bank 2's slot state; hold -17.7 ps at FF; removal in
  shift -14.4 ps), electrical (271 slew pins at SS, worst 461.1 ps at the new `small_mode`
  flops, whose buffers are sized on placement parasitics only), clocks (13 register clock
  pins over 60 ps at TT) and, through test=small_rate, coverage and mutants.
- R23, the one `make signoff` toward release 1.1 (commit 126a247): the base fails sign-off
  on crossings (a scan chain ended on a synchronizer's second stage; the stitch is fixed
  since commit f00e716) and is open on slack (setup -87.2 ps at SS, hold -17.5 ps at FF,
  `core_rst_n` removal in shift -15.0 ps at FF), electrical (272 slew pins at SS) and
  clocks (13 register clock pins over 60 ps at TT, worst 100.37 ps); its clocks read 162.9 ps of core_clk skew at SS and 140 clock pins over 60 ps at TT (`make
  check-clock`). The ECO stage stopped in legalization (fixed since commit f069f04, its
  layout step now passes on R23's base), so no ECO revision of release 1.1 exists. The
  starting utilization rose to 48.86% with the third batch buffer of each egress engine,
  over the plan's 48%. The detailed route peaked at 37,820 MiB, over the 36 GB target.
  Record: `runs/r23_make_signoff.rst`.

- On R19, the first base toward release 1.1: setup misses by 57.1 ps at SS on the path from
  egress's one reset copy to an engine's clock gate (each engine has its own copy since
  commit 84386dd); hold misses by up to 73.6 ps at FF at lane FIFO scan inputs, which no
  stage after the tree repaired (the global route stage repairs hold since commit e0e2989,
  with the tree's 8 ps margin since 4e20197); core_clk skew is 158.5 ps at SS, its latest
  sinks behind one gate buffer whose gates spanned 51 um (clustered by place since commit
  9c5a2b5), with lane FIFO logic spilled out of the lane column, which fences for global
  placement did not cure (R18). None of these fixes has been routed: R20 stopped at global
  route. Each item and its finding is in `doc/design_review.rst` (D1 to D12) and
  `signoff/pending`.

- Setup, hold and removal (`slack`, both revisions): the base misses setup by 48.1 ps at
  SS in R17 (R15, the best closure attempt: 30.2 ps) and hold by up to 39.3 ps at FF, and
  `core_rst_n` removal in shift by up to 39.5 ps; the ECO revision reads -108.1 ps at SS,
  60 ps worse than its base, on paths through the patch's cells in bank 1's seal compare,
  whose sizing on placement parasitics (-51.4 ps there) did not hold once routed.
  Closure ended after three attempts; the causes read from R15 are in `signoff/pending`.
  The timing ECO stage, which would repair on the routed database, is off: its
  incremental route did not converge on R15.
- Clock slew and skew (`clocks` and `make check-clock`, both revisions): 27 register
  clock pins over 60 ps at TT on R17's base, worst 115.3 ps; core_clk skew 112.3 ps at SS against 80 ps (R17 `make check-clock`, base), 113.1 ps on the ECO revision.
- Signal slew (`electrical`, both revisions): 792 pins over 320 ps at SS on R17's base, up
  to 467 ps, on the egress unit's split high-fanout nets (BUFx4 driving 32 sinks).
- The ECO patch of R17 joins the new `CONTROL` bit's logic to the port `reg_wdata[1]`
  itself rather than to the net behind the base's port buffer, so sign-off's port_buffers
  item fails on R17's ECO revision. The patch script reads and drives ports through their
  buffers since commit eb2a724 (`make check-eco-patch` and its failing case), but the ECO
  revision has not been built again since.
- Small batches (`coverage` and `mutants` of the ECO revision): with the bit set the
  sustained workload reaches 0.9987 updates a cycle at commit a84ceb4 (0.9118 in R17), and
  the egress idle counter moves by 19 in the window, so test=small_rate fails as a listed
  miss and sign-off's coverage and mutant runs stop on it.
- The ECO stage routes the whole block again rather than only the patch's nets: three
  ways of an incremental route failed (specification, section ECO stage).
- Detailed routing peaked at 37,429 MiB on R17's base and 37,405 MiB in its ECO stage
  (36 GB target). With fill and decap placed after the route, R19's base peaked at 35,514
  MiB on 14 threads. The ECO stage takes its fill out for its route since commit 8151830,
  not yet run. A route and a sign-off run together exceed the machine's memory, and the
  machine has no swap file.
- Synthesis wrote netlists that differ in names only from run to run until commit 291e6cc
  (splitnets' wire order); R17 was built before it, so a rebuild at f58f91a does not
  repeat R17's layout. From 291e6cc on, two syntheses of the same inputs are byte-equal.
- The egress idle counter of release 1.0 read 0 in every case, so a counter stuck at 0
  could not be told apart. Since commit c497ead it counts output restarts while a chosen
  batch waits (`doc/interface.rst`), and test=idle_count fails on a counter stuck at 0.
  With two buffers per egress engine test=workload moved it by 10 in its window. Since
  commit a84ceb4 each engine holds three batches and the output serves first the engines
  whose banks offer a batch: test=workload passes with the testbench's seed, but seeds 3 to
  7, which no check runs, still move the counter by 1 to 4, in gaps where almost nothing
  was sealed (specification, section Throughput). A complete batch of a row without an
  offer can wait up to 56 cycles for its pick in that run, and the pick gives no bound.

## RTL freeze

The RTL was first frozen at commit a62c733, and again at commit c497ead for release 1.1
after three changes, each named with its reason in that commit: one retimed copy of the
core's internal reset for each unit, lane FIFO and bank; the egress idle counter redefined
to count output restarts while a chosen batch waits; and each bank's seal compare mapped
as a module of its own, so that its net carries the ECO margin. It was frozen again at
commit a84ceb4 after two more: a core reset copy for each egress engine (commit 84386dd),
and three batches per egress engine with the offer-first pick. From there on an RTL
change needs a reason from a report, a review or a failing test, named in its commit. The
outline is fixed by its core height in `flow/config.tcl`, and CI runs coverage.

## Use

Tools that the project needs, all installed on the build machine: the `signoff` command
(the project's sign-off), Yosys 0.69 with `read_slang`, OpenROAD, OpenSTA, Verilator 5,
Icarus Verilog 13, KLayout, and `rumur` (Debian package, for `make model` only). The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, synthesis to global placement, `signoff run --early` on the placed database, the floorplan and scan check and its failing cases, and the ECO patch script's cases with the one that must fail |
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
| `make check-eco-patch`, `make check-eco-patch-bad` | the ECO patch script on three small cases (a port read, a port driven, a register renamed by synthesis), and a spoiled patch that joins a cell to the bare port `reg_wdata[1]`, which the check must fail |

A base stage is redone when the content of its inputs changes; the ECO stage's steps follow
their inputs' dates. `NUM_THREADS` (default 8) and `ROUTE_THREADS` (default 14, for the
detailed routes) are fixed for repeatable runs. Detailed routing peaked at 35,514 MiB in
R19 on 14 threads, with the fill placed after it (37,429 MiB in R17 with the fill in
place, 47.8 GB in R13 before the rail cuts were thinned), so it fits the 48 GB machine with
little to spare and runs alone: `make signoff` runs its stages one after the other, its
two sign-off runs too (side by side, as up to commit 89059dd, they took more than the
machine's memory in R24, and the kernel killed the ECO revision's run).
A `make signoff` from an empty `build/` took 4 h 53 min in R17 (base to views 2 h 21 min,
ECO stage 1 h 14 min, the two sign-off runs 40 min, the project checks 38 min).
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
