Revision A1
===========

Revision A1 is a metal-only change of the A0 layout that connects spare cells. Its RTL is the A0 RTL with ``eco/a1_rtl.patch`` applied, and its testbench is the A0 testbench with ``eco/a1_bench.patch``. The behaviour is specified in the interface page (Revision A1). ``make a1-rtl`` copies ``rtl/`` and ``tb/`` to ``build/a1`` and applies both patches, and ``make a1-bench`` runs the bench of ``designs/plu_a1.json`` on that copy. ``make a1-bench-a0`` runs the A0 runs of ``design.json`` with the patched bench on the A0 RTL.

Changes
-------

The kept gates ``u_eco_ready`` and ``u_ctrl.u_slave.u_eco_status`` keep their instances. In the patched copy each gets a second port ``b`` in place of its tie cell, so the layout change removes the tie's connection and routes the new signal to the same pin. The new registers are named ``eco_*`` so that each can be mapped to a spare flop.

.. list-table::
   :header-rows: 1

   * - change
     - new logic
     - registers
     - hook
   * - write priority
     - ``plu_write_force`` beside the write buffer: a two-bit wait count of the buffered write, the force flag, and ``ready_allow = !eco_write_force | write_issue`` on pin B of ``u_eco_ready``
     - ``eco_write_wait[1:0]``, ``eco_write_force``
     - ``u_eco_ready`` (AND2, tie-high on B)
   * - write-forced status
     - in ``plu_write_force``, a level held high for four ``clk`` cycles from the edge that sets the force flag. In the slave, a registered STATUS write phase, the sticky bit and its read term on pin B of ``u_eco_status``, which takes the bit's next value, so that a read in the data phase of a clear returns the bit as the clear leaves it
     - ``eco_forced_level``, ``eco_forced_hold[1:0]`` (``clk``), ``eco_status_write``, ``eco_write_forced`` (``hclk``)
     - ``u_ctrl.u_spare_sync`` (d from the level, q to the sticky bit), ``u_eco_status`` (OR2, tie-low on B)

The force flag implies a buffered write, so ``write_issue`` is low exactly when the active stage holds a pending lane while the flag is set. The ready term therefore needs no pending-lane signal of its own.

Bench
-----

The bench selects the A1 reference model with ``+revision=a1``, because the bench may not override parameters. In A1 the model sets the force flag at the fourth edge after a waiting write's acceptance edge, holds ``lookup_ready`` low while the flag is set and a lane is pending, and compares both ready outputs with that prediction in every cycle of every A1 run. The write still issues under the A0 rule, so the model's table orders it against the vectors around it. The model also checks STATUS.WRITE_FORCED at every read against the times of the forced writes and of the last clear or ``hresetn``. A read returns the bit as it stands in the read's data phase, so the model takes it as set in a read registered more than two ``hclk`` cycles after the level's rise, and a clear registered less than two cycles after its fall as possibly overridden.

The A1 runs are the A0 runs with the plusarg, less ``random +seed=2`` to stay within twelve runs, and ``test=forced``, which checks the following at the ports:

.. list-table::
   :header-rows: 1

   * - rule
     - check in ``test=forced``
   * - one slot lost per forced write
     - 16 vectors with one write in 16-copy mode take 17 acceptance edges, and 96 vectors with two writes take 98
   * - force after 4 cycles, issue cycle and write order
     - each burst write issues 6 edges after its acceptance edge, with vectors accepted two edges before the issue edge and at it, and none between
   * - force at exactly 4 cycles of waiting
     - in 1-copy mode a write accepted 12 edges into a vector of 16 grant cycles is forced and one accepted 13 edges into it is not, both issuing at edge 17, with WRITE_FORCED read 1 and 0
   * - ready low only while a lane is pending
     - the forced write of the 12-edge case costs no slot alone, and a single-lane vector accepted at edge 16 moves the next one from edge 17 to 18
   * - set once per forced write
     - the bit reads 1 after each of five bursts, and a clear written as soon as the level has fallen holds
   * - write-one-to-clear
     - the bit is kept by a STATUS write with bit 1 low, by a one in bit 1 written to CONTROL or VECTORS, and by a halfword STATUS write (ERROR), and is cleared by writing 1
   * - a read in the data phase of a clear
     - in each of three rounds, a STATUS write of 0x2 followed in the next cycle by a STATUS read returns bit 1 clear
   * - a clear during the level
     - a clear written at the first ``hclk`` edge after the force may read back either value, and a second clear must hold
   * - no false event after a reset of one domain
     - ``rst_n`` alone and then ``hresetn`` alone, each after an odd number of forced writes and a clear, with the bit read 0 after the reset and 1 after the next forced write

