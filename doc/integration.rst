Chameleon-PLU integration
=========================

Chameleon-PLU is delivered to the chip as the hardened block ``plu``, one flat ASAP7 layout of 202.986 x 169.830 um with sixteen ``fakeram_256x64`` SRAMs, clocked by ``clk`` at 943 ps and ``hclk`` at 2.5 ns. It comes in two revisions. A0 is the base layout. A1 changes only metal and connects spare cells placed in A0 (see Revision A1). Both revisions have the same outline, pins and supply grid. The speed grade ``plu_1200`` runs A0's function with ``clk`` at 833 ps in that same outline, with the same pins in the same order (see Speed grade plu_1200). The derivative ``plu_compact`` is A0's function laid out again in a shorter outline of 202.986 x 142.830 um, with A0's pins in A0's order (see Compact derivative plu_compact). A1's metal change is also cut on the derivative as ``plu_compact_a1`` (see Revision A1 of the derivative). The ports and their behaviour are specified in the interface page (Chameleon-PLU interface).

Views
-----

``make handoff`` writes and checks the views of every level, A0 into ``build/handoff/a0``, A1 into ``build/handoff/a1``, the grade into ``build/handoff/plu_1200``, the derivative into ``build/handoff/plu_compact`` and the derivative's A1 into ``build/handoff/plu_compact_a1``. ``make handoff-a0``, ``make handoff-a1``, ``make handoff-plu_1200``, ``make handoff-plu_compact`` and ``make handoff-plu_compact_a1`` do one each. A0 is taken from the routed layout in ``build/pnr`` and the spare list of placement, A1 from ``build/a1/pnr`` with its spare use ``a1_spares.csv`` and the layer list of ``make a1-layers``, the grade from ``build/plu_1200/pnr`` with its own spare list ``build/plu_1200/scan/spares.csv``, the derivative from ``build/plu_compact/pnr`` with ``build/plu_compact/scan/spares.csv``, and the derivative's A1 from ``build/plu_compact/a1/pnr`` with its ``a1_spares.csv`` and the layer list of ``make compact-a1-layers``. The layouts are copied as they stand and never rebuilt from here, so the hand-off of either A1 fails while any of its files is missing or its layer list is older than its GDS. The checks of A1, the grade and the derivative hold their pins to A0's abstract, and the check of the derivative's A1 to the derivative's, so each of them also writes that abstract (``build/handoff/a0/plu.lef`` or ``build/handoff/plu_compact/plu.lef``). Each session runs again only when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``plu.odb``, ``plu.def``
     - routed database and its DEF, as the flow wrote them
   * - ``plu.gds``
     - merged layout, top cell ``plu``
   * - ``plu.lef``
     - abstract with outline, pins and obstructions
   * - ``plu.v``
     - final netlist, with taps and fill
   * - ``plu.spef``
     - parasitics extracted from the routed layout, for every corner
   * - ``plu_SS.lib``, ``plu_TT.lib``, ``plu_FF.lib``
     - timing models in the libraries ``plu_SS``, ``plu_TT`` and ``plu_FF``, each with the cell ``plu``
   * - ``plu_func.sdc``, ``plu_shift.sdc``
     - the block's constraints in the functional and the scan shift mode, self-contained (see Constraints)
   * - ``plu_spares.csv``
     - every spare cell with master, lower left corner (um), clock and the change that uses it (``unused`` for the others)
   * - ``plu_layers.txt``
     - A0, the grade and the derivative: the layers of ``plu.gds`` (layer, datatype, name, shapes over all cells, each cell counted once). A1: the layers whose masks differ from A0. The derivative's A1: the layers whose masks differ from the derivative
   * - ``plu_clocks.rpt``
     - clock arrivals at the register clock pins at each corner
   * - ``check.log``
     - result of the sanity check (see Sanity check)
   * - ``arcs.csv``, ``arcs.txt``
     - every port arc of the models against the block's own timing, and its summary (see Timing models)

The views are read as follows:

- Floorplan and routing of the chip take ``plu.lef``. The GDS merge takes ``plu.gds``, whose 16 ``fakeram_256x64`` cells are empty, because the kit has no layout for the SRAM, and must be filled with the SRAM's own layout.
- Timing at the chip level reads each model for its own corner and applies the derates given under Timing models.
- Flat timing reads ``plu.v`` with ``plu.spef`` for the instance, at any corner. The tap and filler cells of the netlist have no timing view and are linked as empty cells with a warning.
- ``plu_func.sdc`` and ``plu_shift.sdc`` time the block alone, with the port budgets below. They name ports and leaf pins only.

The outline, pins, supplies and clock figures below are those of A0. A1 keeps the outline, the pins and the supply grid, since it changes no base layer and no pin. The grade keeps them too, and its clock figures are given under Speed grade plu_1200. The derivative has an outline and supply grid of its own, given under Compact derivative plu_compact, and its A1 keeps them.

Outline and pins
----------------

