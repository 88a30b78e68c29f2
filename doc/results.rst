Chameleon-PLU targets and results
=================================

The targets of the specification against the figures of each level, with the runs that gave them and the source of each figure: the sign-off command, the project's own checks (Chameleon-PLU own sign-off checks) or the testbench. Setup is at SS and hold at FF.

All five levels were last built by ``make signoff THREADS=6 SIGNOFF_ARGS=--release`` in a fresh clone of 26aee68 with an empty build folder (run F4, the levels side by side), and ``make release`` in the same clone gave SIGNOFF PASS on all five. Their sign-off figures equal their recorded rows, which is what each level's record item checks, and every final DEF equals its released digest, so every figure below stands as its run gave it. The figures were first given by runs S5 and G2 (A0), E3 and G2 (A1), G1 and G2 (the grade), C1 and C3 (the derivative) and D4 (the derivative's A1).

.. list-table::
   :header-rows: 1

   * - target (the specification's)
     - A0 (runs S5 and G2)
     - A1 (runs E3 and G2)
     - ``plu_1200`` (runs G1 and G2)
     - ``plu_compact`` (runs C1 and C3)
     - ``plu_compact_a1`` (run D4)
     - source
   * - ``clk`` at SS with 5% OCV, 28 ps setup uncertainty: 943 ps (A0, A1), 833 ps (grade)
     - +35.5 ps worst setup slack
     - +35.2 ps
     - +36.3 ps
     - +51.1 ps
     - +52.0 ps
     - sign-off
   * - hold at FF, 8 ps uncertainty
     - +6.5 ps worst hold slack
     - +6.5 ps
     - +6.9 ps
     - +9.1 ps
     - +9.0 ps
     - sign-off
   * - ``lookup_ready`` out: 330 ps (A0 keeps 60 ps of it for A1), 292 ps in the grade with no reserve
     - 56.4 ps beyond the reserve
     - 48.1 ps against the full 330 ps
     - 50.6 ps
     - 65.1 ps beyond the reserve
     - 109.7 ps against the full 330 ps
     - sign-off
   * - other port budgets: lookup in 380 / 336 ps, result and ``table_ready`` out 330 / 292 ps, table write in 470 / 415 ps, AHB 1.25 ns
     - met in both modes at SS, TT and FF
     - met
     - met
     - met (``table_ready`` 330 ps in its limits)
     - met
     - sign-off
   * - ``hclk`` 2.5 ns, asynchronous; modes ``func`` and ``shift``
     - met; every crossing listed
     - met
     - met
     - met
     - met
     - sign-off
   * - ``clk`` insertion at most 350 ps, skew at most 80 ps
     - 271.3 ps and 18.1 ps at SS
     - the same tree
     - 288.8 ps and 23.6 ps
     - 275.7 ps and 22.5 ps
     - the derivative's tree: 275.7 ps and 22.5 ps
     - own check
   * - SLVT at most 32% of cells
     - 7.7%
     - 7.7%
     - 7.1%
     - 11.5%
     - 11.5%
     - own check
   * - 46% starting utilization, 1.2:1 outline, die at most 34,474 um2 (the derivative: its own 55% and 1.43:1, A0's width, at most 529 rows and 29,000 um2)
     - 0.459, core 198.666 x 165.510 um, die 34,473 um2
     - the same outline
     - A0's outline (0.460 at the start)
     - its own targets: 0.549 at 0.55 and 1.43:1 (core 1.434, die 1.421), die 202.986 x 142.830 um, 28,992 um2 (goal 29,000)
     - the derivative's outline
     - own check, sign-off
   * - lookup pins north, table and AHB west, signals on M1 to M7
     - as planned; 0 router violations, DRC and LVS clean
     - the same pins
     - A0's ports, pins and order (frozen check); DRC and LVS clean
     - A0's ports and order (frozen check), north and south pins at A0's x (own check); DRC and LVS clean
     - the derivative's pins (frozen check), north and south pins at A0's x (own check); DRC and LVS clean
     - sign-off
   * - static IR drop at most 3% per rail, 1.5 mW per SRAM (1.7 mW in the grade)
     - 1.46% (VDD), 1.25% (VSS), estimates
     - 1.46%, 1.25%
     - 1.69%, 1.48%, estimates
     - 1.41%, 1.25%, estimates
     - 1.41%, 1.25%, estimates
     - sign-off
   * - spare cells 2% of cell area, even, flops on clock leaves and chains
     - 1.96%, spread 1.17 pitch, every spare flop on its clock and chain
     - 40 of 660 used
     - 1.95%, spread 1.17 pitch, every spare flop on its clock and chain
     - 1.94%, spread 1.17 pitch, every spare flop on its clock and chain
     - 40 of 660 used
     - own check
   * - A1: each change within 30 cells, no base-layer change
     - ..
     - 17 (write priority) and 23 (write-forced status); 12 masks differ, M2 to M7 and V1 to V6, none a base layer
     - ..
     - ..
     - 17 and 23; 12 masks differ from the derivative's, M2 to M7 and V1 to V6, none a base layer; start digest-matched to release 1.2
     - own checks, sign-off frozen
   * - conflict-free latency at most 6 cycles (the grade: exactly 4, as A0)
     - 4 cycles, asserted on every vector
     - 4 cycles
     - 4 cycles
     - 4 cycles
     - 4 cycles
     - testbench
   * - at least 15 lookups per cycle in the sustained workload
     - 15.5
     - 15.5, with a waiting write forced after 4 cycles
     - 15.5
     - 15.5
     - 15.5, with a waiting write forced after 4 cycles
     - testbench
   * - mutants and coverage
     - 30 of 30 and 16 of 20 caught; 100% of lines and branches
     - 30 of 30 (mutants 4 and 13 proved equivalent) and 16 of 20 caught; 100%
     - 30 of 30 and 16 of 20; 100%
     - 30 of 30 and 16 of 20; 100%
     - 30 of 30 and 16 of 20 caught, as A1; 100%
     - sign-off
   * - scan: 16 chains, shift through every chain
     - 16 of 16
     - 16 of 16
     - 16 of 16
     - 16 of 16
     - 16 of 16
     - own check
   * - power at TT on the workload
     - 94.2 mW, 72 mW of it in the SRAMs (estimate)
     - 94.1 mW (estimate)
     - 106.5 mW, 81.4 mW in the SRAMs (estimate)
     - 95.0 mW, 72.2 mW in the SRAMs (estimate)
     - 95.0 mW (estimate)
     - sign-off
   * - cells: A0's plan estimated about 48,000; the grade's and the derivative's limit is 50,000
     - 25,075 after synthesis, 32,437 placed, taps aside
     - the same cells
     - 25,082 after synthesis, 32,613 placed
     - 25,075 after synthesis, 33,133 placed
     - the derivative's cells
     - sign-off

Paths through the SRAM, power and IR drop rest on the macro's typical-only view and its stated power, so they are estimates. The DRC deck runs on 72 of the die's 357 windows (63 of 315 on the derivative), as the sign-off command samples them.