In A1 the workload keeps offering vectors while a table write waits and must serve between 15.49 and 15.51 lookups per cycle. ``test=writes`` expects both writes to issue under sustained lookups. ``tests/cases/model_a1_forced_write.txt`` still gives the earlier outcome with two lost slots, so ``test=cases`` replays it with one lost slot (vectors accepted at edges 0 to 4 and 6 to 9, the write issued at edge 6).

The bench was checked against the interface page (Revision A1) rule by rule, independently of the RTL patch. Checks were then added for a write that waits exactly three cycles, a forced write whose ready term has no pending lane to hold back, two forced writes in one burst, a clear written during or just after the level, and a one in bit 1 written to another register. The window in which the bit may be seen set was narrowed, because it had let a level of up to five cycles pass.

Spare cells
-----------

``make a1-layout`` maps the new logic onto spare cells placed in A0, rewires the three kept cells and routes the changed nets again. ``make a1-count`` counts the cells of each change from the A0 and A1 netlists, starting from the kept pins and walking back through changed cells. ``build/a1/pnr/a1_spares.csv`` marks each spare cell with the change that uses it, or ``unused``.

.. list-table::
   :header-rows: 1

   * - change
     - flops
     - gates
     - total (limit 30)
   * - write priority
     - 3
     - 14 (6 NOR2, 4 INV, 2 NAND2, 1 AOI21, 1 OAI21)
     - 17
   * - write-forced status
     - 5
     - 18 (7 INV, 5 NOR2, 3 NAND2, 3 AOI21)
     - 23

The kept gates ``u_eco_ready.u_gate`` and ``u_ctrl.u_slave.u_eco_status.u_gate`` and the synchronizer flop ``u_ctrl.u_spare_sync.stage1`` are rewired and not counted. Of the 660 spare cells, 40 are used and 620 stay unused. The write priority logic lies in ``spare_g017`` and ``spare_grant``, the group beside the grant logic, with one NOR2 each from ``spare_g023`` and ``spare_g024``. The ``clk`` side of the status uses cells of ``spare_g023`` and ``spare_g017``. Its ``hclk`` side uses eight cells of ``spare_g029``, the two NOR2 and two INV of the other ``hclk`` group ``spare_g030``, and an inverter of ``spare_g022``. That inverter and ``spare_g029_inv0`` delay ``hresetn`` into the two new ``hclk`` flops for hold. In A0 (run S5) the spare synchronizer ``u_ctrl.u_spare_sync`` is placed beside the register slave, next to ``spare_g029``.

The flops of the eight new registers are as follows:

.. list-table::
   :header-rows: 1

   * - register
     - spare flop
     - clock
   * - ``u_force.eco_write_wait[0]``, ``[1]``
     - ``spare_grant_flop0``, ``spare_grant_flop1``
     - ``clk``
   * - ``u_force.eco_write_force``
     - ``spare_g017_flop0``
     - ``clk``
   * - ``u_force.eco_forced_level``
     - ``spare_g023_flop0``
     - ``clk``
   * - ``u_force.eco_forced_hold[0]``, ``[1]``
     - ``spare_g023_flop1``, ``spare_g017_flop1``
     - ``clk``
   * - ``u_ctrl.u_slave.eco_status_write``
     - ``spare_g029_flop0``
     - ``hclk``
   * - ``u_ctrl.u_slave.eco_write_forced``
     - ``spare_g029_flop1``
     - ``hclk``

The change edits 63 nets, and the router draws those again and no other. Its check reports no violation and no antenna violation (``build/a1/pnr/6_final.rpt``).

Altered copies
--------------

