Chameleon-PLU release notes
===========================

One section per release, newest first. Each gives the commit that carries the release, what it adds, the run that built it, its sign-off lines and what was not run, and then the narrative with every figure and reason as it stood at that release. The runs are in ``runs/README.rst`` with a record of each. The open items at the current release close the page.

Release 1.5
-----------

:Commit: 6956367 (the A1 levels' recorded rows and release 1.5's digests of their final DEFs); documents in the commits after it
:Adds: A1's metal change cut again on A0's and the derivative's released layouts, so that a STATUS read in the data phase of a clear returns STATUS.WRITE_FORCED as the clear leaves it
:Built by: run F4, ``make signoff THREADS=6 SIGNOFF_ARGS=--release`` in a fresh clone of 26aee68, ``signoff: 54 passed, 0 failed``, 1 h 17 min on 15 cores and 47 GB
:Sign-off: run F4: **SIGNOFF PASS** on ``plu`` (29 passed), ``plu_a1`` (30), ``plu_1200`` (30), ``plu_compact`` (30) and ``plu_compact_a1`` (30), each with the release bars and record 18 of 18; runs E3 and D4 before it, each with ``--record`` (29 passed)
:Release run: ``make release`` as one command in run F4's clone at 26aee68: **SIGNOFF PASS** on ``plu`` (29 passed), ``plu_a1`` (30), ``plu_1200`` (30), ``plu_compact`` (30) and ``plu_compact_a1`` (30), each with record 18 of 18 (``release: 5 passed, 0 failed``, 50 min 15 s, two runs at once at 6 threads and 21 GB, peaks 16.4 to 19.3 GB)
:CI: 16 of 16 steps in 5 min 34 s alone, in a fresh clone of d0f3932 with an empty HOME
:Not run: CI beside a sign-off or release run; a whole run on the machine of run F3, whose speed the run times of release 1.4 rest on

Release 1.5 changes the layouts of ``plu_a1`` and ``plu_compact_a1`` only, in metal. A0, the grade and the derivative, and every base layer of the two A1 levels, are as released. In A1 the register slave loaded ``hrdata`` for a STATUS read from the sticky bit as it stood before the edge that clears it, so a read whose address phase was a clear's data phase returned the bit still set (0x42 where 0x40 was due). The read term now takes the bit's next value, as MODE and MODE_BUSY already forwarded a write in its data phase. ``test=forced`` reads STATUS in the cycle after each clear and fails at cycle 660 on the RTL before the fix, and the altered copy ``read_before_clear`` keeps it failing. The status change takes 23 spare cells (22 before) on both levels, and each level's change was cut from spare cells on its released start, proved equivalent to the fixed RTL, routed with no marker and signed off again (runs E3 and D4). The layer comparisons list M2 to M7 and V1 to V6 and no base layer, and the GDS base layers of both A1 levels equal their starts'. Their final DEFs are release 1.5's digests in ``runs/released_bases.txt``. The change that releases 1.0 to 1.4 were cut with stays in ``eco/superseded/release_1.4``.

Closed in this release:

- A STATUS read in the data phase of a clear returns the cleared bit in A1 and in the derivative's A1 (Chameleon-PLU interface, Bus protocol and Revision A1).
- The interface page gives ``result_valid`` at reset and power-up, clocks stopped outside reset, a withdrawn table offer, the end of a drain and the bound on applying a mode, a round of at most 13 ``hclk`` cycles, and A1's bit when ``hclk`` stops or ``hresetn`` meets a forced write. The plan gives the throughput workload of each revision, and the README A0's synthesis cell limit of 96,000.
- Sign-off's mutants check proves A1's mutant 13 equivalent itself, so both A1 levels catch 30 of 30 with 2 proved equivalent.
- ``make signoff`` took 1 h 17 min (run F4), 33% of run D3's time, on a machine that ran the same layouts about 2.5 times as fast as run F3's.

Release 1.4
-----------

