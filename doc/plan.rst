Chameleon-PLU implementation plan
=================================

Chameleon-PLU is the 16-lane table-lookup unit that sits beside the vector register file of each DSP core. It holds one table of 32-bit entries in sixteen 256x64 single-port SRAM banks, replicated into K copies so that sixteen lanes can read it in one cycle, and returns 64 bits (an entry and its successor) per lane. The block is one flat level, ``plu``, laid out in ASAP7 with sixteen ``fakeram_256x64`` macros at 1.06 GHz. Revision A0 is built from the RTL. Revision A1 is a metal-only change of the A0 layout that connects spare cells. The ports, registers and the behaviour seen at them are specified in the interface page (Chameleon-PLU interface).

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core clock ``clk``
     - 943 ps at SS (0.63 V, 100 C) with 5% OCV, hold also at FF; uncertainty 28 ps setup, 8 ps hold
   * - fabric clock ``hclk``
     - 2.5 ns, asynchronous to ``clk``
   * - modes
     - ``func``, and ``shift`` (scan shift, both clocks at 10 ns)
   * - port budgets
     - lookup request 380 ps in, ``lookup_ready`` and the result 330 ps out, table write 470 ps in, AHB-Lite 1.25 ns each way
   * - clock tree of ``clk``
     - insertion delay at most 350 ps at every corner, skew at most 80 ps
   * - threshold voltage
     - LVT base flavour, SLVT at most 32% of cells
   * - floorplan
     - 46% starting utilization, a rectangle 1.2 times as wide as tall, fixed at RTL freeze
   * - pins
     - lookup ports on the north edge, table write and AHB-Lite on the west edge
   * - routing
     - signals on M1 to M7
   * - static IR drop
     - at most 3% per rail, with 1.5 mW per SRAM at full rate
   * - spare cells
     - 2% of cell area, spread evenly, spare flops on clock leaves and scan chains
   * - latency
     - a conflict-free vector returns at most 6 cycles after acceptance
   * - throughput
     - at least 15 lookups per cycle in 16-copy mode with one table write each 32 cycles, with a vector offered in every cycle in A1, and in 31 of 32 cycles in A0, which issues a write only in a cycle without pending lanes

Units
-----

The request stage splits each lane's 12-bit index by mode into word, home bank, partner bank and row, and compares every pair of lanes for the same home bank, the same word, and a partner bank that is another lane's home bank. These matrices are registered with the vector in the active stage, so that the grant cycle holds only the two passes, the merge and the replay mask.

The grant serves the pending lanes of the active stage in a home pass and a partner pass (interface page, Bank grant). It registers the row and enable of each bank and the bank select of each lane beside the grant logic, and the next cycle carries them across the macro field. The same stage issues a buffered table write into the K banks of its position in a cycle without pending lanes.

The bank array holds the sixteen SRAM wrappers and a 64-bit read register per bank, placed in the channel beside its macro. The crossbar selects, for each lane, 64 bits from any of the sixteen read registers into the lane's result register along the north edge.

The register slave is an AHB-Lite slave on ``hclk``. MODE and CONTROL cross to ``clk`` in continuous request and acknowledge rounds from a held copy, and STATUS and the counters return the same way as a snapshot. The counters count in the ``clk`` domain.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
     - registers at the end of the cycle
   * - request
     - 0
     - index split by mode, lane-pair matrices
     - active stage: mask, rows, banks, matrices
   * - grant
     - 1 (and one more per replay)
     - home pass, partner pass, same-word merge, replay mask
     - replay mask; row, enable and write enable of each bank; bank select of each lane
   * - bank
     - 2
     - row and enable cross the macro field to the SRAM pins
     - SRAM output
   * - read register
     - 3
     - SRAM data captured beside its macro
     - bank read register, 16 x 64 bits
   * - crossbar
     - 4
     - each lane selects 64 bits from any bank
     - result register and ``result_valid``

