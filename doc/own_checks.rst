Chameleon-PLU own sign-off checks
=================================

The sign-off command does not measure every target of ``plu``. The clock tree limits, the SLVT share, the outline and the spare cells of the implementation plan (Chameleon-PLU implementation plan, Targets) are measured by the scripts in ``signoff/own`` on the final layout, and a four-state simulation shows that the control outputs are never unknown once their reset has acted. ``plu`` is one flat level, so flat timing across a hierarchy (parasitics of inner blocks read by their instance path) does not apply, and every figure is taken on the whole block.

Running the checks
------------------

The targets are defined in ``tools/own.mk`` and ``tests/rules/rules.mk``, which the top makefile includes.

.. list-table::
   :header-rows: 1

   * - target
     - work
   * - ``own-checks``
     - every check below on the final layout, with a tally of all items
   * - ``own-checks-selftest``
     - every check on a copy of its input with one fault, which it must fail
   * - ``reset-x``
     - the reset simulation of the RTL, the synthesized netlist and the final netlist
   * - ``reset-x-selftest``
     - the reset simulation of a copy of the RTL with one reset removed, which must fail
   * - ``rules``
     - every testbench run with the internal rule checker bound into the RTL
   * - ``rules-selftest``
     - the same runs on five copies of the RTL with one rule broken, each of which must fail

Each script prints one line per item, with ``PASS`` or ``FAIL``, the item, the figure, the limit in parentheses and the details. Lines that begin with ``INFO`` give figures without a limit. The last line is ``N passed, N failed``, and the script exits with 1 if any item failed or none was measured. A missing input, or a line of it that cannot be read, fails the item that needs it. ``own-checks`` ends with the tally of all runs, and a run that ends without its own tally counts as a failure.

