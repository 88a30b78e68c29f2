1,200 MHz grade, runs G0 and G1
===============================

The grade ``plu_1200`` is the A0 function with ``clk`` at 833 ps, in A0's outline and pins. Its constraints (``constraints/plu_1200_func.sdc``) set the period, the port budgets at A0's share of it (336 ps in, 292 ps out for the lookup ports, ``table_ready`` and the result, 415 ps for the table write) and no ``lookup_ready`` reserve, and then read A0's constraints. ``flow/timing_classes.tcl`` sorts every endpoint by the class of its path and prints the worst path of each class element by element. It runs in OpenROAD with one corner a session, as the flow's final timing does.

Run G0: A0 timed at 833 ps
--------------------------

A0's layout, built from release 1.0's sources (commit 1e3592a, 6 threads) and rebuilt byte for byte after the constraints took variables (commit e192100), was timed with the grade's constraints: the placed database with ideal clocks and placement parasitics at SS, and the routed database with its tree and extracted parasitics at SS and FF. Placed, the worst setup slack was 14.6 ps, since the placement had been repaired with margin at 943 ps. Routed, 29 endpoints missed at SS in two classes, and hold held at FF:

.. list-table::
   :header-rows: 1

   * - class
     - G0 setup at SS (ps)
     - G1 setup at SS (ps)
     - G0 hold at FF (ps)
     - G1 hold at FF (ps)
   * - grant loop (active stage to the replay mask)
     - 36.2
     - 108.9
     - 18.0
     - 17.0
   * - grant outputs (lookup inputs to ``u_grant.first``, rows, lane selects)
     - -18.1 (12 endpoints)
     - 32.6
     - 8.0
     - 9.6
   * - ``lookup_ready``
     - 38.8
     - 42.6
     - 102.5
     - 117.0
   * - ``table_ready``
     - 74.7
     - 103.8
     - 90.4
     - 96.0
   * - counters and status
     - -79.9 (17 endpoints)
     - 68.4
     - 6.5
     - 7.4
   * - crossbar (read registers to result registers)
     - 44.1
     - 115.8
     - 8.8
     - 11.6
   * - row and write paths to the banks
     - 338.3
     - 304.0
     - 18.8
     - 18.4
   * - SRAM outputs to the read registers
     - 546.5
     - 564.8
     - 144.3
     - 130.4
   * - lookup inputs to the request stage
     - 11.0
     - 72.3
     - 14.6
     - 12.8
   * - table write inputs
     - 102.3
     - 106.8
     - 13.9
     - 11.5
   * - scan and reset
     - 169.8
     - 292.9
     - 11.4
     - 10.0