The die is 202.986 x 169.830 um (34,473 um2), with the core 2.16 um inside each edge. Every signal pin lies on the die edge, and the east edge has none.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - extent (um)
     - ports
   * - north
     - M5
     - x from 2.2 to 192.7
     - ``lookup_valid``, ``lookup_ready``, ``lookup_mask``, ``lookup_index``, ``result_valid``, ``result_data`` (1,235 pins, lanes in order from west to east)
   * - west
     - M4
     - y from 88.5 to 166.4
     - ``hclk``, ``hresetn``, the AHB-Lite ports and the table write ports (162 pins)
   * - south
     - M5
     - x from 194.4 to 200.3
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` (35 pins, at the south-east corner)

``clk`` is at x = 200.316 um on the south edge and ``hclk`` at y = 126.252 um on the west edge. Both are ``USE CLOCK`` in the LEF. The LEF blocks M1 to M7 over the whole die and M8 along the supply straps. M9 holds only the supply straps, which are pins over their full length, so the chip may route on M9 and on M8 between the straps.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - pin
     - M9 straps, left edge (um)
     - M8 straps, lower edge (um)
   * - ``VDD``
     - 8.96 + 21.6 k, k = 0 to 8
     - 8.96 + 21.6 k, k = 0 to 7
   * - ``VSS``
     - 6.36 + 21.6 k, k = 0 to 8
     - 6.36 + 21.6 k, k = 0 to 7

The straps are 1.6 um wide. The M9 straps run the full height of the die. The M8 straps run its full width but are pins only in 0.04 um stubs at the east and west edges, where the chip's M8 straps can abut them. The chip can also lay its own M9 straps over the block's.

The block's static IR drop must stay within 3% of the supply per rail (21 mV at TT, 0.7 V), fed ideally at its M9 pins and counting 1.5 mW for each SRAM. Sign-off run S5 (A0) measured 1.46% (10.2 mV) on VDD and 1.25% (8.7 mV) on VSS on the sustained workload, which drew 94.2 mW at TT, 72.1 mW of it in the SRAMs. Sign-off run E3 (A1) measured the same drop on its own workload, which drew 94.1 mW. The chip's own drop up to the M9 pins comes on top.

Clocks
------

``clk`` and ``hclk`` are asynchronous to each other, and every crossing between them lies inside the block. The arrivals below are measured from each clock pin, driven as by ``BUFx4_ASAP7_75t_L``, on the extracted wires of the routed A0, without the SRAM clock pins (``make handoff-a0``, ``plu_clocks.rpt``).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - ``clk``
     - SS
     - 215.9
     - 243.1
     - 271.3
   * - ``clk``
     - TT
     - 165.7
     - 187.5
     - 209.7
   * - ``clk``
     - FF
     - 137.9
     - 157.4
     - 177.9
   * - ``hclk``
     - SS
     - 62.9
     - 70.0
     - 77.3
   * - ``hclk``
     - TT
     - 47.1
     - 52.3
     - 57.7
   * - ``hclk``
     - FF
     - 38.0
     - 42.3
     - 46.6

The port budgets below count from the mean arrival at the block's registers, so the chip's registers that exchange data with the block must be clocked at that time. The chip's tree must therefore reach the block's clock pin earlier than its own registers by the block's mean arrival. The timing models carry the tree as minimum and maximum clock tree arcs, tabulated by the slew at the pin.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - domain
     - assertion
     - release
     - shortest assertion
   * - ``rst_n``
     - ``clk``
     - asynchronous
     - through the block's two-stage synchronizer
     - 16 ``clk`` cycles
   * - ``hresetn``
     - ``hclk``
     - sampled at the rising edge of ``hclk``
     - synchronous to ``hclk``, by the system as AMBA defines
     - 2 ``hclk`` cycles

Both clocks must run while either reset is asserted. ``rst_n`` is bounded by one ``clk`` period (943 ps, 833 ps in the grade) to the synchronizer without clock latency and has no hold check, so it may come from any domain. ``hresetn`` is timed as an AHB-Lite input with the budget below, so it must be driven from the ``hclk`` domain. No port accepts a transfer while the logic behind it is in reset. What each reset does alone is specified in the interface page (Chameleon-PLU interface, Resets).

Port budgets
------------

The budgets give the time taken outside the block, counted from the mean clock arrival at the block's registers. Every minimum is 0. The clock uncertainty is 28 ps for setup and 8 ps for hold. Every input is driven as by ``BUFx4_ASAP7_75t_L``, and every output drives 4 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - direction
     - A0, A1, ``plu_compact``, ``plu_compact_a1``
     - ``plu_1200``
   * - ``lookup_valid``, ``lookup_mask``, ``lookup_index``
     - ``clk``
     - in
     - 380 ps
     - 336 ps
   * - ``table_valid``, ``table_addr``, ``table_data``
     - ``clk``
     - in
     - 470 ps
     - 415 ps
   * - ``lookup_ready``
     - ``clk``
     - out
     - 330 ps, timed at 390 ps in A0 and ``plu_compact``
     - 292 ps
   * - ``result_valid``, ``result_data``, ``table_ready``
     - ``clk``
     - out
     - 330 ps
     - 292 ps
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - ``hclk``
     - in
     - 1250 ps
     - 1250 ps
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - out
     - 1250 ps
     - 1250 ps
   * - ``scan_in``, ``scan_out``
     - clock of the chain
     - in, out
     - a fifth of the period
     - a fifth of the period

The grade keeps A0's share of the ``clk`` period at each port, rounded to the picosecond. ``lookup_ready`` keeps 60 ps of its path in reserve in A0 and the derivative for the gate that A1 adds, and the constraints of A1 and of the derivative's A1 release it. The grade has no metal revision and keeps no reserve. In the scan shift mode both clocks run at 10 ns with ``scan_en`` high, and every port has 2 ns outside the block.

The hand-off check times each level with its own ``plu_func.sdc`` on its netlist and the flow's parasitics (OpenSTA, one corner a session), not on sign-off's own extraction. The figures of ``plu_compact_a1`` come from the build of run D4:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - A0
     - A1
     - ``plu_1200``
     - ``plu_compact``
     - ``plu_compact_a1``
   * - worst setup at SS
     - 30.1
     - 30.0
     - 31.8
     - 46.4
     - 46.4
   * - ``lookup_ready`` at SS, beyond its budget
     - 50.6, beyond the 60 ps reserve
     - 37.4, with no reserve
     - 43.4, with no reserve
     - 59.6, beyond the 60 ps reserve
     - 102.0, with no reserve
   * - worst hold at FF
     - 6.5
     - 6.5
     - 7.4
     - 9.1
     - 9.0

Constraints
-----------

``plu_func.sdc`` and ``plu_shift.sdc`` are the block's constraints with the common part written in and every use of the sign-off helper resolved on the routed layout of the level, so that any SDC reader takes them alone. The block's own constraints source that helper to place the port delays at the mean clock arrival of the registers. Once the clock tree exists, it gives each port delay the clock together with a reference register, whose clock pin arrives nearest that mean.

The hand-off constraints name that register outright, as ``-clock`` with ``-reference_pin``, and keep the port delays as they are. With the netlist and parasitics the reference then follows the corner, as it does in the block's own timing. The register is chosen as the helper chooses it with SS, TT and FF loaded together, so one file serves all three corners, while sign-off reads one corner at a time and may pick another register equally close to that corner's mean. The mean arrival and the register's own at each corner are written as a comment beside each reference.

.. list-table::
   :header-rows: 1

   * - clock
     - reference register (A0)
     - mean arrival / the register's own, SS, TT, FF (ps)
   * - ``clk``
     - ``u_request.g_lane[0].partner_q[0]$_DFF_P_/CLK``
     - 243.1 / 243.1, 187.5 / 187.5, 157.4 / 157.2
   * - ``hclk``
     - ``u_ctrl.u_round_hclk.partner[6]$_DFFE_PP_/CLK``
     - 70.0 / 70.0, 52.3 / 52.3, 42.3 / 42.3

The clocks of the scan ports, which the block's constraints trace through the netlist, are written out too (chain 0 on ``hclk``, chains 1 to 15 on ``clk``). The clocks are propagated, and ``lookup_ready_reserve`` is fixed at the level's value, with the level's reason as the comment above it:

.. list-table::
   :header-rows: 1

   * - level
     - ``lookup_ready_reserve``
     - reason
   * - A0
     - 60 ps
     - A1 adds a gate to ``lookup_ready`` and may not resize a cell
   * - A1
     - 0
     - the A1 gate is built
   * - ``plu_1200``
     - 0
     - the grade has no planned metal revision
   * - ``plu_compact``
     - 60 ps
     - A1's change is to be cut on the derivative later as a metal revision
   * - ``plu_compact_a1``
     - 0
     - the A1 gate is built on the derivative

The block's constraints take the ``clk`` period and the port budgets as Tcl variables with defaults, which the grade sets before it sources A0's file. The hand-off constraints carry their values as numbers instead, because a default left in Tcl would take the value of a variable of the same name in the reader's session. The first line of each file names the command that wrote it and the files it was written from.

In the shift mode OpenSTA passes no clock edge through the kit's clock gates while ``scan_en`` is 1, because their clock arc carries a condition on ENA and SE, and the registers behind them are then untimed. The hand-off check and sign-off take that condition out of a run-time copy of the sequential Liberty files, and the chip must do the same to time the shift mode.

Timing models
-------------

Each model is written with its corner alone loaded, from the functional constraints without the driving cells and without the derates, so no model carries another corner's delays, a driver's delay on the clock pin or an on-chip variation derate. The models leave out the bounds on the crossings between ``clk`` and ``hclk``, which apply only to paths inside the block. Inputs that reach no register (``htrans[0]``, ``hwdata[31:3]``) have no arc.

``make handoff-compare-a0`` (part of ``make handoff``) compares every port arc of each model with the block's own timing of the same paths in OpenSTA at the same corner, on the netlist and parasitics. The setup and hold arcs of every input and the early and late clock-to-output arcs of every output are read at the table points nearest the slews that the constraints' driver gives at each port and nearest the 4 fF load. The flat timing is taken at those same slews and loads, with the port delays at 0 against the ideal clock edge and no uncertainty, once plain and once with the derates of the constraints (5% early and late on cells and nets, 10% on the SRAM). The margin is the amount by which the derated flat timing reads worse than the model (a larger setup or hold requirement, a later late arrival, an earlier early arrival). Measured on A0 of run S5 (``build/handoff/a0/arcs.txt``):

.. list-table::
   :header-rows: 1

   * - ports
     - arc
     - margin at SS (ps)
     - margin at TT (ps)
     - margin at FF (ps)
   * - lookup inputs (209)
     - setup, hold
     - 31.3, 22.9
     - 22.9, 17.0
     - 18.3, 13.7
   * - table inputs (77)
     - setup, hold
     - 21.6, 18.8
     - 16.3, 13.9
     - 13.4, 11.4
   * - AHB inputs (19)
     - setup, hold
     - 20.4, 10.4
     - 15.2, 7.6
     - 12.1, 5.9
   * - ``lookup_ready``
     - late, early
     - 42.5, 21.9
     - 23.0, 17.2
     - 18.3, 14.0
   * - ``result_*`` (1,025)
     - late, early
     - 21.3, 19.8
     - 14.9, 15.3
     - 11.6, 12.3
   * - ``table_ready``
     - late, early
     - 39.3, 21.1
     - 21.3, 16.5
     - 16.5, 13.2
   * - ``hrdata``, ``hreadyout``, ``hresp`` (34)
     - late, early
     - 9.7, 8.7
     - 7.0, 6.3
     - 5.3, 4.8

The clock-to-output arcs follow the plain timing. Of the 4,244 clock-to-output arcs at each corner, at most 21 lie more than 1 ps from it, and none more than 7.7 ps (``lookup_ready`` late at SS, where the model is the earlier). The comparison finds the output arcs a median 0.02 to 0.05 of the derate's share away from the plain timing, and it fails a model at more than half, which is how a derated model would read. The setup and hold arcs of the inputs never read more than 0.2 ps below the plain timing, and up to 25.5 ps above it (``lookup_index[71]`` hold at SS), because the model writer times early paths through the AO and OA gates of the input logic faster than OpenSTA does. Those arcs err on the safe side.

On A1 the margins are those of A0 within 0.7 ps, except at ``lookup_ready``, whose late arc is 69 ps later at SS (see Revision A1).

Taken as a ratio, the block's own derated late arrival at the outputs is at most 1.0617 times the model's (``lookup_ready`` at SS), and its early arrival at least 0.9472 times (FF). So that the chip reads no better than the block's own timing, integration must apply to the instance of ``plu`` at every corner, in place of the chip's own derate on it:

.. list-table::
   :header-rows: 1

   * - arcs
     - SS
     - TT
     - FF
   * - clock-to-output, late cell derate
     - 1.07
     - 1.07
     - 1.07
   * - clock-to-output, early cell derate
     - 0.94
     - 0.94
     - 0.94
   * - setup arcs, extra margin on paths into the block
     - 32 ps
     - 23 ps
     - 19 ps
   * - hold arcs, extra margin on paths into the block
     - 23 ps
     - 17 ps
     - 14 ps

In OpenSTA the output derates are ``set_timing_derate -cell_delay`` on the instance. The setup and hold arcs must not be derated (no ``-cell_check`` derate on the instance), because a ratio on a requirement near zero means nothing. Instead, paths that end at the block's inputs must show at least the margins above as setup and hold slack. The derates of the table cover each corner's worst ratio (1.0617, 1.0516 and 1.0509 late, 0.9509, 0.9477 and 0.9472 early in A0), rounded outward, so that one pair serves all three corners.

SRAM timing view
----------------

The SRAM has only a typical timing view, which the block's constraints derate by 10% at every corner. What rests on it:

- the paths through the SRAMs (the row, enable and write data into each bank, and the read data into the read registers), whose slack at SS and FF is an estimate;
- the block's power and IR drop figures, which rest on the SRAM's stated 1.5 mW;
- the setup and hold checks at the SRAM pins, which take the typical values at every corner.

These paths lie wholly inside the block. ``make handoff-compare-a0`` finds no path from an input port that ends at an SRAM and none from an SRAM that ends at an output port, while the same search finds paths between the SRAMs and the registers. The port arcs of the models, the port budgets and the comparison above therefore do not depend on the SRAM's view.

Spare cells
-----------

``plu_spares.csv`` lists the 660 spare cells, 44 groups of 15 (two scan flops, two each of NAND2, NOR2 and INV, one each of AOI21, AOI22, OAI21, OAI22 and XOR2, and a tie-high and a tie-low cell), with their positions in the routed layout of the level, their clocks and their use. The flops of the two groups nearest the register slave (``spare_g029`` and ``spare_g030``) are clocked by ``hclk``, and all other spare flops by ``clk``. In A0 and the grade every cell is ``unused``. In A1 the map names the change that uses each cell. The derivative has the same 660 cells in 44 groups, spread over its own core, with its ``hclk`` flops in ``spare_g024`` and ``spare_g025``, and every cell ``unused``.

Revision A1
-----------

A1 adds write priority and the write-forced status (Chameleon-PLU interface, Revision A1) by a change of metal only, which connects spare cells placed in A0. The ports, the pins and every base layer stay as in A0. A chip that integrates the A0 views sees ``lookup_ready`` without write priority, and STATUS.WRITE_FORCED reads 0.

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - A1
   * - table write waiting under sustained lookups
     - starved until the active stage holds no pending lane
     - forced once it has waited 4 cycles since its acceptance edge, at the cost of one acceptance slot (15.5 lookups per cycle in the sustained workload)
   * - ``lookup_ready``
     - as in the interface page (Lookup ready)
     - also low while a forced write waits and the active stage holds a pending lane, but not in the cycle in which the write issues
   * - STATUS bit 1, WRITE_FORCED
     - reads 0, writes to STATUS are ignored
     - set when a write has been forced, cleared by writing 1 to it
   * - ``lookup_ready`` output delay in ``plu_func.sdc``
     - 390 ps (330 ps and the 60 ps reserve)
     - 330 ps
   * - spare cells in ``plu_spares.csv``
     - all ``unused``
     - 40 used, 17 by write priority (3 flops, 14 gates) and 23 by the write-forced status (5 flops, 18 gates), and 620 left

``lookup_ready`` still does not depend on ``lookup_valid`` or on the offered vector. The ``clk`` side sends each forced write to the register slave as a level held for four ``clk`` cycles (3.77 ns), which is synchronized to ``hclk``. A reset of either domain alone sets no false event, and a clear written while the level is still high may be overridden by it.

The A1 figures below come from ``make handoff-a1`` and its comparison, and the masks from ``make a1-layers``.

.. list-table::
   :header-rows: 1

   * - figure
     - A1
   * - masks that differ from A0
     - M2 to M7 and V1 to V6 (12 masks), no base layer
   * - clock arrivals
     - equal to A0's at every corner and clock
   * - reference registers
     - the same as A0's for ``clk`` and ``hclk``
   * - ``lookup_ready`` at SS
     - 37.4 ps of slack against the 330 ps budget, so the added gates cost 73.2 ps against the 60 ps kept in A0
   * - model margins
     - within 0.7 ps of A0's, except ``lookup_ready`` late (46.9, 27.0 and 21.0 ps at SS, TT and FF)
   * - derates and margins for integration
     - as for A0

The comparison of the masks counts, per layer, the polygons of the exclusive-or of the two layouts:

.. list-table::
   :header-rows: 1

   * - mask
     - polygons
     - area (um2)
   * - M2, V1
     - 627, 176
     - 2.10, 0.06
   * - M3, V2
     - 538, 227
     - 3.33, 0.07
   * - M4, V3
     - 362, 144
     - 7.57, 0.06
   * - M5, V4
     - 229, 92
     - 5.51, 0.05
   * - M6, V5
     - 96, 36
     - 4.67, 0.03
   * - M7, V6
     - 42, 28
     - 1.60, 0.03

The hand-off measures no IR drop and runs no sign-off. The static IR drop of A1 (run E3) is given under Supplies, and its sign-off in Revision A1 (Open items).

Speed grade plu_1200
--------------------

The grade ``plu_1200`` is A0's RTL and function closed with ``clk`` at 833 ps (1.2 GHz). It keeps A0's ``hclk``, scan shift mode and interface. Its ``plu.lef`` is identical to A0's, so the outline, the pins, their order and the obstructions are A0's, and the grade can take A0's place without a change to the chip's floorplan. The figures below come from ``make handoff-plu_1200`` on the grade layout of run G1 (1,200 MHz grade, runs G0 and G1), built by ``make grade-signoff-build``. The port budgets and slacks are given under Port budgets.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - ``clk``
     - SS
     - 231.1
     - 260.6
     - 288.7
   * - ``clk``
     - TT
     - 177.1
     - 200.4
     - 222.7
   * - ``clk``
     - FF
     - 147.3
     - 167.5
     - 186.6
   * - ``hclk``
     - SS
     - 87.4
     - 95.4
     - 103.3
   * - ``hclk``
     - TT
     - 64.6
     - 70.7
     - 76.9
   * - ``hclk``
     - FF
     - 51.6
     - 56.6
     - 61.7

The grade's clock trees are its own. Its mean arrivals lie 10 to 18 ps (``clk``) and 14 to 25 ps (``hclk``) later than A0's, so a chip laid out for A0 must reach the grade's clock pins that much earlier. The reference registers of the hand-off constraints are:

.. list-table::
   :header-rows: 1

   * - clock
     - reference register (``plu_1200``)
     - mean arrival / the register's own, SS, TT, FF (ps)
   * - ``clk``
     - ``u_request.g_lane[3].g_pair[8].word_q$_DFF_P_/CLK``
     - 260.6 / 260.7, 200.4 / 200.3, 167.5 / 167.4
   * - ``hclk``
     - ``u_ctrl.u_round_hclk.writes[27]$_DFFE_PP_/CLK``
     - 95.4 / 95.5, 70.7 / 70.7, 56.6 / 56.5

The models' arcs are listed below for each group of ports, as the worst over the group at the table point nearest the driver's slew and the 4 fF load: the largest setup and hold requirement at the inputs, and the latest and earliest clock-to-output arc at the outputs. They are counted from the clock edge at the block's clock pin.

.. list-table::
   :header-rows: 1

   * - ports
     - arc
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - lookup inputs (209)
     - setup, hold
     - 126.3, 180.1
     - 78.2, 140.9
     - 53.3, 123.2
   * - table inputs (77)
     - setup, hold
     - -19.5, 182.6
     - -24.8, 141.6
     - -28.4, 124.3
   * - AHB inputs (19)
     - setup, hold
     - 312.7, 45.8
     - 222.1, 33.7
     - 175.0, 30.5
   * - ``lookup_ready``
     - late, early
     - 709.9, 471.2
     - 524.9, 360.3
     - 417.4, 289.9
   * - ``result_*`` (1,025)
     - late, early
     - 432.7, 348.3
     - 317.5, 265.1
     - 251.8, 212.7
   * - ``table_ready``
     - late, early
     - 646.3, 458.0
     - 474.5, 341.7
     - 371.8, 270.7
   * - ``hrdata``, ``hreadyout``, ``hresp`` (34)
     - late, early
     - 257.8, 186.9
     - 175.7, 133.1
     - 134.4, 102.3

The comparison with the block's own timing, made as under Timing models (``build/handoff/plu_1200/arcs.txt``), gives these margins:

.. list-table::
   :header-rows: 1

   * - ports
     - arc
     - margin at SS (ps)
     - margin at TT (ps)
     - margin at FF (ps)
   * - lookup inputs (209)
     - setup, hold
     - 29.6, 23.1
     - 21.8, 17.5
     - 17.7, 14.3
   * - table inputs (77)
     - setup, hold
     - 21.9, 19.9
     - 16.5, 14.6
     - 13.3, 11.8
   * - AHB inputs (19)
     - setup, hold
     - 23.0, 13.0
     - 16.6, 9.3
     - 13.2, 7.2
   * - ``lookup_ready``
     - late, early
     - 34.3, 23.2
     - 25.6, 17.8
     - 18.4, 14.1
   * - ``result_*`` (1,025)
     - late, early
     - 21.8, 20.2
     - 15.1, 15.7
     - 11.8, 12.5
   * - ``table_ready``
     - late, early
     - 28.2, 23.1
     - 20.6, 17.5
     - 16.0, 13.9
   * - ``hrdata``, ``hreadyout``, ``hresp`` (34)
     - late, early
     - 12.0, 10.6
     - 8.5, 7.6
     - 9.0, 5.4

As in A0, the clock-to-output arcs follow the plain timing. At most 8 of the 4,244 at each corner lie more than 1 ps from it, and none more than 6.1 ps (``table_ready`` late at SS, where the model is the later). The output arcs lie a median 0.03 to 0.05 of the derate's share from the plain timing. The setup and hold arcs of the inputs never read more than 0.2 ps below the plain timing, and up to 22.0 ps above it (hold at SS). No port path passes through an SRAM.

The block's own derated late arrival is at most 1.0693 times the model's (``hresp`` at FF), and its early arrival at least 0.9474 times (FF). The worst ratios at SS, TT and FF are 1.0519, 1.0487 and 1.0693 late, and 0.9489, 0.9481 and 0.9474 early. Integration must apply to an instance of the grade, in the same way as for A0:

.. list-table::
   :header-rows: 1

   * - arcs
     - SS
     - TT
     - FF
   * - clock-to-output, late cell derate
     - 1.07
     - 1.07
     - 1.07
   * - clock-to-output, early cell derate
     - 0.94
     - 0.94
     - 0.94
   * - setup arcs, extra margin on paths into the block
     - 30 ps
     - 22 ps
     - 18 ps
   * - hold arcs, extra margin on paths into the block
     - 24 ps
     - 18 ps
     - 15 ps

The derates are A0's. The hold margins are 1 ps larger than A0's at every corner, and the setup margins 1 to 2 ps smaller, so a chip that may take A0 or the grade must use the larger of the two at each corner.

Compact derivative plu_compact
------------------------------

The derivative ``plu_compact`` is a new base-layer layout of A0's RTL, constraints, clocks and modes for a shorter slot. It keeps A0's die width and is 27 um shorter, 202.986 x 142.830 um (28,992 um2, 15.9% less than A0's), with the core 2.16 um inside each edge. ``clk`` runs at 943 ps, and the port budgets, the clock uncertainty, the drivers and the loads are A0's (see Port budgets). It keeps A0's spare cells and the 60 ps reserve of ``lookup_ready``, which is timed at 390 ps outside the block, so that A1's change can later be cut on it as a metal revision. Its abstract differs from A0's, so the chip's floorplan must be laid out for it. The figures below come from ``make handoff-plu_compact`` on the routed layout of run C1 (Compact derivative, runs C0 to C3).

Every signal pin lies on the die edge, in A0's order along each edge, and the east edge has none. The north and south pins keep A0's x positions, while the west pins stand closer together on the shorter edge.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - extent (um)
     - ports
   * - north
     - M5
     - x from 2.2 to 192.7, as in A0
     - ``lookup_valid``, ``lookup_ready``, ``lookup_mask``, ``lookup_index``, ``result_valid``, ``result_data`` (1,235 pins)
   * - west
     - M4
     - y from 88.4 to 139.5
     - ``hclk``, ``hresetn``, the AHB-Lite ports and the table write ports (162 pins)
   * - south
     - M5
     - x from 194.4 to 200.3, as in A0
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` (35 pins)

