Derivative's A1, runs D1 to D3
==============================

Level ``plu_compact_a1`` is A1's change cut on the derivative's routed database of release 1.2. Its start is the derivative's final DEF and GDS, held to the digests in ``runs/released_bases.txt`` before every A1 target. The change is made by ``flow/a1_eco.tcl``, the same layout change as A0's A1, in ``build/plu_compact/a1/pnr`` at the derivative's 8 threads (``make compact-a1-build``), with the derivative's own mapping and delta netlists.

Run D1: trial cut on a copy of the released database
-----------------------------------------------------

The derivative's final database, parasitics, DEF and GDS from the build that equals release 1.2 byte for byte were copied to a folder of their own, and the change was run on the copy with its binding search, as on A0 (``A0_PNR_DIR`` set to the copy). The start passed the digest check::

   PASS plu_compact def: equals release 1.2
   PASS plu_compact gds_base: equals release 1.2

The change found the same hooks and taps as on A0. Of the two copies of ``write_issue`` that repair left, the gates into the kept gate take the first (``_26952_``), the other loads the more relaxed::

   tap write_issue      net _05934_                  driven by _26952_, the first of 2 copies
   tap write_issue      net net4460                  driven by rebuffer4460, the most relaxed copy
   force logic placed around (35.1, 98.1)
   force wires, weighted: 1121.5 um at first, 802.4 um after 2 rounds of moves
   status logic placed around (6.2, 115.4)
   status wires, weighted: 153.0 um at first, 111.1 um after 1 rounds of moves
   edits: 62 nets changed
   finish_route: 0 markers left
   rerouted: 62 edited nets and 2 other nets, listed in 6_final_rerouted.txt
   cells: none added, removed, moved or resized
   router check: 0 violations
   antennas: 0 violations

Write priority took 17 cells in ``spare_g016``, ``spare_g017``, ``spare_g018`` and ``spare_g012``, and the write-forced status 22 cells, ten on the ``clk`` side in the same three band groups and twelve on the ``hclk`` side in ``spare_g024``, ``spare_g025`` and ``spare_g034``. The plan (Revision A1 of the compact derivative) gives the mapping by group with the places of the kept cells and taps. The binding was written out and committed as ``flow/plu_compact_a1_mapping.txt``.

The picture (``make compact-a1-picture``) shows the change's nets over the macro field. All lie in the band's northwest quarter, between the write buffer, the grant's write issue logic, the spare groups of the band's first row, the kept gate at x 67.8 um and the register slave. The two lines to the north edge are ``hresetn`` into the spare inverters of ``spare_g034``.

.. image:: pictures/plu_compact_a1_d1.png

Timing, one corner a session (``make compact-a1-change-timing``, ``6_final_change_{ss,ff}.rpt``), with sign-off's reading of the same layout from run D2::

   final at ss: max 46.4 ps
   lookup_ready port                     102.0 ps  u_grant.pending[11]$_DFF_P_/QN -> lookup_ready
   lookup_ready into accept (16)         179.7 ps  u_grant.pending[13]$_DFF_P_/QN -> u_request.g_lane[3].u_load_gate.u_icg/ENA
   lookup_ready into grant (34)          149.8 ps  u_grant.pending[11]$_DFF_P_/QN -> u_grant.first[0]$_DFF_P_/D
   final at ff: min 9.0 ps
   net5681                                  edited     16.9 ps  hresetn -> u_ctrl.u_slave.error_first$_SDFF_PP0_/D
   net5688                                  edited     18.0 ps  hwdata[1] -> u_ctrl.u_slave.mode[1]$_SDFF_PP0_/D
   scan_0_11                                edited     18.9 ps  spare_g024_flop1/QN -> spare_g024_flop0/SI
   a1_status__10_                           edited     23.4 ps  hwrite -> spare_g024_flop0/D

.. list-table:: ``lookup_ready`` at SS against the full 330 ps
   :header-rows: 1

   * - reading
     - derivative before A1 (C1)
     - derivative's A1 (D1)
     - A0 (S5)
     - A0's A1 (E2)
   * - sign-off (ps)
     - 125.1
     - 109.9
     - 116.4
     - 49.3
   * - flow (ps)
     - 120.4
     - 102.0
     - 110.8
     - 37.6

