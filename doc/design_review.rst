Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it and recomputing its budgets. A second review of the plan followed with four more cases (S1 to S4). Each row gives the failing case, its severity, the fix now in the plan and the interface page, and the test or run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - 1-copy mode, a vector with lanes 0, 5, 9 and 12 on bank 3 (rows 0 to 3). A registered ready let a conflict-free vector into a queue behind it, and it returned 7 cycles after acceptance (19 with 16 lanes on one bank), against a limit of 6.
     - high
     - No queue in front of the active stage. ``lookup_ready`` is high only when the current grant finishes the active vector, so an accepted vector is granted in the next cycle.
     - bench ``test=conflicts`` (this case, then a conflict-free vector), with the latency assertion on every vector in every run
   * - DR2
     - 8-copy mode, lanes 1 and 2 want row 6 of bank position 0, lane 0 takes bank 0 and lane 2 takes bank 2. Lane 1's partner bank already reads its word, yet lane 1 was replayed.
     - medium
     - The partner pass also serves a lane whose partner bank was granted in the home pass to the same word.
     - bench ``test=conflicts``, grant cycles checked against the reference model; pipeline model in ``make model``
   * - DR3
     - Two MODE writes in consecutive ``hclk`` cycles changed the register while the first value crossed (torn or lost). ``hresetn`` one cycle after a write did the same. ``rst_n`` alone in 4-copy mode reset the applied mode while MODE still read 4.
     - high
     - MODE and CONTROL cross in continuous rounds from a held copy loaded only between rounds. The ``clk`` side applies the received mode whenever it differs from the applied one, after draining, and follows MODE again within one round after either reset.
     - bench ``test=mode_change``, ``test=reset_bus`` and ``test=reset_core``, each checking the applied mode and a lookup in the first cycle after
   * - DR4
     - The slave's own reset synchronizer still held it in reset after ``hresetn`` rose, so the first write completed with OKAY and was lost. AMBA also requires HREADYOUT high during reset.
     - high
     - ``hresetn`` is used directly as a timed input, released synchronously by the system. ``hreadyout`` is high with OKAY during reset.
     - bench ``test=reset_bus`` (a write and a read in the first cycle after ``hresetn`` rises, ``hreadyout`` checked during reset)
   * - DR5
     - A gate of A1 in the grant loop or on a queue load enable costs 40 to 60 ps at SS, and A1 may not resize. A gated queue enable lost a vector. The force flag can last less than one ``hclk`` period, so a level synchronizer missed it. A constant STATUS bit has no read mux after synthesis.
     - medium
     - No queue, so A1 gates only ``lookup_ready``, whose output path keeps 60 ps of slack in A0. Kept two-input gates with a tied input sit on ``lookup_ready`` and on STATUS bit 1, and a spare synchronizer and a spare group are placed in A0. The write-forced event crosses as a stretched level (see S4).
     - A1 run E3 (``a1_2.rst``): ``lookup_ready`` meets the full 330 ps with 48.1 ps of slack at SS through the two added gates, which with the write-issue term take about 68 ps, 8 ps more than the reserve, so A1 rests on A0's 56.4 ps beyond it; the changes take 17 and 23 spare cells; A1's netlist is proved equal to the A1 RTL and its resynthesis; the frozen check and the layer comparison find no base-layer change
   * - DR6
     - With no traffic during reset, a counter's clock-gate enable stayed low, so the counter never took its synchronous reset.
     - medium
     - Every clock gate whose registers take a reset has the reset in its enable.
     - bench ``test=reset_core`` and ``test=ahb`` (every counter read after each reset); four-state reset simulation
   * - DR7
     - The grant budget of 820 ps used typical flop figures. At SS the flop takes about 115 ps, leaving 755 ps, and the grant logic plus 80 to 115 ps of wire to a row register in the far southwest channel does not fit.
     - high
     - The row, enable and bank-select registers sit beside the grant logic, and the next cycle carries them to the macros.
     - routed timing at SS: 76.7 ps of slack into the grant loop's pending register, and 195.1 ps on the row and write-data path to bank 0 in the far southwest (``a0_signoff_3.rst``; placed figures in ``first_placement.rst``)
   * - DR8
     - With 4,500 um2 of cells instead of 6,000 the 46% outline is 202.6 um wide, and the macro rows with 18 um channels need 205.8 um.
     - medium
     - The channel width follows from the outline, with a floor of 13 um, and the floorplan script fails below it.
     - floorplan check, seen to fail on a narrow outline; the outline from the first synthesis
   * - CK1
     - Risk without a shown failure: insertion from the southeast corner was estimated at 280 to 360 ps at SS against the 350 ps limit.
     - medium
     - The trunk branches at the middle of the macro field's north boundary, with SLVT buffers on M5 to M7, and insertion is measured from the first placement on.
     - own clock check on the routed A0: 286.3 ps of insertion and 19.6 ps of skew at SS, 217.1 and 13.8 at TT, 183.6 and 15.4 at FF (``a0_signoff_3.rst``)
   * - S1
     - 8-copy mode, every vector enables lanes 0 and 1 with indexes 0 and 2. The partner pass finishes each vector in one grant cycle, but a ready decoded from home conflicts alone stayed low, so one vector was taken every second cycle.
     - medium
     - ``lookup_ready`` is decoded from an all-served signal that covers both passes, and the path to the pin is budgeted with the 60 ps for A1.
     - bench ``test=conflicts`` (one acceptance per cycle in this case); pipeline model in ``make model``; routed timing of the ``lookup_ready`` path (115.7 ps beyond the A1 reserve)
   * - S2
     - After a MODE write the new value waits for the current round, and ``table_ready`` stays high in the old mode. A table word accepted then is written with the old bank map and lost when the mode changes.
     - medium
     - STATUS.MODE_BUSY is set by the MODE write and clears only when the ``clk`` side reports that value applied. Software polls it before loading the table.
     - bench ``test=mode_change``
   * - S3
     - After ``rst_n`` alone both ready outputs rose before the programmed mode had returned, so a word written in that window went to the reset mode's bank map.
     - medium
     - After ``rst_n``, ``lookup_ready`` and ``table_ready`` stay low until the first MODE value received since the reset has been applied.
     - bench ``test=reset_core`` (lookup and table write offered in the first cycle after the reset)
   * - S4
     - In A1 the write-forced event crossed as a toggle. A reset of either domain alone returned one side's toggle to 0 and set the sticky bit falsely after an odd number of forced writes.
     - medium
     - The event crosses as a level that resets to 0 and is high for four ``clk`` cycles per forced write, and it sets the sticky bit directly. Its flops and synchronizer are reserved as spares in A0.
     - rule in the interface page (Revision A1); A1 bench ``test=forced`` resets ``rst_n`` alone and then ``hresetn`` alone after an odd number of forced writes and a clear, and reads the bit 0 after each; sign-off's crossings check on A1 (run E2) finds the level's path into the spare synchronizer

