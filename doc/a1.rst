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
     - in ``plu_write_force``, a level held high for four ``clk`` cycles from the edge that sets the force flag. In the slave, a registered STATUS write phase, the sticky bit and its read term on pin B of ``u_eco_status``
     - ``eco_forced_level``, ``eco_forced_hold[1:0]`` (``clk``), ``eco_status_write``, ``eco_write_forced`` (``hclk``)
     - ``u_ctrl.u_spare_sync`` (d from the level, q to the sticky bit), ``u_eco_status`` (OR2, tie-low on B)

The force flag implies a buffered write, so ``write_issue`` is low exactly when the active stage holds a pending lane while the flag is set. The ready term therefore needs no pending-lane signal of its own.

Gate count
----------

Each change was mapped onto the kinds of a spare group (NAND2, NOR2, INV, AOI21, AOI22, OAI21, OAI22, XOR2 and the scan flop), with the synchronous resets turned into gates. The counts below are from that mapping of the new logic alone, without the kept gates and the spare synchronizer.

.. list-table::
   :header-rows: 1

   * - change
     - flops
     - gates
     - total (limit 30)
   * - write priority
     - 3
     - 15 (4 NAND2, 4 NOR2, 5 INV, 1 AOI21, 1 XOR2)
     - 18
   * - write-forced status, ``clk`` side
     - 3
     - 7 (1 NAND2, 1 NOR2, 2 INV, 2 AOI21, 1 OAI21)
     - 10
   * - write-forced status, ``hclk`` side
     - 2
     - 17 (5 NAND2, 6 NOR2, 5 INV, 1 AOI21)
     - 19
   * - write-forced status
     - 5
     - 24
     - 29

The ``clk`` side of the status takes the force-set term from the write priority logic. Most of the ``hclk`` gates decode the STATUS address, which the read term and the write phase share.

Bench
-----

The bench selects the A1 reference model with ``+revision=a1``, because the bench may not override parameters. In A1 the model sets the force flag at the fourth edge after a waiting write's acceptance edge, holds ``lookup_ready`` low while the flag is set and a lane is pending, and compares both ready outputs with that prediction in every cycle of every A1 run. The write still issues under the A0 rule, so the model's table orders it against the vectors around it. The model also checks STATUS.WRITE_FORCED at every read against the times of the forced writes and of the last clear or ``hresetn``. It takes the bit as set within three ``hclk`` edges of the level's rise, and as possibly set until two edges after its fall.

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
   * - a clear during the level
     - a clear written at the first ``hclk`` edge after the force may read back either value, and a second clear must hold
   * - no false event after a reset of one domain
     - ``rst_n`` alone and then ``hresetn`` alone, each after an odd number of forced writes and a clear, with the bit read 0 after the reset and 1 after the next forced write

In A1 the workload keeps offering vectors while a table write waits and must serve between 15.49 and 15.51 lookups per cycle. ``test=writes`` expects both writes to issue under sustained lookups. ``tests/cases/model_a1_forced_write.txt`` still gives the earlier outcome with two lost slots, so ``test=cases`` replays it with one lost slot (vectors accepted at edges 0 to 4 and 6 to 9, the write issued at edge 6).

The bench was reviewed against the interface page separately from the RTL patch. The first version checked the flag timing, the ready term and the write order through the model's prediction, the lost slot of one burst, the clear and the resets. It did not check a write that waits exactly three cycles, a forced write whose ready term has no pending lane to hold back, two forced writes in one burst, a clear written during or just after the level, or a one in bit 1 written to another register. It also accepted the bit as set up to three edges after the level fell and at any time after the rise, which let a level of up to five cycles pass. Those checks were added and the window was narrowed.

Every A1 run passes on the A1 RTL, and the workload measures 15.500 lookups per cycle. The twelve A0 runs pass with the patched bench on the A0 RTL, and ``test=forced +revision=a1`` fails there at the first forced write, where ``lookup_ready`` stays high. The bench was also run on altered copies of the A1 RTL, which were not kept:

.. list-table::
   :header-rows: 1

   * - alteration
     - first bench
     - reviewed bench
   * - force flag after 3 cycles
     - fails in all twelve runs, at the first forced write
     - not run
   * - force flag after 5 cycles
     - not run
     - not run
   * - ready term without the write issue (low for the whole flag)
     - not run
     - not run
   * - sticky bit not cleared by writing 1
     - not run
     - not run
   * - level held for 8 cycles
     - not run
     - ``test=forced`` fails at the read after the late clear, the other runs pass
   * - clear decoded from any register write
     - not run
     - ``test=forced`` and six other runs fail at a read of 0 after a forced write

The three copies not run with the reviewed bench still need that run. The bench does not check a reset that cuts a level short, the number of synchronizer stages beyond the three-edge window, or metastability of the level at the ``hclk`` edge. A level of five cycles is caught only when the clock phase puts the late clear inside its extra cycle.

Not done yet
------------

The status change needs two ``hclk`` flops beside the slave. A0 clocks the flops of the two spare groups nearest the register slave (``spare_g029`` and ``spare_g022``, four flops) from ``hclk``, on the ``hclk`` tree and scan chain, and the spare map gives each cell's clock. The layout change, the timing of ``lookup_ready`` with the new pin B at SS, the equivalence proof of the changed netlist against the A1 RTL and the base-layer comparison against A0 are not done. The function group of the sign-off has not been run on the A1 configuration beyond the design and bench checks.

The bench patch was first written together with the RTL patch. It has since been reviewed against the interface page by an engineer who wrote neither patch, and the checks that the review found missing were added (see Bench). Of the broken copies of the A1 RTL used to show that the new checks can fail, three have not yet been run against the final bench: a force flag after 5 cycles, a ready term that ignores pending lanes, and a sticky bit that writing one does not clear.
