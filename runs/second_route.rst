Second route
============

These runs took the netlist of a new synthesis of the changed RTL (25,011 cells, 3,998 flops, 3,576 um2 of cells, against 24,230, 3,922 and 3,402 um2 before) through ``make place cts route eco final gds picture``. The layout was then read by ``signoff --only routing,electrical,slack,clocks,placement,macros,grid,power,ir``, by the own sign-off checks and by both equivalence checks. Flow figures are setup at SS and hold at FF on extracted wires, and sign-off figures are its own extraction.

SRAM rows
---------

The lowest pin of each north SRAM (``rd_out[0]``) lies 0.048 um above the macro's edge. With the rows abutting, it stood 0.048 um from the M4 obstruction of the SRAM below, where the technology LEF asks 0.072 um next to wide metal. The north row is now lifted by a gap, and a placement blockage covers the gap over each macro. One M4 pitch (0.048 um) cleared the pins, but the router then marked the two obstructions themselves, 0.048 um apart, with 14 markers along the gap::

   violation type: Metal Spacing
   	srcs: inst:u_banks.g_bank\[0\].u_sram.u_ram inst:u_banks.g_bank\[1\].u_sram.u_ram
   	bbox = (2.1600, 44.1600) - (18.8800, 44.2080) on Layer M4

The gap is therefore two M4 pitches (0.096 um), which keeps every SRAM pin on its track and leaves no marker. The macro field is 84.096 um tall. The orientation rule and the channel check are unchanged, and the channels are 14.23 um wide at the new outline.

The new outline also gave a channel of 14.2265 um, at which the macros of neighbouring pairs rounded to overlapping edges and the floorplan stopped (``MPL-0041``). The channel width is now cut to whole database units.

Supply straps
-------------

The M8 and M9 straps are 1.6 um wide and were 0.4 um apart. The LEF asks 1.0 um between wires 1.0 um wide or wider over a run of 1.8 um, so the spacing is now 1.0 um. Width and pitch are unchanged, and the static drop is 1.54% on VDD and 1.41% on VSS at TT with 1.5 mW per SRAM, against the 3% target.

Scan enable tree
----------------

The top level of the ``scan_en`` tree was one net from the southeast pin to seven buffers spread over the north band, with 58 fF of wire. A stronger driver at the pin hardly helped, because the wire itself set the edge (slowest edge at a tree buffer with the extracted final layout):

