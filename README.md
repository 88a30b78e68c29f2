# Chameleon-PLU

Chameleon-PLU is the 16-lane table-lookup unit of a baseband and vision vector DSP core. It holds one table of 32-bit entries in sixteen 256x64 single-port SRAM banks, replicated into 16, 8, 4, 2 or 1 copies, and returns for each of 16 lanes a 64-bit word (an entry and its successor) four cycles after it accepts a vector. The block `plu` is laid out flat in ASAP7 with sixteen `fakeram_256x64` macros and spare cells. It comes in five implementations:

- A0, the base layout at 1.06 GHz (`clk` 943 ps);
- A1, a metal-only change of A0 that connects spare cells for write priority and the sticky write-forced status bit;
- `plu_1200`, the 1,200 MHz speed grade (`clk` 833 ps): A0's function, outline, pins and pin order as a new base-layer layout, which drops into A0's place in the core's tile;
- `plu_compact`, the compact derivative: A0's function and constraints in A0's width and 529 rows (202.986 x 142.830 um, 15.9% less die area), with A0's ports, pin order and north and south pin positions, as a new base-layer layout for a shorter slot in a cost-down SoC's tile;
- `plu_compact_a1`, A1's metal-only change cut on the derivative's release 1.2 layout, with A1's write priority and write-forced status bit for the cost-down SoC.

![A0 floorplan](doc/pictures/plu_floorplan.png)

The picture shows the A0 layout of run S5 (`make readme-picture`): the SRAM banks, the read registers in the channels between them, the result registers along the north edge under the lookup and result pins, the register slave and the table write pins on the west edge, the 44 spare groups, and the `clk` trunk from the southeast corner. The routing picture of the same run is `runs/pictures/a0_final.png`.

## Targets and results

All five were built by `make signoff` in a fresh clone of commit 95d2b4c with an empty build folder (run D3, `runs/README.rst`). The sign-off figures of A0, A1, the grade and the derivative equal their recorded rows (runs S5, E2, G2 and C3), the final DEFs of A0 and the derivative match their released digests, and the derivative's A1 is byte for byte the layout of runs D1 and D2. The sign-off command gives **SIGNOFF PASS** for all five, and every own check passes on all five.