Review of the signed-off layout
-------------------------------

The landed layout of run S3, its records, constraints and flow were read against the requirements a second time, without running anything. Four of the findings concern the design data and are kept here with the run or test that now covers them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The flow's final timing read setup WNS 9.8 ps at SS and ``lookup_ready`` 9.8 ps beyond its A1 reserve on S3, where sign-off read 92.0 ps and 115.7 ps. The repair on the routed database worked against the flow's figure, and A1's ready path would have been judged on it.
     - high
     - The placer and every repair aim at sign-off's plain table reading, without a late-data share or crosstalk allowance. The final timing is taken in OpenROAD, one corner a session, with the parasitics read before the constraints. The flow's extraction stays 13% above sign-off's in net capacitance, which leaves it 3 to 23 ps pessimistic.
     - ``make compare-signoff`` (named budget paths within 25 ps in setup at SS and 10 ps in hold at FF, with a self-test 50 ps off); run S4, largest gap 22.9 ps on the crossbar (``a0_signoff_4.rst``)
   * - L2
     - Four control mutants survived: bank 4's and bank 14's read-register load enables and the load and capture of the snapshot's ports-open bit. None changes a port, sign-off's testbench may not reach inside the design, and sign-off reads the RTL without assertions.
     - low
     - The interface page states when a bank's read register may load (which the power figures rely on) and what the ports-open bit decides after a reset of one domain. The testbench resets the core at each phase of a round with MODE at 4 and reads STATUS in every bus cycle. An own rule check binds assertions of both rules into the design's modules and runs the reset and mode runs of the testbench with them.
     - ``make rules`` and its self-test, in which each of the four mutants fails an assertion; sign-off's mutant score on S4 stays 30 of 30 and 16 of 20 (bar 14)
   * - L3
     - The hand-off SDC inlined the common constraints, which source the sign-off installation's helper for the port references, so chip integration could not read it. The Liberty models carry no OCV derate and were not compared with the block's own timing.
     - medium
     - The hand-off SDC of each mode is written self-contained, with the references resolved on the layout as the helper resolves them. Each model's port arcs at each corner are compared with the block's own timing of the same paths on its SPEF, and the integration page gives the differences and the derate to apply.
     - ``make handoff`` and its check, which reads each SDC in OpenSTA without the sign-off installation; the comparison in the integration page (Timing models)
   * - L4
     - Cells grew from 25,011 after synthesis to 40,206 placed (61%): 6,385 hold buffers and 6,158 setup-repair cells answered misses that only the flow's aim at a late-data share and crosstalk made (see L1).
     - medium
     - Fixed with L1. The final database is broken down by the step that added each cell, and the hold buffers by the register that ends their chain. No hold buffer sits on an SRAM input, since the SRAM clock pins hang on the register tree as planned.
     - run S4: 32,085 cells, 721 hold buffers (483 of them on scan links), 3,892 from setup repair, SLVT share 8.4% (``a0_signoff_4.rst``)

