CI run times
============

CI now runs its checks side by side (``scripts/ci_checks.py``). Each check
is one make call with its own log in ``build/ci``, and starts once the
checks it reads from have passed and its threads fit into the cores that
``nproc`` gives. Up to run ci-9 it also ran the ECO's tests and twins, and
the bench, coverage and mutant checks on the ECO's patched copy. Every run
below up to ci-9 is ``make ci`` on a clean clone with its own build folder,
on the 15-core machine while other jobs ran on it (a DRC run on four cores
among them).
The load is ``uptime``'s one-minute average at the start and at the end.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Wall time
     - Load at start, end
     - Threads
     - Result
   * - ci-5
     - ff6ccda
     - 47 min 42 s (sum of the checks, one after the other)
     - 13.0, 11.0
     - as before: bench and early checks on all 15 cores, mutants and
       power-up runs on 12, layout on 4
     - passed, the ECO's checks included
   * - ci-6
     - b91adbf
     - stopped after 4 min 16 s
     - 12.0, 22.9
     - 15 (mutants 5, 4 and 4)
     - stopped, see below
   * - ci-7
     - 5a43914
     - 21 min 38 s
     - 17.8, 9.6
     - 15 (mutants 5, 4, then 4)
     - failed: both early checks
   * - ci-8
     - 9e539db
     - 20 min 3 s
     - 7.5, 8.4
     - 15 (mutants 5, 4 and 2, other checks 1 or 2)
     - passed, 34 of 34 checks
   * - ci-10
     - 70d5c09
     - 27 min 29 s
     - 9.3, 5.3
     - 5 (mutants 2 and 1, other checks 1 or 2)
     - passed, 32 of 32 checks

Run ci-5 ran each check of the old list and each new ECO check alone, with
its processor time taken, to find what the checks really use. The mutant
runs took 8,266 of the 13,012 processor seconds, and at ``-j 12`` they kept
only 5 to 6 cores busy on average. Synthesis and placement of both levels
took 164 s, and the twins and unit benches a few seconds to a minute each.

Run ci-6 started all three mutant runs first (13 threads) and left two
cores for everything else, so we stopped it. Run ci-7 started the engine's
mutant run later, but the smaller checks kept filling every gap, so it
started only at 985 s on four threads, and the power-up runs on gates
(three threads, ready at 42 s) only at 570 s. Both early checks also
failed, because a static pattern replaces only the first
``%`` of a prerequisite::

    make: *** No rule to make target 'build/aisrx/place/%_dp.def', needed by 'early-aisrx'.

For run ci-8 the three mutant runs start together on 11 threads and every
other check takes one or two, and each level's early check names its DEF.

Thread plan
-----------

The plan below is for 15 cores. The mutant runs take a share of the cores
(a third, four fifteenths and two fifteenths), and the other counts are
fixed. No count exceeds the cores, and the counts of the checks that run
at one time never add up to more.

.. list-table::
   :header-rows: 1

   * - Check
     - Threads
     - Starts after
     - Run ci-8 (s)
     - Processor (s)
   * - ``eco-src``
     - 1, alone
     - nothing
     - 1
     - 0
   * - ``mutants-aisrx-eco``
     - 5
     - ``eco-src``
     - 1,202
     - 3,401
   * - ``mutants-aisrx``
     - 4
     - ``eco-src``
     - 1,016
     - 2,791
   * - ``mutants-engine``
     - 2
     - ``eco-src``
     - 490
     - 953
   * - ``synth-engine``, ``synth-aisrx``
     - 2 each
     - ``eco-src``
     - 24, 40
     - 25, 43
   * - ``place-engine``, ``place-aisrx``
     - 2 each
     - the level's synthesis, and for the chip the engine's placement
     - 48, 58
     - 47, 72
   * - ``power-up-gate``
     - 2
     - both syntheses
     - 548
     - 1,143
   * - ``bench-aisrx-eco``, ``bench-aisrx``, ``bench-engine``
     - 2 each
     - ``eco-src``
     - 269, 209, 147
     - 468, 389, 279
   * - ``power-up-rtl``, ``power-up-rtl-bad``
     - 2 each
     - ``eco-src``
     - 260, 259
     - 513, 511
   * - ``equivalence-aisrx``, ``equivalence-engine``
     - 2 each
     - the level's placement
     - 69, 8
     - 106, 10
   * - ``early-aisrx``, ``early-engine``
     - 2 each
     - the level's placement
     - 174, 62
     - 230, 81
   * - ``ci-flow``, ``ci-flow-bad``, ``floorplan-check``
     - 1 each
     - placement
     - 2, 1, 7
     - 2, 1, 6
   * - ``xcheck``, ``xcheck-bad``
     - 1 each
     - both syntheses
     - 1, 1
     - 1, 1
   * - ``eco-tests``, ``eco-guard-bad``
     - 2 each
     - ``eco-src``
     - 66, 23
     - 162, 51
   * - ``eco-race-bad``, ``eco-assert-bad``, ``eco-unit-bad``
     - 1 each
     - ``eco-src``
     - 10, 4, 1
     - 15, 6, 0
   * - ``rx-units``, ``rx-units-bad``, ``boundary-bad``
     - 2 each
     - ``eco-src``
     - 20, 5, 12
     - 40, 8, 21
   * - ``boundary-checks-bad``, ``survivor-cases-bad``, ``bench-exit-bad``
     - 1 each
     - ``eco-src``
     - 8, 19, 22
     - 11, 25, 29