A conflict-free vector returns 4 cycles after acceptance, so two of the 6 cycles that the core's writeback allows are held in reserve. ``lookup_ready`` is decoded from the active stage through the grant: it is high when the active stage is empty or the current grant serves every pending lane in either pass. An accepted vector is therefore always granted in the next cycle, and nothing queues in front of the active stage.

Budgets
-------

The budgets below are for the SS corner. The flop's clock-to-output and setup at SS take about 115 ps, and the 5% late derate takes about 45 ps of a 943 ps cycle.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - derivation
   * - grant loop (active stage to replay mask)
     - about 755 ps of logic and wire
     - 943 - 28 uncertainty - 45 derate - 115 flop
   * - ``lookup_ready`` output
     - 585 ps from the clock to the pin, of which 60 ps stay unused in A0
     - 943 - 330 - 28; A1 adds a gate on this path and may not resize any cell
   * - lookup inputs to the active stage
     - about 535 ps from the pin to the register
     - 943 - 380 - 28
   * - table write inputs
     - about 445 ps from the pin to the write buffer
     - 943 - 470 - 28
   * - row and enable to the farthest macro
     - a full cycle for about 190 um of wire
     - the registers sit beside the grant logic
   * - crossbar
     - a full cycle for up to 350 um of wire and a 16:1 select
     - read register beside its macro to result register at the north edge
   * - latency
     - 4 of 6 cycles
     - five stages, the request stage being the acceptance cycle
   * - throughput
     - 15.5 lookups per cycle
     - 31 vectors of 16 lanes every 32 cycles

Floorplan
---------

The core area is the standard-cell area of the scan netlist plus the macro area (16 x 16.72 x 42 um = 11,236 um2), divided by the utilization of 0.46. For a core of area A that is 1.2 times as wide as tall, the width is the square root of 1.2 A. The plan started from an estimate of 6,000 um2 of cells (A = 37,470 um2, a core of about 212 x 177 um). The synthesis of the frozen RTL gives 25,011 cells, 3,998 flops and 3,576 um2 of cells, about half the planned 48,000 cells, because the bank count fixes the size and the crossbar maps to fewer cells than estimated. The plan's size is corrected to that figure, and nothing was added to reach the estimate. With 291 um2 of growth from the scan swap, A = 32,881 um2, and the frozen outline is a core of 198.666 x 165.510 um inside a die of 202.986 x 169.830 um (a margin of 2.16 um).

The macros sit in two rows of eight along the south edge, flush with the core's south and west edges. The north row stands 0.096 um (two M4 pitches) above the south row, with a placement blockage in the gap, because each north-row SRAM's lowest pin would otherwise lie 0.048 um from the south-row macro, under the 0.072 um that the router needs. The macro field is therefore 84.1 um tall. Bank b sits in column b / 2, numbered west to east, so that in 16-copy mode bank L lies under the pins of lane L and every copy's banks lie under its home lanes. Each pair of columns faces its pins (west edge, M4) into a shared vertical channel, with the left macro mirrored and the right one unmirrored. The channel width is the core width less 133.8 um of macros and the east column, over 4, and must be at least 13 um. The floorplan script fails below that. With an east column of 8 um the frozen outline gives channels of 14.23 um, cut to whole database units so that neighbouring macros do not overlap after rounding. Each channel holds the read registers and hold cells of its four banks. M1 to M4 are blocked over the macros, so the crossbar's vertical wires cross them on M5 to M7.

The north band above the macro field holds the request registers, the grant logic at the centre, the crossbar in lane order and the result registers along the north edge. The table-write buffer and the register slave sit at the west end of the band. A column along the east edge carries the clock trunk.

Pins
----

The lookup and result pins run west to east along the north edge in lane order, with each lane's index, mask and result bits together, and ``lookup_valid``, ``lookup_ready`` and ``result_valid`` near the centre. The table-write and AHB-Lite pins, ``hclk`` and ``hresetn`` are on the west edge. ``clk`` enters on the south edge at the southeast corner, beside ``rst_n`` and the scan pins.

Clocking
--------

