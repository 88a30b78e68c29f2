A1, the metal-only change
=========================

``make a1-layout`` runs ``flow/a1_eco.tcl`` on A0's final routed database. It finds the kept gates, the spare synchronizer and the taps of the new logic by query, maps the A1 logic onto spare masters, puts each mapped cell on a free spare of its master and clock near the logic it joins, cuts the ties of the kept gates, connects the new nets, destroys the wires of every touched net and routes them again (incremental global route, then detailed route), and writes A1's database, DEF, netlist, SPEF and GDS. No cell is added, moved, resized or given another Vt, and the unused spares stay tied. ``doc/a1.rst`` describes the change.

Run E1: first cut on S4
-----------------------

The first cut on the S4 layout routed clean (no marker, no antenna violation) and took 17 and 22 spare cells. Three things were found before and in its sign-off:

- The new ``lookup_ready`` term takes ``write_issue``, which reaches the grant logic's output late. With the slowest copy of that net tapped, the ready path missed 330 ps by 172 ps at SS. The change now taps the earliest copy for the two gates that drive ready and the slower copies for the other loads.
- The ``hresetn`` path into the new ``hclk`` flops had 0.5 ps of hold at FF, because the spare flops stand next to its input buffer. The reset reaches them through two spare inverters, which changes no logic and brought that path to 9.7 ps.
- The whole sign-off on E1 failed in three checks::

     ERROR power        0 of 1 items passed, 269 s
             error run: power.workload is plusargs, or one of the bench's runs: test=workload,revision=a1, ...
     FAIL  electrical   11 of 13 items passed, 625 s
             fail slew/func/SS: 2 pins over; worst spare_g029_oai21/A1 0.434 ns (at most 0.32), _46035_/Y 0.4172 ns (at most 0.32)
     ERROR record       0 of 1 items passed, 0 s
     figures: setup_slack_ns=0.019393 hold_slack_ns=0.007956
     SIGNOFF FAIL plu_a1 (not signed off): 26 passed; failed: power, ir, electrical, record

  The power workload named A0's run, where every A1 run carries ``+revision=a1``. The record had no row for A1 yet. The slew miss was a fault of A0: the spare synchronizer stood 155 um east of the register slave, so its output inverter drove the sticky bit's logic over the whole width of the die. A0 was changed to place it beside the slave (run S5, ``a0_signoff_5.rst``) and A1 cut again.

Run E2: on S5, from a clean checkout
------------------------------------

``make signoff`` in a fresh clone of commit 81269f6 built A1 on the S5 layout and ran every own check of A1: the cell count, the layer comparison, both equivalence proofs, the own checks, the reset simulations on the A1 RTL and netlists, and the scan shift. Sign-off then ran with ``--record``::

   PASS  frozen       13 of 13 items passed, 301 s
   PASS  electrical   13 of 13 items passed, 323 s
   PASS  slack        42 of 42 items passed, 326 s
   PASS  crossings    7 of 7 items passed, 397 s
   PASS  equiv        6 of 6 items passed, 470 s
   PASS  rtl          6 of 6 items passed, 924 s
   PASS  drc          3 of 3 items passed, 1372 s
   PASS  mutants      2 of 2 items passed, 1404 s
   figures: synth_cells=24945 die_area_um2=34473 cell_area_um2=4606.6 wire_length_um=5.4713e+05 power_mw=94.145 period_ns=0.943 setup_slack_ns=0.035218 hold_slack_ns=0.006487
   SIGNOFF PASS plu_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   a1-own: 3 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - E1 (on S4)
     - E2 (on S5)
   * - ``lookup_ready`` at SS against 330 ps, sign-off (ps)
     - 19.4
     - 49.3
   * - ``lookup_ready`` at SS, flow (ps)
     - 8.2
     - 37.6
   * - setup WNS at SS, sign-off (ps)
     - 19.4
     - 35.2 (``u_grant.event_vector`` to the vector counter)
   * - hold WNS at FF, sign-off (ps)
     - 8.0
     - 6.5
   * - worst slew at SS (ns, limit 0.32)
     - 0.434 at ``spare_g029_oai21/A1``
     - within the limit
   * - cells of write priority and write-forced status (limit 30)
     - 17 and 22
     - 17 and 22
   * - nets routed again
     - 66
     - 62
   * - cells added, removed, resized, moved
     - 0
     - 0
   * - masks that differ from A0
     - M2 to M7, V1 to V6
     - M2 to M7, V1 to V6

The release run (``signoff run signoff/plu_a1.toml --release``) followed in the same clone at commit e2c9120, once the record was committed::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS plu_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

A first release run was stopped, because a self-test started beside it rewrote the A1 RTL copy that the run was reading, and its design check failed on a missing file.

The changed layers are listed by ``make a1-layers`` (``build/a1-layers/layers.txt``), and sign-off's frozen check agrees that no base layer changed. ``make a1-compare-signoff`` holds the named paths of A1 within 25 ps in setup at SS and 10 ps in hold at FF.

.. image:: pictures/a1_change.png

The picture (``make a1-picture``, run E2) shows the 62 nets that the change routed again over the macro field. They all lie in the northwest quarter, between the write buffer, the grant logic, the spare groups beside them and the register slave. On E1 one of them ran across the whole die to the synchronizer.

Not checked: the bench does not test a reset that cuts the level short, the synchronizer's stages beyond its three-edge window, or metastability of the level at the ``hclk`` edge. A1's paths through the SRAM, its power and IR drop are estimates on the macro's typical-only view.
