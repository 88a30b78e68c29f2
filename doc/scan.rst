Chameleon-PLU scan and spare cells
==================================

Every plain flip-flop of ``plu`` is replaced by a scan flip-flop in the layout, and the scan flip-flops are joined into sixteen chains from ``scan_in[i]`` to ``scan_out[i]``. Spare cell groups for the metal-only revision are added at the same time and their flip-flops join the chains. Synthesis sees none of this. The RTL carries the scan ports, with ``scan_out`` tied low, and the clock gates take their test enable from ``scan_en``.

Flow
----

The scripts run inside the layout stages, on the design those stages hold.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - work
   * - floorplan, after the power grid
     - ``flow/scan_swap.tcl``
     - replaces plain flip-flops by scan flip-flops
   * - placement, after global placement
     - ``flow/spares.tcl``
     - adds the spare groups
   * - placement, after ``flow/spares.tcl``
     - ``flow/scan_stitch.tcl``
     - stitches the chains and builds the ``scan_en`` tree
   * - after placement
     - ``flow/check_floorplan.tcl``
     - checks the placed design against the floorplan and scan targets

Spares come before stitching so that their flip-flops are stitched with the rest. If the stage sources the stitch first, the stitch adds the spares itself, and the later call of ``flow/spares.tcl`` finds them in place and does nothing. Both placement scripts leave new cells at their planned places, and the detailed placement that follows in the stage legalizes them. Shared procedures are in ``flow/scan_procs.tcl`` and the scan and spare targets in ``flow/scan_settings.tcl``. The chain count is ``scan_chain_count`` of ``flow/settings.tcl``.

Scan flip-flops
---------------

Each ``DFFHQNx<n>`` becomes ``SDFHx<n>`` of the same threshold flavour, so that its drive and the area assumed by the floorplan are kept. Both cells have only a ``QN`` output and store the complement of their input, so the function is unchanged while ``scan_en`` is low.

.. list-table::
   :header-rows: 1

   * - pin
     - connection
   * - ``D``, ``CLK``, ``QN``
     - as on the replaced flip-flop
   * - ``SE``
     - ``scan_en``
   * - ``SI``
     - the ``D`` net until stitching, then the previous ``QN`` of the chain or ``scan_in[i]``

The swap creates the new instance, moves the connections and gives it the old name, because the database refuses a master swap between cells with different pins. Until stitching, ``SI`` shares the ``D`` net. This adds no cell and no net that spans the die during global placement, and the flip-flop loads ``D`` whatever ``SE`` is.

Flip-flops that stay unscanned
------------------------------

No scan flip-flop has an asynchronous reset, so the two ``DFFASRHQN`` stages of the reset synchronizer (``u_rst_sync``) keep their cells. Both stages of every ``plu_sync`` instance also stay unscanned, because a chain that passes through or ends on a synchronizer's first stage fails the crossings check. A flip-flop is taken as a synchronizer stage when either rule holds:

- a level of its hierarchical name starts with ``u_`` and contains ``sync`` (``u_request_sync``, ``u_acknowledge_sync``, ``u_spare_sync``)
- its ``D`` pin is fed through buffers and inverters only from a flip-flop of the other clock, or from such a flip-flop

The second rule catches a synchronizer whose wrapper was renamed. The swap prints every unscanned flip-flop with the rule that kept it.

Chains
------

The clock of each scan flip-flop is traced from its ``CLK`` pin back through buffers, inverters and clock gates to the ``clk`` or ``hclk`` port. Every chain holds flip-flops of one clock only, so no lockup latch is needed. Chains are handed out one at a time to the clock whose chains are then longest, which gives the shortest longest chain that whole single-clock chains allow. Chains of one clock differ in length by one flip-flop at most.

Within a clock, the flip-flops are ordered along a Hilbert curve over their bounding box and cut into runs of equal length. Each run is a chain and stays in a compact region, so a chain of the macro field mostly keeps to one channel. Chains are numbered west to east by their centre, matching the order of the ``scan_in`` pins, and each chain starts at its end nearer to ``scan_in[i]``.

``QN`` of each flip-flop drives ``SI`` of the next, so every stage inverts. With ``scan_en`` high, a bit b shifted in from ``scan_in[i]`` is held as b inverted k times in the flip-flop at position k (k = 0 next to ``scan_in``), counting the stored value as the complement of ``QN``. It leaves at ``scan_out[i]`` after L clocks in a chain of length L, inverted L times.

The stitch removes the tie cells and port buffers that drove ``scan_out`` before. It also removes any buffers that timing-driven placement put on ``scan_en``, and then gives ``scan_en`` a tree of ``BUFx4f`` buffers, each driving at most 24 pins along a run of the same Hilbert order. Above the leaf level, buffers are joined three at a time up to a single top buffer, which is fed from the pin through ``BUFx4f`` repeaters at most 80 um apart, the first at the pin, because 58 fF of wire on the top net alone gave a 0.65 ns edge. The tree, its nets and the ``scan_en`` net are dont_touch. Without that, area recovery in timing repair merged its clusters into chains of up to five buffers with 52 pins a net.

The stitch writes the chain listing that the shift simulation reads, into ``build/scan`` or the folder named by ``SCAN_REPORT_DIR``. The spare map goes to the same folder.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``build/scan/chains.txt``
     - one line per chain with its number, clock, length, and scan input and output ports
   * - ``build/scan/chainNN.txt``
     - the flip-flops of chain NN in shift order, from ``scan_in`` to ``scan_out``
   * - ``build/scan/spares.csv``
     - name, master, planned place in um and clock of the group (``clk`` or ``hclk``) of every spare cell

Spare cells
-----------