``clk`` is at x = 200.316 um on the south edge, as in A0, and ``hclk`` at y = 113.148 um on the west edge. The LEF blocks M1 to M7 over the whole die and M8 along the supply straps, as in A0.

.. list-table::
   :header-rows: 1

   * - pin
     - M9 straps, left edge (um)
     - M8 straps, lower edge (um)
   * - ``VDD``
     - 8.96 + 21.6 k, k = 0 to 8
     - 8.96 + 21.6 k, k = 0 to 6
   * - ``VSS``
     - 6.36 + 21.6 k, k = 0 to 8
     - 6.36 + 21.6 k, k = 0 to 6

The M9 straps are A0's and run the full height of the shorter die. The M8 straps keep A0's pitch, and one pair fewer fits. Sign-off of run C1 measured a static IR drop of 1.41% on VDD and 1.25% on VSS.

The clock trees are the derivative's own. Its ``clk`` arrivals lie 3.6 to 5.7 ps later than A0's and its ``hclk`` arrivals 1.3 to 3.6 ps earlier:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - ``clk``
     - SS
     - 217.0
     - 248.8
     - 275.6
   * - ``clk``
     - TT
     - 168.1
     - 191.9
     - 212.9
   * - ``clk``
     - FF
     - 141.6
     - 161.0
     - 179.3
   * - ``hclk``
     - SS
     - 59.7
     - 66.4
     - 73.0
   * - ``hclk``
     - TT
     - 45.1
     - 50.2
     - 55.3
   * - ``hclk``
     - FF
     - 36.9
     - 41.0
     - 45.2

