Chameleon-PLU integration
=========================

Chameleon-PLU is delivered to the chip as the hardened block ``plu``, one flat ASAP7 layout with sixteen ``fakeram_256x64`` SRAMs, clocked by ``clk`` at 943 ps and ``hclk`` at 2.5 ns. The views are those of revision A0, whose routed layout passes the sign-off command. Its ports and their behaviour are specified in the interface page (Chameleon-PLU interface).

Views
-----

``make handoff`` writes the views from the routed A0 into ``build/handoff/`` and checks them. The layout session and the timing models run again only when the content of their inputs changes.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``plu.gds``
     - merged layout, top cell ``plu``
   * - ``plu.lef``
     - abstract with outline, pins and obstructions
   * - ``plu.v``
     - final netlist
   * - ``plu.spef``
     - parasitics extracted from the routed layout
   * - ``plu_SS.lib``, ``plu_TT.lib``, ``plu_FF.lib``
     - timing models, in the libraries ``plu_SS``, ``plu_TT`` and ``plu_FF``, each with the cell ``plu``
   * - ``plu_func.sdc``, ``plu_shift.sdc``
     - the block's constraints in the functional and the scan shift mode
   * - ``plu_spares.csv``
     - spare cells by name, master, lower left corner (um) and clock
   * - ``plu_clocks.rpt``
     - clock arrivals at the register clock pins at each corner
   * - ``check.log``
     - result of the sanity check

