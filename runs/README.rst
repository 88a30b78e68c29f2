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

The flow's own reading of R2 misses setup by 8 ps on ``lookup_ready``, whose output delay holds the 60 ps kept for A1, while the sign-off command reads 107.8 ps of slack on the same pin against the same constraints. In the flow's report the launching register's clock arrives at 280 ps and the reference pin that the port budget counts from at 236 ps, so 44 ps of the gap lie in the clock arrivals and the rest in the two extractions. The gap has not been traced further, and the sign-off figure is the one of record.
