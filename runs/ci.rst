CI run time
===========

CI (``.ci/run``) took 2,493 to 2,640 s at the RTL freeze, against a goal of
about 20 minutes. Both runs below were made on fresh clones with an empty
``HOME`` and ``time .ci/run``. The first run was made at commit 11077fb and
the second at c73028d, on the same 15-core machine, which other flows shared
throughout. The one-minute load average was 10.2 over the first 38 minutes of
the first run. For its last 22 minutes the two runs overlapped, and the load
was 26 (peak 36). The second run saw a load of 24 on average. Note that both
figures are therefore slower than on a quiet machine, the second one more so.

Cause
-----

Every sign-off run that builds the block testbench (the benches at both
levels, coverage at both levels and the mutants of the top) spent 20 to 30
minutes compiling one C++ file on one core. Verilator inlines every task that
the testbench's test dispatch calls, so the twelve tests became a single
coroutine of 272,000 lines (``Vbench_due_top_tb__0.cpp``, 20 MB). No job
count could split it. The benches also waited for the unit tests, which ran
one script after the other and built the top's unit benches on one job each.

Fix
---

- The testbench calls each test from a ``fork ... join`` of its own, so
  that Verilator emits each test as its own function. The largest function
  falls to 48,700 lines, and a bench build compiles in 5 minutes on four
  jobs. The twelve runs of the new bench print exactly the same lines as
  those of the old one, Verilator's own time and memory lines aside. The
  four-state check passes on it too.
- CI runs its steps in five chains side by side, each step into a log under
  ``build/ci`` that is printed when the step ends. The four sign-off runs
  start first at normal priority (mutants and coverage of the top on 8 jobs,
  coverage of the lane on 3, each bench on 2). The unit tests, the lane's
  layout chain and the four-state chain run at ``nice 10``.
- ``make test`` runs the four unit test scripts side by side, and the top's
  unit benches build on four jobs.

Every step, run and bar is the same as before.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - 11077fb (s)
     - c73028d (s)
   * - unit tests
     - 577
     - 991
   * - sources and bench at both levels
     - 2,018
     - 741
   * - coverage of the lane (sign-off's own time)
     - 1,876
     - 727
   * - coverage at the top (sign-off's own time)
     - 1,860
     - 582
   * - mutants at the top (sign-off's own time)
     - 3,159
     - 1,453
   * - lane through global placement
     - 71
     - 229
   * - lane equivalence
     - 38
     - 177
   * - lane floorplan targets, and the bad lane
     - 10, 13
     - 33, 35
   * - lane early sign-off
     - 261
     - 587
   * - top synthesis and lane abstracts
     - 344
     - 291
   * - top early sign-off
     - 135
     - 145
   * - four-state simulation, bad host port, IR split case
     - 8, 3, 0
     - 28, 18, 1
   * - whole run (``time``)
     - 3,478
     - 1,500

In the first run the benches started only after the unit tests, and the
mutants step waited for the rest of the run. In the second every step starts
at once or follows its own chain, so a step's time now includes waiting for
cores. The longest chain is now the mutants of the top (1,457 s), and the
lane's layout chain ends close behind it (1,497 s). The two runs give the
same verdicts and figures: 26 of 30 mutants caught overall, 18 of 20 in
control logic with the same survivors, and at the top 100% of lines and
99.88% of branches covered (99.81% of branches at the lane).

What is open
------------

The second run is 25 minutes, not 20. It was measured only once, under
heavy load, and the unit tests and the layout chain lost time at their lower
priority. The mutants step still builds the mutated design with its full
compile and then runs the mutants. No run was made on a quiet machine. The
``lock`` check had nothing to compare in the clones, because they have no
shared lock folder beside them, so it reported N/A in both runs.

A later clean clone of commit ``c61c4c4``, with an empty HOME and nothing
else running on the machine, passed every step in 1,037 s, the top's
mutants and coverage the longest chain at 1,036 s.

A clean clone of commit ``d22396a``, which added the tests of record Mutant
survivors, with an empty HOME, passed every step in 2,681 s (``time
.ci/run`` under ``nice``). The machine was running a sign-off run at the
top on twelve cores at the same time (load 25 to 29), so that time says
little about a quiet machine. The longest chains were the top's mutants and
coverage (2,679 s) and the unit tests (2,351 s), which now count 2^24
events on every lane counter in one seed of the registers test. CI was not
timed on a quiet machine at this commit.

CI on commit ``b50199f``, whose design and flow are release 1.1's (commit
``0b8d103``; the commits between change documents only), passed every step
in 1,071 s. That time is the CI service's own
report of the run; its step times and the machine's load were not kept.

A clean clone of commit ``e79b59e``, run with an empty HOME and nothing
else running on the machine, passed every step in 972 s. The longest chain
was the top's mutants and coverage (970 s), then the unit tests and the
lane's chains (the unit tests 321 s, the benches of both levels 390 s,
the lane's coverage 379 s).

From commit ``cc7e980`` on, CI also makes the release 1.2 ECO's patched
copy once, builds the patched testbench under the ECO's configuration
beside the two levels' benches, runs the unit tests on the patched copy
too, and fails the copy on a patch with a wrong line number. A clean clone
of commit ``b2d31c7``, run with an empty HOME and nothing else running on
the machine, passed every step in 1,102 s. The longest chain was the top's
mutants and coverage (1,101 s), then the unit tests on the sources and the
patched copy (650 s) and the benches of both levels and of the ECO
(561 s).

From release 1.3 (commit ``9107963`` on) CI drops the ECO's steps again. A
clean clone of commit ``da72ddf``, run with an empty HOME, passed every
step in 1,021 s; for the first four minutes the routed pictures were drawn
beside it. The longest chain was the top's mutants and coverage (1,018 s),
then the benches of both levels (393 s), the unit tests (269 s) and the
lane's coverage (271 s).

Release 1.4 adds the unit test ``jump_same_key`` at three sizes and in the
four-state simulator, and the block testbench's ``TICK`` load phase. A clean
clone of commit ``b3f185f``, run with an empty HOME, passed every step in
1,333 s. The top's recording sign-off run ran beside it on twelve jobs
throughout, so that time says little about a quiet machine. The longest
chain was the unit tests (1,059 s) followed by the top's synthesis and
early sign-off (257 s), then the top's mutants and coverage (1,273 s). CI
was not timed on a quiet machine at this release.

After release 1.4 the match unit tests gain ``retire_full`` and
``retire_rhythm`` at three sizes and in the four-state simulator (84 of 84
pass), and the block testbench's ``verdicts`` run a phase that times a
retirement with the table full (``runs/mutants.rst``, section A fault in
the entries' sweep). A clean clone of commit ``87708b9``, run with an
empty HOME and nothing else running on the machine, passed every step in
1,081 s. The longest chain was the top's mutants and coverage (1,076 s),
then the benches of both levels (435 s), the lane's coverage (339 s) and
the unit tests (331 s). The top's mutants check left the survivors of
release 1.4's draw, 10, 14, 19, 24, 95 and 111.