``clk`` enters at the southeast corner, because the DSP's clock spine ends there. The trunk runs up the east column to the middle of the boundary between the macro field and the north band and branches from there, so the longest path to a leaf is about 380 um. Trunk buffers are SLVT and trunk wires use M5 to M7 with a non-default rule. The estimate of 280 to 360 ps of insertion at SS leaves no margin against the 350 ps limit, so insertion is measured from the first placement on.

The SRAMs need 50 ps of hold on every input at every corner. Part of it comes from the wire between the row, enable and write-data registers and the macros. The SRAM clock pins are scheduled ahead of those registers' leaves for the rest, so that few delay cells are needed, and the offset is recorded as a timing schedule.

``hclk`` enters on the west edge and clocks only the register slave and its side of the crossings. Clock gates (``ICGx1``, test enable from ``scan_en``) sit on the result register of each lane, the read register of each bank and the counters.

Resets and crossings
--------------------

``rst_n`` is asserted asynchronously at the pin and released through a two-stage reset synchronizer. ``hresetn`` is released synchronously to ``hclk`` by the system and is used directly as a timed input. The other flops take a synchronous reset, because ASAP7's scan flops have no asynchronous reset, and datapath registers have no reset. Every clock gate whose registers take a reset has the reset in its enable.

Every bit that crosses between ``clk`` and ``hclk`` passes a two-flop synchronizer, and multi-bit values cross only as held copies qualified by the round handshake. Each crossing is bounded by a maximum delay without clock latency, and its hold check is removed.

Power grid
----------

The grid uses M1 and M2 rails, M5 and M6 straps and a mesh on M8 and M9 that carries the supply pins. Signals stay on M1 to M7. Static IR drop is at most 3% of the supply per rail (21 mV at TT, 0.7 V), counting 1.5 mW for each SRAM, so the sixteen macros alone draw 24 mW.

Spare cells and revision A1
---------------------------

Spare cells take 2% of the cell area in groups on an even grid, each with two scan flops and a mix of NAND, NOR, inverter, AOI, OAI and XOR gates. Spare flops hang on the nearest clock leaf of their region and on a scan chain, and their inputs are tied. One group sits beside the grant logic.

A0 carries the hooks that keep each A1 change within 30 gates of spare cells. ``lookup_ready`` passes through a kept two-input gate with one input tied to its non-controlling value, and so does bit 1 of the STATUS read data. A spare synchronizer with its input tied sits beside the register slave. The A1 changes themselves are described in the interface page (Revision A1).

Scan
----

The flops are swapped for scan flops after the floorplan and stitched by location after global placement into 16 balanced chains, each in one clock domain. ``scan_en`` has its own buffer tree. The reset synchronizer's flops have an asynchronous reset and stay off the chains.

Verification
------------

The reference model and the self-checking testbench are written from the interface page. The testbench runs every mode, conflicts up to the worst case, writes, mode changes, bus errors, each reset alone in mid-traffic with an access in the first cycle after it, and the sustained workload, which prints the measured lookups per cycle and gives the activity for power. Two Murphi models check the grant, replay and write-ordering rules and the port messages (``make model``).

The A1 bench cases (Revision A1, Bench) are a forced write in a 16-copy burst, checking the count and order of the results and that one acceptance slot is lost, the write-forced status set once per forced write and cleared by writing one, and a reset of each domain alone after an odd number of forced writes, which must set no false event. A STATUS read in the data phase of a clear must return the cleared bit.

RTL freeze
----------

The RTL is frozen as of the commit that split the table word by mode on entry (``rtl/`` as last changed there), after the first whole sign-off of the routed A0 found no fault that called for an RTL change. The outline is fixed with it: a core of 198.666 x 165.510 um inside a die of 202.986 x 169.830 um, from the 3,576 um2 of cells of that RTL's synthesis at 46% utilization and 1.2:1. From here on, a change to the RTL needs a reason from a report, a review or a failing test, named in its commit, and CI holds the testbench to 90% line and branch coverage.

Speed grade 1,200 MHz
---------------------

