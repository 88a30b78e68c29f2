Chameleon-PLU make targets
==========================

Every target is run from the top of the repository, and every result goes to ``build/``. The flow's stages rerun only when their inputs' content changes.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make ci``
     - the test command that ``.ci/run`` calls, as four jobs side by side within the machine's threads (``CI_CORES``, ``CI_THREADS_*``): sign-off's function checks of A0, A1 and the grade and the locks of the derivative and its A1 (the derivative's function checks run once, under A0's configuration, because its RTL, testbench and clocks are A0's; its A1's are A1's); A0's flow through placement, equivalence of the placed netlist, the early sign-off and the floorplan checks; the derivative's floorplan check (with its own targets) and early sign-off on its placed DEF, at its pinned 8 threads; and the table of released digests, which must hold every row that an A1 target compares with, the job runner's self-test and the internal rule check. One log per job in ``build/ci-logs``
   * - ``make synth``, ``make place``, ``make route``, ``make final``, ``make gds``
     - the A0 flow, stage by stage, each rerun only when its inputs' content changes
   * - ``make a1-layout``, ``make a1-final-timing``
     - the A1 metal-only change on A0's routed database, and its timing at each corner; ``make compact-a1-build`` and the other ``compact-a1-*`` targets do the same on the derivative's routed database with its own mapping
   * - ``make a1-base``, ``make a1-released``, ``make a1-base-selftest``
     - the rebuilt start of a metal revision against the released digests in ``runs/released_bases.txt``, which every A1 target runs first; A1's final DEF against its released digest; and the check's failure on a start with one cell moved (``compact-a1-base``, ``compact-a1-released`` and ``compact-a1-base-selftest`` on the derivative)
   * - ``make compact-a1-change-timing``, ``make compact-a1-net-layers``
     - the timing of every rerouted net of the change at SS and FF, one corner a session, and the rerouted nets' wire length by layer, with the moved neighbours
   * - ``make grade-TARGET``, ``make compact-TARGET``
     - any flow or own-check target on the 1,200 MHz grade, in ``build/plu_1200``, or on the compact derivative, in ``build/plu_compact`` (``make grade-gds``, ``make compact-own-checks``)
   * - ``make route-cuts``, ``make compact-route-cuts``
     - routing demand against free tracks at cuts through the north band, cell area by region and a congestion picture, from the global route
   * - ``make a1-mutant13-proof``
     - the proof that A1's mutant 13 is equivalent from reset, and ``a1-mutant13-selftest``, which must find a counterexample
   * - ``make signoff THREADS=6``
     - every level from a clean build folder to GDS, each followed by the sign-off command and the project's own checks, and then by the level's hand-off views (``make handoff-LEVEL``), as jobs side by side (``flow/run_jobs.py``): A0's layout first, with the grade's and the derivative's layouts beside it; A1 once A0's layout stands, the derivative's A1 once the derivative's stands, and each level's own checks once A0's final DEF, whose pins they compare with, stands; a level's hand-off once it is signed off and its base's hand-off stands. A0's and A1's layouts run at ``THREADS``, the grade's and the derivatives' at their pinned 8 threads (``LEVEL_THREADS_*``), the sign-off jobs at ``SIGNOFF_RUN_THREADS`` (6) with ``SIGNOFF_RUN_MEMORY`` (9 GB and 2 GB a thread, 21 GB), the hand-offs at ``HANDOFF_THREADS`` (3) and the other checks at ``SIGNOFF_CHECK_THREADS`` (2), and a job waits until its threads fit in ``SIGNOFF_CORES`` (``nproc``) and its memory in the machine's less 3 GB. Every level is held to its recorded row; ``SIGNOFF_ARGS=--release`` adds the release bars. One log per level in ``build/signoff-logs``, each target's times and peak memory in ``times.csv`` and each running target's memory every 30 s in ``memory.csv`` there
   * - ``make release``
     - the sign-off command with the release bars on all five levels, once ``make signoff`` has built them, as five jobs side by side at ``RELEASE_THREADS`` (6) and 9 GB and 2 GB a thread (21 GB) each, so two at once on 47 GB, within ``SIGNOFF_CORES`` and the machine's memory; it prints each level's result line and fails if any run fails
   * - ``make handoff``, ``make handoff-selftest``
     - the hand-off views of A0, A1, the grade, the compact derivative and its A1 in ``build/handoff/a0``, ``a1``, ``plu_1200``, ``plu_compact`` and ``plu_compact_a1``, and their check; the check's self-test on copies of A0's and the derivative's A1 views with one fault each
   * - ``make bench``, ``make bench-sim``, ``make rules``
     - the testbench runs in Verilator and in the four-state simulator, and the runs with the internal rule checker
   * - ``make a1-rtl``, ``make a1-bench``, ``make a1-broken``
     - the A1 RTL and bench patches applied to a copy in ``build/a1/``, its bench runs, and the altered A1 copies
   * - ``make model``
     - the Murphi models (needs the Debian package ``rumur``; outside CI)
