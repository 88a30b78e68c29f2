Model checking
==============

The grant, replay and write-ordering rules and the register rounds were checked in two Murphi models before the grant RTL was written. ``make model`` runs them with rumur (Debian package ``rumur``), compiling the generated C with ``-O2 -mcx16``, and fails on an error, a liveness violation or a run longer than five minutes. The models are run outside CI.

Models
------

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time
     - checks
   * - ``model/plu_ports.m``
     - one vector counter, one write buffer, one round in flight
     - 102,493
     - 1 s
     - the held copy is never reloaded while the ``clk`` side may sample it, nor the snapshot while the ``hclk`` side may; each side's handshake raises an error on a message it does not expect; a round after a counter clear or ``hresetn`` carries the clear; MODE_BUSY clears only when the unit runs MODE; a mode is applied only after draining; no port accepts in reset; MODE reaches the unit and rounds keep running
   * - ``model/plu_pipeline.m``, B = 1
     - 4 lanes, 4 banks, 4 rows, A0 and A1 rules
     - 446,688
     - 12 s
     - at most one access per bank per cycle; each lane gets the word as its vector saw it at acceptance; one ``result_valid`` per vector in acceptance order; every vector leaves within B grant cycles; a write issues within B cycles once lookups pause (A0) and within 4 + B cycles under sustained lookups (A1); ``lookup_ready`` high implies that the current grant finishes the vector
   * - ``model/plu_pipeline.m``, B = 2
     - as above
     - 569,792
     - 17 s
     - as above
   * - ``model/plu_pipeline.m``, B = 4
     - as above
     - 543,640
     - 18 s
     - as above

Each check was seen to fail on a deliberately broken copy of its model (ready without the grant, a write beside a read, a wrong snapshot edge, no force, a merge into another word's read).

What the models leave out
-------------------------

The plain pipeline model ran past five minutes at 4 lanes, so it watches one word only. Bank positions and rows are symmetric in the grant, so one watched word stands for every word, and requests are generated in a canonical form relative to it. A write to any other word is one abstract write. The read register and crossbar stages carry only a result token, because they never stall. The ports model reduces the pipeline to a count of vectors and one write buffer, CONTROL to its counter clear and the counters to one flag.

Not checked by the models: the full-size 4-copy and 2-copy cases (8 or more lanes), data contents and counter values in the ports model, AHB responses, the A1 write-forced crossing, and real clock timing. The waits after each reset are modelled as conditions, not as cycle counts. A grant without the same-word merge still passes the pipeline model, so the merge rests on the testbench and the reference model.

Decisions and findings
----------------------

The models needed these decisions, which are now part of the interface page and the RTL:

- A table write passes the same row and enable registers as a read, so it reaches the SRAM one edge after its issue cycle.
- The held copy and the snapshot are data registers without reset, loaded only between rounds.
- A counter clear, and the clear owed after ``hresetn``, travel as a bit of the held copy in one round, not as a toggle. Two clears written within one round cancelled out as toggles (``tests/cases/model_counter_clear_twice.txt``).
- After ``hresetn`` the ``hclk`` side starts no round until the synchronized acknowledge has been low for several cycles. Without that wait, the acknowledge of the round cut by the reset answered a new round whose held copy was never captured, and the owed counter clear was lost (``model_stale_ack_after_hresetn.txt``). Reloading the held copy right after ``hresetn`` in mid-round also tore it (``model_hresetn_mid_round.txt``).
- A ``rst_n`` just after an acknowledge let the ``clk`` side capture the same request again and reload the snapshot under the ``hclk`` side's sampling edge (``model_rst_n_mid_round.txt``). The RTL avoids it by keeping the ``clk`` side of the handshake out of ``rst_n``, so rounds go on through that reset and each request is taken once.
- MODE_BUSY cannot read 1 at once after ``rst_n`` alone, because the slave learns of that reset only through a synchronizer. The interface page states the delay.
- In A1, a force flag that also held ``lookup_ready`` low in the issue cycle cost two acceptance slots per forced write (15.0 lookups per cycle). The flag now holds ready low only while the active stage has pending lanes (``model_a1_forced_write.txt``).

The collision cases scaled to 16 lanes are in ``tests/cases/model_*.txt``, and the testbench runs them as directed tests.