The kit has no layout for ``fakeram_256x64``, so its 16 instances are empty cells in ``plu.gds`` and the SRAM's own layout must be merged into them. The netlist contains the tap and filler instances of the layout, which have no timing view, so OpenSTA links them as empty cells with a warning. One extraction serves every corner, as it does in sign-off.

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
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` (35 pins, at the southeast corner)

``clk`` is at x = 200.316 um on the south edge and ``hclk`` at y = 126.252 um on the west edge. Both are marked ``USE CLOCK`` in the LEF. The LEF blocks M1 to M7 over the whole die and M8 along the supply straps. M9 holds only the supply straps, which are pins over their full length, so the chip may route on M9 and on M8 between the straps.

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

The block's static IR drop is at most 3% of the supply per rail (21 mV at TT, 0.7 V), fed ideally at its M9 pins and counting 1.5 mW for each SRAM. A0 drops 1.46% (10.2 mV) on VDD and 1.44% (10.1 mV) on VSS on the sustained workload, which draws 96.2 mW at TT, 72.2 mW of it in the SRAMs. The chip's own drop up to the M9 pins comes on top of these figures.

Clocks
------

``clk`` and ``hclk`` are asynchronous to each other. Every crossing between them lies inside the block. The arrivals below are measured from each clock pin, driven as by ``BUFx4_ASAP7_75t_L``, on the extracted wires of the routed A0. The SRAM clock pins are not counted.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - ``clk``
     - SS
     - 230.3
     - 256.0
     - 286.1
   * - ``clk``
     - TT
     - 175.9
     - 196.1
     - 217.1
   * - ``clk``
     - FF
     - 145.4
     - 163.7
     - 183.7
   * - ``hclk``
     - SS
     - 123.6
     - 134.1
     - 144.7
   * - ``hclk``
     - TT
     - 91.4
     - 101.4
     - 109.9
   * - ``hclk``
     - FF
     - 72.4
     - 82.8
     - 90.0

Sign-off's own extraction places the mean of ``clk`` at 257.7, 197.9 and 165.5 ps. The port budgets below count from the mean arrival at the block's registers, so the chip's registers that exchange data with the block must be clocked at that time. The chip's tree must therefore reach the block's clock pin earlier than its own registers by the block's mean arrival. The timing models carry the tree as minimum and maximum clock tree arcs, tabulated by the slew at the pin.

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

Both clocks must run while either reset is asserted. ``rst_n`` is bounded by one ``clk`` period (943 ps) to the synchronizer without clock latency and has no hold check, so it may come from any domain. ``hresetn`` is timed as an AHB-Lite input with the budget below, so it must be driven from the ``hclk`` domain. No port accepts a transfer while the logic behind it is in reset. What each reset does alone is specified in the interface page (Chameleon-PLU interface, Resets).

Port budgets
------------

The budgets give the time taken outside the block, counted from the mean clock arrival at the block's registers. Every minimum is 0. The clock uncertainty is 28 ps for setup and 8 ps for hold. Every input is driven as by ``BUFx4_ASAP7_75t_L``, and every output drives 4 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - direction
     - outside the block
   * - ``lookup_valid``, ``lookup_mask``, ``lookup_index``
     - ``clk``
     - in
     - 380 ps
   * - ``table_valid``, ``table_addr``, ``table_data``
     - ``clk``
     - in
     - 470 ps
   * - ``lookup_ready``
     - ``clk``
     - out
     - 330 ps, timed at 390 ps in A0
   * - ``result_valid``, ``result_data``, ``table_ready``
     - ``clk``
     - out
     - 330 ps
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - ``hclk``
     - in
     - 1250 ps
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - out
     - 1250 ps
   * - ``scan_in``, ``scan_out``
     - clock of the chain
     - in, out
     - a fifth of the period

``lookup_ready`` keeps 60 ps of its path in reserve in A0 for the gate that A1 adds. Sign-off finds every budget met, with ``lookup_ready`` 115.7 ps beyond its reserve. In the scan shift mode (``plu_shift.sdc``) both clocks run at 10 ns with ``scan_en`` high, and every port has 2 ns outside the block.

Timing models
-------------

Each model is written with its corner alone loaded, from the functional constraints without the driving cells, so no model carries another corner's delays or a driver's delay on the clock pin. The arcs carry no on-chip variation derate, and the chip derates them as it derates its own cells. The models leave out the bounds on the crossings between ``clk`` and ``hclk``, which apply only to paths inside the block.

The SRAM has only a typical timing view, which the block's constraints derate by 10% at every corner. Paths through the SRAMs (the row, enable and write data into each bank, and the read data into the read registers) are therefore estimates at SS and FF, and so are the power and IR drop figures, which rest on the SRAM's stated 1.5 mW. These paths lie wholly inside the block, and no path from or to a port passes through an SRAM.

Constraints
-----------

``plu_func.sdc`` and ``plu_shift.sdc`` are the block's own constraints, each with its common part written in. They source ``/opt/signoff/sdc.tcl``, the sign-off command's file that defines ``at_mean_arrival``, which places the port delays at the registers' mean clock arrival. For that, the clock tree must exist (``set ::clock_tree_built 1`` before they are read), or the delays count from the ideal clock edge.

Spare cells
-----------

``plu_spares.csv`` lists the 660 spare cells with their masters and clocks, at their positions in the routed A0. A1 takes its gates from these cells. The flops of the two groups nearest the register slave (``spare_g029`` and ``spare_g022``) are clocked by ``hclk`` and all other spare flops by ``clk``.

Revision A1
-----------

A1 is not yet built, and no view of it exists. It changes only the block's metal, connecting spare cells placed in A0, to add write priority and the write-forced status (Chameleon-PLU interface, Revision A1). A chip that integrates the A0 views therefore has ``lookup_ready`` without write priority, and STATUS.WRITE_FORCED reads 0.

Sanity check
------------

``make handoff`` fails unless every view passes the check below, and ``make handoff-selftest`` shows that a LEF without one pin fails it.

- The LEF's size equals the die, every port is a LEF pin with its direction on the die edge, ``clk`` and ``hclk`` are clocks, and the obstructions are as described above.
- OpenSTA reads the three models, in which every port is a pin, ``clk`` and ``hclk`` are the only clocks, and the ``clk`` insertion falls from SS to TT to FF.
- OpenSTA links the netlist, with every port and the 16 SRAMs, reads the parasitics for every driver that has a load, and reads both constraint files without an error or warning.
- The spare map holds the spare cells of placement, each in the netlist with its master and inside the die.
- The GDS has the one top cell ``plu``, the die's outline and the 16 SRAM instances.
