# Chameleon-PLU

Chameleon-PLU is the 16-lane table-lookup unit of a baseband and vision vector DSP core. It holds one table of 32-bit entries in sixteen 256x64 single-port SRAM banks, replicated into 16, 8, 4, 2 or 1 copies, and returns for each of 16 lanes a 64-bit word (an entry and its successor) four cycles after it accepts a vector. The block `plu` is laid out flat in ASAP7 with sixteen `fakeram_256x64` macros and 44 groups of spare cells, in five levels.

| level | what it is |
|---|---|
| `plu` (A0) | the base layout at 1.06 GHz (`clk` 943 ps, `hclk` 2.5 ns) |
| `plu_a1` (A1) | a metal-only change of A0 that connects spare cells for write priority and a sticky write-forced status bit |
| `plu_1200` (the grade) | the 1,200 MHz grade (`clk` 833 ps) in A0's outline, pins and pin order |
| `plu_compact` (the derivative) | A0's function in A0's width and 529 rows (15.9% less die area), with A0's ports and north and south pin positions |
| `plu_compact_a1` | A1's metal-only change cut on the derivative |

<img src="doc/pictures/plu_floorplan.png" alt="A0 floorplan" width="360">

A0 as laid out in run S5 (`make readme-picture`): the SRAM banks, the read registers between them, the result registers under the north pins, the register slave and table write pins on the west edge, the spare groups and the `clk` trunk from the southeast corner.

## Targets and results

Release 1.5 is commit 6956367. Its figures were last rebuilt by run F4 (`make signoff` in a fresh clone of 26aee68, all five levels side by side), in which every level gave SIGNOFF PASS with the release bars and its sign-off figures equal to its recorded row; the run that first gave each figure is named in the column. Setup is at SS with 5% OCV, hold at FF; figures are sign-off's unless marked *own* (the project's own checks).

| target (the specification's) | `plu` (S5) | `plu_a1` (E3) | `plu_1200` (G1) | `plu_compact` (C1) | `plu_compact_a1` (D4) |
|---|---|---|---|---|---|
| `clk` setup slack, 943 ps (grade 833 ps), 28 ps uncertainty | +35.5 ps | +35.2 ps | +36.3 ps | +51.1 ps | +52.0 ps |
| hold slack at FF, 8 ps uncertainty | +6.5 ps | +6.5 ps | +6.9 ps | +9.1 ps | +9.0 ps |
| `lookup_ready` out slack, 330 ps (grade 292 ps); A0 and the derivative keep 60 ps of it for A1 | 56.4 ps + 60 ps reserve | 48.1 ps | 50.6 ps | 65.1 ps + 60 ps reserve | 109.7 ps |
| other port budgets, `hclk` crossings, modes `func` and `shift` | met | met | met | met | met |
| `clk` insertion at most 350 ps, skew 80 ps (*own*) | 271.3, 18.1 ps | A0's tree | 288.8, 23.6 ps | 275.7, 22.5 ps | the derivative's tree |
| SLVT at most 32% of cells (*own*) | 7.7% | 7.7% | 7.1% | 11.5% | 11.5% |
| die at most 34,474 um2 (derivative: 29,000, 529 rows) | 34,473 um2 | A0's | A0's | 28,992 um2 | the derivative's |
| DRC, LVS, router violations | clean, 0 | clean, 0 | clean, 0 | clean, 0 | clean, 0 |
| static IR drop at most 3% per rail (estimate) | 1.46%, 1.25% | 1.46%, 1.25% | 1.69%, 1.48% | 1.41%, 1.25% | 1.41%, 1.25% |
| spare cells 2% of cell area (*own*) | 1.96% | 40 of 660 used | 1.95% | 1.94% | 40 of 660 used |
| A1: at most 30 cells a change, no base layer (*own*) | | 17 and 23; M2-M7, V1-V6 | | | 17 and 23; M2-M7, V1-V6 |
| latency at most 6 cycles (grade: 4); 15 lookups a cycle | 4; 15.5 | 4; 15.5 | 4; 15.5 | 4; 15.5 | 4; 15.5 |
| mutants caught, of 30 and of 20 (bar 14); line and branch coverage | 30, 16; 100% | 30 (2 more proved equivalent), 16; 100% | 30, 16; 100% | 30, 16; 100% | 30 (2 more proved equivalent), 16; 100% |
| scan: 16 chains shift (*own*) | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 |
| power at TT on the workload (estimate) | 94.2 mW | 94.1 mW | 106.5 mW | 95.0 mW | 95.0 mW |
| cells after synthesis (limit 96,000; grade and derivative 50,000) | 25,075 | A0's cells | 25,082 | 25,075 | the derivative's cells |

SRAM paths, power and IR drop rest on the macro's typical-only view and stated power. The full table, with every limit and the source of each figure, is in the targets and results page.

## Test and build

The tools below must be installed. `build/` holds every result: it is not committed, may be a link to a cache folder, and each stage reruns only when the content of its inputs changes.

| command | what it does | where to look |
|---|---|---|
| `.ci/run` | CI's test command: installs the Debian packages it lacks and runs `make ci` (sign-off's function checks of every level, A0's and the derivative's flow through placement with their floorplan checks and early sign-off, equivalence of the placed netlist, the rule check and the digest table) | `build/ci-logs`, last line `ci: N passed, 0 failed` |
| `make signoff THREADS=6 SIGNOFF_ARGS=--release` | every level from an empty build folder to GDS, the sign-off command with the release bars (the checks that a release adds) and the own checks on each, then each level's hand-off views | `build/signoff-logs`, one log per level, last line `signoff: N passed, 0 failed` |
| `make release` | the sign-off command with the release bars on all five built levels | one `SIGNOFF PASS` line per level |
| `make handoff` | the hand-off views of every level and their check | `build/handoff` |