.. list-table::
   :header-rows: 1

   * - driver of the top net
     - slowest edge (ns)
   * - ``BUFx4`` (the constraints' port driver)
     - 0.65
   * - ``BUFx16f``
     - 0.61
   * - ``BUFx24``
     - 0.61

Once the loads fit on one net, the stitch now joins them three at a time until one buffer is left, and that buffer is driven from the pin by a chain of ``BUFx4f`` repeaters at most 80 um apart, the first at the pin. The slowest edge at a tree buffer is now 0.09 ns, and sign-off reads 0.22 ns at the slowest ``SE`` pin.

Port buffers
------------

The placement stage now buffers every port that switches, with both directions named, because without them the placer left out the ports that the constraints drive or load. The first try let later repair place rebuffers up to 105 um from the pin in front of the port buffers. Each buffer is now moved onto its pin and fixed there after the first legalization, and the buffer and the port's net are dont_touch. Buffers under a result lane join that lane's region, so that the legalizer keeps them in the band. Of 1,398 port buffers, the farthest lies 5.7 um from its pin. Ports held by case analysis (``scan_en``) and the clocks get none, and ``scan_en`` has its repeater at the pin.

Spare cells
-----------

The 11 channel groups had been placed up to 74 um from their planned places, because the legalizer keeps every cell that is not a member out of a placement region, and the channels are regions. The groups on the top row of sites also stood partly above the core. A group planned inside a region now joins it, the top row is moved inside the core, and all groups are fixed after the first legalization. No group ends more than 1.9 um from its planned place.

The planned grid itself then gave a spread of 1.57 pitches, because the surplus sites had been dropped at even steps over all sites, and two of them were channel sites at the far end of a channel. Surplus sites are now dropped from the wider stretches of the band only.

Two spare flops had been resized to x2 by the placement stage's repair. The spare flops are now dont_touch during that repair, free while the tree is built (the tree builder stops on a kept sink), and dont_touch again from the tree on.

Global route
------------

With the new netlist, global routing overflowed M4 by one track at 5 to 10 gcell edges just above the middle of the macro field, in the column of an M5 strap pair whose via stacks to the rails take M4 tracks. The same overflow appeared with the previous layout scripts on the new netlist, so it comes with the synthesis. Cell density there is 30 to 40%, close to the rest of the band, so the demand is wire passing through. The reserve is now 0.05 on M4 and 0.10 on M6 (0.15 on the vertical layers and 0.25 on M2 as before). The global route then has no overflowing edge, and the detailed route leaves no marker.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - second route
   * - setup WNS and TNS at SS, flow
     - 14.8 ps, 0
     - -8.0 ps, -10.8 ps
   * - setup WNS and TNS at SS, sign-off
     - 88.7 ps, 0
     - 68.4 ps, 0
   * - ``lookup_ready`` output setup at SS, sign-off
     -
     - 107.8 ps
   * - hold WNS at FF, flow and sign-off
     - 6.8 ps, 12.1 ps
     - 4.0 ps, 11.0 ps
   * - overflowing gcell edges before detailed routing
     - 0
     - 0
   * - router markers, flow and sign-off
     - 25, 8
     - 0, 0
   * - slew limits missed, sign-off
     - 7 pins, worst 0.65 ns
     - 0, worst 0.26 ns
   * - ports without a buffer
     - 189
     - 0
   * - static drop at TT, VDD and VSS
     - not run
     - 1.54%, 1.41%
   * - power at TT on the workload
     - not run
     - 95.9 mW, 72.2 mW of it in the SRAMs
   * - ``clk`` insertion and skew at SS, flow
     - 285 ps, 18 ps
     - 287 ps, 17 ps
   * - ``clk`` mean arrival at SS, skew and clock slew at TT, sign-off
     - 259 ps, 16 ps, 29 ps
     - 260 ps, 19 ps, 28 ps
   * - SLVT share
     - 27.0%
     - 26.0%
   * - cells by threshold, and area with macros
     - 37,872, 16,266 um2
     - 40,483, 16,649 um2
   * - spare spread, and groups over 10 um from their place
     - 3.93 pitches, 11
     - 1.17 pitches, 0

The flow's own figures aim at sign-off and read the ``lookup_ready`` output 8 ps short, through the kept gate, a rebuffer and the port buffer, while sign-off reads 107.8 ps in hand on that output. The worst sign-off setup path is now a table write input::

   pass setup/func/SS | 0.06842 ns (at least 0), table_addr[7] to u_wbuf.write_row[2]$_DFFE_PP_/D
   pass output_setup/func/SS | 0.10775 ns (at least 0), u_grant.first[11]$_DFF_P_/QN to lookup_ready
   pass hold/func/FF | 0.010954 ns (at least 0), u_banks.g_bank[3].read_q[52]$_DFF_P_/QN to u_banks.g_bank[3].read_q[3]$_DFF_P_/SI
   pass port_buffers | 0 ports meet logic with no buffer or pad between
   pass drop/VDD | 1.5386 % (at most 3), 10.8 mV at clkbuf_leaf_2_clk_trunk11688 (68.256, 58.05)
   pass rules | 0 violations

All nine sign-off groups passed (placement, macros, grid, routing, electrical, slack, clocks, power and IR drop), and the own checks ended ``own-checks: 85 passed, 0 failed``. The equivalence check proves the final netlist equal to the placed one, and the final netlist equal to the RTL with ``scan_en`` held low. The floorplan check passed every item on the placed design.

The stages took 2 min 8 s for placement and the tree (4 threads), 1 min 54 s for the route (8 threads), 3 min 53 s for the repair on the routed database, the final stage, the GDS and the picture, and sign-off 10 min.

What failed or was not checked
------------------------------

Sign-off's ``drc``, ``lvs`` and ``antenna`` checks and its remaining timing groups (``corners``, ``parasitics``, ``sdc``, ``constrained``, ``exceptions``) were not run on this layout, and neither was the scan shift simulation. The power and drop figures come from the workload run without cell delays, with each SRAM counted at 1.5 mW. The floorplan check's self-test and the narrow outline test were not rerun.

.. image:: pictures/a0_final.png
   :alt: final layout of plu with the signal wires on M5 to M7