:Commit: 005380d (the grade's released DEF digest); its documents and release runs in the commits after it
:Adds: no layout change. ``make signoff`` runs the levels as jobs side by side within the machine's threads and memory, ``make release`` runs its five runs side by side as one command, CI runs four jobs side by side, each level's final DEF is held to its released digest, and the README is a short front page with the release notes, the results and the targets in pages of their own
:Built by: run F3, ``make signoff THREADS=6 SIGNOFF_ARGS=--release`` in a fresh clone of e9126df, ``signoff: 54 passed, 0 failed``, 2 h 03 min on 15 cores and 47 GB; before it run F2, the same command in a fresh clone of 6dea48d, ``signoff: 49 passed, 1 failed`` (``grade-released``, whose row is written from that run), 2 h 46 min (the five levels in 1 h 48 min, then the hand-off in 59 min at 2 threads beside ``make release``)
:Sign-off: run F3 and run F2 each: **SIGNOFF PASS** on ``plu`` (29 passed), ``plu_a1`` (30), ``plu_1200`` (30), ``plu_compact`` (30) and ``plu_compact_a1`` (30), each with the release bars and record 18 of 18; ``make release`` as one command at eaa685b in run F3's clone: **SIGNOFF PASS** on ``plu`` (29 passed), ``plu_a1`` (30), ``plu_1200`` (30), ``plu_compact`` (30) and ``plu_compact_a1`` (30), each with record 18 of 18 (``release: 5 passed, 0 failed``, 1 h 31 min, two runs at once at 7 threads); before it, ``make release`` at 005380d in run F2's clone: **SIGNOFF PASS** on ``plu`` (29 passed), ``plu_a1`` (30) and ``plu_compact`` (30) and ``plu_compact_a1`` (30), each with record 18 of 18 (``release: 4 passed, 1 failed``, 1 h 18 min); the grade's run was ended by the out-of-memory killer after 8 min 44 s, and ``make release-plu_1200`` alone in the same clone then gave **SIGNOFF PASS** (30 passed, record 18 of 18)
:CI: 16 of 16 steps in 10 min 28 s alone (a fresh clone of 4749d94; 9 min 18 s at a1c01f4) and in 13 min 28 s beside a release run (a fresh clone of eaa685b), each with an empty HOME; at 0ccb551 alone 15 of 16, the job runner's self-test having taken an unrelated process for its own (mended at 4749d94)
:Not run: a whole ``make signoff`` or ``make release`` with the settings that came from the measured memory (sign-off runs at 6 threads and 21 GB, two at once); of ``make release`` at these settings only the runs of ``plu`` and ``plu_a1`` ran (SIGNOFF PASS on both, peaks 16.8 and 20.0 GB, 4749d94)

Release 1.4 changes no layout, and no row of ``runs/signoff.csv``. Every level's final DEF and GDS base layers are the released ones, as the digest lines of runs F2 and F3 show, and the grade's final DEF digest from run F2 joins ``runs/released_bases.txt``.

Closed in this release:

- ``make signoff`` ran five levels one after another in 3 hours 54 minutes (run D3). It now runs each level's layout at its pinned thread count, then its sign-off run and own checks, as jobs of ``flow/run_jobs.py`` that start once the jobs they wait for have ended and their threads fit in ``nproc`` and their memory in the machine's less 3 GB. One log per level is written in ``build/signoff-logs``, with each target's times and peak memory in ``times.csv``. Each level's hand-off is a job of its own once the level is signed off. In run F2 the five levels were done in 1 h 48 min, 46% of run D3's time, and the whole run with one hand-off job at the end took 2 h 46 min; run F3, with a hand-off job a level, took 2 h 03 min (53%).
- Five sign-off runs at once ran the machine out of memory and lost A1's sign-off run (run F1). A sign-off run was then given 14 GB (run F2), and ``make release`` lost the grade's run with three runs at 14 GB beside run F2's hand-off. The job runner now measures the resident memory of each target's processes every 2 seconds. In run F3 a sign-off run peaked at 15.4 to 17.6 GB, about four to five minutes after its start, and held 7 to 10 GB in its second half; a layout peaked at 1.7 GB (5.3 GB with an A1 layer comparison), a check at 3.2 GB and a hand-off at 3.3 GB. ``make release`` at eaa685b, at 7 threads, then showed that the peak grows with the thread count: 18.3 to 21.2 GB. A sign-off run is now given 9 GB and 2 GB a thread, 21 GB at the sign-off jobs' 6 threads, so two run at once on 47 GB, a layout 6 GB and a hand-off 4 GB, and the runner's self-test fails when two jobs that do not fit together run at once or when a target's peak goes unread.
- The A1 RTL copy in ``build/a1`` is now replaced only where it differs and under a lock, so that A1 and the derivative's A1 never read it half written. At release 1.0 a run that read it was stopped for that reason. The stage stamps are written to a file of each shell's own, so that two jobs of a level never clash on them.
- ``make released`` (``grade-released``, ``compact-released``) holds each level's own final DEF to its released digest in its sign-off job, beside ``a1-released`` and ``compact-a1-released``, and fails on a DEF with one line added (``make released-selftest``).
- ``make release`` runs as one command, its five runs side by side within the machine's threads and memory. At eaa685b it passed all five (``release: 5 passed, 0 failed``, 1 h 31 min); at 005380d it had lost the grade's run to memory.
- CI (``.ci/run``) runs four jobs side by side and took 9.3 minutes alone (16 of 16 steps, a fresh clone of a1c01f4 with an empty HOME), 10.5 minutes alone at 4749d94 and 13.5 minutes beside a release run (16 of 16, a fresh clone of eaa685b with an empty HOME), against 21.1 and 22.2 minutes for release 1.3's 15 steps one after another beside a sign-off run. The derivative's job at its pinned 8 threads waits for the placement job's 8, and that wait holds the time.
- The README is at most 10,000 characters: what the design is, a small picture, the targets table, how to test and build, the open items in one line each and the documents. The release narratives moved to this page, the full results table to the targets and results page and the command table to the make targets page, with every figure kept.

Release 1.3
-----------

:Commit: 4f6c1b3 (the recorded row of the derivative's A1 and its digests); documents at ee3c342, release runs of the other four at e507166
:Adds: ``plu_compact_a1``, A1's metal-only change cut on the derivative's release 1.2 layout
:Built by: run D3, ``make signoff THREADS=6 SIGNOFF_ARGS=--release`` in a fresh clone of 95d2b4c, ``signoff: 45 passed, 0 failed``, 3 hours 54 minutes, the levels one after another
:Sign-off: **SIGNOFF PASS** on ``plu`` (29 passed), ``plu_a1`` (30), ``plu_1200`` (30) and ``plu_compact`` (30) with the release bars and record 18 of 18, on ``plu_compact_a1`` (29) with ``--record``, and on ``plu_compact_a1`` with ``--release`` at 4f6c1b3 (30 passed, record 18 of 18)
:Not run: ``make release`` as one command (its five runs were run one at a time); CI alone (21.1 and 22.2 minutes, each beside a sign-off run)

Release 1.3 is commit 4f6c1b3, which carries the recorded row of the derivative's A1. It adds ``plu_compact_a1``, A1's metal-only change cut on the derivative's release 1.2 layout, and keeps A0, A1, the grade and the derivative as released. ``make signoff THREADS=6 SIGNOFF_ARGS=--release`` in a fresh clone of commit 95d2b4c, beside the locked limits and with an empty build folder, built A0, A1, the grade, the derivative and the derivative's A1 in turn, ran the project's own checks of each and ended with ``make handoff`` (run D3, ``signoff: 45 passed, 0 failed``). Sign-off with the release bars gave **SIGNOFF PASS** on ``plu`` (29 passed), ``plu_a1`` (30 passed), ``plu_1200`` (30 passed) and ``plu_compact`` (30 passed), each with its record item 18 of 18 against its row, and on ``plu_compact_a1`` (29 passed) with ``--record``. After the row was committed, ``signoff run signoff/plu_compact_a1.toml --release`` in the same clone at 4f6c1b3 gave **SIGNOFF PASS** (30 passed, record 18 of 18), and ``make compact-a1-released`` there found the DEF equal to release 1.3's digest. At ee3c342 in the same clone, the other four release runs of ``make release`` were run again one at a time, each alone: **SIGNOFF PASS** on ``plu`` (29 passed), ``plu_a1`` (30 passed), ``plu_1200`` (30 passed) and ``plu_compact`` (30 passed), each with its record item 18 of 18. The rebuilt starts matched the released digests (A0's final DEF and GDS base layers of release 1.0 and the derivative's of release 1.2), and A0's A1 DEF equals its release 1.0 DEF. The final DEF of the derivative's A1 equals that of runs D1 and D2 byte for byte, and its digest is committed as release 1.3's. CI (``.ci/run``, now with the lock of the derivative's A1 and the digest table) passed 15 of 15 steps with an empty HOME in fresh clones of 95d2b4c, in 21.1 minutes beside run D3, and of 4f6c1b3, in 22.2 minutes beside the release run.

Closed in this release:


- The derivative's A1 is cut on the derivative's released layout with a mapping of its own, read back from a trial cut on a copy of the released database (run D1): write priority in 17 cells of the spare groups ``spare_g016``, ``spare_g017``, ``spare_g018`` and ``spare_g012``, and the write-forced status in 22 cells, ten of them in the same band groups and twelve on the ``hclk`` side in ``spare_g024``, ``spare_g025`` and ``spare_g034``, the groups nearest each change's kept pins. No cell is added, removed, resized or moved; 62 nets are edited and the router moved the wires of 2 neighbours. The layer comparison with the derivative's GDS lists 12 changed masks, M2 to M7 and V1 to V6, and no base layer. Sign-off reads ``lookup_ready`` at 109.9 ps against the full 330 ps, 15.2 ps less than before the change, and every rerouted net keeps at least 16.9 ps of hold at FF with no buffer added (Chameleon-PLU implementation plan, Revision A1 of the compact derivative).
- Every A1 target of either level stops unless its rebuilt start matches the digests in ``runs/released_bases.txt``, and the check fails on a start with one cell moved (``make a1-base-selftest``, ``make compact-a1-base-selftest``). A0's A1 rebuilds to its release 1.0 final DEF byte for byte (``make a1-released``), and the derivative's A1 to its release 1.3 DEF (``make compact-a1-released``).
- A weakness found while building the level: the altered A1 copies of a derived level's bench run (``make compact-a1-broken``) passed every run, because the bench read A0's A1 copy in ``build/a1`` in place of the altered one. The target now stops if the bench would not read the altered copy, and 12, 12 and 2 of 12 runs fail, as on A0. No earlier release had a derived A1, so no recorded result rested on it.
- ``make signoff`` builds and signs off all five levels and records only ``plu_compact_a1``. ``make handoff`` writes and checks ``build/handoff/plu_compact_a1`` with its pins held to the derivative's abstract and its layer list compared with the derivative's GDS, and its self-test fails the derivative's A1 views against A0's die, abstract and GDS. The integration page gives the changed masks, ``lookup_ready`` timing and status bit beside A1's on A0.
- The review cases CA1 to CA4 stand in ``doc/design_review.rst`` with the run or check that covers each.

Release 1.2
-----------

:Commit: e4a80b8 (the derivative's recorded row); documents at c044e6f
:Adds: the compact derivative ``plu_compact``
:Built by: run C3, ``make signoff THREADS=6 SIGNOFF_ARGS=--release`` in a fresh clone of 9d5cf2f, ``signoff: 33 passed, 0 failed``
:Sign-off: **SIGNOFF PASS** on ``plu`` (29 passed), ``plu_a1`` (30) and ``plu_1200`` (30) with the release bars and record 18 of 18, on ``plu_compact`` (29) with ``--record``, and on ``plu_compact`` with ``--release`` at e4a80b8 (30 passed, record 18 of 18)
:Not run: a separate ``make release`` (the release bars of A0, A1 and the grade ran inside ``make signoff``); CI alone (21.5 minutes beside run C3)

Release 1.2 is commit e4a80b8, which carries the derivative's recorded row. It adds the compact derivative ``plu_compact`` and keeps A0, A1 and the grade as released. ``make signoff THREADS=6 SIGNOFF_ARGS=--release`` in a fresh clone of commit 9d5cf2f, beside the locked limits and with an empty build folder, built A0, A1, the grade and the derivative in turn, ran the project's own checks of each and ended with ``make handoff`` (run C3, ``signoff: 33 passed, 0 failed``). Sign-off with the release bars gave **SIGNOFF PASS** on ``plu`` (29 passed), ``plu_a1`` (30 passed) and ``plu_1200`` (30 passed), each with its record item 18 of 18 against its row, and on ``plu_compact`` (29 passed) with ``--record``. After the row was committed, ``signoff run signoff/plu_compact.toml --release`` in the same clone at e4a80b8 gave **SIGNOFF PASS** (30 passed, record 18 of 18). The final DEFs of A0, the grade and the derivative equal those of the builds behind runs G2, G1 and C1 byte for byte. CI (``.ci/run``, now with the derivative's lock, floorplan check and early sign-off) passed 13 of 13 steps in a fresh clone of 9d5cf2f with an empty HOME, in 21.5 minutes beside that run.

Closed in this release:


- The derivative closes in A0's width and 529 rows (28,992 um2) with A0's RTL, constraints, 60 ps ``lookup_ready`` reserve, spares, floorplan settings, clock plan and Vt plan. A trial global route of A0's netlist in the new outline (run C0) found no congested edge and the band at a density of 0.39, so the floorplan kept A0's choices, each checked against that reading (Chameleon-PLU implementation plan, Compact derivative), and the same database routed clean and signed off (run C1). A layer plan that moved M4 demand to M6 overflowed and was dropped (run C2).
- The outline check and the CI floorplan check take the derivative's own targets (55% and 1.43:1) from its settings file, and A0, A1 and the grade keep A0's. An own check holds the north and south pins to A0's x positions and fails on a pin moved by one track.
- ``make signoff`` ends with ``make handoff`` for every level, and records only the derivative.
- The hand-off writes each level's own ``lookup_ready`` reserve and its reason, and its check holds the comment to the value. The grade's hand-off constraints say that it keeps no reserve.
- The grade's constraints no longer open with a summary, and the reserve's reason stands beside its setting.
- The review cases CD1 to CD6 stand in ``doc/design_review.rst`` with the run or check that covers each.

Release 1.1
-----------

:Commit: 0c92fad (the grade's recorded row); documents at 726dcbd
:Adds: the 1,200 MHz grade ``plu_1200``
:Built by: run G2, ``make signoff THREADS=6`` in a fresh clone of dd4dc58, ``signoff: 25 passed, 0 failed``
:Sign-off: **SIGNOFF PASS** on ``plu`` (29 passed) and ``plu_a1`` (30) held to their 1.0 rows, on ``plu_1200`` (29) with ``--record``; ``make release`` at 0c92fad: **SIGNOFF PASS** on ``plu`` (29), ``plu_a1`` (30) and ``plu_1200`` (30), each with record 18 of 18
:Not run: CI alone (17 minutes beside a release run)

Release 1.1 is commit 0c92fad, which carries the grade's recorded row. It adds the 1,200 MHz grade ``plu_1200`` and keeps A0 and A1 as released in 1.0. ``make signoff THREADS=6`` in a fresh clone of commit dd4dc58, beside the locked limits and with an empty build folder, built A0, then A1, then the grade, and passed every step (run G2, ``signoff: 25 passed, 0 failed``): sign-off gave **SIGNOFF PASS** on ``plu`` (29 passed) and ``plu_a1`` (30 passed), each with its record item held to the 1.0 row, and on ``plu_1200`` (29 passed) with ``--record``, and every own check of all three passed. A0's final DEF is byte for byte the one built from release 1.0's sources at the start of this work, and A0's and A1's sign-off figures equal their 1.0 rows. ``make release`` then ran ``signoff run --release`` on all three in the same clone, at commit 0c92fad: **SIGNOFF PASS** on ``plu`` (29 passed), ``plu_a1`` (30 passed) and ``plu_1200`` (30 passed), each with its record item 18 of 18. The grade's run followed a pull of commit 9e845c3, which changes only the tools page. ``make handoff`` in that clone wrote and checked the views of all three. CI (``.ci/run``, now with the grade's lock, design and bench) passed 10 of 10 steps in 17 minutes in a fresh clone of 0c92fad with an empty HOME, beside a release run.

Closed in this release:


- The grade closes at 833 ps in A0's outline, pins, pin order, floorplan, clock plan and Vt plan, with A0's RTL and latency of 4, and the frozen check holds its ports, pins, pin order and outline to A0's final layout. A0's layout timed at 833 ps (run G0) missed only in the write counter's increment and one lookup input into the first-lane register, and both met once the grade was synthesized and laid out at its own clock (run G1).
- A1's mutant 13 is proved equivalent to the A1 RTL from reset for every input sequence (``make a1-mutant13-proof``), and the proof fails on a mutation that changes the level (``make a1-mutant13-selftest``). Sign-off's score stays 29 of 30 as the command reports it.
- The ``[frozen]`` table of A1 names the layers that A1 leaves alone, which is the table's intended use (Revision A1, Frozen layout).
- ``make signoff`` records only the grade and holds A0 and A1 to their 1.0 rows, so a rebuild that moves them fails, and ``make release`` runs the release bars on all three.
- ``make handoff`` writes and checks the grade's views in ``build/handoff/plu_1200``, and the integration page gives its port timing and derates beside A0's.

Release 1.0
-----------

:Commit: e2c9120 (the record of runs S5 and E2); documents at 1e3592a
:Adds: A0 and its metal-only revision A1
:Built by: runs S5 and E2, ``make signoff THREADS=6`` in a fresh clone of 81269f6 (``runs/a0_signoff_5.rst``, ``runs/a1_1.rst``)
:Sign-off: ``signoff run --release`` gave **SIGNOFF PASS** on A0 at 808fc0f (29 passed) and on A1 at e2c9120 (30 passed)
:Not run: the recorded and release runs inside ``make signoff``, because the sign-off command refuses ``--record`` together with ``--release``: they were run apart in the same clone; a first release run of A1 was stopped, because a self-test started beside it rewrote the A1 RTL copy that the run was reading. No CI time is recorded for this release.

Release 1.0 is commit e2c9120, which carries the record of runs S5 and E2. ``signoff run --release`` passed on both configurations in the clone that ``make signoff`` had built from 81269f6: on A0 at commit 808fc0f and on A1 at e2c9120. The release holds A0, signed off, and A1, signed off as a metal-only change of A0 whose layer comparison and frozen check show no base-layer change.

Open items
----------

At release 1.5.

- Four control mutants survive sign-off's mutant check (bar 14 of 20) on all five levels, because no port shows them and sign-off's bench may not reach inside the design. The own rule check (``make rules``) catches each.
- A1's logic takes about 68 ps of the ``lookup_ready`` path at SS by sign-off's reading (116.4 ps against 330 ps in A0, 48.1 ps in A1), more than the 60 ps that A0 kept. A1 meets 330 ps because A0's path ended with 56.4 ps beyond the reserve. The grade keeps no reserve, so it has no room for such a change (50.6 ps at 292 ps). The derivative keeps the reserve and ends 65.1 ps beyond it, and A1's change cut on it costs 15.4 ps of the path by sign-off's reading (109.7 ps against 330 ps in ``plu_compact_a1``).
- In the derivative's north band M4 is full at the east cut: the global route's guides take 744 of the 742 M4 tracks that are clear of the supply shapes across a strap pitch (706 of 742 at the middle), while M6 keeps a third of its tracks. The router still found no congested edge and routed clean, but a later metal revision has little M4 there, and moving the demand to M6 by the router's layer adjustment overflowed (run C2). The derivative's A1 lies in the band's northwest quarter and took 3 more M4 guides at the west cut (538 to 541 of 742), none at the east cut.
- The derivative needs 1,337 hold buffers against A0's 1,009, because its shorter wires give less natural hold, and its grant loop keeps 93 ps at SS against A0's 146 ps (flow timing).
- The flow's extraction reads net capacitance about 13% above sign-off's with the same rules, so the flow stays 3 to 23 ps pessimistic on the named paths.
- The hand-off timing models carry no OCV derate. The integration page gives the derate and margins that the chip must apply, from a comparison with the block's own timing.
- The project's own proof of A1's mutant 13 runs in SymbiYosys, because the equivalence checker of the flow refuses two RTL versions of one module (``tools/README.rst``), and compares the module's two outputs only. Sign-off's mutants check also proves the mutant equivalent since run E3.
- The cut report counts free tracks with the supply shapes at minimum spacing only, and global route guides only approximate wire demand.
- CI took 5 min 34 s alone (d0f3932, 16 of 16 steps), against 10.5 minutes at 4749d94 on the slower machine; its derivative job waits for the placement job's threads.
- ``make release`` passed as one command in 50 min 15 s (26aee68) at 6 threads and 21 GB a run, two at once, and its runs peaked at 16.4 to 19.3 GB. At 7 threads (eaa685b) they had peaked at up to 21.2 GB.
- ``make signoff`` took 1 h 17 min in run F4, 33% of run D3's 3 hours 54 minutes, with each sign-off run given 21 GB at 6 threads, two at once, which held at most 30.9 GB together. The same layouts ran about 2.5 times as fast as in run F3 (2 h 03 min), so most of the gain is the machine's speed. By F3's durations the settings would give about 2 h 10 min on that machine, which no run has measured.
- The job runner starts any job whose threads and memory fit, in the order given, with no look ahead. In run F4 two sign-off runs at 21 GB each left 2 GB of the 44 GB that it counts, so the checks and hand-offs (4 GB each) waited 40 minutes with 3 threads idle, although the runs peaked at 16.5 to 18.1 GB.
- Paths through the SRAM, power and IR drop rest on the macro's typical-only view and its stated power, so they are estimates. The DRC deck runs on 72 of the die's 357 windows (63 of 315 on the derivative), as the sign-off command samples them.
- CI builds no routed layout, so its released-bases step only reads the digest table and requires each level's rows. The digests themselves are compared in ``make signoff`` and before every A1 target.
- The four-state reset simulation is locked with ``clk`` at 943 ps and runs so for the grade too. Its netlists carry no delays, so the period changes nothing in it.