`THREADS` sets A0's and A1's layout threads; the grade and the derivatives are pinned at 8, because a layout repeats exactly only at a fixed count. The sign-off jobs run at 6 threads, the hand-offs at 3 and the other checks at 2. Jobs run side by side, never with more threads than `nproc` or more memory than the machine has less 3 GB; a sign-off run is given 9 GB and 2 GB a thread (21 GB at 6 threads), above its measured peaks of 16.4 to 19.3 GB at 6 threads, so two run at once on 47 GB. On this machine's 15 cores and 47 GB, `make signoff` took 1 h 17 min (run F4), `make release` 50 min (26aee68), and CI 5.5 minutes alone (d0f3932). Every other target is listed in the targets page.

## Open items

- Four control mutants survive sign-off's mutant check on all five levels; the own rule check catches each (release notes, Open items).
- A1's logic takes about 68 ps of `lookup_ready` on A0, more than the 60 ps reserve; the grade keeps none (implementation plan, Revision A1).
- The derivative's north band has M4 full at its east cut, so a later revision there has little M4 (implementation plan, Compact derivative).
- The derivative needs 1,337 hold buffers against A0's 1,009 (release notes, Open items).
- The flow's extraction reads net capacitance about 13% above sign-off's (release notes, Open items).
- The hand-off timing models carry no OCV derate (integration).
- SRAM paths, power and IR drop are estimates; DRC samples 63 of 315 windows on the derivative (release notes, Open items).
- CI builds no routed layout, so its released-bases step only reads the digest table (own sign-off checks).
- The reset simulation runs at 943 ps for the grade too; its netlists carry no delays (own sign-off checks).
- `make signoff` took 1 h 17 min (run F4), 33% of release 1.3's 3 h 54 min, mostly because this machine ran the same layouts 2.5 times as fast as run F3's; two sign-off runs at 21 GB each leave the checks and hand-offs waiting for memory (release notes, Open items).
- The job runner starts any job whose threads and memory fit, in the order given, so a short check can take the threads of a waiting sign-off run (release notes, Open items).

## Documents

| document | file |
|---|---|
| release notes, 1.0 to 1.4: commit, runs, sign-off lines and what was not run; the open items in full | `doc/releases.rst` |
| targets and results of every level, with the source of each figure | `doc/results.rst` |
| make targets | `doc/targets.rst` |
| implementation plan: floorplan, clocking, budgets, the grade, the derivative and its A1 | `doc/plan.rst` |
| interface, design review, revision A1, integration, model checking, scan and spare cells, own sign-off checks | `doc/interface.rst`, `design_review.rst`, `a1.rst`, `integration.rst`, `model_checking.rst`, `scan.rst`, `own_checks.rst` |
| runs: the table of runs and a record of each run that decided something | `runs/` |

RTL is frozen, and A1's RTL and bench changes stand as patches in `eco/`. The A1 change that releases 1.0 to 1.4 were cut with (its RTL patch, status logic and the derivative's binding) stays in `eco/superseded/release_1.4`, which no target, build or CI step reads; it runs at commit 005380d. No limit is pending (`signoff/pending` is empty).

## Tools

The project needs the installed `signoff` command, the sign-off of record (only SIGNOFF PASS is signed off), OpenROAD, OpenSTA, Yosys, Verilator, KLayout, the ASAP7 platform in `$FLOW_HOME`, and the four tools for synthesis, placement and routing, simulation and equivalence. Only `tools/` names them: `tools/README.rst` gives their versions and which tool runs each step.
