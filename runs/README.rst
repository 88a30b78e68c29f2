Runs
====

Each row is a run that decided something. Setup is at SS in mode ``func`` and hold at FF. Up to placement the figures are on estimated wires, with the placer aimed at sign-off; after routing the flow's figure is on its own extraction and the sign-off figure, where there is one, on the sign-off command's. Area counts the cells, taps and macros. A record of each run is beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflowing gcell edges
     - DRC (router markers)
     - area (um2)
     - record
   * - P1
     - first synthesis, 23,300 cells
     - placement
     - 39.1
     - 0
     - -10.8 (no tree)
     - 654 (trial global route)
     - not routed
     - 15,667
     - ``first_placement.rst``
   * - R1
     - first synthesis
     - final database and GDS
     - 14.8 (sign-off 88.7)
     - 0
     - 6.8 (sign-off 12.1)
     - 0
     - 25 (8 counted by sign-off)
     - 16,266
     - ``first_route.rst``
   * - R2
     - frozen RTL, 25,011 cells
     - final database and GDS
     - -8.0 (sign-off 68.4)
     - -10.8 (sign-off 0)
     - 4.0 (sign-off 11.0)
     - 0
     - 0
     - 16,649
     - ``second_route.rst``
   * - S1
     - R2
     - whole sign-off: FAIL (structure, crossings, record)
     - 68.4
     - 0
     - 11.0
     - 0
     - 0
     - 16,649
     - ``a0_signoff_1.rst``
   * - S2
     - frozen RTL, rebuilt from a clean checkout
     - whole sign-off: PASS; own checks pass
     - 68.4
     - 0
     - 11.0
     - 0
     - 0
     - 16,649
     - ``a0_signoff_2.rst``
   * - S3
     - frozen RTL, two spare groups on ``hclk``
     - whole sign-off with the lock and the record: PASS, also from a clean checkout; own checks pass
     - 92.0 (flow 9.8)
     - 0
     - 11.9
     - 0
     - 0
     - 16,685
     - ``a0_signoff_3.rst``
   * - S4
     - frozen RTL, partner lane count kept by synthesis, 25,075 cells
     - whole sign-off: PASS but the record (figures moved from S3); own checks pass
     - 47.2 (flow 41.1)
     - 0
     - 7.3 (flow 7.7)
     - 0
     - 0
     - 15,963
     - ``a0_signoff_4.rst``
   * - E1
     - A1 on S4
     - whole sign-off: FAIL (power workload named A0's run, slew at the spare synchronizer's output, no record row)
     - 19.4
     - 0
     - 8.0
     - 0
     - 0
     - 15,963
     - ``a1_1.rst``
   * - S5
     - A0 with the spare synchronizer beside the slave, clean checkout of 81269f6
     - whole sign-off with the lock and the record: PASS; own checks pass; release run: PASS (29 passed, at 808fc0f)
     - 35.5 (flow 30.1)
     - 0
     - 6.5 (flow 6.5)
     - 0
     - 0
     - 15,982
     - ``a0_signoff_5.rst``
   * - E2
     - A1 on S5, clean checkout of 81269f6
     - whole sign-off with the lock and the record: PASS; own checks pass; release run: PASS (30 passed, at e2c9120)
     - 35.2 (flow 30.0)
     - 0
     - 6.5 (flow 6.5)
     - 0
     - 0
     - 15,982
     - ``a1_1.rst``
   * - G0
     - A0's layout (release 1.0's sources, figures as S5) timed with the 833 ps grade's constraints
     - timing only, placed and routed
     - -79.9 (flow; placed 14.6)
     - -777.1
     - 6.5
     - 0
     - 0
     - 15,982
     - ``plu_1200_1.rst``
   * - G1
     - grade: A0's RTL synthesized at 833 ps, 25,082 cells, A0's outline and floorplan
     - final database and GDS; sign-off slack and electrical: PASS
     - 36.3 (flow 32.6)
     - 0
     - 6.9 (flow 7.4)
     - 0
     - 0
     - 16,018
     - ``plu_1200_1.rst``
   * - G2
     - A0, A1 and the grade from a clean checkout of dd4dc58 (``make signoff``)
     - whole sign-off of all three: PASS (A0 and A1 with their record, the grade recorded); every own check passes; release runs: PASS on all three (29, 30 and 30 passed, at 0c92fad)
     - 36.3 (flow 32.6)
     - 0
     - 6.9 (flow 7.4)
     - 0
     - 0
     - 16,018
     - ``plu_1200_1.rst``
   * - C0
     - A0's netlist in the derivative's outline (529 rows), A0's settings
     - global route (trial)
     - 20.2 (repaired on global routes)
     - 0
     - 6.5
     - 0
     - not routed
     - 16,011
     - ``plu_compact_1.rst``
   * - C1
     - C0 routed on
     - whole sign-off: FAIL (record only, no row yet); own checks pass
     - 51.1 (flow 45.6)
     - 0
     - 9.1 (flow 9.1)
     - 0
     - 0
     - 16,016
     - ``plu_compact_1.rst``
   * - C2
     - C1's tree, M4 adjustment 0.15 (rejected)
     - global route
     - 23.4 (repaired on global routes)
     - 0
     - 6.5
     - 2
     - not routed
     - 16,020
     - ``plu_compact_1.rst``
   * - C3
     - A0, A1, the grade and the derivative from a clean checkout of 9d5cf2f (``make signoff SIGNOFF_ARGS=--release``)
     - whole sign-off of all four: PASS (A0, A1 and the grade with the release bars and their records, the derivative recorded); every own check passes; hand-off of all four; the derivative's release run: PASS (at e4a80b8)
     - 51.1 (flow 45.6)
     - 0
     - 9.1 (flow 9.1)
     - 0
     - 0
     - 16,016
     - ``plu_compact_1.rst``
   * - D1
     - A1's change on a copy of the derivative's release 1.2 layout (C3), the change's own binding
     - trial: ``lookup_ready`` 109.9 ps at SS against the full 330 ps (sign-off, on D2's identical layout), 62 nets edited and 2 neighbours moved, all in the band's northwest quarter; binding kept as the derivative's mapping
     - 51.8 (flow 46.4)
     - 0
     - 9.0 (flow 9.0)
     - 0
     - 0
     - 16,016
     - ``plu_compact_a1_1.rst``
   * - D2
     - the derivative's A1 from its committed mapping (same DEF as D1)
     - whole sign-off without a record row: every check passes but the record; own checks, counts (17 and 22), layer comparison (12 masks, no base layer) and equivalence pass
     - 51.8 (flow 46.4)
     - 0
     - 9.0 (flow 9.0)
     - 0
     - 0
     - 16,016
     - ``plu_compact_a1_1.rst``
   * - D3
     - all five levels from a clean checkout of 95d2b4c (``make signoff SIGNOFF_ARGS=--release``)
     - whole sign-off of all five: PASS (A0, A1, the grade and the derivative with the release bars and their records, the derivative's A1 recorded); starts match the released digests; every own check passes (45 steps); hand-off of all five; the derivative's A1 is D1's DEF byte for byte; its release run: PASS (at 4f6c1b3)
     - 51.8 (flow 46.4)
     - 0
     - 9.0 (flow 9.0)
     - 0
     - 0
     - 16,016
     - ``plu_compact_a1_1.rst``
   * - F0
     - A0 and the derivative side by side by hand, from a clean checkout of e507166
     - sign-off of both: PASS (lock not applicable outside the project's folder); final DEFs equal their released digests; step times
     - each level's row
     - 0
     - each level's row
     - 0
     - 0
     - each level's row
     - ``side_by_side_1.rst``
   * - F1
     - all five levels as jobs side by side from a clean checkout of dd71e09 (``make signoff SIGNOFF_ARGS=--release``)
     - stopped: A1's sign-off run lost to the out-of-memory killer with five sign-off runs at once; the 23 other targets that ended passed, starts and A1 DEFs equal their released digests
     - each level's row
     - 0
     - each level's row
     - 0
     - 0
     - each level's row
     - ``side_by_side_1.rst``
   * - F2
     - all five levels as jobs side by side from a clean checkout of 6dea48d, memory held to 44 GB (``make signoff SIGNOFF_ARGS=--release``)
     - whole sign-off of all five with the release bars: PASS, record 18 of 18 each; every own check and the hand-off pass; every final DEF equals its released digest; ``grade-released`` failed for want of the row that this run wrote (49 of 50 targets); 2 h 46 min, the levels in 1 h 48 min
     - each level's row
     - 0
     - each level's row
     - 0
     - 0
     - each level's row
     - ``side_by_side_1.rst``
   * - F3
     - all five levels as jobs side by side from a clean checkout of e9126df, each level's hand-off a job of its own, memory measured (``make signoff SIGNOFF_ARGS=--release``)
     - whole sign-off of all five with the release bars: PASS, record 18 of 18 each; every own check and every hand-off pass; every final DEF equals its released digest (54 of 54 targets); 2 h 03 min; sign-off runs peak at 15.4 to 17.6 GB
     - each level's row
     - 0
     - each level's row
     - 0
     - 0
     - each level's row
     - ``side_by_side_2.rst``
   * - E3
     - A1 cut again on S5 (rebuilt from an empty build folder, release 1.0's digest), the fixed status read term, the change's own binding
     - whole sign-off: PASS (30 passed, record 18 of 18 against E2's row), then ``--record``: PASS (29 passed); counts 17 and 23, 63 nets rerouted, 12 masks and no base layer, both equivalence proofs, own checks 87 of 87
     - 35.2 (flow 30.0)
     - 0
     - 6.5 (flow 6.5)
     - 0
     - 0
     - 15,982
     - ``a1_2.rst``
   * - D4
     - the derivative's A1 cut again on C1's layout (release 1.2's digest): trial search of the status side with D1's force lines, then the committed mapping (same DEF)
     - whole sign-off: PASS (30 passed, record 18 of 18 against D3's row), then ``--record``: PASS (29 passed); counts 17 and 23, 64 nets rerouted by sign-off's count, 12 masks and no base layer, both equivalence proofs
     - 52.0 (flow 47.4)
     - 0
     - 9.0 (flow 9.0)
     - 0
     - 0
     - 16,016
     - ``a1_2.rst``
   * - F4
     - all five levels as jobs side by side from a clean checkout of 26aee68 (``make signoff SIGNOFF_ARGS=--release``)
     - whole sign-off of all five with the release bars: PASS, record 18 of 18 each; every own check and hand-off passes; every final DEF equals its released digest, the A1 levels' those of release 1.5 (54 of 54 targets); 1 h 17 min; sign-off runs peak at 16.5 to 18.1 GB
     - each level's row
     - 0
     - each level's row
     - 0
     - 0
     - each level's row
     - ``a1_2.rst``

The flow's own reading of R2 and S3 missed sign-off's by 80 to 106 ps. The causes (an aim at a late-data share and crosstalk that no limit asks for, constraints read before parasitics, three corners in one session, and the placer's timer counting an output delay from the reference register's early arrival) are traced and fixed in ``a0_signoff_4.rst``. From S4 on, the flow's final figure is OpenROAD's, one corner a session, and ``make compare-signoff`` holds the named budget paths within 25 ps of sign-off in setup at SS and 10 ps in hold at FF.
