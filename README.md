# Chameleon-PLU

Chameleon-PLU is the 16-lane table-lookup unit of a baseband and vision vector DSP core. It holds one table of 32-bit entries in sixteen 256x64 single-port SRAM banks, replicated into 16, 8, 4, 2 or 1 copies, and returns for each of 16 lanes a 64-bit word (an entry and its successor) four cycles after it accepts a vector. The block `plu` is laid out flat in ASAP7 with sixteen `fakeram_256x64` macros and 44 groups of spare cells, in five levels:

- `plu` (A0), the base layout at 1.06 GHz (`clk` 943 ps, `hclk` 2.5 ns);
- `plu_a1` (A1), a metal-only change of A0 that connects spare cells for write priority and a sticky write-forced status bit;
- `plu_1200`, the 1,200 MHz grade (`clk` 833 ps) in A0's outline, pins and pin order;
- `plu_compact`, A0's function in A0's width and 529 rows (15.9% less die area), with A0's ports and north and south pin positions;
- `plu_compact_a1`, A1's metal-only change cut on `plu_compact`.

<img src="doc/pictures/plu_floorplan.png" alt="A0 floorplan" width="360">

A0 as laid out in run S5 (`make readme-picture`): the SRAM banks, the read registers between them, the result registers under the north pins, the register slave and table write pins on the west edge, the spare groups and the `clk` trunk from the southeast corner.

## Targets and results

Release @RELEASE@ is commit @COMMIT@. Its figures come from run F1 at @F1COMMIT@ (`make signoff` in a fresh clone, all five levels side by side), whose sign-off figures equal each level's recorded row; the run that first gave each figure is named in the column. Setup is at SS with 5% OCV, hold at FF; figures are sign-off's unless marked *own* (the project's own checks).

| target (the specification's) | `plu` (S5) | `plu_a1` (E2) | `plu_1200` (G1) | `plu_compact` (C1) | `plu_compact_a1` (D1) |
|---|---|---|---|---|---|
| `clk` setup slack, 943 ps (grade 833 ps), 28 ps uncertainty | +35.5 ps | +35.2 ps | +36.3 ps | +51.1 ps | +51.8 ps |
| hold slack at FF, 8 ps uncertainty | +6.5 ps | +6.5 ps | +6.9 ps | +9.1 ps | +9.0 ps |
| `lookup_ready` out, 330 ps (grade 292 ps); A0 and the derivative keep 60 ps for A1 | 56.4 ps beyond the reserve | 49.3 ps | 50.6 ps | 65.1 ps beyond the reserve | 109.9 ps |
| other port budgets, `hclk` crossings, modes `func` and `shift` | met | met | met | met | met |
| `clk` insertion at most 350 ps, skew 80 ps (*own*) | 271.3, 18.1 ps | A0's tree | 288.8, 23.6 ps | 275.7, 22.5 ps | the derivative's tree |
| SLVT at most 32% of cells (*own*) | 7.7% | 7.7% | 7.1% | 11.5% | 11.5% |
| die at most 34,474 um2 (derivative: 29,000, 529 rows) | 34,473 um2 | A0's | A0's | 28,992 um2 | the derivative's |
| DRC, LVS, router violations | clean, 0 | clean, 0 | clean, 0 | clean, 0 | clean, 0 |
| static IR drop at most 3% per rail (estimate) | 1.46%, 1.25% | 1.46%, 1.25% | 1.69%, 1.48% | 1.41%, 1.25% | 1.41%, 1.25% |
| spare cells 2% of cell area (*own*) | 1.96% | 39 of 660 used | 1.95% | 1.94% | 39 of 660 used |
| A1: at most 30 cells a change, no base layer (*own*) | | 17 and 22; M2-M7, V1-V6 | | | 17 and 22; M2-M7, V1-V6 |
| latency at most 6 cycles (grade: 4); 15 lookups a cycle | 4; 15.5 | 4; 15.5 | 4; 15.5 | 4; 15.5 | 4; 15.5 |
| mutants caught (bars 30, 14 of 20); line and branch coverage | 30, 16; 100% | 29 (13 proved equal), 16; 100% | 30, 16; 100% | 30, 16; 100% | 29, 16; 100% |
| scan: 16 chains shift (*own*) | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 |
| power at TT on the workload (estimate) | 94.2 mW | 94.1 mW | 106.5 mW | 95.0 mW | 95.0 mW |
| cells after synthesis (limit 50,000) | 25,075 | 24,945 | 25,082 | 25,075 | 24,945 |

SRAM paths, power and IR drop rest on the macro's typical-only view and stated power. The full table, with every limit and the source of each figure, is in the results page.

## Test and build

- CI's test command is `.ci/run`: it installs what it needs and runs `make ci`, sign-off's function checks of every level, the flow through placement of A0 and the derivative, equivalence of the placed netlist, the early sign-offs, the floorplan checks, the rule check and the table of released digests.
- `make signoff THREADS=6 SIGNOFF_ARGS=--release` builds all five levels from a clean build folder to GDS, runs the sign-off command and the own checks on each, and writes the hand-off views; one log per level in `build/signoff-logs`.
- `make release` runs the sign-off command with the release bars on all five, side by side.
- `make handoff` writes and checks the hand-off views in `build/handoff`.

Levels run side by side where they do not depend on each other, at their pinned thread counts and never more threads than `nproc`. Every other target is listed in the targets page. `build/` holds every result; it is not committed and may be a link to a cache folder.

## Open items

- Four control mutants survive sign-off's mutant check on all five levels; the own rule check catches each (release notes, Open items).
- A1's logic takes about 67 ps of `lookup_ready` on A0, more than the 60 ps reserve; the grade keeps none (implementation plan, Revision A1).
- The derivative's north band has M4 full at its east cut, so a later revision there has little M4 (implementation plan, Compact derivative).
- The derivative needs 1,337 hold buffers against A0's 1,009 (release notes, Open items).
- The flow's extraction reads net capacitance about 13% above sign-off's (release notes, Open items).
- The hand-off timing models carry no OCV derate (integration page).
- The proof of A1's mutant 13 compares outputs only, in SymbiYosys (A1 page).
- SRAM paths, power and IR drop are estimates; DRC samples 63 of 315 windows on the derivative (release notes, Open items).
- CI builds no routed layout, so its released-bases step only reads the digest table (own checks page).
- The reset simulation runs at 943 ps for the grade too; its netlists carry no delays (own checks page).
@OPEN@

## Documents

- `doc/releases.rst`: release notes, 1.0 to @RELEASE@, each with its commit, runs, sign-off lines and what was not run, and the open items in full
- `doc/results.rst`: targets and results of every level, with the source of each figure
- `doc/targets.rst`: every make target
- `doc/plan.rst`: the implementation plan (floorplan, clocking, budgets, the grade, the derivative and its A1)
- `doc/interface.rst`, `doc/design_review.rst`, `doc/a1.rst`, `doc/integration.rst`, `doc/model_checking.rst`, `doc/scan.rst`, `doc/own_checks.rst`
- `runs/`: the table of runs and a record of each run that decided something

RTL is frozen, and A1's RTL and bench changes stand as patches in `eco/`. Nothing stands in `signoff/pending`.

## Tools

The project needs the installed `signoff` command, the sign-off of record (only SIGNOFF PASS is signed off), OpenROAD, OpenSTA, Yosys, Verilator, KLayout, the ASAP7 platform in `$FLOW_HOME`, and the four tools for synthesis, placement and routing, simulation and equivalence. Only `tools/` names them: `tools/README.rst` gives their versions and which tool runs each step.
