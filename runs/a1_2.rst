A1 cut again: a STATUS read in the data phase of a clear
========================================================

Cause
-----

In A1 a STATUS read whose address phase was the data phase of a STATUS write of 0x2 returned STATUS.WRITE_FORCED as it stood before the clear. After a forced write in 16-copy mode, 20 idle ``hclk`` cycles, a write of 0x2 to STATUS and a STATUS read in the next cycle, ``hrdata`` read 0x00000042 where 0x00000040 is due. The register slave's A1 logic clears the sticky bit at the edge that ends the write's data phase, which is also the edge at which ``hrdata`` is loaded for the read, and the read term took the bit's register output. MODE and MODE_BUSY already forward a write in its data phase. No other register bit that a served write changes lacks it: CONTROL reads 0, and the counters take a clear only through a round.

The bench missed it because it posted each transfer only once the one before had completed, so no STATUS read had its address phase in the data phase of a clear. The model timed a set bit from the register output as well, one bus edge late.

Fix
---

The read term now takes the bit's next value, the expression that loads ``eco_write_forced``, in the RTL patch and in the status logic that the metal change binds (``flow/a1_delta.sv``). The model takes a read as returning the bit in its data phase, so a set bit is due more than two bus cycles after the level's rise (three before). ``test=forced`` now clears the bit in each of its three rounds with a STATUS write of 0x2 and a STATUS read in the next cycle, and the altered copy ``read_before_clear`` keeps the old read term.

.. list-table::
   :header-rows: 1

   * - bench, ``test=forced``
     - RTL before the fix
     - RTL after the fix
   * - result
     - ``BENCH FAIL cycle 660 (622919): STATUS.WRITE_FORCED reads 1 with no forced write since the last clear``
     - ``BENCH PASS``, and the other 11 A1 runs pass
   * - ``make a1-broken``
     - 
     - every copy fails some run: ``force_after_five`` 12 of 12, ``ready_without_pending`` 12 of 12, ``sticky_without_clear`` 2 of 12, ``read_before_clear`` 1 of 12 (``test=forced``, cycle 660)

The status logic grew from 22 to 23 cells. The change that releases 1.0 to 1.4 were cut with stays in ``eco/superseded/release_1.4``.

Run E3: A1 on A0's released layout
----------------------------------

A0 was built from an empty build folder and its final DEF equals release 1.0's digest (``PASS plu def: equals release 1.0``), so ``a1-base`` passed. ``make a1-layout`` bound the change by its own search, as before::

   edits: 63 nets changed
   finish_route: 0 markers left
   rerouted: 63 edited nets and 0 other nets, listed in 6_final_rerouted.txt
   cells: none added, removed, moved or resized
   router check: 0 violations
   antennas: 0 violations
   spares for write priority       17
   spares for write-forced status  23

The write priority binding and the ``lookup_ready`` path (``spare_g017_nor1``, ``spare_g017_inv0``) are as in E2. The ``hclk`` side of the status now takes eight cells of ``spare_g029``, four of ``spare_g030`` and ``spare_g022_inv0``. ``make a1-count`` passed (17 cells with 3 flops, 23 with 5, limit 30), both equivalence proofs exit 0 against the fixed RTL, ``make a1-layers`` lists 12 masks (M2 to M7, V1 to V6) and no base layer, ``make a1-own`` passed 3 of 3 steps (own checks 87 of 87, 16 of 16 chains), and the mutant 13 proof and its self-test, the equivalence, layer, count and altered-copy self-tests held. Sign-off on the layout, with the record::

   PASS  frozen       13 of 13 items passed, 147 s
   PASS  slack        42 of 42 items passed, 242 s
   PASS  equiv        6 of 6 items passed, 373 s
   PASS  rtl          6 of 6 items passed, 469 s
   PASS  drc          3 of 3 items passed, 949 s
   PASS  mutants      2 of 2 items passed, 1010 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS plu_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutants check now proves mutant 13 equivalent itself (``30 of 30 caught (2 others proved equivalent)``), where E2 counted it as a survivor. The record item passed against E2's row (synthesis 24,978 cells against 24,945, within its bound), and ``signoff run --record`` then wrote E3's figures.

.. image:: pictures/a1_change_e3.png

The change's 63 nets (``make a1-picture``, run E3), all in the northwest quarter as in E2.

Run D4: the derivative's A1
---------------------------

The derivative was built from an empty build folder and equals release 1.2's digest. The committed mapping no longer named the status cells, and the layout stopped (``does not name exactly the cells of the status logic``). The change's own search then bound the status side on the release 1.2 layout, with the force side read from D1's lines, and its binding was committed as the mapping. The layout from the committed mapping is the search's final DEF byte for byte::

   edits: 63 nets changed
   finish_route: 0 markers left
   router check: 0 violations
   antennas: 0 violations
   A1 final, extracted: setup at ss 45.2 ps (tns 0.0), hold at ff 9.0 ps (tns 0.0)

