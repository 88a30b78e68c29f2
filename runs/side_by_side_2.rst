Levels side by side with measured memory, run F3 and make release
=================================================================

Runs F0 to F2 (``side_by_side_1.rst``) put the levels side by side, but gave the jobs memory figures read off the free memory, ran the hand-off as one job of 59 minutes after all five levels, and lost a release run to the out-of-memory killer. Run F3 measures each job's memory and runs each level's hand-off as its own job. No layout, setting of a layout or recorded row changed.

What changed before the run (e9126df)
-------------------------------------

- The job runner (``flow/run_jobs.py``) reads the resident memory of every process below each running target every 2 seconds, writes each target's peak to ``times.csv`` and, every 30 seconds, each running target's memory to ``memory.csv``. The sum over the processes was checked once against the machine's: 15.8 GB of resident memory, 15.4 GB proportional (shared pages split) and 16.1 GB used by ``free`` at one moment of the run, so the figures count shared pages no more than a few percent twice. Its self-test holds a target of 300 MB to a peak between 0.25 and 1 GB and fails on a run without the reading.
- Each level's hand-off is a job of its own (3 threads), started once the level's sign-off job has ended; a level's hand-off also waits for its base's hand-off, whose abstract its pins are compared with, and an A1 level's for its A1 checks, whose layer list it reads.
- A sign-off run was given 14 GB again, the figure under which run F2 had held three runs at once.

Run F3
------

``make signoff THREADS=6 SIGNOFF_ARGS=--release`` in a fresh clone of e9126df, beside the locked limits and with an empty build folder, on this machine's 15 cores and 47 GB::

   wall time 2 h 03 min on 15 threads and 44 GB, at most 15 threads in use at once; at most 41.8 GB resident at once (sampled every 2 s)
   signoff: 54 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - level
     - layout (min)
     - sign-off run (min)
     - peak of the sign-off run (GB)
     - hand-off (min)
     - sign-off result
   * - ``plu``
     - 11.8
     - 37.2
     - 16.1
     - 9.2
     - ``SIGNOFF PASS plu: 29 passed``, record 18 of 18
   * - ``plu_a1``
     - 12.8
     - 36.4
     - 17.4
     - 9.0
     - ``SIGNOFF PASS plu_a1: 30 passed``, record 18 of 18
   * - ``plu_1200``
     - 11.4
     - 37.9
     - 17.6
     - 8.8
     - ``SIGNOFF PASS plu_1200: 30 passed``, record 18 of 18
   * - ``plu_compact``
     - 10.8
     - 33.6
     - 15.4
     - 9.1
     - ``SIGNOFF PASS plu_compact: 30 passed``, record 18 of 18
   * - ``plu_compact_a1``
     - 11.9
     - 34.7
     - 15.5
     - 8.1
     - ``SIGNOFF PASS plu_compact_a1: 30 passed``, record 18 of 18

Every own check passed on every level (``own-checks: 87 passed, 0 failed`` on each, the A1 counts, layers, equivalence, mutant 13 and the altered copies), each hand-off check ended ``every check passed``, and every layout equals its release::

   PASS plu def: equals release 1.0
   PASS plu gds_base: equals release 1.0
   PASS plu_a1 def: equals release 1.0
   PASS plu_1200 def: equals release 1.4
   PASS plu_compact def: equals release 1.2
   PASS plu_compact gds_base: equals release 1.2
   PASS plu_compact_a1 def: equals release 1.3

.. image:: pictures/a0_final.png
   :width: 360

A0's final layout as released (run S5). Run F3's final DEF of A0 equals it byte for byte, as do the other levels' final DEFs their released ones, so the pictures of the earlier records stand for this build.

The other peaks: a layout 1.7 GB, an A1 layout 5.3 GB (its layer comparison), a check job up to 3.2 GB, a hand-off up to 3.3 GB.

Reading the run
---------------

The run took 2 h 03 min, 53% of run D3's 3 h 54 min, against F2's 2 h 46 min. The hand-offs took 26 min 31 s from the first start to the last end, against 59 minutes for F2's one hand-off job, and the last of them ended 13 minutes after the last sign-off job. The four layouts took 10.8 to 12.8 minutes, against 8.2 to 9.7 in run F2 with the same scripts, settings and thread counts; each final DEF equals F2's, so the time went to the machine, not to the flow.

Three things held the run back:

- The sign-off runs' memory is not a steady 14 GB. By the rows of ``memory.csv`` each run reaches 15 to 17 GB about four to five minutes after it starts, swings between 7 and 17 GB for its first twenty minutes, and then holds 7 to 10 GB. Three runs at once, as here for most of 04:37 to 05:14, could have met their peaks together at up to 50 GB, more than the machine holds; that fits the loss of the grade's run in ``make release`` at 14 GB, whose three runs had started at the same moment. F3 passed, but not by design.
- A1's sign-off job waited 35 minutes (04:02 to 04:37) after its layout: with three runs at 5 threads filling 15 threads, the A1 check jobs and the rule self-test, which start wherever 2 threads fit, took the threads that it needed. Run F2 showed the same on a smaller scale.
- A0's hand-off waited 32 minutes (04:41 to 05:14) after A0 was signed off, since three sign-off runs at 14 GB left no room for its 6 GB.