.. list-table::
   :header-rows: 1

   * - clock
     - reference register (``plu_compact``)
     - mean arrival / the register's own, SS, TT, FF (ps)
   * - ``clk``
     - ``u_banks.g_bank[13].read_q[10]$_DFF_P_/CLK``
     - 248.8 / 248.9, 191.9 / 191.9, 161.0 / 161.0
   * - ``hclk``
     - ``u_ctrl.u_slave.hrdata[18]$_SDFF_PP0_/CLK``
     - 66.4 / 66.4, 50.2 / 50.2, 41.0 / 41.0

The comparison of the models with the block's own timing, made as under Timing models (``build/handoff/plu_compact/arcs.txt``), gives these margins:

.. list-table::
   :header-rows: 1

   * - ports
     - arc
     - margin at SS (ps)
     - margin at TT (ps)
     - margin at FF (ps)
   * - lookup inputs (209)
     - setup, hold
     - 31.8, 24.2
     - 23.1, 17.7
     - 18.6, 14.0
   * - table inputs (77)
     - setup, hold
     - 22.2, 18.7
     - 16.7, 14.0
     - 13.6, 11.5
   * - AHB inputs (19)
     - setup, hold
     - 17.8, 10.2
     - 12.9, 7.5
     - 10.3, 6.0
   * - ``lookup_ready``
     - late, early
     - 33.9, 24.0
     - 25.4, 18.2
     - 20.5, 14.8
   * - ``result_*`` (1,025)
     - late, early
     - 22.1, 20.4
     - 15.4, 15.8
     - 11.9, 12.7
   * - ``table_ready``
     - late, early
     - 36.7, 19.2
     - 19.5, 15.1
     - 15.0, 12.1
   * - ``hrdata``, ``hreadyout``, ``hresp`` (34)
     - late, early
     - 8.6, 8.7
     - 6.4, 6.6
     - 4.9, 5.2

