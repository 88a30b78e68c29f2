Levels side by side, runs F0 to F2
==================================

Run D3 built and signed off the five levels one after another in 3 hours 54 minutes, and a sixth level would bring ``make signoff`` near five hours. Its per-level times were not kept. ``make signoff`` now runs each level as jobs of ``flow/run_jobs.py``: the layout at the level's pinned thread count, then a sign-off job (the released-digest check, the sign-off run and the own checks) and, for the A1 levels, a job of the checks that read no sign-off result. A job starts once the jobs that it waits for have ended and its threads and memory fit beside the running ones. No layout, setting or recorded row changed.

Run F0: two levels side by side, by hand
----------------------------------------

Before the job runner was written, A0's and the derivative's steps of release 1.3's ``make signoff`` were started side by side in a fresh clone of e507166 by a timing script, A0 at 6 threads with ``-j 6`` for sign-off and the derivative at 8 with ``-j 8``. The clone lay outside the project's folder, so sign-off's lock check had no lock to compare with and stood not applicable. Both final DEFs equalled their released digests (``e4377f46...`` and ``904f5f66...``).

.. list-table::
   :header-rows: 1

   * - step
     - A0 (s)
     - derivative (s)
   * - layout to GDS, pictures and final timing
     - 634
     - 606
   * - sign-off run
     - 1,910 (``SIGNOFF PASS plu: 28 passed``)
     - 1,416 (``SIGNOFF PASS plu_compact: 29 passed``, record 18 of 18)
   * - own checks, reset, scan shift, equivalence, comparison
     - 126
     - 131
   * - rule self-test
     - 720
     -

Each sign-off run took 24 to 32 minutes and kept 7 or more cores busy, and its DRC and mutant checks were the longest parts (1,355 s and 1,405 s on the derivative). The own checks took two minutes a level. So a level is its layout and its sign-off run, and the sign-off runs decide the wall time.

Run F1: five sign-off runs at once
----------------------------------

``make signoff THREADS=6 SIGNOFF_ARGS=--release`` in a fresh clone of dd71e09, beside the locked limits, with the sign-off and check jobs at 3 threads each. The four layouts took 9 min 46 s to 11 min 02 s and passed, and every start and final DEF that the A1 jobs compared matched::

   PASS plu def: equals release 1.0
   PASS plu gds_base: equals release 1.0
   PASS plu_a1 def: equals release 1.0
   PASS plu_compact def: equals release 1.2
   PASS plu_compact gds_base: equals release 1.2
   PASS plu_compact_a1 def: equals release 1.3

From 23:35, when the two A1 check jobs had ended, five sign-off runs ran at once. At 23:42 the kernel's out-of-memory killer ended a Python process of A1's sign-off run holding 7.4 GB, and the run stopped (``make: *** [a1-signoff-run] Killed``). The run was stopped by hand at 23:49. Of the 24 targets that had ended, 23 passed and that one failed.

The job runner now also keeps the jobs' memory within the machine's less 3 GB, and a sign-off run is given 14 GB, so no more than three run at once on this 47 GB machine. The sign-off jobs run at 5 threads, which three at once fill, and the other checks at 2.

A weakness was found in stopping the run: the rule self-test's compiles went on after the runner had ended its targets' process groups, because ``timeout`` puts its command in a group of its own. The runner now ends every process below each running target, and its self-test fails when it does not.

Run F2: the five levels
-----------------------

``make signoff THREADS=6 SIGNOFF_ARGS=--release`` in a fresh clone of 6dea48d, beside the locked limits and with an empty build folder, on this machine's 15 cores and 47 GB. The layouts ran first, two at a time (A0 at 6 threads beside the derivative at 8), then the sign-off jobs at 5 threads and 14 GB, no more than three at once, with the A1 check jobs and the rule self-test at 2 threads in the gaps, and the hand-off last. ``signoff: 49 passed, 1 failed`` (``grade-released``, whose row is written from this run)

