# Chameleon-PLU

Chameleon-PLU is the 16-lane table-lookup unit of a baseband and vision vector DSP core. It holds one table of 32-bit entries in sixteen 256x64 single-port SRAM banks, replicated into 16, 8, 4, 2 or 1 copies, and returns for each of 16 lanes a 64-bit word (an entry and its successor) four cycles after it accepts a vector. The block `plu` is laid out flat in ASAP7 at 1.06 GHz with sixteen `fakeram_256x64` macros and spare cells. It comes in two revisions: A0, the base layout, and A1, a metal-only change of A0 that connects spare cells for write priority and the sticky write-forced status bit.

![A0 floorplan](doc/pictures/plu_floorplan.png)

The picture shows the A0 layout of run S5 (`make readme-picture`): the SRAM banks, the read registers in the channels between them, the result registers along the north edge under the lookup and result pins, the register slave and the table write pins on the west edge, the 44 spare groups, and the `clk` trunk from the southeast corner. The routing picture of the same run is `runs/pictures/a0_final.png`.

## Targets and results

Both revisions were built by `make signoff` in a fresh clone of commit 81269f6 with an empty build folder, and the sign-off command was run on each with `--record` (A0 run S5, A1 run E2) and then with `--release` (`runs/README.rst`). The sign-off command gives **SIGNOFF PASS** for A0 and for A1, and every own check passes on both.