As in A0, the clock-to-output arcs follow the plain timing. At most 5 of the 4,244 at each corner lie more than 1 ps from it, and none more than 6.0 ps (``table_ready`` late at SS, where the model is the earlier). The setup and hold arcs of the inputs never read more than 0.3 ps below the plain timing, and up to 27.0 ps above it (``lookup_index[95]`` hold at SS). No port path passes through an SRAM.

The block's own derated late arrival is at most 1.0604 times the model's (``table_ready`` at SS), and its early arrival at least 0.9475 times (FF). The worst ratios at SS, TT and FF are 1.0604, 1.0492 and 1.0490 late, and 0.9484, 0.9480 and 0.9475 early. Integration must apply to an instance of the derivative, in the same way as for A0:

.. list-table::
   :header-rows: 1

   * - arcs
     - SS
     - TT
     - FF
   * - clock-to-output, late cell derate
     - 1.07
     - 1.07
     - 1.07
   * - clock-to-output, early cell derate
     - 0.94
     - 0.94
     - 0.94
   * - setup arcs, extra margin on paths into the block
     - 32 ps
     - 24 ps
     - 19 ps
   * - hold arcs, extra margin on paths into the block
     - 25 ps
     - 18 ps
     - 14 ps

The derates are A0's. The setup margin at TT is 1 ps larger than A0's, and the hold margins at SS and TT 2 ps and 1 ps larger.