The change's own paths are the path through the write issue logic and ``spare_g018_nor1`` and ``spare_g018_inv1`` into the kept gate's second input. Before the change the early ready term into the first input was the worst, so the A1 term costs the difference, 15.2 ps by sign-off. That is far inside the plan's range of zero to 60 ps, and no other write issue copy or group was tried. Every rerouted net's worst hold path at FF keeps at least 16.9 ps with no buffer added; the nets without a timed path are tie nets, the spares' tie outputs and the level into the synchronizer, which crosses to ``hclk``.

The rerouted nets by layer (``make compact-a1-net-layers``, 65 lines with the total), the two moved neighbours with their wires in the start::

   _05930_                            edited  M2 5.4 M3 0.5 M4 3.9 M5 1.7 um, 16 vias
   _05934_                            edited  M2 4.0 M3 2.8 M4 6.6 M5 0.5 M6 17.6 M7 0.2 um, 23 vias
   _05689_                            moved   M2 3.1 M3 0.8 M4 3.3 M5 0.1 M6 11.5 um, 25 vias   (before: M2 3.1 M3 0.8 M4 3.6 M5 0.2 M6 11.2 um, 27 vias)
   _21804_                            moved   M2 0.6 M3 1.1 um, 6 vias   (before: M2 0.6 M3 1.1 um, 5 vias)
   total M2 165.2 M3 91.8 M4 280.7 M5 114.6 M6 170.0 M7 56.2 um

The cut report (``make route-cuts`` with ``ROUTE_CUTS_DB`` set to the final database, whose global route guides the change renews) on the start and on D1:

.. list-table:: guides and free tracks at the cuts through the band
   :header-rows: 1

   * - cut (x)
     - M2 start / D1 / free
     - M4 start / D1 / free
     - M6 start / D1 / free
   * - west (51.9 um)
     - 317 / 323 / 1,187
     - 538 / 541 / 742
     - 349 / 349 / 714
   * - middle (101.5 um)
     - 589 / 589 / 1,187
     - 706 / 706 / 742
     - 444 / 444 / 714
   * - east (151.1 um)
     - 616 / 616 / 1,187
     - 744 / 744 / 742
     - 461 / 461 / 714

Along the west pin wall, D1 (``flow/edge_demand.py``, appended to the cut report)::

   strip (um)        M2 use   M2 free M2 over    M3 use   M3 free M3 over    M4 use   M4 free M4 over ...
   0.000-0.570           93      3702       0       118      4000       0       132      2976       0
   0.000-2.280          383     14610       0       154     16000       0       253     11904       0
   0.000-5.700         2381     35634       0      3119     38998      22      1370     28948       0

The start reads 382, 146 and 252 in the 2.28 um strip and 24 M3 gcells over their free tracks in the 5.7 um strip. The change adds 8 M3 and one M2 and M4 guide at the wall.

Run D2: the level from its own mapping
--------------------------------------

``make compact-a1-build`` built the level with the committed mapping, and its final DEF is D1's byte for byte. The layer comparison with the derivative's GDS (``make compact-a1-layers``) lists 12 changed masks and no base layer::

   compared 45 layers in 411 s: 12 differ, 0 of them base layers
   masks that differ: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

The counts from the two netlists are within the limit::

   write priority: 17 cells (3 flops), limit 30, ok
   write-forced status: 22 cells (5 flops), limit 30, ok
   kept cells rewired: u_ctrl.u_slave.u_eco_status.u_gate u_ctrl.u_spare_sync.stage1$_DFF_P_ u_eco_ready.u_gate