| target (the specification's) | A0 (runs S5 and G2) | A1 (runs E2 and G2) | `plu_1200` (runs G1 and G2) | `plu_compact` (runs C1 and C3) | `plu_compact_a1` (runs D1 and D3) | source |
|---|---|---|---|---|---|---|
| `clk` at SS with 5% OCV, 28 ps setup uncertainty: 943 ps (A0, A1), 833 ps (grade) | +35.5 ps worst setup slack | +35.2 ps | +36.3 ps | +51.1 ps | +51.8 ps | sign-off |
| hold at FF, 8 ps uncertainty | +6.5 ps worst hold slack | +6.5 ps | +6.9 ps | +9.1 ps | +9.0 ps | sign-off |
| `lookup_ready` out: 330 ps (A0 keeps 60 ps of it for A1), 292 ps in the grade with no reserve | 56.4 ps beyond the reserve | 49.3 ps against the full 330 ps | 50.6 ps | 65.1 ps beyond the reserve | 109.9 ps against the full 330 ps | sign-off |
| other port budgets: lookup in 380 / 336 ps, result and `table_ready` out 330 / 292 ps, table write in 470 / 415 ps, AHB 1.25 ns | met in both modes at SS, TT and FF | met | met | met (`table_ready` 330 ps in its limits) | met | sign-off |
| `hclk` 2.5 ns, asynchronous; modes `func` and `shift` | met; every crossing listed | met | met | met | met | sign-off |
| `clk` insertion at most 350 ps, skew at most 80 ps | 271.3 ps and 18.1 ps at SS | the same tree | 288.8 ps and 23.6 ps | 275.7 ps and 22.5 ps | the derivative's tree: 275.7 ps and 22.5 ps | own check |
| SLVT at most 32% of cells | 7.7% | 7.7% | 7.1% | 11.5% | 11.5% | own check |
| 46% starting utilization, 1.2:1 outline, die at most 34,474 um2 (the derivative: its own 55% and 1.43:1, A0's width, at most 529 rows and 29,000 um2) | 0.459, core 198.666 x 165.510 um, die 34,473 um2 | the same outline | A0's outline (0.460 at the start) | its own targets: 0.549 at 0.55 and 1.43:1 (core 1.434, die 1.421), die 202.986 x 142.830 um, 28,992 um2 (goal 29,000) | the derivative's outline | own check, sign-off |
| lookup pins north, table and AHB west, signals on M1 to M7 | as planned; 0 router violations, DRC and LVS clean | the same pins | A0's ports, pins and order (frozen check); DRC and LVS clean | A0's ports and order (frozen check), north and south pins at A0's x (own check); DRC and LVS clean | the derivative's pins (frozen check), north and south pins at A0's x (own check); DRC and LVS clean | sign-off |
| static IR drop at most 3% per rail, 1.5 mW per SRAM (1.7 mW in the grade) | 1.46% (VDD), 1.25% (VSS), estimates | 1.46%, 1.25% | 1.69%, 1.48%, estimates | 1.41%, 1.25%, estimates | 1.41%, 1.25%, estimates | sign-off |
| spare cells 2% of cell area, even, flops on clock leaves and chains | 1.96%, spread 1.17 pitch, every spare flop on its clock and chain | 39 of 660 used | 1.95%, spread 1.17 pitch, every spare flop on its clock and chain | 1.94%, spread 1.17 pitch, every spare flop on its clock and chain | 39 of 660 used | own check |
| A1: each change within 30 cells, no base-layer change | | 17 (write priority) and 22 (write-forced status); 12 masks differ, M2 to M7 and V1 to V6, none a base layer |  | | 17 and 22; 12 masks differ from the derivative's, M2 to M7 and V1 to V6, none a base layer; start digest-matched to release 1.2 | own checks, sign-off frozen |
| conflict-free latency at most 6 cycles (the grade: exactly 4, as A0) | 4 cycles, asserted on every vector | 4 cycles | 4 cycles | 4 cycles | 4 cycles | testbench |
| at least 15 lookups per cycle in the sustained workload | 15.5 | 15.5, with a waiting write forced after 4 cycles | 15.5 | 15.5 | 15.5, with a waiting write forced after 4 cycles | testbench |
| mutants and coverage | 30 of 30 and 16 of 20 caught; 100% of lines and branches | 29 of 30 and 16 of 20 caught (mutant 13 proved equivalent by `make a1-mutant13-proof`); 100% | 30 of 30 and 16 of 20; 100% | 30 of 30 and 16 of 20; 100% | 29 of 30 and 16 of 20 caught, as A1; 100% | sign-off |
| scan: 16 chains, shift through every chain | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 | own check |
| power at TT on the workload | 94.2 mW, 72 mW of it in the SRAMs (estimate) | 94.1 mW (estimate) | 106.5 mW, 81.4 mW in the SRAMs (estimate) | 95.0 mW, 72.2 mW in the SRAMs (estimate) | 95.0 mW (estimate) | sign-off |
| cells: A0's plan estimated about 48,000; the grade's and the derivative's limit is 50,000 | 25,075 after synthesis, 32,437 placed, taps aside | the same cells | 25,082 after synthesis, 32,613 placed | 25,075 after synthesis, 33,133 placed | the derivative's cells | sign-off |

Paths through the SRAM, power and IR drop rest on the macro's typical-only view and its stated power, so they are estimates. The DRC deck runs on 72 of the die's 357 windows (63 of 315 on the derivative), as the sign-off command samples them.

## Release 1.3

Release 1.3 is commit 4f6c1b3, which carries the recorded row of the derivative's A1. It adds `plu_compact_a1`, A1's metal-only change cut on the derivative's release 1.2 layout, and keeps A0, A1, the grade and the derivative as released. `make signoff THREADS=6 SIGNOFF_ARGS=--release` in a fresh clone of commit 95d2b4c, beside the locked limits and with an empty build folder, built A0, A1, the grade, the derivative and the derivative's A1 in turn, ran the project's own checks of each and ended with `make handoff` (run D3, `signoff: 45 passed, 0 failed`). Sign-off with the release bars gave **SIGNOFF PASS** on `plu` (29 passed), `plu_a1` (30 passed), `plu_1200` (30 passed) and `plu_compact` (30 passed), each with its record item 18 of 18 against its row, and on `plu_compact_a1` (29 passed) with `--record`. After the row was committed, `signoff run signoff/plu_compact_a1.toml --release` in the same clone at 4f6c1b3 gave **SIGNOFF PASS** (30 passed, record 18 of 18), and `make compact-a1-released` there found the DEF equal to release 1.3's digest. At ee3c342 in the same clone, the other four release runs of `make release` were run again one at a time, each alone: **SIGNOFF PASS** on `plu` (29 passed), `plu_a1` (30 passed), `plu_1200` (30 passed) and `plu_compact` (30 passed), each with its record item 18 of 18. The rebuilt starts matched the released digests (A0's final DEF and GDS base layers of release 1.0 and the derivative's of release 1.2), and A0's A1 DEF equals its release 1.0 DEF. The final DEF of the derivative's A1 equals that of runs D1 and D2 byte for byte, and its digest is committed as release 1.3's. CI (`.ci/run`, now with the lock of the derivative's A1 and the digest table) passed 15 of 15 steps with an empty HOME in fresh clones of 95d2b4c, in 21.1 minutes beside run D3, and of 4f6c1b3, in 22.2 minutes beside the release run.

Closed in this release:

- The derivative's A1 is cut on the derivative's released layout with a mapping of its own, read back from a trial cut on a copy of the released database (run D1): write priority in 17 cells of the spare groups `spare_g016`, `spare_g017`, `spare_g018` and `spare_g012`, and the write-forced status in 22 cells, ten of them in the same band groups and twelve on the `hclk` side in `spare_g024`, `spare_g025` and `spare_g034`, the groups nearest each change's kept pins. No cell is added, removed, resized or moved; 62 nets are edited and the router moved the wires of 2 neighbours. The layer comparison with the derivative's GDS lists 12 changed masks, M2 to M7 and V1 to V6, and no base layer. Sign-off reads `lookup_ready` at 109.9 ps against the full 330 ps, 15.2 ps less than before the change, and every rerouted net keeps at least 16.9 ps of hold at FF with no buffer added (Chameleon-PLU implementation plan, Revision A1 of the compact derivative).
- Every A1 target of either level stops unless its rebuilt start matches the digests in `runs/released_bases.txt`, and the check fails on a start with one cell moved (`make a1-base-selftest`, `make compact-a1-base-selftest`). A0's A1 rebuilds to its release 1.0 final DEF byte for byte (`make a1-released`), and the derivative's A1 to its release 1.3 DEF (`make compact-a1-released`).
- A weakness found while building the level: the altered A1 copies of a derived level's bench run (`make compact-a1-broken`) passed every run, because the bench read A0's A1 copy in `build/a1` in place of the altered one. The target now stops if the bench would not read the altered copy, and 12, 12 and 2 of 12 runs fail, as on A0. No earlier release had a derived A1, so no recorded result rested on it.
- `make signoff` builds and signs off all five levels and records only `plu_compact_a1`. `make handoff` writes and checks `build/handoff/plu_compact_a1` with its pins held to the derivative's abstract and its layer list compared with the derivative's GDS, and its self-test fails the derivative's A1 views against A0's die, abstract and GDS. The integration page gives the changed masks, `lookup_ready` timing and status bit beside A1's on A0.
- The review cases CA1 to CA4 stand in `doc/design_review.rst` with the run or check that covers each.

## Release 1.2

Release 1.2 is commit e4a80b8, which carries the derivative's recorded row. It adds the compact derivative `plu_compact` and keeps A0, A1 and the grade as released. `make signoff THREADS=6 SIGNOFF_ARGS=--release` in a fresh clone of commit 9d5cf2f, beside the locked limits and with an empty build folder, built A0, A1, the grade and the derivative in turn, ran the project's own checks of each and ended with `make handoff` (run C3, `signoff: 33 passed, 0 failed`). Sign-off with the release bars gave **SIGNOFF PASS** on `plu` (29 passed), `plu_a1` (30 passed) and `plu_1200` (30 passed), each with its record item 18 of 18 against its row, and on `plu_compact` (29 passed) with `--record`. After the row was committed, `signoff run signoff/plu_compact.toml --release` in the same clone at e4a80b8 gave **SIGNOFF PASS** (30 passed, record 18 of 18). The final DEFs of A0, the grade and the derivative equal those of the builds behind runs G2, G1 and C1 byte for byte. CI (`.ci/run`, now with the derivative's lock, floorplan check and early sign-off) passed 13 of 13 steps in a fresh clone of 9d5cf2f with an empty HOME, in 21.5 minutes beside that run.

Closed in this release:

- The derivative closes in A0's width and 529 rows (28,992 um2) with A0's RTL, constraints, 60 ps `lookup_ready` reserve, spares, floorplan settings, clock plan and Vt plan. A trial global route of A0's netlist in the new outline (run C0) found no congested edge and the band at a density of 0.39, so the floorplan kept A0's choices, each checked against that reading (Chameleon-PLU implementation plan, Compact derivative), and the same database routed clean and signed off (run C1). A layer plan that moved M4 demand to M6 overflowed and was dropped (run C2).
- The outline check and the CI floorplan check take the derivative's own targets (55% and 1.43:1) from its settings file, and A0, A1 and the grade keep A0's. An own check holds the north and south pins to A0's x positions and fails on a pin moved by one track.
- `make signoff` ends with `make handoff` for every level, and records only the derivative.
- The hand-off writes each level's own `lookup_ready` reserve and its reason, and its check holds the comment to the value. The grade's hand-off constraints say that it keeps no reserve.
- The grade's constraints no longer open with a summary, and the reserve's reason stands beside its setting.
- The review cases CD1 to CD6 stand in `doc/design_review.rst` with the run or check that covers each.

## Release 1.1

Release 1.1 is commit 0c92fad, which carries the grade's recorded row. It adds the 1,200 MHz grade `plu_1200` and keeps A0 and A1 as released in 1.0. `make signoff THREADS=6` in a fresh clone of commit dd4dc58, beside the locked limits and with an empty build folder, built A0, then A1, then the grade, and passed every step (run G2, `signoff: 25 passed, 0 failed`): sign-off gave **SIGNOFF PASS** on `plu` (29 passed) and `plu_a1` (30 passed), each with its record item held to the 1.0 row, and on `plu_1200` (29 passed) with `--record`, and every own check of all three passed. A0's final DEF is byte for byte the one built from release 1.0's sources at the start of this work, and A0's and A1's sign-off figures equal their 1.0 rows. `make release` then ran `signoff run --release` on all three in the same clone, at commit 0c92fad: **SIGNOFF PASS** on `plu` (29 passed), `plu_a1` (30 passed) and `plu_1200` (30 passed), each with its record item 18 of 18. The grade's run followed a pull of commit 9e845c3, which changes only the tools page. `make handoff` in that clone wrote and checked the views of all three. CI (`.ci/run`, now with the grade's lock, design and bench) passed 10 of 10 steps in 17 minutes in a fresh clone of 0c92fad with an empty HOME, beside a release run.

Closed in this release:

- The grade closes at 833 ps in A0's outline, pins, pin order, floorplan, clock plan and Vt plan, with A0's RTL and latency of 4, and the frozen check holds its ports, pins, pin order and outline to A0's final layout. A0's layout timed at 833 ps (run G0) missed only in the write counter's increment and one lookup input into the first-lane register, and both met once the grade was synthesized and laid out at its own clock (run G1).
- A1's mutant 13 is proved equivalent to the A1 RTL from reset for every input sequence (`make a1-mutant13-proof`), and the proof fails on a mutation that changes the level (`make a1-mutant13-selftest`). Sign-off's score stays 29 of 30 as the command reports it.
- The `[frozen]` table of A1 names the layers that A1 leaves alone, which is the table's intended use (Revision A1, Frozen layout).
- `make signoff` records only the grade and holds A0 and A1 to their 1.0 rows, so a rebuild that moves them fails, and `make release` runs the release bars on all three.
- `make handoff` writes and checks the grade's views in `build/handoff/plu_1200`, and the integration page gives its port timing and derates beside A0's.

## Release 1.0

Release 1.0 is commit e2c9120, which carries the record of runs S5 and E2. `signoff run --release` passed on both configurations in the clone that `make signoff` had built from 81269f6: on A0 at commit 808fc0f and on A1 at e2c9120. The release holds A0, signed off, and A1, signed off as a metal-only change of A0 whose layer comparison and frozen check show no base-layer change.

## Open items

- Four control mutants survive sign-off's mutant check (bar 14 of 20) on all five levels, because no port shows them and sign-off's bench may not reach inside the design. The own rule check (`make rules`) catches each.
- A1's logic takes about 67 ps of the `lookup_ready` path at SS by sign-off's reading (116.4 ps against 330 ps in A0, 49.3 ps in A1), more than the 60 ps that A0 kept. A1 meets 330 ps because A0's path ended with 56.4 ps beyond the reserve. The grade keeps no reserve, so it has no room for such a change (50.6 ps at 292 ps). The derivative keeps the reserve and ends 65.1 ps beyond it, and A1's change cut on it costs 15.2 ps of the path by sign-off's reading (109.9 ps against 330 ps in `plu_compact_a1`).
- In the derivative's north band M4 is full at the east cut: the global route's guides take 744 of the 742 M4 tracks that are clear of the supply shapes across a strap pitch (706 of 742 at the middle), while M6 keeps a third of its tracks. The router still found no congested edge and routed clean, but a later metal revision has little M4 there, and moving the demand to M6 by the router's layer adjustment overflowed (run C2). The derivative's A1 lies in the band's northwest quarter and took 3 more M4 guides at the west cut (538 to 541 of 742), none at the east cut.
- The derivative needs 1,337 hold buffers against A0's 1,009, because its shorter wires give less natural hold, and its grant loop keeps 93 ps at SS against A0's 146 ps (flow timing).
- The flow's extraction reads net capacitance about 13% above sign-off's with the same rules, so the flow stays 3 to 23 ps pessimistic on the named paths.
- The hand-off timing models carry no OCV derate. The integration page gives the derate and margins that the chip must apply, from a comparison with the block's own timing.
- The proof of A1's mutant 13 runs in SymbiYosys, because the equivalence checker of the flow refuses two RTL versions of one module (`tools/README.rst`). It compares the module's two outputs only, so a scan shift through the spare flops, which would tell the two apart, is outside it.
- The cut report counts free tracks with the supply shapes at minimum spacing only, and global route guides only approximate wire demand.
- CI is above its 20-minute aim beside a whole sign-off: 21.1 minutes in a fresh clone of 95d2b4c and 22.2 minutes in one of 4f6c1b3, each with an empty HOME (15 of 15 passed) beside a whole sign-off. It was not timed alone on this machine. The derivative's floorplan check and early sign-off take about 7 minutes of it. The function checks of the derivative and of its A1 are those of A0 and A1 and run once, under A0's and A1's configurations.
- Release 1.2's runs of A0, A1 and the grade with the release bars were made inside `make signoff` (`SIGNOFF_ARGS=--release`), not by a separate `make release`. In release 1.3 `make release` was not run as one command; its five sign-off runs were run one at a time (see Release 1.3).
- CI builds no routed layout, so its released-bases step only reads the digest table and requires each level's rows. The digests themselves are compared in `make signoff` and before every A1 target.
- The four-state reset simulation is locked with `clk` at 943 ps and runs so for the grade too. Its netlists carry no delays, so the period changes nothing in it.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks of A0, A1 and the grade, the internal rule check, the flow through placement, equivalence of the placed netlist, the early sign-off and the floorplan checks, and for the compact derivative its lock, floorplan check (with its own targets) and early sign-off on its placed DEF; the derivative's function checks run once, under A0's configuration, because its RTL, testbench and clocks are A0's; for the derivative's A1 its lock, since its function checks are A1's; and the table of released digests, which must hold every row that an A1 target compares with |
| `make synth`, `make place`, `make route`, `make final`, `make gds` | the A0 flow, stage by stage, each rerun only when its inputs' content changes |
| `make a1-layout`, `make a1-final-timing` | the A1 metal-only change on A0's routed database, and its timing at each corner; `make compact-a1-build` and the other `compact-a1-*` targets do the same on the derivative's routed database with its own mapping |
| `make a1-base`, `make a1-released`, `make a1-base-selftest` | the rebuilt start of a metal revision against the released digests in `runs/released_bases.txt`, which every A1 target runs first; A1's final DEF against its released digest; and the check's failure on a start with one cell moved (`compact-a1-base`, `compact-a1-released` and `compact-a1-base-selftest` on the derivative) |
| `make compact-a1-change-timing`, `make compact-a1-net-layers` | the timing of every rerouted net of the change at SS and FF, one corner a session, and the rerouted nets' wire length by layer, with the moved neighbours |
| `make grade-TARGET`, `make compact-TARGET` | any flow or own-check target on the 1,200 MHz grade, in `build/plu_1200`, or on the compact derivative, in `build/plu_compact` (`make grade-gds`, `make compact-own-checks`) |
| `make route-cuts`, `make compact-route-cuts` | routing demand against free tracks at cuts through the north band, cell area by region and a congestion picture, from the global route |
| `make a1-mutant13-proof` | the proof that A1's mutant 13 is equivalent from reset, and `a1-mutant13-selftest`, which must find a counterexample |
| `make signoff THREADS=6` | A0 from a clean checkout to GDS, then A1 on it, then the grade, the compact derivative and the derivative's A1 (each at 8 threads), each followed by the sign-off command and the project's own checks, and at the end `make handoff`; only the derivative's A1 is run with `--record` (`COMPACT_A1_SIGNOFF_ARGS`), and the others are held to their recorded rows. `SIGNOFF_ARGS=--release` runs the others with the release bars |
| `make release` | the sign-off command with the release bars on all five, once `make signoff` has built them and the derivative's A1 record is committed |
| `make handoff`, `make handoff-selftest` | the hand-off views of A0, A1, the grade, the compact derivative and its A1 in `build/handoff/a0`, `a1`, `plu_1200`, `plu_compact` and `plu_compact_a1`, and their check; the check's self-test on copies of A0's and the derivative's A1 views with one fault each |
| `make bench`, `make bench-sim`, `make rules` | the testbench runs in Verilator and in the four-state simulator, and the runs with the internal rule checker |
| `make a1-rtl`, `make a1-bench`, `make a1-broken` | the A1 RTL and bench patches applied to a copy in `build/a1/`, its bench runs, and the altered A1 copies |
| `make model` | the Murphi models (needs the Debian package `rumur`; outside CI) |

`build/` is where every result goes. It is not committed, and may be a link to a cache folder.

The project needs the installed `signoff` command (the sign-off of record), OpenROAD, OpenSTA, Yosys, Verilator, KLayout and the ASAP7 platform in `$FLOW_HOME`, and the four tools that `tools/` names (synthesis, placement and routing, simulation, equivalence). `tools/README.rst` gives their versions and which tool runs each step.

## Documents

- `doc/plan.rst`: the plan, with floorplan, clocking and the derived budgets, the 1,200 MHz grade, the compact derivative and its A1
- `doc/interface.rst`: ports, registers and behaviour, specified for verification, with revision A1
- `doc/design_review.rst`: review findings, fixes and the runs that cover them
- `doc/a1.rst`: the A1 change, its spares, counts, proofs, function runs and layer list
- `doc/integration.rst`: what chip integration receives for each revision, the grade, the derivative and its A1, and how to use it
- `doc/model_checking.rst`, `doc/scan.rst`, `doc/own_checks.rst`
- `runs/`: the table of runs and a record of each run that decided something

RTL is frozen (see `doc/plan.rst`, RTL freeze), and A1's RTL and bench changes stand as patches in `eco/`. Nothing stands in `signoff/pending`.
