CI's time
=========

CI runs ``.ci/run`` on a clean checkout of ``main`` at every landing, with an
empty HOME; ``.ci/run`` installs the Debian packages that the checks use and
calls the test command, ``make ci``. Its limit is 180 minutes and its aim 30.
This record gives where the time went with the three-phase script of
``3d23011``, the schedule by dependency that replaced it, what each landing
still checks, the cost of one more full-size flow, and the measured time.

How the times were taken
------------------------

Every run below is ``env -i HOME=<empty folder> bash .ci/run`` in a new
clean clone at the commit named, with its build folder empty and nothing
else running on the machine (15 cores, 47 GB). Beside each run,
``scripts/ci_profile.py`` read ``/proc`` every 2 s and attributed every
process to the CI step whose log is its standard output (or its nearest
ancestor's), giving for each step its processor seconds, mean cores over its
life, peak cores over one 2-s interval and peak resident memory summed over
its processes, and for the machine its processor seconds, peak cores and
peak memory in use. The processor time of a process that ends between two
samples before its parent waits for it is not counted, so short steps read
low. From the schedule by dependency on, ``scripts/ci.py`` starts the
profiler itself and writes ``build/ci/profile.csv`` and
``build/ci/schedule.csv`` (start and end of each step). The profiles of
``ci-before``, ``ci-sched3`` and ``ci-sched4`` and the schedule of
``ci-sched3``, as those scripts wrote them in these runs, are committed
beside this record (``runs/ci_profile_before.csv``,
``runs/ci_profile_sched3.csv``, ``runs/ci_profile_sched4.csv``,
``runs/ci_schedule_sched3.csv``); their times count from the start of the
profiler or of ``scripts/ci.py``.

Run ``ci-before``: the three phases of ``3d23011``
--------------------------------------------------

The run of 2026-12-22 at ``3d23011`` took 2,673 s (44.6 minutes) from the
start of ``.ci/run`` and ended ``46 passed, 0 failed``. The measurement
written in the README at release 1.3 (3,288 s, also at ``3d23011`` in a clean
checkout) and the landing of that release (3,025 s) took longer on the same
script; the step lines of that measurement were lost with its checkout, so
this run replaces it as the baseline. What was written of it: about 1,330 s
for the first phase, about 1,390 s for the second (the three ECOs one after
another, then their checks and early runs, the longest lane 940 s, the 2.0
lane 244 s) and 564 s for the last three steps, 541 s of them the 2.0 early
check; 46 passed, 0 failed. The machine used 26,163 processor
seconds in all (9.8 cores on average, 15.4 at the peak, 23.2 GB of memory at
the peak).

The script ran seven lanes side by side, then three, then three steps in a
row, each phase waiting for its slowest lane. Times are each step's own
(the ``step`` lines), lanes the sum of their steps:

.. list-table::
   :header-rows: 1

   * - Phase and lane
     - Steps (seconds)
     - Lane
   * - 1: model and 1.0 function checks
     - model tests 5, cases 14, reset check 1 and its test 3, mutant
       proofs 172, sign-off ``lock,design,bench,coverage,mutants`` on 1.0
       1,001
     - 1,196
   * - 1: 1.1 function checks
     - sources 0, the same five sign-off checks on 1.1 1,017
     - 1,017
   * - 1: 1.2 function checks
     - sources 0, owed-drop unit bench 101, five sign-off checks 1,029
     - 1,130
   * - 1: 1.3 function checks
     - sources 0, five sign-off checks 1,053
     - 1,053
   * - 1: 1.0 layout
     - flow through detailed routing and the timing ECO 976, feed points
       2, floorplan 12 and its test 52, GDS layers 52 (with the final
       stage and GDS) and its test 28, scan shift 29 and its test 59,
       thresholds 3 and its test 11
     - 1,224 (sets the phase)
   * - 1: 2.0 function checks
     - sign-off ``lock,design,bench`` on 2.0 202
     - 202
   * - 1: 2.0 layout
     - flow through detailed routing and the timing ECO 989
     - 989
   * - 2: releases 1.1 to 1.3
     - ECOs 138, 101 and 88 in a row, then side by side: 1.1 checks 114
       and early check 437; 1.2 checks 247, mask test 18 and early check
       421; 1.3 checks 270 and early check 428
     - 1,025 (sets the phase)
   * - 2: release 1.0
     - early check on the placement 451, equivalence 65, register-bank
       unit bench 49 and its failing case 15
     - 580
   * - 2: release 2.0
     - final stage and GDS 59, checks with the equivalence proof 151
     - 210
   * - 3: in a row
     - released DEFs 2, 2.0 pins 5, 2.0 early check 408
     - 415

Phase 1 ended about 1,230 s in, phase 2 about 2,257 s, phase 3 at 2,672 s.
The critical path was the 1.0 flow and its checks (phase 1), the three
ECOs and the 1.3 checks with its early check (phase 2) and the 2.0 early
check (phase 3). Each barrier cost time: the ECO chain waited about 250 s
for the four function runs and the 1.0 checks although the 1.0 database
was ready at 976 s, and the 2.0 early check, which reads only the 1.2 DEF
and the 2.0 placement, waited for the whole second phase.

Threads and memory of each tool run, at ``3d23011``:

.. list-table::
   :header-rows: 1

   * - Step
     - Threads given
     - Processor s
     - Mean / peak cores
     - Peak memory
   * - 1.0 flow, 2.0 flow (each)
     - 8 (``THREADS``)
     - 2,392; 2,612
     - 2.5 / 5.9; 2.6 / 5.7
     - 3.1; 3.2 GB
   * - sign-off function checks with coverage and mutants (each of 1.0
       to 1.3)
     - ``-j 4``
     - 2,520 to 2,651
     - 2.5 / 5.7 to 9.9
     - 4.1 to 4.9 GB
   * - sign-off ``lock,design,bench`` on 2.0
     - ``-j 4``
     - 232
     - 1.2 / 3.1
     - 2.8 GB
   * - sign-off early checks (each of five)
     - none given
     - 1,299 to 1,336
     - 3.0 to 3.2 / 6.6 to 7.1
     - 7.6 to 10.2 GB
   * - ECOs 1.1, 1.2, 1.3 (synthesis, ECO, GDS)
     - 8
     - 325; 220; 210
     - 2.2 to 2.4 / 6.7 to 7.4
     - 3.6; 2.7; 2.4 GB
   * - 2.0 final stage and GDS; 1.0 final stage and GDS (in its layer check)
     - 8
     - 160; 119
     - 2.7 / 6.8; 2.5 / 6.9
     - 2.2; 1.8 GB
   * - ECO checks 1.1, 1.2, 1.3 (simulations at ``SIM_THREADS`` 4, 1.1's
       equivalence at 8)
     - 4 and 8
     - 265; 628; 666
     - 2.4 to 2.6 / 4.0 to 8.5
     - 3.1; 1.1; 1.1 GB
   * - 1.0 equivalence; 2.0 checks with equivalence
     - 8
     - 191; 352
     - 3.0 / 6.5; 2.4 / 9.6
     - 3.3; 3.4 GB
   * - unit benches, scan, reset and layer checks, mutant proofs
     - 1 to 4
     - 2 to 152 each
     - up to 1.6 / 3.2
     - under 1 GB

The sum of the threads given was far over the 15 cores in the first phase:
two flows at 8, four sign-off runs at ``-j 4`` and one more, 36 in all,
which is why each function run took about 1,000 s. Memory never came near
the limit (23.2 GB at the peak).

The schedule by dependency
--------------------------

``make ci`` runs ``scripts/ci.py``, which holds every step with the steps
whose outputs it reads, the cores its tool runs are pinned to and the
memory measured above. A step starts as soon as its inputs have passed and
its cores are free; a step whose input failed is not run and counts as
failed. Of the ready steps, the one with the longest chain of expected time
to the end goes first, and in each pool the first ready step that does not
fit holds its cores back from steps of shorter chains. The cores are split
in two pools so that the pinned thread counts never add up to more than the
machine's 15:

- Layout, 8 cores: the 1.0 and 2.0 flows and the three ECOs. Detailed
  routing, the timing ECO, the final stage and the ECOs keep the 8 threads
  that the releases were routed with, since the router's results follow the
  thread count. The two flows' synthesis and placement (``make
  flow-placed``, ``r2-placed``) and clock tree and global route (``make
  flow-groute``, ``r2-groute``) run at 4 threads each, side by side.
