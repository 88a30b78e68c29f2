# Chameleon-PLU

Chameleon-PLU is the 16-lane table-lookup unit of a baseband and vision vector DSP core. It holds one table of 32-bit entries in sixteen 256x64 single-port SRAM banks, replicated into 16, 8, 4, 2 or 1 copies, and returns for each of 16 lanes a 64-bit word (an entry and its successor) four cycles after it accepts a vector. The block `plu` is laid out flat in ASAP7 at 1.06 GHz with sixteen `fakeram_256x64` macros and spare cells for a metal-only A1 revision.

![A0 layout](runs/pictures/a0_final.png)

## Targets and results

Measured on the A0 layout of run S3 (`runs/README.rst`, record `runs/a0_signoff_3.rst`), which `make signoff` rebuilt from a clean checkout of commit 84468f7 with the same figures. The sign-off command gives **SIGNOFF PASS** for A0. A1 is not built, so the block as a whole (both revisions) is not yet signed off.

| target (the specification's) | result | source |
|---|---|---|
| `clk` 943 ps at SS with 5% OCV, 28 ps setup uncertainty | +92.0 ps worst setup slack at SS | sign-off |
| hold at FF, 8 ps uncertainty | +11.9 ps worst hold slack | sign-off |
| `hclk` 2.5 ns, asynchronous; modes `func` and `shift` | met in both modes at SS, TT and FF; 141 crossings all listed | sign-off |
| port budgets (lookup 380 ps in, ready and result 330 ps out, table 470 ps in, AHB 1.25 ns) | all met; `lookup_ready` 115.7 ps beyond the 60 ps kept for A1 | sign-off |
| `clk` insertion at most 350 ps, skew at most 80 ps | 286.3 ps and 19.6 ps at SS (217.1 / 13.8 at TT, 183.6 / 15.4 at FF) | own check |
| SLVT at most 32% of cells | 27.5% | own check |
| 46% starting utilization, 1.2:1 outline | 0.459, core 198.666 x 165.510 um (aspect 1.200) | own check |
| lookup pins north, table and AHB west | as planned, lane order west to east | floorplan check |
| signals on M1 to M7 | met, 0 router violations, DRC and LVS clean | sign-off |
| static IR drop at most 3% per rail, 1.5 mW per SRAM | 1.46% (VDD), 1.44% (VSS), estimates on the SRAM's stated power | sign-off |
| spare cells 2% of cell area, even, flops on clock leaves and chains | 1.90%, spread 1.17 pitch, spare flops on their region's clock leaves (`hclk` beside the register slave) and chains | own check |
| conflict-free latency at most 6 cycles | 4 cycles, asserted on every vector | testbench |
| at least 15 lookups per cycle in the sustained workload | 15.5 | testbench |
| about 48,000 cells (estimate) | 25,011 after synthesis, 40,206 placed with buffers, taps aside | sign-off |
| mutants and coverage | 30 of 30 and 16 of 20 mutants caught; 100% of lines and branches | sign-off |
| scan: 16 chains, shift through every chain | 16 chains of 187 to 260 flops, 16 of 16 shift | own check |
| power at TT on the workload | 96.2 mW, 72.2 mW of it in the SRAMs (estimate) | sign-off |

Paths through the SRAM, power and IR drop rest on the macro's typical-only view and its stated 1.5 mW, so they are estimates.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks, the flow through placement, equivalence of the placed netlist, the early sign-off and the floorplan checks |
| `make synth`, `make place`, `make route`, `make final`, `make gds` | the flow, stage by stage, each rerun only when its inputs' content changes |
| `make handoff` | the hand-off views of the routed A0 in `build/handoff/` |
| `make bench`, `make bench-sim` | the testbench runs, in Verilator and in the four-state simulator |
| `make a1-rtl`, `make a1-bench` | the A1 RTL and bench patches applied to a copy in `build/a1/`, and its bench runs |
| `make model` | the Murphi models (needs the Debian package `rumur`; outside CI) |
| `make signoff` | every stage from a clean checkout to GDS, then the sign-off command and the project's own checks |

`build/` is where every result goes. It is not committed, and may be a link to a cache folder.

The project needs the installed `signoff` command (the sign-off of record), OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform in `$FLOW_HOME`, and the four tools that `tools/` names (synthesis, placement and routing, simulation, equivalence). `tools/README.rst` gives their versions and which tool runs each step.

## Documents

- `doc/plan.rst`: the plan, with floorplan, clocking and the derived budgets
- `doc/interface.rst`: ports, registers and behaviour, specified for verification
- `doc/design_review.rst`: review findings, fixes and the runs that cover them
- `doc/integration.rst`: what chip integration receives and how to use it
- `doc/model_checking.rst`, `doc/scan.rst`, `doc/own_checks.rst`
- `runs/`: the table of runs and a record of each run that decided something

## Open items

- Revision A1 (write priority and the write-forced status, connected from spare cells by a metal-only change) has its RTL and bench changes as patches in `eco/` (`make a1-rtl a1-bench`, every A1 run passing, gate counts 18 and 29 against 30; see `doc/a1.rst`), but the metal-only layout change, its equivalence proof, the base-layer comparison and its sign-off configuration are not done. So the block is not signed off for both revisions.
- The flow's own timing reads `lookup_ready` only 9.8 ps beyond its A1 reserve, while the sign-off command reads 115.7 ps on the same constraints. The gap is not yet traced.
- Four control mutants survive that no port can observe (two read-register enables and the snapshot's ports-open bit); the reasons are in `runs/a0_signoff_1.rst`.
- The hand-off views (`make handoff`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode and the spare-cell map, in `build/handoff/`) pass their own sanity check, but carry no on-chip-variation derate and are not compared against flat timing at a chip; see `doc/integration.rst`.
- The DRC deck runs on 72 of the die's 357 windows, as the sign-off command samples them.

RTL is frozen (see `doc/plan.rst`, RTL freeze). Nothing stands in `signoff/pending`.