The grade ``plu_1200`` takes A0's place in the core's tile of a 1.2 GHz product. It keeps A0's function, outline, pin positions and order, memories, fabric clock and modes, and runs ``clk`` at 833 ps. Its limits are ``signoff/plu_1200.limits.toml``, and ``signoff/plu_1200.toml`` freezes A0's ports, pins, pin order and outline against A0's final layout.

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - grade
   * - core clock ``clk`` at SS
     - 943 ps
     - 833 ps, same derates and uncertainty
   * - lookup request in
     - 380 ps
     - 336 ps
   * - ``lookup_ready``, ``table_ready`` and the result out
     - 330 ps (``lookup_ready`` with 60 ps kept for A1)
     - 292 ps, no reserve
   * - table write in
     - 470 ps
     - 415 ps
   * - SRAM power at full rate
     - 1.5 mW each
     - 1.7 mW each
   * - cells (sign-off's limit is 1.5 times this)
     - 96,000
     - 50,000
   * - die area
     - 34,474 um2 at most
     - the same, A0's outline

The port budgets keep A0's share of the period. The grade has no planned metal revision, so ``lookup_ready`` keeps no reserve. At 833 ps its budget leaves about 44 ps at SS (833 - 28 - 292 - 469 ps of clock-to-pin at A0's layout), where an A1-like change would take 68 ps.

The latency stays exactly 4 cycles, as the core's pipeline expects of a drop-in, so no stage is added. The grant, the replay mask and the ready to the core still close in one cycle, and every fix stays inside its stage.

The grade is built from A0's RTL with the grade's constraints from synthesis on, in ``build/plu_1200`` (``make grade-signoff-build``). ``constraints/plu_1200_func.sdc`` sets the period and budgets and reads A0's constraints, whose defaults give A0, and ``flow/plu_1200.tcl`` fixes A0's outline. A0's layout timed at 833 ps (run G0) missed in two classes only: the write counter's increment, which synthesis had built as a 24-stage ripple because 943 ps allowed it, and a lookup index into the first-lane register behind a hold buffer and a fanout of 15. Both follow from the period the netlist and layout were built for, not from the floorplan, so the floorplan, macro placement, channels, clock tree plan and Vt plan are A0's. The first grade layout (run G1) closed with them, with 36.3 ps of setup at SS, 6.9 ps of hold at FF and an SLVT share of 7.1%. The run record is titled 1,200 MHz grade, runs G0 and G1.

Compact derivative
------------------

