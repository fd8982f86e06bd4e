033: CI time
============

CI of release 2.0 (8abe9f9) took 1,706 s on 15 cores with the release's top
sign-off beside it (run 032). The top's function check took 1,705 s of it, as
one sign-off run of lock, design, bench, coverage and mutants with ``-j 11``.

Cause
-----

The sign-off command gives each bench build, a Verilator model compiled with
``make -j 4``, four of its slots. The bench's build and the two coverage builds
started 23 to 25 s after the start of the check and held all 11 slots. Each of them spends
most of its time compiling one file (``Vbench_trig_top_tb__0.cpp``, 9.1 MB,
and 11.4 MB with coverage) on one thread. The rest of the bench's model was
compiled 48 s after the start of the check, and that file at 492 s. For most of
the 28 minutes the check ran two or three processes while its slots were full.

The mutant check waited for those slots. Its netlist was read after 30 s, and
the command lines of its mutated netlist and proof models were written at 49 s,
but the tools started at 492 s, when the bench's build ended. The second mutant
bench then waited about 100 s more. Times in seconds from the start of the
check, from the command files and the logs' creation and last change::

    command  start    end  log
         49    492    495  mutants/mutated.log
         50    492    534  mutants/proofs/proof.log
        498    505    588  mutants/bench0/build.log
        498    562    638  mutants/bench1/build.log
        589    589   1083  mutants/bench0/compile.log (to its first run)
        638    681   1180  mutants/bench1/compile.log (to its first run)
       1186   1186   1683  mutants/proofs (the last, survivor 101)

Fix
---

``ci.mk`` runs the top's function check as three sign-off runs side by side,
each with its own folder under build/ci:

- ``top-bench``, ``--only lock,design,bench`` on 4 threads (top_bench)
- ``top-coverage``, ``--only coverage`` on 8 threads, so that both its builds
  run at once (top_coverage)
- ``top-mutants``, ``--only mutants`` on every core (top_mutants)

Together they judge every run, mutant and coverage point of the single run,
and each gives its own verdict, so the CI has 12 steps. The three start first.
The other steps keep one lane of 4 threads for every 8 cores, and below 8 cores
they wait until one of the three has ended. The slots add up to more than the
cores, but after their first 25 s the five builds use one thread each, and the
mutant check fills its slots only with its mutant runs and proofs, which begin
about when the bench and coverage checks end.

Measurement
-----------

The three parts were run side by side through their CI targets
(``make -j 3 build/ci/top-mutants.result build/ci/top-coverage.result
build/ci/top-bench.result CI_CORES=6``), held to 6 cores with ``taskset``, on
the sources of 8abe9f9 beside other layout runs on the machine::

    13:52:09 FAIL top-bench (651 s)
    13:55:42 PASS top-coverage (864 s)
    14:08:14 PASS top-mutants (1616 s)

    PASS  bench        16 of 16 items passed, 650 s
    PASS  coverage     3 of 3 items passed, 863 s
    PASS  mutants      2 of 2 items passed, 1613 s

``top-bench`` failed only in its lock check (2 of 8 locked files changed),
because the locked limits are already release 3.0's while the sources were
release 2.0's. The mutant check caught 30 of 30 and 18 of 20 with
run 032's two survivors.

.. list-table::
   :header-rows: 1

   * - figure
     - run 032's CI, 15 cores, one run with ``-j 11``
     - this run, three runs on 6 cores
   * - top's function check
     - 1,705 s
     - 1,616 s
   * - bench
     - 563 s
     - 650 s
   * - coverage
     - 730 s
     - 863 s
   * - mutants
     - 1,703 s
     - 1,613 s
   * - mutated netlist started
     - 492 s
     - 78 s
   * - mutant benches' compiles started
     - 589, 681 s
     - 191, 177 s
   * - mutant benches' compiles
     - 494, 499 s
     - 605, 629 s
   * - mutant runs and proofs
     - 1,186 to 1,705 s, 11 slots
     - 905 to 1,616 s, 6 slots

On 6 cores the five builds shared the cores with each other and with the
mutant check's first steps, so the mutant benches' compiles took 605 and 629 s
against 494 and 499 s, and the mutant runs and proofs took 711 s on 6 slots
against 519 s on 11. The wait for slots is gone. What is left is the mutant
check's own chain: about 150 to 190 s to its builds (148 and 159 s in the
stopped attempt below), a build of 450 to 600 s
bound by one compile, about 105 s of bench runs without a mutant, the mutant
runs, and about 180 s after the last of them for the spread analysis and
proofs of the two survivors. More cores shorten only the mutant runs.

From these phases the CI is expected at about 1,050 to 1,300 s on 15 cores on
a quiet machine and at about 1,250 to 1,450 s held to 8 cores. The builds are
taken at 400 to 500 s (400 s for the bench's build in run 032's 8-core
attempt, where it was the only build running, and 494 s in its 15-core CI).
The mutant runs, up to the last run of a caught mutant, took 316 s on 11 slots
and 509 s on 6, and are scaled to 15 and 8 slots. The 15-core figure is
near the 20-minute aim, not clearly under it. Killing survivors 95 and 101
with a test would save about 180 s.

Not checked
-----------

The whole CI was not run, on 15 cores or held to 8, because the machine was
shared with layout runs. The times on 15 and 8 cores of the CI at this change
will come from a later run on a quiet machine. The other steps' share of the cores
beside the three parts was not measured.

A first attempt on a clone of 10eace6 was stopped. At the 0.8 ns clock the
top's bench fails one run, which would fail ``top-bench`` and most likely
``top-mutants``, whose runs must all pass without a mutant (not checked)::

    FAIL  bench        15 of 16 items passed, 617 s
            fail run/test=random,seed=2,channels=3,rounds=2,reg_phase_ns=7.1013: BENCH FAIL at 12806.800 ns: no trigger was held off after the HOLDOFF writes, after: 1 HOLDOFF writes among the strays

Measured at the release commit
------------------------------

CI of 29a4b51, release 3.0's commit, with the clock at 0.8 ns and the second
random run of the top's bench at 0.8889 ns, passed 12 of 12 steps in 1,233 s
on 15 cores on a quiet machine and in 1,410 s held to 8 cores beside the
release's run on the other seven (run 037). The 15-core figure lies inside
this record's estimate of 1,050 to 1,300 s and 33 s over the 20-minute aim.