- Checks, 7 cores (all 15 once no layout step is left): the ECOs' synthesis
  at 4 threads, the GDS of every database on one core, and every check.
  Sign-off's function run on 1.0 takes ``-j 3``, the four
  ``lock,design,bench`` runs ``-j 1``, the two early checks ``-j 4``
  (``EARLY_CORES``); the simulations, equivalence runs and mask comparisons
  inside the checks take 2 threads (``SIM_THREADS``, ``EQUIV_THREADS``,
  ``MASK_THREADS``), 4 in the checks of the 1.1 to 1.3 layouts.
- A check step that does not fit in its pool may borrow free layout cores
  when no layout step waits for them and its expected time ends before that
  of every running layout step.

Synthesis, placement, the clock tree and global route at 4 threads give the
results of 8: a test build before the change, with those stages at 4
threads and the rest at 8, gave the 1.0 and 2.0 DEFs with the SHA-256 of
``runs/runs.csv``, and the released-DEF check repeats that at every landing,
so a result that followed the thread count would fail it.

The platform, the five patched source folders and the content stamps that
the syntheses share (``make shared-stamps``) are made first, one after
another, because they write stamps that several later ``make`` calls read
side by side; every later call only reads them. The 2.0 flow's detailed
routing is ordered after the 1.3 ECO, so that the last layout step is the
one with the shortest checks after it; that order is the only edge in the
schedule that is not an input. The 2.0 early check reads the 2.0
placement only and starts when it exists; the script of ``3d23011`` ran it
after the 1.2 ECO, whose DEF its configuration names for ``frozen``, which
the early check does not run (a run without the 1.2 DEF passed).
``python3 scripts/ci.py --plan`` prints the schedule that the expected times
give, without running anything.