Review of the 1,200 MHz grade's plan
------------------------------------

A review of the 833 ps grade's plan and of release 1.0 found five cases. Each is kept here with the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SG1
     - A1's surviving mutant 13 inverts bit 1 of the write-forced hold count. From reset the count runs 2, 1, 0, 3 instead of 0, 1, 2, 3, so the level is still high for exactly four cycles, and no port, phase sweep or length assertion can see it.
     - low
     - A sequential equivalence proof from reset of the mutated module against the A1 RTL, with resets free after the first cycle, in place of a bench case. Sign-off's score stays as the command reports it.
     - ``make a1-mutant13-proof`` (proved by PDR and by k-induction) and ``make a1-mutant13-selftest`` (a hold compared with 2 gives a counterexample at step 8); Revision A1 (Mutant 13 proof). Since run E3 sign-off's mutants check also proves it equivalent
   * - SG2
     - ``lookup_ready`` at 833 ps with a 292 ps budget has about 44 ps at SS. The released constraints keep a 60 ps A1 reserve by default, which would read -16 ps, and an A1-like change of 68 ps could never fit.
     - high
     - The grade has no planned metal revision. Its constraints set the reserve to 0, and the plan says so.
     - ``constraints/plu_1200_func.sdc``; run G1: ``lookup_ready`` 50.6 ps at SS by sign-off, 42.6 ps by the flow (run record 1,200 MHz grade, runs G0 and G1)
   * - SG3
     - ``make signoff`` with ``--record`` recorded every level, so A0's and A1's record items turned N/A and their 1.0 rows were overwritten, and a grade that ends with a listed miss could never pass ``--release``.
     - medium
     - ``make signoff`` records only the grade (``GRADE_SIGNOFF_ARGS``) and runs A0 and A1 against their recorded rows, so a rebuild that moves them fails their record item. ``make release`` runs the release bars on all three.
     - run G2, ``make signoff`` from a clean checkout: A0's and A1's record items 18 of 18 each, the grade recorded alone; ``make release`` on all three (runs table, G2)
   * - SG4
     - The reference model checks a latency of 3 plus the grant cycles, so a pipeline stage added to the crossbar (latency 5, still within the 6 that the core allows) fails every vector.
     - high
     - A drop-in keeps A0's latency of 4, so the grade adds no stage and closes every path inside its stage. The grant, the replay mask and the ready to the core stay in one cycle.
     - the locked testbench under ``signoff/plu_1200.toml`` (latency assertion on every vector); run G1 closes with A0's RTL and pipeline
   * - SG5
     - A cell limit of 96,000 with sign-off's ratio of 1.5 allowed 144,000 cells, and ``table_ready`` was missing from the locked 292 ps budgets, so a configuration copied from A0's would time it at 330 ps.
     - medium
     - The grade's limits hold 50,000 cells (twice the A0 function's 25,075) and ``table_ready`` at 292 ps, and the grade's configuration drops A0's 330 ps entry.
     - ``signoff/plu_1200.toml``; run G1: 25,082 cells after synthesis, ``table_ready`` 103.8 ps at SS by the flow