Four altered copies of the A1 RTL are kept as patches in ``tests/a1_broken/``. ``make a1-broken`` applies each to a copy in ``build/a1-broken/``, builds it with the A1 bench as ``make a1-bench`` does, runs the twelve A1 runs and writes ``build/a1-broken/summary.txt``. It fails if a copy passes every run or does not complete them. ``make a1-broken-selftest`` runs it on a copy that differs only in a comment (``tests/a1_broken/selftest``), which must make it fail.

.. list-table::
   :header-rows: 1

   * - copy
     - runs that fail
     - first failure in ``test=forced``
   * - ``force_after_five``: force flag after 5 cycles of waiting
     - 12 of 12
     - cycle 508, ``lookup_ready`` 1 where 0 is expected with all lanes pending
   * - ``ready_without_pending``: ready term without the write issue, low for the whole flag
     - 12 of 12
     - cycle 509, ``lookup_ready`` 0 where 1 is expected with no lane pending
   * - ``sticky_without_clear``: sticky bit not cleared by writing 1
     - 2 of 12 (``test=forced``, ``test=ahb``)
     - cycle 660, STATUS.WRITE_FORCED reads 1 with no forced write since the last clear
   * - ``read_before_clear``: read term from the bit before the edge that takes a clear
     - 1 of 12 (``test=forced``)
     - cycle 660, STATUS.WRITE_FORCED reads 1 with no forced write since the last clear, in the read that follows a clear
   * - ``comment_only`` (self-test)
     - 0 of 12
     - none, so ``make a1-broken`` fails with "a broken copy passes every run"

Every kept copy fails at least one run. The bench does not check a reset that cuts a level short, the number of synchronizer stages beyond the three-edge window, or metastability of the level at the ``hclk`` edge. A level of five cycles is caught only when the clock phase puts the late clear inside its extra cycle.

Function checks
---------------

The function checks of A1's recorded sign-off (run E3) give:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock
     - pass
   * - design
     - pass, 14 of 14 items
   * - bench
     - pass, 16 of 16 items, 15.5 lookups per cycle
   * - coverage
     - pass, 364 of 364 lines and 120 of 120 branches
   * - mutants
     - pass, 30 of 30 caught with 2 more proved equivalent (mutants 4 and 13; 100 %, at least 85 %), and 16 of 20 in control logic (80 %, at least 70 %)

.. list-table::
   :header-rows: 1

   * - survivor
     - draw
     - mutation
   * - 90
     - control
     - read-register enable of bank 14 stuck at 1
   * - 93
     - control
     - ``capture`` of the ``hclk`` round stuck at 0, in the logic of ``captured_open``
   * - 99
     - control
     - ``snapshot_load`` of the ``clk`` round stuck at 0, in the logic of ``snapshot_open``
   * - 107
     - control
     - ``bank_write[4]`` stuck at 0 in the read enable of bank 4

The four control survivors are the same mutations that survive the mutants check on A0. Mutant 13 inverts bit 1 of ``u_force.eco_forced_hold`` at the flop output and cannot be seen at the ports: the hold count runs 2, 1, 0, 3 from its reset value, where the RTL runs 0, 1, 2, 3, so the level still falls after four cycles and then returns to the same start. The mutants check proves it equivalent, and the project's own proof below does too.

Mutant 13 proof
~~~~~~~~~~~~~~~

Mutant 13 is sequentially equivalent to the A1 RTL from reset, for every input sequence. ``make a1-mutant13-proof`` applies ``tests/a1_mutant13/mutant13.patch`` to a copy of the A1 RTL. In the copy, ``eco_forced_hold`` still resets to 0 and every read of it sees bit 1 inverted, as the mutants check draws it. The miter in ``tests/a1_mutant13/miter.sv`` drives the A1 ``plu_write_force`` and the mutated copy from the same ``clk``, ``rst_sync_n``, ``write_valid`` and ``write_issue``, and asserts that ``ready_allow`` and ``forced_level`` are equal in every cycle after the first. All registers power up with free values, ``rst_sync_n`` is assumed low in the first cycle and is a free input after it, so a reset may come at any time. SymbiYosys proves the miter unbounded with ABC's PDR and with k-induction (Yices), and the target passes only when both report a proof. The equivalence checker of the flow refuses two RTL versions of a module, so it does not run this step (``tools/README.rst``).