What each landing checks
------------------------

Every check that CI ran at ``3d23011`` still runs at every landing, except
three kinds, each named below with the check of the same run that fails on
every change it could catch, and each still run by ``make signoff-X.Y``:

.. list-table::
   :header-rows: 1

   * - Check at ``3d23011``
     - Now
   * - sign-off ``lock,design,bench`` on all five configurations
     - every landing (``-j 1`` for 1.1, 1.2, 1.3 and 2.0)
   * - sign-off ``coverage`` and ``mutants`` on 1.0 (``signoff/kohuhu_sd.toml``)
     - every landing (``-j 3``)
   * - sign-off ``coverage`` and ``mutants`` on 1.1, 1.2 and 1.3
     - in the whole sign-off of each (``make signoff-1.1``, ``signoff-1.2``,
       ``signoff-1.3``). At each landing ``make eco1-release-inputs``,
       ``eco2-release-inputs`` and ``eco3-release-inputs``
       (``scripts/release_inputs.py``) compare every file that these checks
       read (configuration and included limits, design description, RTL,
       bench, bench data, macro models) and the sign-off command's version
       with a manifest written from the commit of the release's last whole
       sign-off (``e34788f``, run ``recheck11``; ``ea2cb63``, run
       ``recheck12``; ``3d23011``, run ``close13b``). A change that could
       change a coverage or mutation result changes one of those files and
       fails the check; ``make test-release-inputs`` shows it failing on a
       changed RTL file, bench file, limits file and constraints file and on
       a missing file. No release is under work in this change; the next
       release's configuration runs ``coverage`` and ``mutants`` at every
       landing while it is under work.
   * - sign-off ``--early`` on the DEFs of 1.1, 1.2 and 1.3
     - in the whole sign-off of each, whose ``sdc``, ``constrained``,
       ``exceptions`` and ``placement`` checks judge the same and more. At
       each landing the same manifests cover what these runs read besides
       the DEF (configuration, each mode's constraints, the stack's LEF
       files, the macros' LEF and Liberty views), and
       ``scripts/check_release_defs.py`` checks each DEF byte for byte.
       The process kit's own cell views are not hashed; a change to them
       changes the rebuilt 1.0 and 2.0 DEFs, which the same check catches.
   * - sign-off ``--early`` on the placed 1.0 and 2.0 designs
     - every landing (``-j 4``)
   * - the 1.0 and 2.0 flows at full size through detailed routing and the
       timing ECO, their checks (feed points, floorplan and its test, GDS
       layers and its test, scan shift and its test, thresholds and its
       test, the 2.0 checks with floorplan, reset and equivalence) and the
       1.0 equivalence proof
     - every landing
   * - the ECOs of 1.1, 1.2 and 1.3 and their checks (1.1 with its
       equivalence proof, 1.2 with the mask comparison and its test, 1.3
       with the four-state reset, the gate-level core reset bench and the
       masks)
     - every landing
   * - the released DEFs against ``runs/runs.csv``; the 2.0 pin table
       against the 1.2 DEF
     - every landing
   * - the model's tests and cases, the reset check and its test, the mutant
       proofs, the heap's owed-drop test (fails on 1.1), the register
       bank's unit bench and its failing case on 1.3 without the snapshot
       change
     - every landing

Runs of the schedule
--------------------

Three runs of ``.ci/run`` in clean clones, each as CI runs it, with nothing
else on the machine. Between them the schedule changed as the measured
times showed; each commit message names the change and the time that asked
for it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Wall time of ``.ci/run``
     - Steps
     - Processor s; mean / peak cores; peak memory
   * - ``ci-before``
     - ``3d23011`` (three phases)
     - 2,673 s
     - 46 passed
     - 26,163; 9.8 / 15.4; 23.2 GB
   * - ``ci-sched1``
     - ``5b63125``
     - 1,819 s
     - 55 passed
     - 16,911; 9.3 / 14.8; 15.9 GB
   * - ``ci-sched2``
     - ``4e203e5``
     - 2,004 s
     - 60 passed
     - 17,403; 8.7 / 14.7; 18.5 GB
   * - ``ci-sched3``
     - ``1a0711d``
     - 1,869 s
     - 60 passed
     - 16,987; 9.1 / 14.7; 20.6 GB
   * - ``ci-sched4``
     - ``2e832eb``
     - 1,780 s
     - 61 passed
     - 16,332; 9.2 / 15.2; 18.3 GB

``ci-sched1`` had the flows split at placement and global route with those
stages at 4 threads, the function checks of 1.1 to 1.3 reduced to
``lock,design,bench``, the ECOs' synthesis off the 8-thread steps and the
early checks at ``-j 4``. Its layout chain waited 133 s for the 2.0 global
route before the 1.0 flow could take 8 cores, and its last step, the 1.3
checks, waited 250 s for cores after the 1.3 ECO. ``ci-sched2`` took the GDS
writing out of the 8-thread steps (the layout chain ended 64 s sooner), let
the 2.0 early check start on the 2.0 placement, and ran the early checks at
``-j 3`` and every simulation, equivalence run and mask comparison at 2
threads to free cores; but at ``-j 3`` each early check took about 980 s
instead of 550 to 710, and the 1.2 and 1.3 checks about 470 s instead of
255 and 301 (the mask comparison at 2 threads), so it ended 190 s later.
``ci-sched3`` keeps the changes of ``ci-sched2`` that shortened the layout
chain and returns the early checks to ``-j 4`` and the ECOs' checks to 4
threads.

``ci-sched3`` is the schedule that this change leaves in ``scripts/ci.py``.
It ran on 2026-12-22 in a clean clone of ``1a0711d`` and took 1,869 s (31.2
minutes, 1,858 s of them in ``scripts/ci.py``), ending ``60 passed, 0
failed``; every released DEF had its recorded SHA-256. By the same groups
as the lanes of ``ci-before`` (times from the start of the run):

.. list-table::
   :header-rows: 1

   * - Group
     - ``ci-before`` (``3d23011``)
     - ``ci-sched3`` (``1a0711d``)
   * - 1.0 function checks (model, reset, mutant proofs, sign-off with
       coverage and mutants)
     - lane of 1,196 s in phase 1, which ended at 1,230 s
     - sign-off 6 to 1,046 s at ``-j 3``; the short checks between 1,743
       and 1,846 s, where cores were free
   * - 1.1, 1.2, 1.3 function checks
     - lanes of 1,017, 1,130 and 1,053 s (coverage and mutants included)
     - ``lock,design,bench`` 218 to 478 s at ``-j 1``; input manifests 2 s
       each
   * - 2.0 function checks
     - 202 s
     - 218 to 454 s
   * - 1.0 layout and its checks
     - lane of 1,224 s (flow 976 s), phase 1
     - flow 6 to 1,037 s (placement 230, clock tree and global route 312,
       detailed routing and ECO 325, final 25); checks and GDS up to 1,852
       s; equivalence 1,720 to 1,821 s
   * - 1.0 early check
     - 451 s, phase 2
     - 478 to 1,178 s (700 s at ``-j 4``)
   * - ECOs 1.1 to 1.3 and their checks
     - phase 2: ECOs 327 s in a row from 1,232 s, checks and early checks
       to 2,257 s
     - synthesis 6 to 218 s; ECOs 1,037 to 1,189 s; GDS to 1,228 s; checks
       1,468 to 1,858 s (no early checks, see above)
   * - 2.0 layout and its checks
     - flow 989 s in phase 1, final 59 s and checks 151 s in phase 2
     - placement and global route 6 to 687 s, detailed routing and ECO
       1,189 to 1,407 s, final 1,407 to 1,468 s, checks 1,468 to 1,656 s
   * - 2.0 early check
     - 408 s, phase 3, ended at 2,672 s
     - 1,178 to 1,769 s (591 s at ``-j 4``)
   * - released DEFs, 2.0 pins
     - phase 3
     - 1,839 to 1,846 s
   * - whole run
     - 2,673 s
     - 1,869 s (-804 s)

``ci-sched4`` ran the same schedule at ``2e832eb``, which adds only the
scheduler's own test (3 s), to check the commit that lands: 1,780 s (29.7
minutes), ``61 passed, 0 failed``, every released DEF with its recorded
SHA-256. Its layout chain ended at 1,349 s, the early checks ran 437 to
1,069 s and 1,069 to 1,633 s, and the last step was again the 1.1 layout
checks (1,609 to 1,774 s). The two runs of one schedule differ by 89 s, so
the aim is met with no margin: once in two runs.