The whole sign-off without a record row passed every check but the missing record::

   PASS  frozen       13 of 13 items passed
   PASS  goals        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   figures: ... setup_slack_ns=0.051784 hold_slack_ns=0.008981 ...
   SIGNOFF FAIL plu_compact_a1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Its slack check reads ``lookup_ready`` 109.9 ps at SS, its IR drop 1.41% on VDD and 1.25% on VSS, and its mutants 29 of 30 and 16 of 20 (A1's survivors). ``make compact-a1-own`` passed the own checks 87 of 87 (``clk`` insertion 275.7 ps and skew 22.5 ps at SS, SLVT 11.5%, outline, pins at A0's x positions), the scan shift 16 of 16 chains and the spare map (17 and 22 of 660 spares, as the netlists count them). The final netlist was proved equal to A1's RTL, and A1's resynthesis too. ``make compact-a1-compare-signoff`` holds the flow within 11.7 ps of sign-off in setup (grant loop) and 3.7 ps in hold.

Run D3: all five levels from a clean checkout
---------------------------------------------

``make signoff THREADS=6 SIGNOFF_ARGS=--release`` in a fresh clone of 95d2b4c, beside the locked limits and with an empty build folder on a newly installed machine, built and signed off A0, A1, the grade, the derivative and the derivative's A1 in turn, and ended with ``make handoff``. A0, A1, the grade and the derivative ran with the release bars against their recorded rows, and the derivative's A1 alone with ``--record``::

   SIGNOFF PASS plu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS plu_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS plu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS plu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       13 of 13 items passed, 403 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.051784 hold_slack_ns=0.008981 ...
   SIGNOFF PASS plu_compact_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The rebuilt starts matched the released digests before every A1 target::

   PASS plu def: equals release 1.0
   PASS plu gds_base: equals release 1.0
   PASS plu_a1 def: equals release 1.0
   PASS plu_compact def: equals release 1.2
   PASS plu_compact gds_base: equals release 1.2

and the check failed on the derivative's start with one cell moved (``make compact-a1-base-selftest``)::

   FAIL plu_compact def: 8fca2112... is not release 1.2's 904f5f66...
   FAIL plu_compact gds_base: 9301ae02... is not release 1.2's 01d5c063...

The final DEF of the derivative's A1 is D1's and D2's byte for byte (SHA-256 6bdc6bd7...), so every figure of D2 stands: the counts 17 cells (3 flops) and 22 cells (5 flops) against 30, the layer comparison (``compared 45 layers in 366 s: 12 differ, 0 of them base layers``, masks M2 to M7 and V1 to V6), the own checks 87 of 87, the scan shift 16 of 16 chains, the spare map (17 and 22 of 660), the final netlist and A1's resynthesis proved equal to A1's RTL, and the flow within 11.7 ps of sign-off in setup (grant loop) and 3.7 ps in hold. The altered A1 copies failed the bench: ``force_after_five`` and ``ready_without_pending`` in 12 of 12 runs, ``sticky_without_clear`` in 2 of 12 (the forced-write and bus runs, as on A0). The hand-off wrote and checked the views of all five levels, and every step passed (``signoff: 45 passed, 0 failed``, 3 hours 54 minutes at 6 threads, the derived levels at 8). Its digests were written into ``runs/released_bases.txt`` as release 1.3's, and ``make compact-a1-released`` compares a rebuild with them.

CI (``.ci/run``) passed 15 of 15 steps in a fresh clone of 95d2b4c with an empty HOME, in 21.1 minutes beside this run.

The row was committed as 4f6c1b3, with the level's digests as release 1.3's. In the same clone at that commit::

   PASS  frozen       13 of 13 items passed, 502 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS plu_compact_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS plu_compact_a1 def: equals release 1.3

CI passed 15 of 15 steps in a fresh clone of 4f6c1b3 with an empty HOME, in 22.2 minutes beside that run. At ee3c342 in the same clone, ``signoff run --release`` on the other four configurations, one at a time, gave ``SIGNOFF PASS`` on ``plu`` (29 passed), ``plu_a1`` (30), ``plu_1200`` (30) and ``plu_compact`` (30), each with its record item 18 of 18. The change's picture drawn in D3's build (``make compact-a1-picture``) is byte for byte D1's picture above.

Not checked
-----------

The cut report's free tracks take off the supply shapes at minimum spacing only, and global route guides only approximate wire demand. Sign-off's DRC deck samples 63 of 315 windows. SRAM paths, power and IR drop rest on the macro's typical-only view and stated power, so they are estimates. The hand-off timing models carry no OCV derate.