``make a1-mutant13-selftest`` runs the same miter on ``tests/a1_mutant13/hold_two.patch``, in which the hold is compared with 2 instead of 3 and the level is high for three cycles. It passes only when both engines report a counterexample. A patch that does not apply, or that leaves the module unchanged, stops both targets. The proof covers the module's two outputs, which are all that the rest of A1 reads. A scan shift through the spare flops would tell the two apart, and the model has two-valued logic with the reset taken as synchronous, as the RTL writes it.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - engine
     - depth and time
   * - ``a1-mutant13-proof``
     - proved
     - ABC PDR
     - unbounded, 0.6 s
   * - ``a1-mutant13-proof``
     - proved
     - k-induction, Yices
     - induction length 5, 0.4 s
   * - ``a1-mutant13-selftest``
     - counterexample, as required
     - ABC PDR
     - step 8 (``forced_level``), 0.7 s
   * - ``a1-mutant13-selftest``
     - counterexample, as required
     - k-induction, Yices (base case)
     - step 8 (``forced_level``), 0.5 s

Sign-off's mutant score is the command's, which counts mutant 13 as proved equivalent in run E3.

Sign-off configuration
----------------------

``signoff/plu_a1.toml`` judges A1. It includes the same locked limits as A0 and differs from ``signoff/plu.toml`` as follows:

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - A1
   * - design
     - ``design.json``
     - ``designs/plu_a1.json`` (RTL and bench in ``build/a1`` from ``make a1-rtl``)
   * - synthesized netlist
     - ``build/syn/plu.v``
     - ``build/syn-a1/plu.v`` from ``make a1-synth``
   * - layout
     - ``build/pnr/6_final.def`` and ``.gds``
     - ``build/a1/pnr/6_final.def`` and ``.gds``
   * - ``lookup_ready`` in mode ``func``
     - 390 ps output delay, the 330 ps of the specification and the 60 ps kept for A1
     - 330 ps (``lookup_ready_reserve = 0``)
   * - spare synchronizer ``u_ctrl.u_spare_sync``
     - input tied low, no crossing
     - synchronizer crossing from the spare flop that holds the write-forced level (any ``spare_g*_flop*``) into ``stage1``
   * - frozen layout
     - none
     - compared with A0's ``build/pnr/6_final.def``
   * - goals
     - lookups per cycle and die area
     - also ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at most 0

The modes, macro, port budgets, other crossings, inserted scan ports and the allowed unread inputs are A0's. A1 reads ``hwdata[1]`` as A0 does, so that list is unchanged.

Frozen layout
~~~~~~~~~~~~~

The frozen check keeps ``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline``. The frozen table names what stays unchanged, and each layer named under ``layers`` becomes an item of its own that fails on any changed wire or via of that layer. The list therefore holds the layers that A1 leaves alone (V0, V7, M8, V8, M9 and V9), which is the intended use of the table and not an open item. Signal routing on M1 to M7 may change, and the supply grid that shares those layers is left to the grid, IR and LVS checks.

The same check with the signal layers listed instead (M1 to M7 and V1 to V6, ``build/signoff/a1-reading/run``) fails on the A1 layout of run E1 with 13 of 20 items failed, one for each listed layer, for example "fail layer/M2: 66 changes: _05930_ (VIA12 new at 35.829 101.871) ...", and compares nothing above M7. That reading would judge the legal change as a failure and a change of the upper grid as a pass, so it is not used.

The frozen check of run E3 passes 13 of 13 items on the A1 layout:

.. list-table::
   :header-rows: 1

   * - figure or item
     - A1
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0 each
   * - ``nets_rerouted``
     - 63
   * - ``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``, ``pin_order``, ``outline``
     - 0 changes each
   * - ``layer/V0``, ``layer/V7``, ``layer/M8``, ``layer/V8``, ``layer/M9``, ``layer/V9``
     - 0 changes each

Synthesis and equivalence
-------------------------

``make a1-synth`` runs the A0 synthesis on the A1 RTL into ``build/syn-a1``. The netlist has 24,978 cells, 4,006 of them flops, against 25,075 and 3,998 for A0 (``build/syn/plu.cells.txt``), which matches the eight new registers. The targets below run the equivalence checker against a reference read from the A1 RTL, with ``scan_en`` held at 0 and the scan outputs left out. Each exits 0 only on a proof.