.. list-table::
   :header-rows: 1

   * - level
     - layout (min)
     - sign-off run (min)
     - first start to last end (min)
     - sign-off result
   * - ``plu``
     - 8.7
     - 36.1
     - 57.8
     - ``SIGNOFF PASS plu: 29 passed``, record 18 of 18
   * - ``plu_a1``
     - 9.7
     - 44.9
     - 88.6
     - ``SIGNOFF PASS plu_a1: 30 passed``, record 18 of 18
   * - ``plu_1200``
     - 8.9
     - 43.8
     - 90.7
     - ``SIGNOFF PASS plu_1200: 30 passed``, record 18 of 18
   * - ``plu_compact``
     - 8.2
     - 41.6
     - 102.0
     - ``SIGNOFF PASS plu_compact: 30 passed``, record 18 of 18
   * - ``plu_compact_a1``
     - 9.1
     - 35.1
     - 53.3
     - ``SIGNOFF PASS plu_compact_a1: 30 passed``, record 18 of 18

A level's wall time includes the time that its sign-off job waited for threads or memory, which is why the derivative's, whose layout was done first, ended last. Every own check passed on every level (``own-checks: 87 passed, 0 failed`` on each, the A1 counts, layers, equivalence, mutant 13 and the altered copies), and every layout equals its release::

   PASS plu def: equals release 1.0
   PASS plu gds_base: equals release 1.0
   PASS plu_a1 def: equals release 1.0
   PASS plu_compact def: equals release 1.2
   PASS plu_compact gds_base: equals release 1.2
   PASS plu_compact_a1 def: equals release 1.3

One target failed, as it had to at that commit: ``grade-released`` found no row of the grade in ``runs/released_bases.txt``, whose row is written from this run::

   FAIL plu_1200: no released DEF digest in runs/released_bases.txt

The grade's final DEF (``79015d89...``) equals run F1's byte for byte, so two builds at 8 threads gave the same layout, and it was committed as release 1.4's digest (005380d). In the same clone at 005380d the four checks of the levels' own DEFs passed and the self-test failed its altered copy::

   PASS plu def: equals release 1.0
   PASS plu_1200 def: equals release 1.4
   PASS plu_compact def: equals release 1.2
   FAIL plu def: 20ad2899... is not release 1.0's e4377f46...
   released-selftest: a DEF with one line added failed, as it must

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - run
     - how
     - wall time
   * - D3 (release 1.3)
     - five levels one after another, sign-off at 15 threads
     - 3 h 54 min (per level not kept)
   * - F2 (release 1.4)
     - jobs side by side within 15 threads and 44 GB
     - 2 h 46 min (the five levels in 1 h 48 min, then the hand-off in 59 min at 2 threads beside ``make release``)

The sign-off runs decide the time. Each took 35 to 45 minutes at 5 threads beside others (24 to 32 minutes at 6 to 8 threads in run F0, 16 to 20 minutes at 15 threads alone in run D3), and memory let no more than three run at once. The layouts at their pinned 6 and 8 threads took the first 18 minutes two at a time, since two 8-thread layouts never fit together in 15. Run F2 also let the A1 check jobs and the rule self-test take threads that a waiting sign-off job needed (A1's sign-off job waited from 00:42 to 00:52 behind the rule self-test), since the runner starts any job that fits, in the order given.

Release run and CI
------------------

``make release`` at 005380d in the same clone started at 01:48, beside run F2's hand-off, with three runs at 5 threads and 14 GB each::

   SIGNOFF PASS plu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS plu_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS plu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS plu_compact_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release: 4 passed, 1 failed

Each run's record item passed 18 of 18, and the command took 1 h 18 min. For the grade it printed an empty line where it should have said that the log held no result line; that is mended.

The grade's run was ended after 8 min 44 s, in its frozen check, by the out-of-memory killer (a Python process at 8.9 GB), so the command failed. The three runs had started together and met their first peaks at once beside the hand-off. A sign-off run is now given 16 GB, so two run at once. ``make release-plu_1200`` alone in the same clone then gave::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS plu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run``) passed 16 of 16 steps in 9 min 18 s alone on the machine, in a fresh clone of a1c01f4 with an empty HOME (the table, function, placement and derivative jobs at 1, 6, 8 and 8 threads), against 21.1 and 22.2 minutes for release 1.3's 15 steps one after another beside a sign-off run. It was not timed beside a sign-off run this time, to keep memory for the release runs.

Not checked
-----------

No whole run has yet tried the hand-off at 5 threads or sign-off runs at 16 GB. The jobs' memory figures rest on free-memory readings and the two out-of-memory stops, not on measured peaks. The per-level times of run D3 were not kept, so the levels compare only through run F0.