After the run (eaa685b) the jobs were given their measured peaks with a margin for what a sample every 2 seconds misses: a sign-off run 19 GB, so no more than two run at once, a layout 6 GB and a hand-off 4 GB. The sign-off jobs run at 6 threads, so that two of them leave 3 threads for a check or a hand-off; three at once no longer fit, and a check job no longer takes the threads of a waiting sign-off run. ``make release`` ran its runs at 7 threads, two at once, and showed that a run's peak grows with its thread count (below), so a sign-off run is now given 9 GB and 2 GB a thread: 21 GB at the sign-off jobs' 6 threads, and ``make release`` runs at 6 threads, two at once, since two at 7 would need 46 GB. No whole ``make signoff`` has run with these settings; by the durations of run F3 it would take about 2 h 10 min, since two lanes of sign-off runs at 6 threads give about the throughput of three at 5.

``make release`` and CI
-----------------------

``make release`` at eaa685b in run F3's clone, as one command, its runs at 7 threads and 19 GB each, two at once::

   wall time 1 h 31 min on 15 threads and 44 GB, at most 14 threads in use at once; at most 37.0 GB resident at once (sampled every 2 s)
   release: 5 passed, 0 failed
   plu: SIGNOFF PASS plu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   plu_a1: SIGNOFF PASS plu_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   plu_1200: SIGNOFF PASS plu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   plu_compact: SIGNOFF PASS plu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   plu_compact_a1: SIGNOFF PASS plu_compact_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each run's record item passed 18 of 18 and its lock item passed. The runs took 27.6 to 33.5 minutes and peaked at 18.3 (``plu``), 21.2 (``plu_a1``), 19.5 (``plu_1200``), 19.1 (``plu_compact``) and 18.8 GB (``plu_compact_a1``), above the 15.4 to 17.6 GB of run F3's runs at 5 threads, and above the 19 GB that each was given; two peaks together would still have stayed within the machine's 47 GB. A first start of the command, at e9126df's settings by mistake, was stopped after 36 seconds and is not counted.

CI (``.ci/run``) passed 16 of 16 steps in 13 min 28 s (``exit 0 after 808 s``) in a fresh clone of eaa685b with an empty HOME, started at 06:45 beside the release run of ``plu_compact_a1`` at 7 threads, the only release run still going. CI's jobs peaked at 6.0 GB together. The derivative's job, at its pinned 8 threads, waited 7 min 28 s until the placement job's 8 threads were free, and that wait holds the time: CI alone took 9 min 18 s at a1c01f4.

CI alone in a fresh clone of 0ccb551 (this record's documents) failed one step of 16 (``ci: 15 passed, 1 failed``, 786 s): the job runner's self-test found a process ``sleep 300...`` on the machine, a wait of the shell that was watching the runs, and took it for the ``sleep 30`` of its own stopped target (``bad  a sleep under timeout outlived the stopped run``). The test now gives its target a sleep of a duration of its own and looks for that command line exactly; beside an unrelated ``sleep 30`` it passes, and with the runner killed before it can end its targets' processes it still fails (4749d94). CI alone in a fresh clone of 4749d94 with an empty HOME then passed::

   wall time 10 min 26 s on 15 threads and 44 GB, at most 15 threads in use at once; at most 5.5 GB resident at once (sampled every 2 s)
   ci: 16 passed, 0 failed

The first two runs of ``make release`` at 6 threads
----------------------------------------------------

To check the 21 GB that a run at 6 threads is now given, ``make release RELEASE_LEVELS="plu plu_a1"`` ran at 4749d94 in run F3's clone, the first pair that the whole command would run, two at once at 6 threads and 21 GB::

   wall time 29 min 23 s on 15 threads and 44 GB, at most 12 threads in use at once; at most 35.9 GB resident at once (sampled every 2 s)
   release: 2 passed, 0 failed
   plu: SIGNOFF PASS plu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   plu_a1: SIGNOFF PASS plu_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each record item passed 18 of 18. The runs took 28.2 and 29.4 minutes and peaked at 16.8 and 20.0 GB, within the 21 GB given; at 7 threads the same two had taken 29.2 and 30.0 minutes and peaked at 18.3 and 21.2 GB.

Not checked
-----------

No whole ``make signoff`` has run with the settings that came from these measurements (sign-off runs at 6 threads and 21 GB, two at once), and no whole ``make release`` at 6 threads: of the latter only the first two runs ran, above. Each figure of memory is a sample every 2 seconds of the resident memory of a target's processes, so a shorter peak can be missed.
