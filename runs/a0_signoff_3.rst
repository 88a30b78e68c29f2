A0 with hclk spare groups
=========================

The metal-only A1 needs two ``hclk`` flops beside the register slave for its write-forced status bit, and every spare flop of the signed-off A0 (run S2) was clocked by ``clk``. The spare cells now clock the flops of the two groups nearest the register slave (``spare_g029`` at 7.4 um and ``spare_g022`` at 15.1 um from the centre of its instances) from ``hclk``. The stitch traced their clock and put the four flops on the ``hclk`` chain (187 flops, the ``clk`` chains 259 to 260), and the tree builder put them on ``hclk`` leaves. The own spare check now takes each flop's clock from the spare map and fails on a flop on the wrong clock, which its self-test shows with two clock pins swapped.

The layout was rebuilt from the placement on, and the whole sign-off ran on it in the working tree, with the locked limits beside it, and with ``--record``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 378 s
   PASS  crossings    6 of 6 items passed, 130 s
   PASS  drc          3 of 3 items passed, 758 s
   PASS  ir           2 of 2 items passed, 756 s
   figures: bench_lookups_per_cycle=15.5 synth_cells=25011 die_area_um2=34473 core_area_um2=32881 cell_area_um2=5309.4 wire_length_um=5.8557e+05 power_mw=96.157 period_ns=0.943 setup_slack_ns=0.091954 hold_slack_ns=0.011856
   SIGNOFF PASS plu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed 85 of 85, the scan shift 16 of 16 chains, and the final netlist was proved equivalent to the RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - S2
     - S3
   * - setup WNS at SS, sign-off (ps)
     - 68.4
     - 92.0
   * - ``lookup_ready`` beyond the A1 reserve, sign-off (ps)
     - 107.8
     - 115.7
   * - hold WNS at FF, sign-off (ps)
     - 11.0
     - 11.9
   * - setup WNS at SS, flow (ps)
     - -8.0
     - 9.8
   * - into the grant loop, flow (ps)
     - 54.9
     - 76.7
   * - row and write data to bank 0, farthest, flow (ps)
     - 196.4
     - 195.1
   * - row and write data, worst bank (14), flow (ps)
     - 104.9
     - 55.3
   * - crossbar, flow (ps)
     - 51.4
     - 43.9
   * - ``clk`` insertion and skew at SS (ps)
     - 286.7, 19.9
     - 286.3, 19.6
   * - ``clk`` insertion and skew at TT, FF (ps)
     - 222.2, 20.3 and 187.3, 20.8
     - 217.1, 13.8 and 183.6, 15.4
   * - SLVT share
     - 26.0%
     - 27.5%
   * - spare area, spread
     - 1.88%, 1.17 pitch
     - 1.90%, 1.17 pitch
   * - IR drop, VDD and VSS
     - 1.54%, 1.41%
     - 1.46%, 1.44%
   * - power at TT (mW)
     - 95.9
     - 96.2
   * - placed cells, cell area (um2)
     - 40,576, 5,273
     - 40,206, 5,309

The gains in setup and in the flow's reading of ``lookup_ready`` are not traced to the change. The clock of four flops moved, so they are most likely the spread between two placements. The SRAM paths, power and IR drop remain estimates on the macro's typical-only view, and the DRC deck ran on 72 of 357 windows.

``make signoff THREADS=8 SIGNOFF_ARGS="-j 10"`` then ran in a fresh clone of commit 84468f7, beside the locked limits, with an empty build folder. It rebuilt the same layout to the last digit and ended ``signoff: 6 passed, 0 failed``, with the lock and the record checks passing too::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS plu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: 85 passed, 0 failed
   reset-x: 63 passed, 0 failed
