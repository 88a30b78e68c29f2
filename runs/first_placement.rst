First placement of the synthesized netlist
==========================================

The first runs took the netlist of the first synthesis (23,300 cells, 3,800 flops, 3,317 um2 of cells) through ``make place``. Timing is read at SS in mode ``func`` on estimated wires, with the placer aimed at sign-off, which reads the ``lookup_ready`` path 50 to 75 ps slower than the Liberty tables alone.

Outline too narrow
------------------

With a 14 um east column the floorplan stage stopped::

   floorplan: core 197.046 x 164.160 um at 0.46 utilization, channel 12.32 um
   floorplan: channel width 12.32 um is below the 13.0 um floor

The netlist came out at about half of the planned cell area, so the outline at 0.46 is 197 um wide and leaves 63 um beside the macros. The east column was narrowed to 8 um, which still holds the 35 south pins two M5 tracks apart and a trunk buffer 3 um from the edge. The channels are now 13.7 um wide. ``make test-floorplan`` runs the stage at 0.60 utilization and expects the same stop.

Registers away from their macros and pins
-----------------------------------------

The next placement met timing, but the placer had pulled each bank's read register toward the 16 lanes that read it, and each lane's result register toward the middle of the band:

.. list-table::
   :header-rows: 1

   * - register
     - where it was placed
     - where the plan puts it
   * - read register of bank 0
     - (45, 83) um, above bank 2
     - channel 0, x 19 to 33 um
   * - result register of lane 0
     - (89, 147) um
     - under its pins at x 4.5 um, y 164 um

Inclusive regions now hold the read registers and their clock gates in the channel segment beside their banks, and each lane's result register in a 6 um band under its pins. The select logic between them then packed into the middle of the band, and a trial global route overflowed there. A sweep of the placement density settled at 0.35:

.. list-table::
   :header-rows: 1

   * - regions
     - density
     - worst slack (ps)
     - crossbar (ps)
     - overflowing gcell edges
     - fullest gcell
     - wire (mm)
   * - no
     - 0.60
     - 59.0
     - 180.3
     - 44
     - 101%
     - 527
   * - yes
     - 0.60
     - 51.0
     - 136.4
     - 2,194
     - 114%
     - 585
   * - yes
     - 0.45
     - 46.2
     - 115.9
     - 1,892
     - 100%
     - 610
   * - yes
     - 0.40
     - 43.8
     - 126.1
     - 1,244
     - 97%
     - 621
   * - yes
     - 0.35
     - 39.1
     - 94.2
     - 654
     - 95%
     - 631
   * - yes
     - 0.30
     - 14.0
     - 94.2
     - 796
     - 94%
     - 646

Overflow counts the gcell edges over the capacity left by the router's layer adjustments (M2 0.5, M3 0.4, M4 0.3, M5 to M7 0.2). All of them still had free tracks.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - aimed at sign-off
     - by the tables alone
   * - worst setup slack, TNS
     - 39.1 ps, 0
     - 112.5 ps, 0
   * - grant loop (to the replay mask)
     - 179.5 ps
     - 264.5 ps
   * - ``lookup_ready`` beyond its 60 ps reserve
     - 39.1 ps
     - 112.5 ps
   * - row and write data to the farthest bank (14)
     - 188.1 ps
     -
   * - crossbar
     - 94.2 ps
     - 328.4 ps

Cell area is 15,667 um2 with taps and macros, 0.483 of the core, and 14.3% of the cells are SLVT. A trial clock tree of the next stage on this placement gave 316 ps of insertion at SS and 70 ps of skew over the flops of ``clk``, against 285 ps and 42 ps before the regions. A static drop estimate on the placed grid, fed at the M9 pins, gave 1.2% on each rail with the SS library's power (68 mW, 48 mW of it in the SRAMs).

Not checked: routing beyond a trial global route, the grid against the DRC deck (the via cut pitches follow the kit notes but were not run), and IR drop with the sign-off corner and activity. Hold is not judged before the clock tree. One scan output was timed on the wrong clock until its constraint traced the port's net through the terminal, and the runs before that fix show it as the worst path.
