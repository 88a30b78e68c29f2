A0 with the spare synchronizer beside the register slave
=========================================================

The first A1 change on the S4 layout (run E1, ``a1_1.rst``) failed sign-off's slew limit at SS: the spare synchronizer ``u_ctrl.u_spare_sync`` stood at (171.5, 114.2) um in the east of the die, and its output inverter (``INVx1``) drove the sticky bit's logic in the ``hclk`` spare group beside the register slave, 155 um to the west, with 0.434 ns of transition against 0.32 ns. The plan places the synchronizer beside the slave, but its input was tied and its output unloaded, so the placer had left it among its scan neighbours. A1 may not move or resize it, so the fault lay in A0.

``flow/spares.tcl`` now moves the synchronizer's two flops, the tie on its input and the inverters on its outputs to the centre of the slave's logic after global placement, before the chains are stitched, and the legalizer finds them sites there. The layout was rebuilt from placement and A1 cut again from it (run E2).

``make signoff THREADS=6`` ran in a fresh clone of commit 81269f6 beside the locked limits, with an empty build folder. It rebuilt A0 and A1 and passed every own check. The sign-off command refuses ``--record`` together with ``--release``, so its two steps failed at once and were run apart in the same clone: first with ``--record``, then with ``--release`` once the record was committed (see the runs table). The recorded run on A0::

   PASS  slack        42 of 42 items passed, 328 s
   PASS  electrical   13 of 13 items passed, 324 s
   PASS  ir           2 of 2 items passed, 1291 s
   PASS  drc          3 of 3 items passed, 1342 s
   PASS  mutants      2 of 2 items passed, 1371 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=25075 die_area_um2=34473 core_area_um2=32881 cell_area_um2=4606.6 wire_length_um=5.4653e+05 power_mw=94.178 period_ns=0.943 setup_slack_ns=0.035549 hold_slack_ns=0.006487
   SIGNOFF PASS plu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own-checks: 85 passed, 0 failed
   reset-x: 63 passed, 0 failed

The release run on A0 followed at commit 808fc0f, once the record was committed::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS plu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The scan shift passed 16 of 16 chains, the final netlist was proved equal to the RTL, and ``make rules-selftest`` saw each of its five broken copies fail. ``make compare-signoff`` holds every named path within its limits (largest gaps 13.1 ps in setup on the row path to bank 9 and 4.4 ps in hold on bank 12), and its self-test fails as it must.

.. list-table::
   :header-rows: 1

   * - figure
     - S4
     - S5
   * - setup WNS at SS, sign-off (ps)
     - 47.2 (``lookup_ready``)
     - 35.5 (``u_grant.event_vector`` to the vector counter)
   * - ``lookup_ready`` beyond the A1 reserve, sign-off and flow (ps)
     - 47.2 and 41.1
     - 56.4 and 50.8
   * - hold WNS at FF, sign-off and flow (ps)
     - 7.3 and 7.7
     - 6.5 and 6.5
   * - cells in the final netlist
     - 32,085
     - 32,437
   * - setup repair, hold buffers (of them on scan links)
     - 3,892, 721 (483)
     - 4,088, 1,009 (570)
   * - cell area (um2)
     - 4,587
     - 4,607
   * - SLVT share
     - 8.4%
     - 7.7%
   * - wire length (um)
     - 547,220
     - 546,530
   * - power at TT (mW)
     - 94.5
     - 94.2
   * - IR drop, VDD and VSS
     - 1.46%, 1.33%
     - 1.46%, 1.25%
   * - ``clk`` insertion and skew at SS (ps), own check
     - 282.6, 15.4
     - 271.3, 18.1
   * - mutants caught, all and control
     - 30 of 30, 16 of 20
     - 30 of 30, 16 of 20

The change moved five cells before the stitch, and the rest of the layout followed from a new placement, so the differences lie within the spread between two placements. The SRAM paths, power and IR drop remain estimates on the macro's typical-only view, and the DRC deck ran on 72 of 357 windows.

.. image:: pictures/a0_final.png