The status side lies in ``spare_g024`` (8 cells), ``spare_g025`` (3) and ``spare_g034`` (the two reset inverters). The count (17 and 23), both equivalence proofs, the layer comparison (12 masks, no base layer) and the hand-off check passed. Sign-off counts 64 rerouted nets, one more than the flow's list: a jog of the neighbour ``_03599_`` at (50.6, 97.1) moved from M4 to M2 (implementation plan, Compact derivative). Sign-off::

   PASS  frozen       13 of 13 items passed, 122 s
   PASS  slack        42 of 42 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  drc          3 of 3 items passed, 617 s
   PASS  mutants      2 of 2 items passed, 672 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS plu_compact_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. image:: pictures/plu_compact_a1_d4.png

The change's nets on the derivative (``make compact-a1-picture``, run D4).

Run F4: all five levels from a fresh clone
------------------------------------------

``make signoff THREADS=6 SIGNOFF_ARGS=--release`` in a fresh clone of 26aee68 with an empty build folder built and signed off every level as jobs side by side::

   SIGNOFF PASS plu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS plu_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS plu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS plu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS plu_compact_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: 54 passed, 0 failed

Each level's record item passed 18 of 18, and every final DEF equals its digest in ``runs/released_bases.txt`` (``a1-released`` and ``compact-a1-released`` against release 1.5), so the A1 layouts of E3 and D4 rebuild byte for byte from the committed files. Every A1 check job passed (counts, both equivalence proofs per level, layer comparisons, own checks, the altered copies, the mutant 13 proof and its self-test, the base self-tests), and so did every hand-off.

.. list-table::
   :header-rows: 1

   * - jobs
     - time
     - peak resident memory
   * - layouts of A0, the grade and the derivative
     - 4 to 5 min
     - 1.7 GB
   * - layouts of both A1 levels, with their layer comparisons
     - 5 min
     - 5.3 GB
   * - sign-off runs at 6 threads
     - 16 min 30 s to 19 min 01 s
     - 16.5 to 18.1 GB
   * - hand-offs at 3 threads
     - 4 to 6 min
     - 3.3 GB
   * - whole run
     - 1 h 16 min 32 s
     - 30.9 GB at once

The whole run took 33% of run D3's 3 h 54 min and 62% of run F3's 2 h 03 min. The layouts of A0, the grade and the derivative took 4 to 5 min against F3's 10.8 to 12.8 min at the same thread counts and gave the same DEFs, and the sign-off runs 16.5 to 19.0 min at 6 threads against 33.6 to 37.9 min at 5. Most of the gain is the machine's speed, not the settings.

``make release`` then ran in the same clone as one command, two runs at once at 6 threads and 21 GB: ``release: 5 passed, 0 failed`` in 50 min 15 s, SIGNOFF PASS on all five with record 18 of 18, peaks 16.4 to 19.3 GB. CI (``.ci/run``) passed 16 of 16 steps in 5 min 34 s alone in a fresh clone of d0f3932 with an empty HOME.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``plu_a1``, E2
     - ``plu_a1``, E3
     - ``plu_compact_a1``, D1 to D3
     - ``plu_compact_a1``, D4
   * - cells of the status change
     - 22
     - 23
     - 22
     - 23
   * - nets rerouted (sign-off)
     - 62
     - 63
     - 64
     - 64
   * - setup slack at SS, sign-off
     - 35.2 ps
     - 35.2 ps
     - 51.8 ps
     - 52.0 ps
   * - hold slack at FF, sign-off
     - 6.5 ps
     - 6.5 ps
     - 9.0 ps
     - 9.0 ps
   * - ``lookup_ready`` at SS, full 330 ps
     - 49.3 ps
     - 48.1 ps
     - 109.9 ps
     - 109.7 ps
   * - mutants (all; control)
     - 29 of 30, 1 proved equivalent; 16 of 20
     - 30 of 30, 2 proved equivalent; 16 of 20
     - 29 of 30; 16 of 20
     - 30 of 30, 2 proved equivalent; 16 of 20
   * - power at TT, workload
     - 94.1 mW
     - 94.1 mW
     - 95.0 mW
     - 95.0 mW

Not used
--------

The change's own session times the routed change with the SS and FF corners loaded together and reads ``lookup_ready`` at 12.3 ps at SS (``A1 final, extracted`` in ``6_final.log``), where ``make a1-final-timing``, one corner a session, reads 37.6 ps and sign-off 48.1 ps. Only the one-corner figures are reported. The two-corner reading was not compared on run E2's build.