| target (the specification's) | A0 (run S5) | A1 (run E2) | source |
|---|---|---|---|
| `clk` 943 ps at SS with 5% OCV, 28 ps setup uncertainty | +35.5 ps worst setup slack | +35.2 ps worst setup slack | sign-off |
| hold at FF, 8 ps uncertainty | +6.5 ps worst hold slack | +6.5 ps worst hold slack | sign-off |
| `lookup_ready` 330 ps out (A0 keeps 60 ps of it for A1) | 56.4 ps beyond the reserve | 49.3 ps of slack against the full 330 ps | sign-off |
| other port budgets (lookup 380 ps in, result 330 ps out, table 470 ps in, AHB 1.25 ns) | met in both modes at SS, TT and FF | met | sign-off |
| `hclk` 2.5 ns, asynchronous; modes `func` and `shift` | met; every crossing listed | met | sign-off |
| `clk` insertion at most 350 ps, skew at most 80 ps | 271.3 ps and 18.1 ps at SS | the same tree | own check |
| SLVT at most 32% of cells | 7.7% | 7.7% | own check |
| 46% starting utilization, 1.2:1 outline, die at most 34,474 um2 | 0.459, core 198.666 x 165.510 um, die 34,473 um2 | the same outline | own check, sign-off |
| lookup pins north, table and AHB west, signals on M1 to M7 | as planned; 0 router violations, DRC and LVS clean | the same pins; 0 violations | sign-off |
| static IR drop at most 3% per rail, 1.5 mW per SRAM | 1.46% (VDD), 1.25% (VSS), estimates | 1.46% (VDD), 1.25% (VSS), estimates | sign-off |
| spare cells 2% of cell area, even, flops on clock leaves and chains | 1.96%, spread 1.17 pitch, every spare flop on its clock and chain | 39 of 660 used | own check |
| A1: each change within 30 cells, no base-layer change | | 17 (write priority) and 22 (write-forced status); 12 masks differ, M2 to M7 and V1 to V6, none a base layer | own checks, sign-off frozen |
| conflict-free latency at most 6 cycles | 4 cycles, asserted on every vector | 4 cycles | testbench |
| at least 15 lookups per cycle in the sustained workload | 15.5 | 15.5, with a waiting write forced after 4 cycles | testbench |
| mutants and coverage | 30 of 30 and 16 of 20 caught; 100% of lines and branches | 29 of 30 and 16 of 20 caught; 100% of lines and branches | sign-off |
| scan: 16 chains, shift through every chain | 16 of 16 | 16 of 16 | own check |
| power at TT on the workload | 94.2 mW, 72 mW of it in the SRAMs (estimate) | 94.1 mW (estimate) | sign-off |
| cells (the plan estimated about 48,000) | 25,075 after synthesis, 32,437 placed, taps aside | the same cells | sign-off |

Paths through the SRAM, power and IR drop rest on the macro's typical-only view and its stated 1.5 mW, so they are estimates. The DRC deck runs on 72 of the die's 357 windows, as the sign-off command samples them.

## Release 1.0

Release 1.0 is commit e2c9120, which carries the record of runs S5 and E2. `signoff run --release` passed on both configurations in the clone that `make signoff` had built from 81269f6: on A0 at commit 808fc0f and on A1 at e2c9120, which adds only a fix to a self-test target. No commit after 81269f6 touches a design file, and later commits change only documents. The release holds both revisions: A0, signed off, and A1, signed off as a metal-only change of A0 whose layer comparison and frozen check show no base-layer change. `make handoff` writes and checks the views of both for chip integration (`doc/integration.rst`).

Closed in this release:

- The flow's final timing agrees with sign-off within 25 ps in setup at SS and 10 ps in hold at FF on every named budget path (`make compare-signoff`, run S4 on).
- A1: the metal-only change, its counts, its equivalence proofs against the A1 RTL and its resynthesis, the A1 bench on RTL and netlists, the three altered copies of the A1 RTL, the layer comparison, and the hand-off views of both revisions.
- The read-register and ports-open rules are stated in the interface page and checked by assertions bound into the RTL (`make rules`), which each of the four control mutants that sign-off's bench cannot see fails.

Open, with reasons:

- Four control mutants of A0 and the same four of A1 survive sign-off's mutant check (bar 14 of 20), because no port shows them and sign-off's bench may not reach inside the design. The own rule check catches each. A1's mutant 13 (a bit of the level's hold count inverted) survives too and is counted as a miss. It was not proved equivalent, and no port shows it.
- The `[frozen]` table lists under `layers` the layers that A1 must leave alone (V0, V7 and M8 to V9), since the sign-off command fails every change on a listed layer. A list of the layers that A1 may change would fail the legal change.
- A1's two gates and the write-issue term take about 67 ps of the `lookup_ready` path at SS by sign-off's reading (116.4 ps against 330 ps in A0, 49.3 ps in A1), more than the 60 ps that A0 kept. A1 meets 330 ps because A0's path ended with 56.4 ps beyond the reserve.
- The flow's extraction reads net capacitance about 13% above sign-off's with the same rules, so the flow stays 3 to 23 ps pessimistic on the named paths.
- The hand-off timing models carry no OCV derate. The integration page gives the derate and margins that the chip must apply, from a comparison with the block's own timing.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks of A0 and A1, the internal rule check, the flow through placement, equivalence of the placed netlist, the early sign-off and the floorplan checks |
| `make synth`, `make place`, `make route`, `make final`, `make gds` | the A0 flow, stage by stage, each rerun only when its inputs' content changes |
| `make a1-layout`, `make a1-final-timing` | the A1 metal-only change on A0's routed database, and its timing at each corner |
| `make signoff` | A0 from a clean checkout to GDS, then A1 on it, each followed by the sign-off command and the project's own checks (`SIGNOFF_ARGS="--record"` renews `runs/signoff.csv`) |
| `make release` | the sign-off command with the release bars on both revisions, once `make signoff` has built them |
| `make handoff` | the hand-off views of both revisions in `build/handoff/a0` and `build/handoff/a1`, and their check |
| `make bench`, `make bench-sim`, `make rules` | the testbench runs in Verilator and in the four-state simulator, and the runs with the internal rule checker |
| `make a1-rtl`, `make a1-bench`, `make a1-broken` | the A1 RTL and bench patches applied to a copy in `build/a1/`, its bench runs, and the altered A1 copies |
| `make model` | the Murphi models (needs the Debian package `rumur`; outside CI) |

`build/` is where every result goes. It is not committed, and may be a link to a cache folder.

The project needs the installed `signoff` command (the sign-off of record), OpenROAD, OpenSTA, Yosys, Verilator, KLayout and the ASAP7 platform in `$FLOW_HOME`, and the four tools that `tools/` names (synthesis, placement and routing, simulation, equivalence). `tools/README.rst` gives their versions and which tool runs each step.

## Documents

- `doc/plan.rst`: the plan, with floorplan, clocking and the derived budgets
- `doc/interface.rst`: ports, registers and behaviour, specified for verification, with revision A1
- `doc/design_review.rst`: review findings, fixes and the runs that cover them
- `doc/a1.rst`: the A1 change, its spares, counts, proofs, function runs and layer list
- `doc/integration.rst`: what chip integration receives for each revision and how to use it
- `doc/model_checking.rst`, `doc/scan.rst`, `doc/own_checks.rst`
- `runs/`: the table of runs and a record of each run that decided something

RTL is frozen (see `doc/plan.rst`, RTL freeze), and A1's RTL and bench changes stand as patches in `eco/`. Nothing stands in `signoff/pending`.