The inputs are given by the variables below, each of which can be set on the command line.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - read by
   * - ``FINAL_DEF``
     - ``build/pnr/6_final.def``
     - every layout check
   * - ``FINAL_SPEF``
     - ``build/pnr/6_final.spef``
     - clock tree
   * - ``FINAL_NETLIST``
     - ``build/pnr/6_final.v``
     - reset simulation
   * - ``CLOCK_SDC``
     - ``constraints/plu_func.sdc``
     - clock tree
   * - ``PLACED_DEF``
     - ``build/pnr/3_place.def``
     - spare cells
   * - ``FLOORPLAN_DEF``
     - ``build/pnr/1_floorplan.def``
     - outline
   * - ``PIN_REFERENCE_DEF``
     - ``build/pnr/6_final.def`` (A0's final layout)
     - pin positions
   * - ``SPARE_MAP``
     - ``build/scan/spares.csv``
     - spare cells
   * - ``CHAIN_LISTING``
     - ``build/scan/chains.txt``, with the ``chainNN.txt`` files beside it
     - spare cells

The layout checks run in OpenROAD, one session each, on the cell and SRAM views of the ASAP7 platform and the settings of the layout flow (``flow/settings.tcl`` and ``flow/scan_settings.tcl``).

Checks
------

.. list-table::
   :header-rows: 1

   * - item
     - passes when
     - script
   * - ``insertion_clk_ss``, ``_tt``, ``_ff``
     - the latest arrival of ``clk`` at a flop is at most 350 ps, the specification's limit
     - ``clock_tree.tcl``
   * - ``skew_clk_ss``, ``_tt``, ``_ff``
     - the latest and earliest arrivals of ``clk`` at its flops differ by at most 80 ps, the specification's limit
     - ``clock_tree.tcl``
   * - ``tree_clk_ss``, ``_tt``, ``_ff``
     - the ``clk`` port drives buffers and inverters only
     - ``clock_tree.tcl``
   * - ``parasitics_ss``, ``_tt``, ``_ff``
     - the extracted parasitics are read
     - ``clock_tree.tcl``
   * - ``slvt_share``
     - SLVT cells are at most 32% of the counted cells, the specification's limit
     - ``vt_share.tcl``
   * - ``start_utilization``
     - cells and macros fill the level's starting utilization of the floorplan's core (0.46, and 0.55 for the compact derivative), within 0.005
     - ``outline.tcl``
   * - ``outline_fixed``
     - the final core and die are the floorplan's
     - ``outline.tcl``
   * - ``aspect_core``, ``aspect_die``
     - width over height is the level's aspect (1.2, and 1.43 for the compact derivative), within 1%
     - ``outline.tcl``
   * - ``pins_north``, ``pins_south``
     - every signal pin on the north or south edge of the reference layout is on the same edge at the same x, to the database unit
     - ``pins.tcl``
   * - ``spare_cells``
     - every cell of the spare map is in the layout with the map's master
     - ``spares.tcl``
   * - ``spare_area``
     - the spare cells take 2% of the cell area at placement, within 0.2 points
     - ``spares.tcl``
   * - ``spare_spread``
     - no point of the rows lies more than 1.5 pitches from a spare group
     - ``spares.tcl``
   * - ``spare_clock``
     - every spare flop is clocked by a leaf of the tree of its clock in the spare map, and at least two are on ``hclk``
     - ``spares.tcl``
   * - ``spare_chain``
     - every spare flop is on a scan chain of its clock in the spare map, joined as the chain listing gives
     - ``spares.tcl``
   * - ``PHASE.OUTPUT``
     - the control output is never X or Z in that phase of the reset simulation
     - ``tb/reset_x_tb.sv``
   * - ``PHASE.recovered``
     - after the reset, MODE_BUSY clears, eight vectors return and MODE reads 4
     - ``tb/reset_x_tb.sv``

Clock tree
~~~~~~~~~~

Each corner is timed in a session of its own, with the SS, TT or FF Liberty of the LVT and SLVT cells and the SRAM's single typical view. The functional constraints are read with the tree marked as built, so clocks are propagated, and the extracted parasitics are read from ``FINAL_SPEF``. If that file is missing, ``parasitics`` fails and the figures that follow come from placement estimates, which serves on the clock tree stage's database.

The sinks are the clock pins of the rising-edge flops of ``clk``. The SRAM clock pins are left out, because they are scheduled ahead of their launch registers on purpose (Chameleon-PLU implementation plan, Clocking). Every arrival is the late arrival with the constraints' 5% late derate, so insertion and skew are both read at the late edge and are about 5% above the figures without derate. A falling-edge flop or a sink without an arrival stops the check. ``hclk`` is measured alike and reported on an ``INFO`` line.

Not covered here: clock slew, pulse width and the arrival at registers on port paths (the sign-off clocks check), the SRAM clock schedule, the shift mode, and the annotation of every net (the sign-off parasitics check).

SLVT share
~~~~~~~~~~

Every standard cell of ``FINAL_DEF`` is counted by the flavour in its master's name. Cells whose LEF class is ``CORE SPACER`` (fill and decap cells) or ``CORE WELLTAP`` (taps) are left out, and ties, clock tree buffers and spare cells count. The SRAMs are not standard cells. A master without a flavour in its name stops the check. The share is by count, not by area or leakage.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The starting utilization is taken on the floorplan stage's database: the area of the scan netlist's cells (taps left out) plus the sixteen macros, over the core. The floorplan rounds the core up to whole rows and sites, which lowers the figure by less than 0.002. The outline is fixed at RTL freeze, so the final core and die must equal the floorplan's to the nanometre. The aspect is checked on both, because the die carries a margin of 2.16 um on every side. The final utilization, with the repair buffers and the spares, is reported on an ``INFO`` line. A derived level's settings file gives its own targets (``flow/plu_compact.tcl`` for the compact derivative), and the grade keeps A0's.

Pin positions
~~~~~~~~~~~~~

The north pins face the register file and the south pins the clock spine's corner, so every level keeps A0's. ``pins.tcl`` takes each signal port's pin whose shape touches the die's top or bottom edge in ``PIN_REFERENCE_DEF`` and requires the same port on the same edge at the same x, the centre of its shape, in ``FINAL_DEF``. Supply pins are left out. The west pins are not compared here, because the derivative's shorter west edge moves them by design, and sign-off's frozen check holds their order.

Spare cells
~~~~~~~~~~~

The spare map lists every spare cell with its master and planned place (Chameleon-PLU scan and spare cells, Spare cells). The metal-only revision can use only cells that A0 placed, so a spare that repair removed or resized fails ``spare_cells``. The spare area is the LEF area of the map's cells, over the cell area of ``PLACED_DEF`` without taps, fill and spares, because repair after placement adds cells that the spares were not sized for.

The spread is measured over a grid of points 2 um apart on the rows, leaving out placement blockages. For each point the distance to the nearest group centre is taken, and the largest is divided by the pitch that the same count of groups would have on a square lattice over the sampled rows. Such a lattice gives 0.71. The planned grid of this layout gives 1.17, because groups are dropped from it to reach the exact count and the channels are narrow. The limit of 1.5 fails a patch of four missing groups or a channel without groups. An ``INFO`` line lists the groups that lie more than 10 um from their planned place.

The spare map gives each group its clock, ``clk`` or ``hclk`` (Chameleon-PLU scan and spare cells, Spare cells). A spare flop is on a leaf of the tree when its clock pin is on a clock net, driven by a buffer or inverter whose path leads back to the port of that clock. A flop on the other clock fails ``spare_clock``, and so does a map with fewer than two flops on ``hclk``, which revision A1 needs beside the register slave. A flop is on its chain when the chain listing holds it on a chain of its clock, its ``SI`` is driven (through buffers and inverters only) by the flop or scan input listed before it, and its ``QN`` drives the ``SI`` of the flop listed after it, or the scan output. The values on the tie nets and the hold timing of the spare flops are not checked.

Released start of a metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only revision is cut on the layout that was released, and ``make signoff`` rebuilds that layout from its sources first. ``make a1-base`` (``make compact-a1-base`` on the derivative) compares the rebuilt start with ``runs/released_bases.txt``: the SHA-256 of the final DEF, and a digest of the GDS base layers, taken on every layer whose mask is not among M1 to M7 and V1 to V6, flattened, merged and sorted, with its texts. The GDS itself carries a time stamp, so it is not compared whole. Every A1 target runs the check first and stops on a mismatch, a missing file or a table without the level's rows. ``make a1-released`` holds A0's A1 DEF to its release 1.0 digest, and ``make compact-a1-released`` the derivative's A1 DEF to its release 1.3 digest, written from run D3's build. ``make ci-released-bases`` only reads the table and requires the rows of ``plu``, ``plu_a1``, ``plu_compact`` and ``plu_compact_a1``, because CI builds no routed layout.

``make a1-base-selftest`` (``compact-a1-base-selftest``) writes a copy of the start's DEF and of its GDS with one standard cell moved by a site and requires the check to fail on the DEF's digest with the moved DEF and on the base layers' digest with the moved GDS.

``make released`` (``grade-released``, ``compact-released``) holds a level's own final DEF, as it stands in its build folder, to its row in ``runs/released_bases.txt``: A0 to release 1.0, the derivative to release 1.2 and the grade to the digest written from run F1. It fails on a missing row or DEF. ``make released-selftest`` gives it a copy of the DEF with one line added, which must fail. ``make signoff`` runs it first in the sign-off job of each of the three levels.

Reset simulation
~~~~~~~~~~~~~~~~

``tb/reset_x_tb.sv`` runs in the simulator in four states, with every register unknown at the start. ``clk`` runs at 943 ps and ``hclk`` at 2.5 ns, offset so that no edges meet, and every input is held at a known idle value. The 1,200 MHz grade runs the same bench at the same periods, since the netlists carry no delays and the period changes nothing in them. The run has three phases.

.. list-table::
   :header-rows: 1

   * - phase
     - reset
   * - ``both``
     - ``rst_n`` and ``hresetn`` low together from the start, for 20 ``clk`` cycles
   * - ``core``
     - ``rst_n`` alone, asserted between edges, for 20 ``clk`` cycles
   * - ``bus``
     - ``hresetn`` alone, synchronous to ``hclk``, for 4 ``hclk`` cycles

``lookup_ready``, ``table_ready`` and ``result_valid`` are sampled at every falling edge of ``clk``, and ``hreadyout``, ``hresp`` and ``hrdata`` at every falling edge of ``hclk``, from the second rising edge of that clock after its reset is first asserted and to the end of the run. The first rising edge is left for the synchronous resets behind the reset synchronizer. After each release the bench polls STATUS until MODE_BUSY clears, sends eight vectors in 16-copy mode with table writes between them, and reads MODE back. That part is the ``recovered`` item, so that a unit stuck in reset cannot pass.

The netlists are simulated with the kit's cell models and without their timing. Tap, fill and decap cells are removed, and every flavour is mapped to the kit's RVT models, whose functions are the same. ``result_data`` and ``scan_out`` are data and are not checked. The tallies of ``reset-x`` and ``own-checks`` put the run before each item (``rtl``, ``plu`` for the synthesized netlist, ``6_final``), and a netlist that is missing fails.

Internal rules
~~~~~~~~~~~~~~

Two rules of the interface page (Chameleon-PLU interface, Lookups and Registers) cannot be seen at any port: when a bank's read register may load, and what the snapshot's ports-open bit holds. Sign-off's testbench may not reach inside the design, and sign-off reads the RTL without assertions, so its mutant check cannot catch a fault in either. ``tests/rules/plu_rules.sv`` holds three checkers, bound into ``plu_bank_array``, ``plu_round_clk`` and ``plu_round_hclk``, that assert the rules as the interface page states them:

- a bank's read register loads at the edge after each SRAM read of its bank (enabled and not written), at no other edge, and not after a read at an edge with the ``clk``-side reset asserted;
- a snapshot equals the state of one ``clk`` cycle of its round, counters, applied mode and ports-open bit together;
- the bit is clear in a snapshot taken after a ``clk``-side reset until the first mode received after it has been applied;
- the ``hclk`` side captures the bit and the applied mode with the snapshot.

``make rules`` builds the testbench in Verilator with assertions, with the RTL and the checkers, and runs all twelve runs of the sign-off configuration. A run fails on a checker message, BENCH FAIL, an error, a non-zero exit, a time-out of 120 s or a last line other than BENCH PASS. The check assumes ``scan_en`` low, and where the counters do not change a snapshot can match several cycles, which weakens the reset rule. It runs only in Verilator.

``make rules-selftest`` applies each of the patches in ``tests/rules`` to a copy of the RTL: the four control mutants that survive sign-off's mutant check (90 and 104 on the read-register enables of banks 14 and 4, 92 and 97 on the capture and load of the ports-open bit), and the bit set during the ``clk``-side reset. Each copy must fail a run. On run S4's RTL every copy failed, the four mutants in all twelve runs and the reset case in four.

Self-test
---------

``tests/own_checks/run.sh`` runs every layout check on the final layout and on a faulty copy of one input, at most four sessions at a time. A case passes when its item passed on the layout, failed on the copy, and the check exited with 1. The spare items start from a copy of the layout with every spare cell back at its planned place with the map's master, so that all of them pass there.

.. list-table::
   :header-rows: 1

   * - item
     - fault
   * - ``insertion_clk_ss``, ``skew_clk_ss``
     - limits lowered to 100 ps and 10 ps (``INSERTION_LIMIT_PS``, ``SKEW_LIMIT_PS``)
   * - ``tree_clk_ss``
     - the placed layout, which has no tree
   * - ``slvt_share``
     - every LVT cell made SLVT
   * - ``aspect_die``, ``outline_fixed``
     - the die a tenth lower
   * - ``start_utilization``
     - the floorplan without its top tenth of rows
   * - ``pins_north``
     - ``lookup_index[0]`` moved one M5 pitch (0.048 um) east
   * - ``spare_cells``
     - one spare gate renamed
   * - ``spare_area``
     - ten groups struck from the spare map
   * - ``spare_spread``
     - every spare cell at the place of the group beside the grant logic
   * - ``spare_clock``
     - one spare flop moved onto the net of the ``clk`` port, and separately the first ``hclk`` and the first ``clk`` spare flop swapped between their clock leaves
   * - ``spare_chain``
     - one spare flop struck from the chain listing
   * - reset simulation
     - the applied mode without its reset in ``plu_mode_ctrl``