Every check but the chip's two mutant runs had ended after 956 s of run
ci-8, and the ECO's ran alone for the last 3 minutes on 5 threads. It used
2.8 cores on average, so more threads would shorten it only in part. Run ci-9, a clean clone of commit 4651e96 (``make ci``, the checks above
plus the ECO's merged ones), passed all 34 checks in 19 min 50 s (1,190 s).
Its one-minute load was 3.62 at the start (12:42), with only the ECO's
layout checks of this build idle and no other run on the machine, and 2.79 at
the end, so it is the nearest to a run with the machine to itself; it was
not strictly alone.

Notes
-----

- The ECO's bench and coverage run (``signoff run signoff/aisrx_eco.toml
  --only lock,design,bench,coverage``) passed in every run, with none of the
  configuration's ``[files]`` (the ECO's synthesized netlist, final DEF and
  GDS) built. It notes ``the runs took 73 s in all; over 40 s makes gatesim
  and mutants slow``, against 44 s for release 1.2's bench, since the ECO's
  race and guard runs join it.
- ``make ci-bad`` passed on commit 9e539db: with every make call replaced
  by a failing command, the summary gave ``eco-src`` as failed with the end
  of its log, ``eco-unit-bad`` as not run, and ``CI FAIL: 2 of 2 jobs
  failed``.

Without the ECO's checks
------------------------

The tree's RTL and tests now carry release 1.3's change, so CI leaves out
the patched copy and the eight checks that read it. Six checks of the tree
take the place of the ECO's tests:

- ``chip-runs``, every chip bench run with the MESSAGE watch, on 2 threads
- ``regs-unit``, the register file's unit bench
- ``message-race-bad``, ``message-guard-bad`` (2 threads),
  ``message-watch-bad`` and ``regs-unit-bad``, each on a copy of
  ``rtl/regs.sv`` with one planted fault

The chip's mutant run now takes a third of the cores, as the ECO's did, and
the engine's keeps two fifteenths, which on five cores gives two threads and
one.

Run ci-10 is the scheduler on commit 70d5c09 in a work tree with an empty
build folder, held to five cores (``scripts/ci_checks.py --cores 5
ENGINE_VIEWS_FROM=committed``, the call of ``make ci`` with five in place
of ``nproc``). Other runs shared the machine, and the one-minute load
reached 17.5 during the run. All 32 checks passed in 27 min 29 s (1,649 s)
with 7,118 processor seconds in all. The chip's mutant run set the length:

.. list-table::
   :header-rows: 1

   * - Check
     - Threads
     - Run ci-10 (s)
     - Processor (s)
   * - ``mutants-aisrx``
     - 2
     - 1,371
     - 2,607
   * - ``mutants-engine``
     - 1
     - 869
     - 856
   * - ``power-up-gate``
     - 2
     - 589
     - 1,170
   * - ``power-up-rtl``, ``power-up-rtl-bad``
     - 2 each
     - 263, 241
     - 524, 478
   * - ``bench-aisrx``, ``bench-engine``
     - 2 each
     - 221, 135
     - 398, 247
   * - ``chip-runs``
     - 2
     - 46
     - 139
   * - ``message-guard-bad``, ``message-race-bad``, ``message-watch-bad``
     - 2, 1, 1
     - 13, 9, 4
     - 45, 12, 5
   * - ``regs-unit``, ``regs-unit-bad``
     - 1 each
     - 1, 1
     - 0, 0

``make ci-bad`` passed on the same commit: with every make call replaced by
a failing command, the engine's synthesis failed with the end of its log,
its placement was reported as not run, and the summary gave ``CI FAIL: 2 of
2 jobs failed``. Not run: ``make ci`` on all 15 cores, and on a clean clone.

Run ci-11
---------

The scheduler on a clean clone of commit 602f725, the first with all of
release 1.4's RTL, with ``--cores 5`` beside the release build and the ECO's
DRC run: ``CI PASS: 41 jobs passed in 1863 s on 5 cores`` (31 min 3 s). The
new jobs (``bist-cut``, ``bist-cut-bad``, ``engine-bist-cut``,
``engine-bist-cut-bad``, ``window-bad``, ``partial-window``,
``partial-window-bad``, ``engine-payloads``, ``floorplan-check-unlisted``)
each took under four minutes. A run on commit 8d5a7f9 (run ci-11a), before the
last RTL change, failed two jobs: the engine's equivalence check ended with no answer, on a
read of the estimate's sums past the array, and the floorplan check on
utilization, which is now listed (``signoff/pending``, row utilization).
Not run: ``make ci`` on all 15 cores.

Run ci-12
---------

The scheduler on a clean clone of commit 853b0c0, with release 1.5's RTL
and tests, with ``--cores 5`` beside the release build's sign-off: ``CI
PASS: 40 jobs passed in 1816 s on 5 cores`` (30 min 16 s). The longest jobs
were the mutant checks (1,491 s at the chip level, 1,139 s in the engine).
``make floorplan-check-unlisted`` left CI with the utilization row it
tested. Not run: ``make ci`` on all 15 cores.

Run ci-13
---------

The scheduler on a clean clone of commit 2ed455b, release 1.5 with its
records, with ``--cores 5`` beside the whole-deck DRC run: ``CI PASS: 40
jobs passed in 1749 s on 5 cores`` (29 min 9 s). The longest jobs were the
mutant checks (1,459 s at the chip level, 1,135 s in the engine). Not run:
``make ci`` on all 15 cores.

Run ci-14
---------

The scheduler on a clean clone of commit 3966970, with the own TopMetal2
deck's cases (``make wide-space-check-bad``, 7 s), with ``--cores 5``
beside the sign-off of run rel-7 and a DRC run on four cores: ``CI PASS: 41
jobs passed in 1788 s on 5 cores`` (29 min 48 s). The longest jobs were the
mutant checks (1,435 s at the chip level, 1,124 s in the engine). Not run:
``make ci`` on all 15 cores.