.. list-table::
   :header-rows: 1

   * - target
     - netlist
     - result
   * - ``make a1-equivalence-synth``
     - ``build/syn-a1/plu.v``
     - proved equivalent
   * - ``make a1-equivalence``
     - ``build/a1/pnr/6_final.v``
     - proved equivalent
   * - ``make a1-equivalence-selftest``
     - A0's ``build/pnr/6_final.v``
     - not equivalent (exit 1), as required, on the A0 netlist of run S4

The checker pairs registers by name before it pairs them by behaviour. On run E1's A1 netlist as written, where the eight new registers are spare flops named ``spare_*``, it found no pairing and gave no answer (exit 2). ``make a1-equivalence`` therefore proves a copy in which each spare flop that holds a new register takes that register's name from ``build/syn-a1/plu.v``, following the mapping in ``build/a1/pnr/6_final.rpt``. Names only guide the search, and the proof leaves registers free. The self-test applies the same names to A0's netlist, which still fails.

The sign-off's logic checks agree. Run E3 passes both:

.. list-table::
   :header-rows: 1

   * - check
     - compares the A1 layout's netlist with
     - result
   * - equiv
     - ``build/syn-a1/plu.v``
     - pass, 6 of 6 items: 1,061 outputs, 4,057 next states, 4,006 clocks and resets and 1,200 macro inputs proved equal
   * - rtl
     - the A1 RTL
     - pass, 6 of 6 items, with the same counts

Both compare with ``scan_en`` at 0 and leave the 16 scan outputs out.

Layer comparison
----------------

``flow/compare_layers.py`` compares two GDS files layer by layer. It reads both into one hierarchical shape store and XORs every layer and datatype present in either, so cells placed alike in both cancel without being flattened. Texts are compared by string and position. Layers are named from the kit's KLayout layer properties (``asap7.lyp``).

M1 to M7 and V1 to V6, with all their datatypes, are free. Every other layer is a base layer: well, fin, gate, gate cut, active, the select and threshold implants, the local interconnect (LIG, LISD), V0, the grid above M7, boundary and text, and layers that the map does not name. The script lists the layers that differ, with mask name, purpose, polygon count and area of the XOR, and exits 1 when a base layer differs.

``make a1-layers`` compares A0's ``build/pnr/6_final.gds`` with A1's and writes ``build/a1-layers/layers.txt``. Of 45 layers, 12 differ and none of them is a base layer, so the respin cuts the masks below:

.. list-table::
   :header-rows: 1

   * - layer
     - mask
     - XOR polygons
     - XOR area (um2)
   * - 20/0
     - M2
     - 627
     - 2.105
   * - 21/0
     - V1
     - 176
     - 0.057
   * - 25/0
     - V2
     - 227
     - 0.074
   * - 30/0
     - M3
     - 538
     - 3.335
   * - 35/0
     - V3
     - 144
     - 0.062
   * - 40/0
     - M4
     - 362
     - 7.571
   * - 45/0
     - V4
     - 92
     - 0.053
   * - 50/0
     - M5
     - 229
     - 5.514
   * - 55/0
     - V5
     - 36
     - 0.028
   * - 60/0
     - M6
     - 96
     - 4.672
   * - 65/0
     - V6
     - 28
     - 0.029
   * - 70/0
     - M7
     - 42
     - 1.603

M1 does not differ, since the new wires join the cell pins through V1. ``make a1-layers-selftest`` compares the A1 GDS with a copy that has a 0.2 x 0.5 um box on the gate layer (7/0), which must exit 1 and list 7/0 as a base layer, and with a copy that has a box on M3, which must exit 0 and list 30/0 alone as free. Both held on the A1 GDS of run E3 (``build/a1-layers/selftest``).

Timing of lookup_ready
----------------------

