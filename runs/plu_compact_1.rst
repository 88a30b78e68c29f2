Compact derivative, runs C0 to C3
=================================

The derivative ``plu_compact`` is A0's function, netlist flow and constraints in A0's width and 529 rows (die 202.986 x 142.830 um, core 198.666 x 138.510 um). It is built in ``build/plu_compact`` at 8 threads (``make compact-signoff-build``), with ``flow/plu_compact.tcl`` over A0's settings. The cut report (``make compact-route-cuts``) counts global route guides across three vertical cuts through the north band and across the boundary between the macro field and the band, against the tracks of each layer that are clear of every supply wire and via across one strap pitch. It also gives the cell area by region and draws the congestion picture, demand over free tracks per gcell.

Run C0: trial global route in the new outline
---------------------------------------------

A0's RTL was synthesized with A0's constraints (25,075 cells, as A0), and the netlist was placed in the new outline with A0's macro field, pins, regions, target density of 0.35, clock tree and repair margins, and routed globally (``route.tcl`` with ``ROUTE_GLOBAL_ONLY=1``). The placement read 58.4 ps of setup at SS on ideal clocks (A0 63.7 ps). The first global route left no congested gcell edge, and after repair on global routes neither did the second::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              459569        142000           30.90%             0 /  0 /  0
   M4              567064        212928           37.55%             0 /  0 /  0
   M6              589619        178169           30.22%             0 /  0 /  0
   repaired on global routes: setup at ss 20.2 ps (tns 0.0), hold at ff 6.5 ps (tns 0.0)
   global route: 0 congested gcell edges

A0 at the same step reads 25.4% on M4, 21.5% on M6, and 19.8 ps and 6.1 ps.

.. list-table:: demand and free tracks at the vertical cuts (guides / tracks clear of supply shapes)
   :header-rows: 1

   * - cut (x)
     - nets
     - M2
     - M4
     - M6
     - A0: M4
     - A0: M6
   * - west (51.9 um)
     - 1,288
     - 317 / 1,187
     - 538 / 742
     - 349 / 714
     - 635 / 1,117
     - 402 / 1,076
   * - middle (101.5 um)
     - 1,841
     - 589 / 1,187
     - 706 / 742
     - 444 / 714
     - 706 / 1,117
     - 437 / 1,076
   * - east (151.1 um)
     - 1,894
     - 616 / 1,187
     - 744 / 742
     - 461 / 714
     - 647 / 1,117
     - 374 / 1,076

Before the supply shapes, the 53.4 um band has 1,113 M4 and 834 M6 tracks. The M5 straps' via stacks and the M6 straps take 371 and 120 of them. Across the boundary at y = 87.21 um, the vertical layers use 663 of 5,343 free M3 tracks, 398 of 3,971 on M5 and 383 of 2,972 on M7, with the third quarter of the width the busiest (265 on M3, 155 on M5). A0's boundary carries 684, 410 and 391.

Per gcell, 684 gcells have more M4 demand than free tracks (A0 63) and 1,679 on M2 (A0 528). The guides are corridors one gcell wide, so these counts are an upper bound on wire demand, and the router's own capacity, which takes its layer adjustments off, found no overflow.

.. list-table:: cell area by region at the global route
   :header-rows: 1

   * - region
     - derivative (um2, density)
     - A0 (um2, density)
   * - north band
     - 4,133.8, 0.390
     - 4,108.7, 0.257
   * - channels, less the macros
     - 508.7, 0.102
     - 490.9, 0.098
   * - east column
     - 8.3, 0.012
     - 7.0, 0.010

.. image:: pictures/plu_compact_c0_congestion.png

The congestion picture of C0 (horizontal layers left, vertical right, red above 1) shows the busiest gcells in the middle and east of the band and above the second and fourth channels' mouths. A0's picture from the same report is ``pictures/a0_s5_congestion.png``, drawn from A0's global route in a build whose final layout equals run S5's byte for byte.

Reading. The crossbar's horizontal wires cross every cut whatever the height, so the derivative carries A0's M4 demand at the middle cut on two thirds of the tracks, and M4 is full at the east cut. M6 keeps a third of its tracks, and the vertical layers across the boundary are as in A0. The band's cells sit at 0.39. Nothing in the reading calls for another floorplan before detailed routing, so C1 routes C0's database as it stands.

Run C1: detailed routing and sign-off
-------------------------------------

C1 continued C0's global route through detailed routing, the repair on extracted wires, the final database, GDS and the flow's timing. The router started from 5,914 markers (A0 4,702) and reached none in the fifth pass, as A0 does. A second build from the same commit gave the same final DEF byte for byte.

