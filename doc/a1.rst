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

The bench selects the A1 reference model with ``+revision=a1``, because the bench may not override parameters. In A1 the model holds ``lookup_ready`` low while the force flag is set and a lane is pending, counts forced writes, and checks STATUS.WRITE_FORCED at every read against the times of the forced writes and of the last clear or ``hresetn``. The A1 runs are the A0 runs with the plusarg, less ``random +seed=2`` to stay within twelve runs, and ``test=forced``:

- three forced writes, each in a burst of 16 vectors in 16-copy mode, with the count and order of the results and 17 acceptance edges for 16 vectors checked;
- the write-forced bit read 1 after each burst, kept by a STATUS write with bit 1 low and cleared by writing 1;
- ``rst_n`` alone and then ``hresetn`` alone, each after an odd number of forced writes and a clear, with the bit read 0 after the reset and 1 after the next forced write.

In A1 the workload keeps offering vectors while a table write waits and must serve between 15.49 and 15.51 lookups per cycle. ``test=writes`` expects both writes to issue under sustained lookups. ``tests/cases/model_a1_forced_write.txt`` still gives the earlier outcome with two lost slots, so ``test=cases`` replays it with one lost slot (vectors accepted at edges 0 to 4 and 6 to 9, the write issued at edge 6).

On the A1 RTL every run passes and the workload measures 15.500 lookups per cycle. The twelve A0 runs pass with the patched bench on the A0 RTL, and ``test=forced +revision=a1`` fails on the A0 RTL at the first forced write, where ``lookup_ready`` stays high.

Not done yet
------------

Every spare flop of A0 is clocked by ``clk``, while the status change needs two ``hclk`` flops beside the slave. The layout change must move the clock pins of one spare group onto an ``hclk`` leaf and time it, or the bit cannot be built from spares. The layout change, the timing of ``lookup_ready`` with the new pin B at SS, the equivalence proof of the changed netlist against the A1 RTL and the base-layer comparison against A0 are not done. The function group of the sign-off has not been run on the A1 configuration beyond the design and bench checks.

The bench patch was written together with the RTL patch, by the same hand, so the A1 bench is not yet the independent testbench that A0 has. An independent review of ``eco/a1_bench.patch`` against the interface page is open.