A1 adds two spare gates (``spare_g017_nor1`` and ``spare_g017_inv0``) before the kept gate on the ``lookup_ready`` path and times the port to the full 330 ps output delay. ``make a1-final-timing`` times the A1 layout at each corner in a session of its own, with its parasitics (``build/a1/pnr/6_final_{ss,tt,ff}.rpt``, and the named paths in ``build/a1/pnr/reports/6_final_{ss,tt,ff}.named``):

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - ``lookup_ready`` slack
     - worst path
   * - SS
     - setup
     - 37.6 ps
     - ``u_grant.pending[13]`` to ``lookup_ready``
   * - TT
     - setup
     - 203.5 ps
     - ``u_grant.pending[13]`` to ``lookup_ready``
   * - FF
     - hold
     - 102.7 ps
     - ``u_rst_sync.rst_sync_n`` to ``lookup_ready``

The path runs through the write issue logic of the grant (up to ``_26952_``), which ``ready_allow`` takes, and then through the two spare gates. In A0 (run S5) the worst ``lookup_ready`` path has 50.8 ps at SS against 390 ps, which is 110.8 ps against 330 ps (``build/pnr/reports/6_final_ss.named``), so the A1 logic takes about 73 ps of it. Setup at FF and hold at SS and TT were not reported for this port. Over all paths the same runs give setup slack of 30.0, 186.7 and 264.0 ps and hold slack of 16.2, 10.9 and 6.5 ps at SS, TT and FF.

The sign-off's slack check on A1 (run E3) gives ``lookup_ready`` 48.1 ps at SS against the full 330 ps, where A0 (run S5) has 56.4 ps beyond its 60 ps reserve, so by the sign-off's reading the A1 logic takes about 68 ps. Over all paths run E3 has 35.2 ps of setup slack at SS and 6.5 ps of hold slack at FF, and its slack, clocks and electrical checks pass.

Own checks
----------

``make a1-own`` runs the project's own checks on the A1 layout into ``build/own-a1`` and fails if any of its three steps fails:

.. list-table::
   :header-rows: 1

   * - step
     - work
     - result
   * - ``a1-own-checks``
     - ``own-checks`` on ``build/a1/pnr/6_final.{def,spef,v}``, with A0's floorplan, placement, spare map and chain listing, and the four-state reset simulations of the A1 RTL, ``build/syn-a1/plu.v`` and the A1 layout's netlist
     - 87 passed, 0 failed
   * - ``a1-own-scan``
     - ``scan-shift`` on the A1 layout's netlist with A0's chain listing
     - 16 of 16 chains shift with no wrong bit
   * - ``a1-own-spare-map``
     - the A1 map against A0's (same cells, masters and clocks), and its count of each change against ``make a1-count``
     - 17 for write priority and 23 for write-forced status, equal to the netlist count

The cells are A0's, so the spare check reads A0's map, whose columns it requires, and A0's placement. All 660 spare cells are present with their masters, all 88 spare flops hang on a leaf of their clock (4 on ``hclk``) and sit on their chains, the spare area is 1.96 % and the spread 1.17 pitch. The clock tree of ``clk`` has an insertion delay of 271.3 ps and a skew of 18.1 ps at SS, and the SLVT share is 7.7 %. The reset simulations find no unknown output after reset in any of the three designs. ``make a1-own-selftest`` marks one unused spare as used in a copy of the map, which ``a1-own-spare-map`` must fail. The other steps are A0's targets, whose self-tests are ``own-checks-selftest`` and ``scan-shift-selftest``.

Open items
----------

The recorded sign-off of A1 (run E3, ``signoff/plu_a1.toml`` with the lock and ``--record``, into ``build/signoff/rec-a1``) passes, with 29 checks passed and antenna, rebuilt, levels, faults and record not applicable. It gives setup slack of 35.2 ps at SS, hold slack of 6.5 ps at FF, 94.15 mW on the A1 workload at TT and a static IR drop of 1.46 % on VDD and 1.25 % on VSS. The release run follows in the runs table.

``make a1-equivalence-selftest`` (not equivalent, exit 1), ``make a1-layers-selftest``, ``make a1-count-selftest`` (10 of 10 cases) and ``make a1-broken-selftest`` were repeated on the layouts of runs S5 and E3 and fail their bad inputs as they must.

The naming step of ``make a1-equivalence`` reads the register of each spare flop from the text of the layout change's report. A report without those lines stops the step, and the spare map does not yet carry the register names.

The gaps of the bench listed under Altered copies remain.