The whole sign-off passed every check but the record, which had no row yet::

   PASS  slack        42 of 42 items passed, 422 s
   PASS  frozen       2 of 2 items passed, 448 s
   PASS  routing      5 of 5 items passed, 768 s
   PASS  power        4 of 4 items passed, 838 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_lookups_per_cycle=15.5 synth_cells=25075 die_area_um2=28992 core_area_um2=27517 cell_area_um2=4656.1 wire_length_um=5.5384e+05 power_mw=95.009 period_ns=0.943 setup_slack_ns=0.051142 hold_slack_ns=0.009067
   SIGNOFF FAIL plu_compact (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Sign-off's IR drop is 1.41% on VDD and 1.25% on VSS (A0 1.46% and 1.25%), the DRC deck ran on 63 of the die's 315 windows, and the frozen check found A0's ports and pin order unchanged. ``make compact-own-checks`` passed 87 of 87 items, among them ``clk`` insertion 275.7 ps and skew 22.5 ps at SS, SLVT 11.5%, start utilization 0.5489, core 1.4343 and die 1.4212, 44 spare groups at 1.94% with a spread of 1.17 pitch, and the north and south pins at A0's x positions (1,235 and 35). The scan shift passed 16 of 16 chains, and the final netlist was proved equal to the RTL. ``make compact-compare-signoff`` holds the flow within 11.6 ps of sign-off in setup (grant loop) and 3.7 ps in hold.

.. list-table:: worst path by class, flow timing of the final layout
   :header-rows: 1

   * - class
     - setup at SS, C1 (ps)
     - setup at SS, A0 (ps)
     - hold at FF, C1 (ps)
     - hold at FF, A0 (ps)
   * - grant loop
     - 93.3
     - 146.2
     - 11.9
     - 18.0
   * - grant outputs
     - 45.6
     - 47.9
     - 10.8
     - 8.0
   * - ``lookup_ready`` (with the 60 ps reserve)
     - 60.4
     - 50.8
     - 115.1
     - 102.5
   * - ``table_ready``
     - 204.8
     - 146.7
     - 70.1
     - 90.4
   * - lookup inputs
     - 79.0
     - 77.0
     - 20.6
     - 14.6
   * - table write inputs
     - 152.4
     - 157.3
     - 18.7
     - 13.9
   * - counters and status
     - 51.6
     - 30.1
     - 9.1
     - 6.5
   * - row and write to banks
     - 457.2
     - 448.3
     - 18.5
     - 18.8
   * - crossbar
     - 137.5
     - 154.1
     - 12.2
     - 8.8
   * - result outputs
     - 391.9
     - 399.2
     - 39.3
     - 39.8

``flow/timing_classes.tcl`` made both columns, one corner a session, from each final DEF and SPEF. In the shorter band the grant loop keeps 93 ps against A0's 146 ps, and the crossbar 138 ps against 154 ps.

.. list-table:: cells of the final netlist by the step that added them (taps and fill aside)
   :header-rows: 1

   * - step
     - C1
     - A0
   * - from synthesis
     - 24,698
     - 24,626
   * - setup repair
     - 4,361
     - 4,088
   * - port buffers
     - 1,393
     - 1,397
   * - hold buffers
     - 1,337
     - 1,009
   * - spares
     - 660
     - 660
   * - clock tree
     - 347
     - 345
   * - scan enable tree
     - 187
     - 187
   * - slew, load and wire repair
     - 149
     - 124
   * - total
     - 33,133
     - 32,437

The shorter band gives less natural hold: the hold buffers on the scan chain links rose from 570 to 717 and those on the request row registers from 51 to 145, as the plan expected of the shorter wires.

.. image:: pictures/plu_compact_c1_floorplan.png

.. image:: pictures/plu_compact_c1.png

Run C2: M4 demand moved to M6, rejected
---------------------------------------

M4 is full at the east cut while M6 keeps a third of its tracks, so C2 raised the router's M4 adjustment from 0.05 to 0.15 to push the long horizontal wires to M6. It started from C1's clock tree database and ran the router at 4 threads through repair on global routes, so its figures differ from C0's also by the thread count. The east cut moved only 8 wires (M4 736, M6 469), M4's capacity fell by 53,000 gcell tracks, and two M4 gcell edges north of bank 13 (x 147.6 to 148.8 um, y 95.2 um) stayed congested after repair, each with 25 wires on 24 tracks::

   M4              513587        210770           41.04%             1 /  0 /  1
   repaired on global routes: setup at ss 23.4 ps (tns 0.0), hold at ff 6.5 ps (tns 0.0)
   global route: 2 congested gcell edges

The M4 demand there comes from short connections to the cells' pins, not from the crossbar's long wires, so the change was dropped and A0's adjustments stay. C2 was judged at global route and not routed further.

Run C3: all four levels from a clean checkout
---------------------------------------------

``make signoff THREADS=6 SIGNOFF_ARGS=--release`` in a fresh clone of 9d5cf2f, beside the locked limits and with an empty build folder, built and signed off A0, A1, the grade and the derivative in turn, and ended with ``make handoff``. A0, A1 and the grade ran with the release bars against their recorded rows, and the derivative alone with ``--record``::

   SIGNOFF PASS plu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS plu_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS plu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS plu_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The derivative's final DEF is byte for byte C1's, and its figures are C1's. The final DEFs of A0 and the grade are byte for byte those of the builds that made runs G2 and G1. Every step passed (``signoff: 33 passed, 0 failed``, three hours at 6 threads, the derived levels at 8). The derivative's own checks passed 87 of 87, its four-state reset simulation 63 of 63 and its scan shift 16 of 16, its final netlist was proved equal to the RTL, and the hand-off wrote and checked the views of all four levels. The derivative's row was committed as e4a80b8, and its run with the release bars in the same clone at that commit gave ``SIGNOFF PASS plu_compact: 30 passed`` with its record item 18 of 18. CI (``.ci/run``) passed 13 of 13 steps in a fresh clone of 9d5cf2f with an empty HOME, in 21.5 minutes beside this run.

Not checked
-----------

The cut report's free tracks take off the supply shapes at minimum spacing only. End-of-line and wide-metal rules and the cells' pin access are not modelled. Sign-off's DRC deck samples 63 of 315 windows. SRAM paths, power and IR drop rest on the macro's typical-only view and stated power, so they are estimates.