Revision A1 of the derivative
-----------------------------

``plu_compact_a1`` is A1's change cut in metal on the routed layout of the derivative. It has A1's RTL and connects spare cells placed in the derivative in the same way as A1 does in A0, so it adds write priority and the write-forced status with A1's behaviour (see Revision A1, and Chameleon-PLU interface, Revision A1). The outline, the pins, the supply grid and every base layer stay as in the derivative, and its ``plu.lef`` is identical to the derivative's, so a chip laid out for the derivative takes it without a change to the floorplan. ``clk`` runs at 943 ps with A0's port budgets, and ``lookup_ready`` keeps no reserve.

.. list-table::
   :header-rows: 1

   * - item
     - ``plu_compact``
     - ``plu_compact_a1``
     - A1 on A0
   * - ``lookup_ready``
     - as in the interface page (Lookup ready)
     - also low while a forced write waits and the active stage holds a pending lane
     - the same as ``plu_compact_a1``
   * - STATUS bit 1, WRITE_FORCED
     - reads 0, writes to STATUS are ignored
     - set when a write has been forced, cleared by writing 1 to it
     - the same as ``plu_compact_a1``
   * - ``lookup_ready`` output delay in ``plu_func.sdc``
     - 390 ps (330 ps and the 60 ps reserve)
     - 330 ps
     - 330 ps
   * - spare cells in ``plu_spares.csv``
     - all ``unused``
     - 40 used, 17 by write priority (3 flops, 14 gates) and 23 by the write-forced status (5 flops, 18 gates), and 620 left
     - the same counts, in A0's spare groups