The derivative ``plu_compact`` lays out A0's function again for a shorter slot of the same tile in a cost-down SoC. It keeps A0's die width of 202.986 um along the register file and is 529 rows of 0.27 um tall (142.83 um), so its die is 28,992.5 um2 against A0's 34,473 um2. It keeps A0's RTL, testbench, constraints, memories, clocks, modes and names, the 60 ps ``lookup_ready`` reserve, A0's A1 hooks and its spare cells, so that A1's change can later be cut on it as a metal revision. Its limits are ``signoff/plu_compact.limits.toml``. ``signoff/plu_compact.toml`` freezes A0's ports and pin order against A0's final layout, and leaves out the pin shapes and the outline, which change by design.

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - derivative
   * - die
     - 202.986 x 169.830 um (629 rows)
     - 202.986 x 142.830 um (529 rows)
   * - core, inside a margin of 2.16 um
     - 198.666 x 165.510 um
     - 198.666 x 138.510 um (513 rows), 27,517 um2
   * - starting utilization
     - 0.46
     - 0.55 ((3,578 + 291 + 11,236) / 27,517 um2 = 0.549)
   * - aspect, core and die
     - 1.20 and 1.195
     - 1.43 (1.434 and 1.421)
   * - north band, from the field's halo to the core's top
     - 80.4 um
     - 53.4 um
   * - cells (sign-off's limit is 1.5 times this)
     - 96,000
     - 50,000
   * - ``table_ready`` out
     - 330 ps, in A0's configuration
     - 330 ps, in the limits

The outline targets of 0.55 and 1.43 are the derivative's own and stand in ``flow/plu_compact.tcl``, which the floorplan, the outline check and the CI floorplan check read for this level alone. A0, A1 and the grade keep 0.46 and 1.2. The aspect target is the core's, as in A0, and the die's 1.421 lies within the outline check's 1%. Held to A0's targets, the derivative's placement fails the floorplan check (utilization 0.569 against 0.46 +- 0.03, aspect 1.434 against 1.2 +- 2%).

The width fixes the macro field as in A0: eight columns of 16.72 um macros, four channels of 14.23 um and the 8 um east column, 84.1 um tall. The whole saving comes out of the north band.

Routing demand in the band
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run C0 placed A0's scan netlist in the new outline with A0's macro field, pins and placement settings, built A0's clock tree and routed it globally. ``make route-cuts`` counts, on that global route, the guides that cross three vertical cuts through the band and the tracks of each horizontal layer in the band that are clear of the supply wires and vias. A track counts as free only where it is clear across a whole strap pitch (5.4 um) around the cut, because a straight wire passes both straps of a pair and the via stacks under them. Counted at a single x, as the plan's first estimate did, M4 has about 920 free tracks in the band, and counted across the pitch it has 742.

.. list-table::
   :header-rows: 1

   * - cut (x)
     - nets across
     - M2 use / free
     - M4 use / free
     - M6 use / free
   * - west (51.9 um)
     - 1,288
     - 317 / 1,187
     - 538 / 742
     - 349 / 714
   * - middle (101.5 um)
     - 1,841
     - 589 / 1,187
     - 706 / 742
     - 444 / 714
   * - east (151.1 um)
     - 1,894
     - 616 / 1,187
     - 744 / 742
     - 461 / 714
   * - A0, middle (101.5 um)
     - 1,653
     - 408 / 1,787
     - 706 / 1,117
     - 437 / 1,076

The crossbar's horizontal demand does not change with the height, so M4 carries about the same wires as in A0 on two thirds of the tracks, and it is full at the east cut. M6 keeps a third of its tracks. The global route still found room: no congested gcell edge after the first routes or after repair, with M4 at 37.6% of its capacity over the die (A0 25.4%) and M6 at 30.2% (A0 21.5%). Across the boundary between the field and the band the vertical layers use 663 of 5,343 M3 tracks, 398 of 3,971 on M5 and 383 of 2,972 on M7, as in A0. The band holds 4,134 um2 of cells at a density of 0.39 (A0 0.26), and the channels 509 um2 at 0.10. The congestion picture of run C0 shows the busiest gcells in the middle and east of the band, above the mouths of the second and fourth channels.

Floorplan
~~~~~~~~~

Each part of the floorplan was set from that reading and judged at global route. Where the reading shows A0's choice working in the shorter band, the derivative keeps it.

* Crossbar, request and grant. The placer puts them at A0's target density of 0.35, the result registers in their lanes' regions under the pins and the grant near the middle. The band ends at 0.39 and routes, so no fence or band-specific density is added.
* Layer plan. The router assigns layers with A0's adjustments. Run C2 raised the M4 adjustment from 0.05 to 0.15 to move the crossbar's wires from M4, full at the east cut, to M6. It moved 8 wires at that cut and left two M4 gcell edges congested north of bank 13, so the M4 demand there is local to the pins, and A0's adjustments stay.
* First select level beside the banks. Not built: it needs an RTL change behind a parameter, and the band routes without it.
* Read registers stay in the channels beside their banks (0.10 of the channels' free area).
* West pins. The 162 table-write and AHB-Lite pins keep A0's order on M4 between 2 um above the field and 1 um below the core's top, 1,050 tracks, so they stand one every 6.5 tracks (0.31 um) against one every 10 in A0.
* Power grid. A0's pitches and widths. The band has 10 M6 strap pairs instead of 15, and the M5 straps and their via stacks over the band take a third of its M4 tracks.
* Clock tree. A0's trunk from the southeast corner to the middle of the field's north boundary. Insertion at SS is 275.7 ps with 22.5 ps of skew, against A0's 271.3 ps and 18.1 ps. The latest leaf is a request register in the band in both layouts (``u_request.g_lane[12].row_q[5]`` here), not a read register at the south end of a channel, so the shorter band does not shorten the tree.
* SRAM hold schedule. The SRAM branch leaves the tree root, and at the tree the SRAM clocks lead their launch registers by 13.7 to 32.9 ps at FF (A0 12.3 to 31.1 ps), so the schedule follows the measured insertion unchanged and the shorter row wires left 5.3 ps of hold at the SRAM inputs before repair (A0 0.4 ps).
* Spares. The same 44 groups on an even grid over the smaller core, at a pitch of 18.1 um (A0 21.3 um), 1.94% of cell area.

Closure
~~~~~~~

Run C1 took C0's global route on through repair, detailed routing and the final database, unchanged. The router started from 5,914 markers (A0 4,702) and ended at none after the same five passes. The flow reads 45.6 ps of setup at SS and 9.1 ps of hold at FF, and the whole sign-off gives the figures in the runs table. The run record is titled Compact derivative, runs C0 to C3.

Revision A1 of the compact derivative
-------------------------------------

Level ``plu_compact_a1`` cuts A1's change on the derivative's routed database as a metal-only revision. Its RTL and testbench are A1's (A0's sources with the patches in ``eco/``), its constraints are A0's with ``lookup_ready_reserve = 0``, so that ``lookup_ready`` is timed to the full 330 ps, and its limits are the derivative's locked limits. ``signoff/plu_compact_a1.toml`` takes the derivative's final DEF as the frozen start, keeps the base layers, placement, clock tree, ports, pins, pin order and outline and the layers V0 and V7 to V9, and sets goals of no added, removed, resized or moved cell.

Released start
~~~~~~~~~~~~~~

``make signoff`` rebuilds every level from its sources, and the frozen check and the layer comparison take the rebuilt derivative as start. The start must be the layout that was released, so ``runs/released_bases.txt`` holds the digest of the final DEF and of the GDS base layers (every layer but M1 to M7 and V1 to V6, flattened and merged) of A0 as released in 1.0 and of the derivative as released in 1.2, written by ``flow/base_digest.py`` from fresh clones of the release commits. Every A1 target of either level (``a1-*`` and ``compact-a1-*``) first runs ``a1-base``, which compares its start with these digests and stops on a mismatch. ``make a1-base-selftest`` moves one cell by a site in a copy of the start, once in the DEF and once in the GDS, and both copies fail. The check reruns only when the start's content changes.

The derivative's change has its own mapping (``flow/plu_compact_a1_mapping.txt``), its own delta netlists in its build folder and its own settings in ``flow/levels.mk``. A0's A1 keeps its binding search and its delta, and ``make a1-released`` compares A0's A1 DEF with its digest in ``runs/released_bases.txt``.

Spare mapping
~~~~~~~~~~~~~

The derivative keeps A0's 44 spare groups, the kept gates ``u_eco_ready.u_gate`` and ``u_ctrl.u_slave.u_eco_status.u_gate``, the spare synchronizer beside the register slave and the group beside the grant. The groups stand on an 18.1 um grid, so a group number names a different place than in A0. The change's binding search takes each cell to a free spare of its master near the taps and kept cells of its side and then moves and swaps cells to shorten the new wires, with the links into ``lookup_ready`` counted eight times. The mapping file takes the force side from the search of run D1 and the status side from that of run D4, which read D1's force side, and the level reads it back as it stands.

.. list-table::
   :header-rows: 1

   * - change
     - groups (cells)
     - place of the groups (um)
     - kept cells and taps it joins
   * - write priority, 17 cells (3 flops)
     - ``spare_g018`` (6), ``spare_g017`` (6), ``spare_g016`` (3), ``spare_g012`` (2)
     - y 96.3 to 97.1 at x 12.8, 33.0 and 53.0; ``spare_g012`` at (27.4, 75.7) in the second channel
     - write issue copies at (26.2, 94.8) and (51.2, 93.7), ``write_valid`` at (22.3, 95.9), ``u_eco_ready.u_gate`` at (67.8, 105.8)
   * - write-forced status, ``clk`` side, 10 cells (3 flops)
     - ``spare_g016`` (4), ``spare_g018`` (3), ``spare_g017`` (3)
     - as above
     - the reset copy at (22.6, 95.3), the synchronizer at (10.5, 116.6)
   * - write-forced status, ``hclk`` side, 13 cells (2 flops)
     - ``spare_g024`` (8), ``spare_g025`` (3), ``spare_g034`` (2)
     - ``spare_g024`` at (13.3, 117.5), ``spare_g025`` at (33.0, 117.5), ``spare_g034`` at (13.4, 138.6)
     - the STATUS gate at (10.9, 114.2), the bus decode at (3.5 to 11.1, 114.3)

Counted from the two netlists, write priority takes 17 cells and the write-forced status 23, against a limit of 30 each, as on A0. The two inverters in ``spare_g034`` delay ``hresetn`` into the two new ``hclk`` flops, as on A0. The two spare gates into the kept gate's second input (``spare_g018_nor1``, ``spare_g018_inv1``) take the earliest copy of ``write_issue`` and stand 27 um from it and 24 um from the kept gate.

Nets, layers and masks
~~~~~~~~~~~~~~~~~~~~~~

The change edits 63 nets, as on A0. The router also moved one jog of a neighbour, ``_03599_`` (the output of ``u_request.g_lane[12].g_pair[15].bank_q``), from M4 to M2 between two of its M3 wires at (50.6, 97.1) beside ``spare_g018``, so sign-off counts 64 rerouted nets. The flow's list of rerouted nets (``6_final_rerouted.txt``) names only the edited nets, which carry 169 um of M2, 101 um of M3, 304 um of M4, 103 um of M5, 180 um of M6 and 52 um of M7 (``6_final_rerouted_layers.txt``). The layer comparison against the derivative's GDS lists 12 changed masks, M2 to M7 and V1 to V6, and no base layer. M1 keeps its shapes.

All nets of the change lie in the band's northwest quarter, and none crosses the middle or the east cut. At the west cut (x 51.9 um) M4 carries 541 guides against 742 free tracks (538 before the change), M2 323 against 1,187 (317) and M6 349 against 714 (349). Along the west pin wall no gcell within 2.28 um of the edge has more demand than free tracks on any layer before or after the change, and within 5.7 um the M3 gcells over their free tracks fell from 24 to 22.

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - path, sign-off (flow)
     - A0's A1 (run E3)
     - derivative's A1 (run D4)
   * - ``lookup_ready`` at SS against the full 330 ps
     - 48.1 ps (37.6)
     - 109.7 ps (101.0)
   * - the same path's slack before A1, beyond the 60 ps reserve
     - 56.4 ps (50.8)
     - 65.1 ps (60.4)
   * - cost of the A1 term, as the difference of the two slacks
     - 68 ps (73)
     - 15.4 ps (19.4)
   * - ``lookup_ready`` into the grant and the accept gates at SS, flow
     - 102.7 ps and 95.5 ps
     - 150.3 ps and 179.7 ps
   * - worst setup at SS and hold at FF, whole block
     - 35.2 ps and 6.5 ps
     - 52.0 ps and 9.0 ps

The worst ``lookup_ready`` path runs from ``u_grant.pending[11]`` through the write issue logic to ``_26952_`` and then through the two spare gates into the kept gate. The cost of the A1 term is the difference between the slack of that path and that of the early ready path into the gate's first input, which was the worst before the change, so it is not a gate delay and it differs between the layouts. The margin of 109.7 ps needs no other write issue copy or spare group. At FF no new path needed a buffer. The paths into the new flops hold by at least 16.9 ps (the scan link into ``spare_g024_flop0``, the worst hold through any edited net) and 23.8 ps (a D input), and A0's path from ``hresetn`` into the register slave, whose net now also feeds the spare inverters, holds by 18.1 ps. The level from the new ``clk`` flop into the synchronizer crosses to ``hclk`` and is not timed. The run records are titled Derivative's A1, runs D1 to D3, and A1 cut again (runs E3 and D4).