The counter miss is the write counter's increment. Synthesis at 943 ps had mapped the 32-bit increment as a ripple of 24 AND and OR3 cells after ``u_grant.event_write``::

   264.2 ^ u_grant.event_write$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   334.0 v u_grant.event_write$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   371.9 v _26127_/Y (OR2x2_ASAP7_75t_L)
   ...     (22 more AND2, AND3, NAND2, OR3 and NOR2 stages)
  1114.4 v _28743_/Y (OA211x2_ASAP7_75t_L)
  1114.5 v u_ctrl.u_counters.writes[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  -79.9   slack (VIOLATED)

The grant-output miss runs from a lookup index pin through its port buffer, a hold buffer on the input (the input's minimum delay is 0), a buffer driving 15 loads and six levels of the first-lane logic into ``u_grant.first``::

   599.2 v input external delay (336 ps after the reference register's arrival)
   627.3 v input5231/Y (BUFx3_ASAP7_75t_SL)
   674.9 v hold8229/Y (HB1xp67_ASAP7_75t_L)
   735.1 v rebuffer13/Y (BUFx2_ASAP7_75t_L)      fanout 15
  1024.7 ^ u_grant.first[12]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)
   -18.1   slack (VIOLATED)

Neither path has too many levels for 833 ps once it is built for it: the counter's increment is a ripple only because 943 ps allowed one, and the input path was repaired against 943 ps. The crossbar (215 ps at S4, 44.1 ps here) and the grant loop kept their stage and their margin. The cheapest fix is therefore the grade's clock from synthesis on, with A0's RTL, floorplan, clock plan and Vt plan unchanged.

Run G1: the grade's constraints from synthesis on
-------------------------------------------------

``make grade-signoff-build THREADS=8`` synthesized A0's RTL against the grade's constraints and ran A0's flow in ``build/plu_1200`` with A0's outline fixed (``flow/plu_1200.tcl``). Synthesis built the write counter's carry from wider groups (AND3, AND4 and OR3, 17 stages where A0 has 24) for 7 more cells in all (25,082), and that path met with 118.5 ps. The worst counter path is now the partner count's adder at 68.4 ps. The placement repair at 833 ps drove the lookup index's fanout through a pair of larger inverters (``rebuffer241`` INVx8, ``rebuffer242`` INVx6), and ``u_grant.first`` met with 32.6 ps. Global routing ended without overflow (19 edges after the first routes, none after one extra iteration), and the router left no marker.

The flow's named paths agree with sign-off within 13.8 ps in setup (crossbar) and 3.2 ps in hold (``make grade-compare-signoff``). Sign-off's timing on G1 (``--only slack,electrical``)::

   PASS  electrical   13 of 13 items passed, 605 s
   PASS  slack        42 of 42 items passed, 605 s
   figures: period_ns=0.833 setup_slack_ns=0.036348 hold_slack_ns=0.006925

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (S5, 943 ps)
     - G1 (833 ps)
   * - setup WNS at SS, sign-off and flow (ps)
     - 35.5 and 30.1
     - 36.3 and 32.6
   * - ``lookup_ready`` at SS, sign-off and flow (ps)
     - 56.4 and 50.8 beyond the 60 ps reserve
     - 50.6 and 42.6, no reserve
   * - hold WNS at FF, sign-off and flow (ps)
     - 6.5 and 6.5
     - 6.9 and 7.4
   * - cells after synthesis, in the final netlist
     - 25,075, 32,437
     - 25,082, 32,613
   * - setup repair, hold buffers (of them on scan links), port buffers
     - 4,088, 1,009 (570), 1,397
     - 4,277, 887 (451), 1,396
   * - clock tree and scan-enable buffers
     - 345, 187
     - 396, 187
   * - SLVT share, own check
     - 7.7%
     - 7.1%
   * - ``clk`` insertion and skew at SS (ps), own check
     - 271.3, 18.1
     - 288.8, 23.6
   * - design area, utilization
     - 15,982 um2, 49%
     - 16,018 um2, 49%
   * - wire length after global routing (um)
     - 627,385
     - 626,505

The clock tree is A0's plan (trunk from the southeast corner, SLVT trunk buffers, SRAM clocks scheduled ahead); its insertion grew by 17.5 ps because the repair at 833 ps sized more cells on the leaves. The whole sign-off of G1 (``signoff run signoff/plu_1200.toml``, without the record) passed every check but the record, for which ``runs/signoff.csv`` had no row yet::

   PASS  frozen       4 of 4 items passed, 383 s
   PASS  slack        42 of 42 items passed, 400 s
   PASS  ir           2 of 2 items passed, 1225 s
   PASS  drc          3 of 3 items passed, 1644 s
   PASS  mutants      2 of 2 items passed, 1660 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for plu_1200: run once with --record, and commit it
   SIGNOFF FAIL plu_1200 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The own checks passed on G1: 85 of 85 (``clk`` insertion 288.8 ps and skew 23.6 ps at SS, SLVT 7.1%, A0's outline, spares 1.95% with a spread of 1.17 pitch), the four-state reset simulation 63 of 63 and the scan shift 16 of 16 chains.

Run G2: make signoff from a clean checkout
------------------------------------------

``make signoff THREADS=6`` ran in a fresh clone of commit dd4dc58 beside the locked limits, with an empty build folder. It built A0, A1 and the grade in turn (the grade at its pinned 8 threads) and ran the sign-off command and every own check on each. A0's final DEF is byte for byte the one built from release 1.0's sources, and the grade's is byte for byte G1's. A1's DEF was not compared with E2's, whose files are gone, and its record item holds its figures to E2's row. A0 and A1 ran against their recorded rows, and only the grade ran with ``--record``::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS plu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS plu_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 375 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=25082 die_area_um2=34473 cell_area_um2=4641.9 power_mw=106.52 period_ns=0.833 setup_slack_ns=0.036348 hold_slack_ns=0.006925
   SIGNOFF PASS plu_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: 25 passed, 0 failed

Every own check of the grade passed in that run: own checks 85 of 85, reset 63 of 63, scan shift 16 of 16, the final netlist proved equal to the RTL, and the flow's named paths within 13.8 ps of sign-off in setup and 3.2 ps in hold. The grade's figures were committed as its row of ``runs/signoff.csv`` (commit 0c92fad), and A0's and A1's rows were left as recorded for release 1.0.

.. image:: pictures/plu_1200_g1.png

.. image:: pictures/plu_1200_g1_floorplan.png

``make release`` then ran the release bars on all three in the same clone, once the record was committed::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS plu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS plu_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS plu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff`` in that clone wrote and checked the views of A0, A1 and the grade.
