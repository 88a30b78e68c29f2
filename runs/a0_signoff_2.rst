A0 sign-off from a clean checkout
=================================

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10"`` ran in a fresh clone with an empty build folder: synthesis, floorplan, placement, clock tree, routing, repair on the routed database, the final stage and the GDS merge, then the whole sign-off command, the own checks, the four-state reset simulation, the scan shift simulation and the equivalence of the final netlist with the RTL. It ended ``signoff: 6 passed, 0 failed``. The rebuilt layout gave the same figures to the last digit as the working build of the second route, so the flow repeats at a fixed thread count.

The sign-off command passed every check that applies::

   PASS  slack        42 of 42 items passed, 361 s
   PASS  clocks       16 of 16 items passed, 882 s
   PASS  crossings    6 of 6 items passed, 127 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  drc          3 of 3 items passed, 932 s
   PASS  mutants      2 of 2 items passed, 972 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_lookups_per_cycle=15.5 synth_cells=25011 die_area_um2=34473 core_area_um2=32881 cell_area_um2=5272.8 wire_length_um=5.8619e+05 power_mw=95.925 period_ns=0.943 setup_slack_ns=0.06842 hold_slack_ns=0.010954
   SIGNOFF PASS plu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone had no locked limits beside it, so its lock check was not applicable there. The lock check passes in the working tree, and it ran in the first whole sign-off (``a0_signoff_1.rst``) and in CI. The record check was not applicable because this run wrote ``runs/signoff.csv``, which is now committed, and later whole runs compare against it.

Named paths at SS on sign-off's extraction and at the end of the flow:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - source
   * - worst setup (``table_addr`` to the write buffer's row)
     - 68.4
     - sign-off
   * - ``lookup_ready`` output, beyond the 60 ps kept for A1
     - 107.8
     - sign-off
   * - into the grant loop's pending register
     - 54.9
     - flow
   * - row and write data to bank 0, in the southwest corner, the farthest from the grant registers
     - 196.4
     - flow
   * - row and write data, worst over all banks (bank 14)
     - 104.9
     - flow
   * - crossbar, read register to result register
     - 51.4
     - flow
   * - worst hold, at FF
     - 11.0
     - sign-off

The own checks:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
   * - ``clk`` insertion at SS, TT, FF
     - 286.7, 222.2, 187.3 ps
     - 350 ps
   * - ``clk`` skew at SS, TT, FF
     - 19.9, 20.3, 20.8 ps
     - 80 ps
   * - SLVT share
     - 26.0% of 40,576 cells
     - 32%
   * - starting utilization, core aspect
     - 0.4593, 1.2003
     - 0.46, 1.2
   * - spare area, spread
     - 1.88% of cell area, 1.17 pitch
     - 2 +- 0.2%, 1.5 pitch
   * - four-state reset simulation
     - 63 passed, 0 failed
     -
   * - scan shift through every chain
     - 16 passed, 0 failed
     -

Left unchecked or estimated: the SRAM has only a typical timing view and a stated 1.5 mW, so the paths through it, the power (95.9 mW at TT, 72.2 mW of it in the SRAMs) and the IR drop (1.54% on VDD) are estimates. The DRC deck ran on 72 of the die's 357 windows, and a second draw of 72 (``signoff run --only drc --seed 2`` on the same layout) also passed, so 144 or fewer distinct windows have been checked. The flow reads ``lookup_ready`` 8 ps short of its A1 reserve where sign-off reads 107.8 ps beyond it, a gap that is not yet traced (see the table of runs).