Spare cells take 2% of the logic cell area, which counts every standard cell but taps, fill and the spares themselves. The area is split into groups of the cells below, all LVT.

.. list-table::
   :header-rows: 1

   * - cells
     - inputs
   * - 2 ``SDFHx1``
     - ``D`` low, ``CLK`` on the group's clock, ``SE`` on ``scan_en``, ``SI`` and ``QN`` on a chain of that clock
   * - 2 ``NAND2x1``, ``AOI21x1``, ``AOI22x1``, ``XOR2x1``
     - low
   * - 2 ``NOR2x1``, 2 ``INVx1``, ``OAI21x1``, ``OAI22x1``
     - high
   * - ``TIELOx1``, ``TIEHIx1``
     - drive the inputs of their group

The groups lie on an even grid over the standard-cell area, which is the north band, the channels and the east column above the macro field. Rows of groups are one pitch apart, and each free stretch of a row gets groups at the same pitch, at least one however narrow, so every channel holds a column of groups. The pitch is the largest that still gives the group count that 2% needs, and surplus sites are dropped from the wider stretches only, so that every channel keeps its column, to reach that count exactly. A group planned inside a placement region (a channel or the result band) joins that region, and every group is fixed after the first legalization, because the legalizer keeps cells that are not members out of a region. The grid point nearest to the centre of the grant logic (instances named ``u_grant``) is moved onto it, and that group is named ``spare_grant``. The others are ``spare_g000`` and up, counted from the south-west.

Every group is clocked by ``clk`` except the two nearest the register slave, which are clocked by ``hclk``, so that revision A1 finds ``hclk`` flip-flops beside the slave for its write-forced status bit. The slave is the centre of the instances under ``u_ctrl.u_slave`` and ``u_ctrl.u_round_hclk``, and the distance is taken from the planned place of each group along the axes. ``spare_grant`` is never moved to ``hclk``, because the grant logic is in the ``clk`` domain. The count and the instance patterns are ``spare_hclk_groups`` and ``spare_hclk_logic`` in ``flow/scan_settings.tcl``. The spare map gives the clock of each group, and the placement log names the ``hclk`` groups.

The gates, ties and tie nets are marked dont_touch so that repair leaves them. The spare flip-flops are dont_touch during placement repair and again once the clock tree is built, but free while it is built, because the clock tree builder stops on a dont_touch sink. They are connected to the port of their clock, and the tree builder puts them on a leaf of that clock near by. The stitch traces their clocks like those of every other scan flip-flop, so the ``hclk`` spares join the ``hclk`` chain.

Placed design check
-------------------

``flow/check_floorplan.tcl`` reads a placed DEF (or a database of the placer) named by ``CHECK_DESIGN``, with ``flow/settings.tcl`` or the file named by ``FLOW_SETTINGS``. It prints one line per check and exits with 1 if any check fails. A check that cannot run, for a missing setting or missing data, fails with the reason.

.. code-block:: sh

   CHECK_DESIGN=build/pnr/3_place.def openroad -exit flow/check_floorplan.tcl

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - utilization
     - logic and macro area over the core is within 0.03 of ``core_utilization``
   * - aspect
     - core width over height is within 2% of ``aspect_ratio``
   * - macro_field
     - ``macro_rows`` times ``macro_columns`` macros are fixed, flush with the core's south-west corner
   * - macro_halo
     - no row comes within ``macro_halo`` of a macro, and a macro halo, where set, is as wide
   * - macro_orientation
     - the west macro of each pair is mirrored (MY), the east one is not (R0), and the channel between them is ``channel_min_width`` or wider
   * - pin_sides
     - lookup and result pins are on the north edge, table and AHB pins on the west, ``clk``, ``rst_n`` and scan pins on the south, each on its planned layer
   * - pin_clock
     - ``clk`` is in the east column, ``east_column_width`` from the core's east edge
   * - lane_order
     - the pins of lane L lie together, west of those of lane L+1
   * - routing_layers
     - ``signal_layers`` lies within M1 to M7 and ends on M7, and any signal wire stays there
   * - scan_chains
     - ``scan_chain_count`` chains run from ``scan_in[i]`` to ``scan_out[i]`` through buffers and scan flip-flops, each on one clock, every scan flip-flop on one chain, none a synchronizer, balanced as above
   * - scan_enable
     - every scan flip-flop's ``SE`` is reached from ``scan_en``, and no net of its tree drives more than 24 pins
   * - spares
     - spare area is 2% of the logic area within 0.2 points, and ``spare_grant`` lies within 10 um of the grant logic's centre

``tests/floorplan_check/run.sh`` runs the check on a placed DEF (``PLACED_DEF``, by default ``3_place.def`` in ``PNR_DIR``) and on four copies, each with one fault: a north pin moved to the south edge, a west macro unmirrored, one ``SI`` disconnected and the spares renamed. It passes when each fault fails its own check, which passed on the placed design, and the check exits with 1.

Shift simulation
----------------

``tb/scan_shift_tb.sv`` shifts pseudo-random bits through all sixteen chains of a layout netlist at once, with ``scan_en`` high and both clocks at 10 ns in phase. It reads the chain lengths from ``build/scan/chains.txt`` (plusarg ``chains``). Before every rising edge it compares each ``scan_out[i]`` with the bit that entered L clocks earlier, inverted L times. A chain passes when all of at least 64 such bits match, and an unknown value counts as a mismatch. The testbench ends with one line per chain and a count of chains passed and failed.

``make scan-shift`` runs it on the routed netlist (``6_final.v`` in ``PNR_DIR``, or ``SCAN_NETLIST``) with the kit's cell models. ``make scan-shift-selftest`` also runs it with chain 0 listed one flip-flop short and expects that run to fail. The commands are in ``tools/scan.mk``.