The figures below come from ``make handoff-plu_compact_a1`` and its comparison on the build of run D4, and for A1 on A0 from ``make handoff-a1`` (Revision A1). The masks are those of the layer comparison of each level's GDS with its base's, the lists that ``make compact-a1-layers`` and ``make a1-layers`` write. Sign-off reads ``lookup_ready`` at 109.7 ps on the derivative's A1 and 48.1 ps on A1, each against the full 330 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - ``plu_compact_a1``
     - A1 on A0
   * - masks that differ from the base
     - M2 to M7 and V1 to V6 (12 masks), no base layer
     - M2 to M7 and V1 to V6 (12 masks), no base layer
   * - clock arrivals
     - the derivative's within 0.1 ps at every corner and clock
     - equal to A0's at every corner and clock
   * - reference registers
     - the same as the derivative's for ``clk`` and ``hclk``
     - the same as A0's for ``clk`` and ``hclk``
   * - ``lookup_ready`` at SS
     - 102.0 ps of slack against the 330 ps budget, so the added gates cost 17.6 ps of the 60 ps kept in the derivative
     - 37.4 ps of slack against the 330 ps budget, so the added gates cost 73.2 ps against the 60 ps kept in A0
   * - worst setup at SS, worst hold at FF
     - 46.4 ps and 9.0 ps of slack
     - 30.0 ps and 6.5 ps of slack
   * - model margins
     - within 0.2 ps of the derivative's, except at ``lookup_ready``
     - within 0.7 ps of A0's, except at ``lookup_ready``
   * - derates and margins for integration
     - as for the derivative
     - as for A0

The arcs of ``lookup_ready`` in the models, at the table point nearest the driver's slew and the 4 fF load, and their margins against the block's own timing, made as under Timing models (``build/handoff/plu_compact_a1/arcs.txt``):