Review of the compact derivative's plan
---------------------------------------

A review of the derivative's plan, its limits and the released floorplan, pin, grid and settings scripts worked the new outline's budgets and limits in numbers. It found six cases, each kept here with the run or check that covers it. It found no fault in the west pins, the 60 ps ``lookup_ready`` reserve kept by A0's constraints, IR drop, the spare spread, SRAM hold against the skew check, or a frozen table that keeps ``ports`` and ``pin_order`` (keeping ``pins`` or ``outline`` would fail by construction).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CD1
     - At a first proposal of 128.0 um (a 39.6 um band) about 1,300 nets cross a vertical cut through the band's middle against about 1,210 free M4 and M6 tracks, and the band's cells would sit at 0.56, where A0 routed only at 0.35.
     - high
     - The height is 142.83 um (a 54.4 um band above the field). A trial global route of A0's netlist in the new outline comes first, the plan records demand and free tracks at each cut, and the crossbar's placement and layer plan are set from them.
     - run C0 (``make compact-route-cuts``): 706 of 742 free M4 tracks and 444 of 714 on M6 used at the middle cut, 744 of 742 on M4 at the east cut, no congested edge, band density 0.39; run C2 (a layer plan that moved M4 demand to M6, rejected); plan, Compact derivative
   * - CD2
     - The derivative starts near 55% at 1.42:1, so the outline check and the CI floorplan check, held to A0's 0.46 and 1.2, fail on its first floorplan.
     - medium
     - The derivative's outline targets (0.55 and 1.43 for the core) stand in its own settings file, which both checks read for this level alone. A0, A1 and the grade keep A0's.
     - ``flow/plu_compact.tcl``; ``make compact-check-floorplan`` and ``make compact-own-checks`` pass (start 0.549, core 1.434, die 1.421); the same check with A0's targets fails (0.569 against 0.46, 1.434 against 1.2)
   * - CD3
     - 202.986 x 128.0 um is 25,982.2 um2, above a locked maximum of 25,982, and a 123.68 um core is not a whole number of 0.27 um rows.
     - medium
     - The die is a whole number of rows: 529 rows, 142.83 um, 28,992.5 um2, under a goal of 29,000 um2.
     - ``flow/plu_compact.tcl`` (core of 513 rows inside 8 rows of margin on each side); sign-off's die area goal in run C1
   * - CD4
     - The plan said the clock branches shorten by 40 um. The farthest leaves are the read registers at the south end of the west channel, about 164 um from the branch point against A0's 179 um, so insertion falls little.
     - low
     - The plan's text is corrected, and the SRAM hold schedule follows the measured insertion.
     - run C1: insertion 275.7 ps at SS against A0's 271.3 ps, with the latest leaf a request register in the band in both, so insertion does not fall at all; SRAM clocks 13.7 to 32.9 ps ahead of their launch registers at FF; plan, Compact derivative
   * - CD5
     - The plan called M6 over the macro field open, but sixteen M6 strap pairs take about 200 of its 1,314 tracks.
     - low
     - The plan uses the free count of about 1,100.
     - run C0's cut report, which counts free tracks clear of every supply shape
   * - CD6
     - The plan sized the band's fill from synthesized area. With A0's placed cell area the 39.6 um band would be at 0.56.
     - low
     - The plan uses placed area (about 4,300 um2 in the band).
     - run C0's cut report: 4,134 um2 of cells in the 53.4 um band, density 0.39