Critical path and cause
-----------------------

In ``ci-sched3`` the layout chain (1.0 placement and global route, 1.0
detailed routing, final stage, the three ECOs, 2.0 detailed routing and
final stage) ended at 1,468 s, after the 1.0 flow had waited 139 s at
548 s for the 2.0 global route to free its 4 cores. The run then ended at
1,858 s on the checks of the ECO layouts: their GDS was ready by 1,228 s,
but the 7 cores of the check pool were held by the 1.0 function run (to
1,046 s) and the two early checks (478 to 1,178 s and 1,178 to 1,769 s,
4 cores each), so the 1.2 and 1.3 checks started only when the layout pool
freed its cores at 1,468 s, and the 1.1 checks at 1,720 s (to 1,858 s).
The 2.0 early check itself had waited from 258 s, when the 2.0 placement
existed, to 1,178 s. The run is 69 s over the 30-minute aim
(1,800 s); ``ci-sched1`` came 19 s over, ``ci-sched2`` 204 s, and
``ci-sched4``, the same schedule as ``ci-sched3``, 20 s under, with the same
critical path.

The pinned budget is the cause. The layout runs are pinned to 8 threads for
the released DEFs but keep 2.7 to 4.9 cores busy on average, and sign-off's
runs keep fewer cores busy than their ``-j`` (``-j 4`` early checks 2.5 on
average), so the machine's 15 cores are fully pinned for most of the run
while it does about 9 cores of work (mean 9.3 in ``ci-sched1``). Counted in
pinned core-seconds, what every landing must run is about 11,600 on the
layout pool (two flows before detailed routing, 658 s at 4 + 4 threads,
then 793 s of 8-thread steps) and about 13,500 on the check pool (the 1.0
function run at ``-j 3`` about 3,000, the two early checks about 5,000 at
``-j 4``, the ECOs' checks about 3,000, the rest about 2,500); with 7 cores
until the layout pool is free at about 1,450 s and 15 after, that work
cannot end before about 1,700 s even if it packed perfectly, and the
greedy schedule, whose steps start in order of their chains, loses another
100 to 200 s to steps waiting for 4 free cores.

What would cut it, in the order of the time it frees:

- The checks of the 1.1 to 1.3 layouts (about 3,000 pinned core-seconds)
  could leave the per-landing run for their whole sign-off, as their
  coverage, mutation and early checks did, with a manifest of what they
  read (the netlists, GDS, scan tables and floorplans of the released
  builds, and the check scripts and benches) checked at every landing.
  That manifest is larger than the configuration inputs, and every change
  to a check script would have to run the three checks again and rewrite
  it; it was not built in this change.
- More cores for the check pool, which is the limit once the layout chain
  has run; not measured.
- Sign-off's early check ran 450 s with its own default of cores at
  ``3d23011``; a ``-j`` that matches its parallel work (six timing runs,
  then two audits) without holding idle cores is not available, so the two
  early checks pin 4 cores each for 550 to 710 s.

Room for release 2.1
--------------------

``python3 scripts/ci.py --plan --add-flow`` adds a copy of the 2.0 flow's
steps (placement and global route at 4 threads, detailed routing, ECO and
final stage at 8, the layout checks with the equivalence proof, the early
check, and the function checks with coverage and mutants, as for a release
under work) and schedules them with the measured times: the plan of this
change, 1,891 s (1,869 s measured), becomes 3,158 s, 1,267 s more. A
third flow cannot share the layout pool: its 700 s of stages at 4 threads
can only pair with one of the other two flows', and its 300 s at 8 threads
add to the 793 s already serial there, so even a perfect packing of the
layout pool ends about 500 s later, and the check pool gains about 5,000
pinned core-seconds (its function run with coverage and mutants, its early
check, its checks). Release 2.1 therefore cannot join within 30 minutes on
this machine with every check of this change at every landing; the
measures above are what would make room.

Releases 1.4 and 2.1 (``ci-r14``)
---------------------------------

With releases 1.4 and 2.1 the ECO chain and the 1.0 and 2.0 flows left CI
(they build at ``656714a``), and ``scripts/ci.py`` holds 37 steps: the two
new flows, their checks and equivalence proofs, sign-off's function checks
with coverage and mutants on both configurations, both early checks, the
unit benches, the port tests and the rebuild of both released DEFs. The
``--add-flow`` option of the plan left with the ECO lanes.

Run ``ci-r14`` was ``.ci/run`` in a clean clone of ``45dff82`` on
2026-12-23, as above, while the project's checks of ``close14`` still ran
beside it for its first 5 minutes (scan shift, equivalence and reset checks
at 2 threads). It took 1,116 s from the start of ``.ci/run`` (1,110 s in
``scripts/ci.py``) and ended ``36 passed, 1 failed``: the scan shift
check's own test ran the check without the spare cells' pattern on the 1.4
netlist, whose 412 spare scan flops are on no chain, which ``848949a``
mends (the step then passed on the same build). Its schedule and profile are
``runs/ci_schedule_r14.csv`` and ``runs/ci_profile_r14.csv``.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (s from the start of ``scripts/ci.py``)
   * - Both placements and global routes at 4 threads
     - 5 to 261
   * - 1.4 and 2.1 detailed routing, ECO and final stage at 8 threads, one
       after the other
     - 261 to 536
   * - Both function checks at ``-j 3``, beside the layout runs
     - 5 to 731
   * - Both early checks at ``-j 4``, once the layout pool was free
     - 536 to 818
   * - The layout checks, the port tests and the unit benches
     - 705 to 990
   * - The GDS layer check's own test, the last step
     - 853 to 1,110

The layout chain is now 536 s, where the ECO chain took about 1,450, and the
check pool sets the end: the two function checks hold 6 of its 7 cores to
731 s, so the early checks wait for the layout pool's cores at 536 s, and
the GDS test (one pinned core, 4.4 busy on average) ends the run. The run
is 684 s under the 30-minute aim.

Run ``ci-r14b`` repeated it in a clean clone of ``a5b691b`` with nothing
else on the machine: 1,100 s from the start of ``.ci/run`` (1,098 s in
``scripts/ci.py``), ``37 passed, 0 failed``, the GDS layer check's own test
again the last step (812 to 1,097 s).

Check tests that rebuilt release 1.4 (``ci-r14d``, ``ci-r14e``)
----------------------------------------------------------------

From ``038b2cd`` to ``4a7f5ae`` four check steps called make with
``FLOW_DIR=build/r14`` and the Makefile's default settings (no pin table,
no spares, the 1.0 sources). For the floorplan check's test and the GDS
layer check's test, whose targets name the placed and the final database,
make therefore saw the grade stamp change and synthesised the 1.0 sources
into ``build/r14``, then placed them (floorplan test) and carried them on
through routing (GDS test), over the release's own databases, while other
steps read them. In ``ci-r14c`` both logs show the stages from ``synth``
on (774 to 866 s and 778 to 1,034 s); the GDS test, taken above for a
slow check, was that stray flow. The steps that read 1.4's databases had
mostly run before it started (the layout checks, the early check, the
scan and threshold tests, the DEF rebuild at 809 s, before the stray flow
reached its final stage). The feed-point comparison did not: in CI of
``4a7f5ae`` it ran at 797 s, while the stray grid stage was rewriting
``build/r14/power_sources.toml``, and failed (``36 passed, 1 failed``, 1,039
s); in ``ci-r14c`` the same step, 11 s later, passed.

``fd412e4`` gives each of the four tests a target of its own
(``r14-test-check-floorplan``, ``-gds``, ``-scan``, ``-vt``) that runs it
through 1.4's make settings with the release's databases marked old, and
``scripts/ci.py`` now fails a check step whose log shows a layout stage's
start line. Run ``ci-r14d`` (``.ci/run`` in a clean clone of ``fd412e4``,
877 s, ``36 passed, 1 failed``) showed no check step running a stage; the
floorplan test took 22 s and the GDS test 12 s. The one failure was CI's
own test, whose nested run printed its made-up step's ``== synth`` line
into the step's log; ``47f5acc`` keeps that output in a buffer.

Run ``ci-r14e`` (``.ci/run`` in a clean clone of ``47f5acc`` with an
empty HOME, nothing else on the machine) took 896 s from the start of
``.ci/run`` (892 s in ``scripts/ci.py``) and ended ``37 passed, 0 failed``.
Only the eight layout steps' logs show stage lines, ``build/r14`` kept
1.4's grade stamp, and the port tests (629 to 892 s) were the last step.