.. list-table::
   :header-rows: 1

   * - ``lookup_ready``
     - arc
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``plu_compact``
     - late, early
     - 684.4, 473.5
     - 515.8, 357.7
     - 418.1, 287.4
   * - ``plu_compact_a1``
     - late, early
     - 701.2, 425.0
     - 516.2, 315.4
     - 418.4, 250.1
   * - ``plu_compact_a1``, margin
     - late, early
     - 44.3, 20.7
     - 25.4, 16.1
     - 20.5, 12.9

The late arc grows by 16.8 ps at SS and by less than 0.5 ps at TT and FF. The early arc is 37 to 49 ps shorter, because the earliest path to ``lookup_ready`` now starts at a spare flop of the change. At SS the model's late arc is 8.8 ps earlier than the plain timing. It is the farthest of the 4,244 clock-to-output arcs, as on A1 (8.5 ps), while the derivative's farthest is 6.0 ps. The block's derated late arrival is then 1.0631 times the model's, which the late cell derate of 1.07 still covers.

The comparison of the masks counts, per layer, the polygons of the exclusive-or of each level's layout and its base's:

.. list-table::
   :header-rows: 1

   * - mask
     - polygons, ``plu_compact_a1``
     - area (um2), ``plu_compact_a1``
     - polygons, A1 on A0
     - area (um2), A1 on A0
   * - M2, V1
     - 1062, 197
     - 2.65, 0.06
     - 627, 176
     - 2.10, 0.06
   * - M3, V2
     - 767, 342
     - 2.22, 0.11
     - 538, 227
     - 3.33, 0.07
   * - M4, V3
     - 428, 179
     - 7.73, 0.08
     - 362, 144
     - 7.57, 0.06
   * - M5, V4
     - 330, 108
     - 2.78, 0.06
     - 229, 92
     - 5.51, 0.05
   * - M6, V5
     - 131, 65
     - 5.26, 0.05
     - 96, 36
     - 4.67, 0.03
   * - M7, V6
     - 38, 25
     - 2.01, 0.03
     - 42, 28
     - 1.60, 0.03

The hand-off measures no IR drop and runs no sign-off, so neither is given here for the derivative's A1.

Sanity check
------------

``make handoff`` fails unless every view of each level passes the check below and the comparison under Timing models. ``make handoff-selftest`` runs both on copies of the A0 views, and the check on a copy of the views of the derivative's A1, with one fault each and expects each copy to fail on its own fault: a LEF without ``lookup_valid``, a functional SDC whose ``clk`` reference register is not in the netlist, a shift SDC that sources the sign-off helper, a functional SDC without the output delays of the result ports, a functional SDC with the grade's table write budget, a functional SDC whose ``clk`` period is a Tcl default, a functional SDC whose comment on the reserve names no reserve over A0's 60 ps, one whose comment gives no reason, a check with the derivative's die against an A0 abstract in which ``lookup_valid`` lies 1 um further east and ``hsel`` and ``hwrite`` have changed places, a check of the views of the derivative's A1 with A0's die, against A0's abstract and with a layer list whose command names A0's GDS in place of the derivative's, a typical model without the clock-to-output arcs of ``lookup_ready``, and a slow model with every delay and requirement 5% larger.

- The database, DEF, netlist, parasitics and GDS equal the level's routed layout, and the die is the level's (202.986 x 169.830 um, 202.986 x 142.830 um in the derivative and its A1).
- The LEF's size equals the die, every port is a LEF pin with its direction on the die edge, ``clk`` and ``hclk`` are clocks, and the obstructions are as described above. The LEF of A1 and of the grade has the size, pins and obstructions of A0's, and the LEF of the derivative's A1 those of the derivative's. In the derivative every signal pin has A0's edge and layer, the pins of each edge keep A0's order, and the north and south pins keep A0's x positions.
- OpenSTA reads the three models, in which every port is a pin, ``clk`` and ``hclk`` are the only clocks, and the ``clk`` insertion falls from SS to TT to FF.
- Neither SDC sources a file, names the sign-off helper or takes a default from the reader's session (``info exists``). OpenSTA (``sta``, at TT, with the netlist and parasitics) reads each with the sign-off installation covered by an empty file system, so that a source of the helper fails. It must read each without an error or a warning (an object that matches nothing is a warning), find no unconstrained endpoint, unclocked register or loop (``check_setup``), find the clocks at their periods, time every port but the clocks, ``scan_en`` and the hold of ``rst_n``, and find each reference register within 2 ps of its clock's mean arrival. The functional SDC clocks ``clk`` at the level's period and times ``lookup_ready`` with the level's output budget and reserve outside the block, and the first port of each name in the other ``clk`` groups (``lookup_valid``, ``lookup_mask[0]``, ``lookup_index[0]`` and so on) with the group's budget. It sets ``lookup_ready_reserve`` once, to the level's value. The comment directly above it must name that value and no other figure, as a figure in ps or as no reserve, and give its reason with "because", "since" or "so". No other comment of the file may name another reserve.
- OpenSTA links the netlist, with every port and the 16 SRAMs, and reads the parasitics for every driver that has a load. It also reads the functional SDC at SS and FF, for the slacks under Port budgets.
- The spare map holds the cells of the level's spare list, each in the netlist with its master, inside the die, with the list's clock and change.
- The GDS has the one top cell ``plu``, the die's outline and the 16 SRAM instances. In A0, the grade and the derivative the layer list gives exactly the layers and shapes of the GDS. In A1 and the derivative's A1 the command on the list's first line compares the base's GDS (A0's or the derivative's) with the level's own, and every line reads as a line of the base-layer comparison, with no base layer among them.