Review of the derivative's A1 plan
----------------------------------

A review of the plan for cutting A1's change on the derivative (level ``plu_compact_a1``) against the derivative's release 1.2 layout, A1's scripts and sign-off's frozen check found four cases, each kept here with the run or check that covers it. It found no fault in the die against the 29,000 um2 goal, the cell limit, the A1 workload of 15.5 lookups per cycle, the spare flops (88, 4 on ``hclk``, against 6 and 2 needed) and gates, scan chains kept through the spare flops' output nets, the reserve spent by ``lookup_ready_reserve = 0``, the status level against one ``hclk`` period, the frozen layer list, FF hold met by spare delay, or recording only the new level.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CA1
     - The plan expected ``lookup_ready`` to meet 330 ps with about 58 ps to spare by adding A0's A1 cost to the derivative's 65.1 ps beyond its reserve. That slack belongs to the early ready path into the kept gate's first input, A1's worst path runs from the pending lanes through the write issue logic into its second input, and the derivative's write issue logic was repaired anew, so the margin could be near zero with no fix, since A1 may not resize, move or add a cell.
     - high
     - A trial cut on a copy of the released database comes first, timed at SS to the port and into the core. If short, only the write issue copy that the change taps and the spare groups may change.
     - run D1 (trial): ``lookup_ready`` 109.9 ps at SS against the full 330 ps by sign-off (flow 102.0 ps), into the grant 149.8 ps and the accept gates 179.7 ps, every rerouted net's worst FF hold path at least 16.9 ps with no buffer; the figure is in the plan (Revision A1 of the compact derivative)
   * - CA2
     - ``make signoff`` rebuilds the derivative, and the frozen check and layer comparison accept whatever the rebuild gives as start, so an edit to a file its build reads or another thread count would pass unseen. Tuning A0's A1 scripts for the derivative would silently change A0's released A1.
     - high
     - Digests of the released starts (the final DEF and the GDS base layers of A0 at 1.0 and of the derivative at 1.2) in ``runs/released_bases.txt``, checked before every A1 target. The derivative has its own mapping and delta folder, A0's A1 keeps its own binding search, and A0's A1 is held to its release 1.0 DEF.
     - ``make a1-base`` and ``make compact-a1-base`` (PASS on both starts), ``make a1-base-selftest`` and ``make compact-a1-base-selftest`` (a start with one cell moved fails in its DEF and in its GDS base layers), ``make a1-released`` (A0's A1 DEF equals release 1.0's); run D3 (every start matched its digest in a clean checkout, the derivative's A1 rebuilt to D1's DEF, now held to release 1.3 by ``make compact-a1-released``)
   * - CA3
     - The plan required the router to touch only the change's nets. The ECO route may reroute neighbours whose pins it must clear, and ``write_valid`` from the west write buffer and the level to the synchronizer beside the slave cross the band's northwest quarter whatever the mapping. The room that matters is the west cut and the west pin wall, not the east cut.
     - medium
     - The reroute is judged by the router's checks, the frozen check and the sign-off timing of every rerouted net. Moved neighbours are listed by name and layer. The west cut and pin wall are read in the trial.
     - run D1: 62 edited nets and 2 moved neighbours (``_05689_``, ``_21804_``) listed with their layers and slack; no router or antenna violation; west cut M4 538 to 541 of 742; no gcell over its free tracks within 2.28 um of the west edge
   * - CA4
     - Figures. A1's cost of about 67 ps was sign-off's reading of the whole A1 term (73 ps by the flow), and the derivative section kept pre-run figures for the band height, the free M4 and M6 tracks and the clock tree.
     - low
     - Figures taken from runs C0, C1 and A1's record.
     - plan (Compact derivative, Revision A1 of the compact derivative); run D1 measures the derivative's A1 cost at 15.2 ps by sign-off
