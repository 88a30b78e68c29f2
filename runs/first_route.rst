First clock tree and route
==========================

These runs took the placed database of the first synthesis (30,500 cells after placement, 3,817 flops of ``clk`` and 189 of ``hclk``) through ``make cts route eco final gds picture``. The stage reports give timing on estimated wires up to global routing and on extracted wires after it, with setup at SS and hold at FF. The last run was then read by ``signoff --only slack,electrical,clocks`` and ``--only routing,lvs``.

Leaf buffers outside the channels
---------------------------------

The first tree on this placement met the insertion limit but not the skew target, and 377 register clock pins had a slow edge::

   clock clk at 3817 register clock pins (ps)
   corner   earliest  insertion       skew
   ss          205.8      312.4       66.3

The late pins were the read registers. Each bank's gated clock was driven by leaf buffers that stood above the macro field (y = 86.4 um) or in the east column (x = 192.6 um), up to 65 um from the registers they drive, because the legalizer kept the tree's buffers out of the inclusive regions that hold the read and result registers. The clock stage now removes the regions before the tree is built. They have done their work by then, and no later step moves a legal cell out of its channel.

.. list-table::
   :header-rows: 1

   * - regions at the tree
     - insertion at SS (ps)
     - skew at SS (ps)
     - slowest clock edge at a register (ps)
   * - kept
     - 312
     - 66
     - 114
   * - removed
     - 284
     - 11
     - 39

Upsizing or keeping the clock gates at x1, smaller leaf clusters and rebalancing the finished tree were each tried with the regions kept, and none brought the skew under 40 ps.

SRAM clocks
-----------

Hanging each SRAM clock pin on the nearest tree net early enough for the offset gave offsets from -39 to +56 ps at FF. The nearest early net was often tens of micrometres away, and the SRAM loads on the root net slowed the whole tree. The SRAMs now have a branch of their own from the tree root, one strong buffer at the branch point and a small one at each SRAM clock pin. The offset then depends mainly on the row:

.. list-table::
   :header-rows: 1

   * - SRAM row
     - offset at FF (ps)
     - offset at SS (ps)
     - SRAM input hold at FF before repair (ps)
   * - south (even banks)
     - 22 to 32
     - 41 to 51
     - -28 to -13
   * - north (odd banks)
     - 30 to 41
     - 49 to 60
     - -23 to 3

Hold repair then put 255 delay cells directly at SRAM inputs, out of 3,495 hold cells in the stage. The rest are spread over the input ports, whose minimum delay is 0, the scan paths and other register paths.

A hold margin of 10 ps after the tree took 4,183 hold cells and one of 5 ps took 3,255. Since the timing is already aimed at sign-off, the margin stays at 5 ps.

Global route
------------

With capacity reductions of 0.5 on M2, 0.4 on M3, 0.3 on M4 and 0.2 above, 390 gcell edges still exceeded the reduced capacity after repair, all of them with free tracks, most in the grant logic at the middle of the band. A flat 0.2 left one edge at (101.5, 91.2) um. Keeping 0.25 on M2, where the cells' pins are reached, and 0.15 on M3 to M7 leaves none, and the detailed route then reaches no marker of its own after six passes. The route stage now stops before detailed routing if any edge overflows.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS (ps)
     - setup TNS (ps)
     - hold WNS at FF (ps)
     - overflowing edges
     - router markers
     - area with macros (um2)
   * - placed
     - 39.1
     - 0
     - -10.8
     -
     -
     - 15,667
   * - tree built, before repair
     - -126.8
     - -288.8
     - -35.5
     -
     -
     -
   * - tree repaired
     - -1.6
     - -2.6
     - 5.1
     -
     -
     - 16,026
   * - global route
     - -35.2
     - -567.5
     - -2.2
     - 0
     -
     -
   * - repaired on global routes
     - 4.2
     - 0
     - 5.1
     - 0
     -
     - 16,191
   * - detailed route, extracted
     - 14.8
     - 0
     - 6.8
     -
     - 25
     -
   * - final, extracted
     - 14.8
     - 0
     - 6.8
     -
     - 25
     - 16,266
   * - sign-off extraction
     - 88.7
     - 0
     - 12.1
     -
     - 8
     -

The clock of ``clk`` at the final database, by the stage report (latest arrival and the spread of arrivals midway between early and late):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ps)
     - skew (ps)
   * - SS
     - 285
     - 18
   * - TT
     - 221
     - 15
   * - FF
     - 188
     - 16

Sign-off read a mean arrival of 259 ps at SS, a skew of 16 ps and a clock slew of 29 ps at TT, and passed its clock checks. SLVT cells are 27% of all cells.

The stages took 2 min for the tree (4 threads), 1 min 15 s for the route (8 threads), 26 s for the repair on the routed database, 21 s for the final stage, 1 min for the GDS and 9 s for the picture.

What failed or was not checked
------------------------------

The router's check leaves 25 markers, which neither the route nor the repair on the routed database can remove:

* 17 between the VDD and VSS straps on M8 and M9. The straps are 1.6 um wide and 0.4 um apart, and the technology LEF asks 1.0 um between wires of that width over a run of 1.8 um. Sign-off leaves spacing between supply wires to the rule deck.
* 8 on M4 at ``rd_out[0]`` of each SRAM in the north row. The pin lies 0.048 um above the macro's lower edge, so it stands 0.048 um from the obstruction of the abutting SRAM below, and wide metal needs 0.072 um. Sign-off's routing check fails on these 8::

     fail rules/Metal_Spacing/M4: 8 in .../routing/violations.txt: _03986_ and inst:u_banks.g_bank[0].u_sram.u_ram at 18.868 44.184 um

Sign-off's electrical check fails on two counts that come from earlier stages. The top net of the ``scan_en`` tree, which is kept as built, reaches its first buffers with a 0.65 ns edge against a limit of 0.32 ns. Another 189 ports reach logic with no buffer between.

Sign-off's ``lvs`` (7 of 7 items) and ``drc`` (3 of 3, on 72 of the die's 357 windows) passed on the merged GDS. The rule deck judges the M8 and M9 straps as stock blocks break them too. The equivalence check proves the final netlist equal to the placed one, with the SRAMs compared at their pins. Power and IR drop were not run on this database, and ASAP7 has no antenna rules, so the antenna check finds nothing by construction.
