CI time of the function checks
==============================

``make ci`` took about 2,800 s on a clean clone of commit c208a2a, against
an aim of about 20 minutes. Its ``function`` step alone took 2,791 s, while
the other steps took 398 s one after another beside it.

Cause
-----

The sign-off command builds a simulator of its own for each of the bench,
coverage and mutant checks. A run at four jobs or fewer compiles one of them
at a time, and the release run at eight compiled two at a time, as the
times of the logs beside each build show (``compile.log`` is opened when
its ``make -s -C obj -f Vbench.mk -j 4`` starts). Almost all of a version 3
build is one C++ file, the testbench with the held-start model inlined at
every STATUS read, which takes 13 to 15 minutes. The runs themselves are short: 0.08 to 0.73 s each
in the seventh release run, as for version 2. The metal revision's run
therefore spent about 40 minutes in three builds one after another.

Run without the rest of CI in the working tree, as three sign-off runs side
by side at two jobs each, the revision's checks gave these verdict lines::

  PASS  bench        16 of 16 items passed, 764 s
  PASS  coverage     3 of 3 items passed, 907 s
  PASS  mutants      2 of 2 items passed, 1336 s

The mutants run spent 775 s in its build and the rest on its 55 mutants
(50 drawn and 5 that replaced mutants proved equivalent). That part shrinks
with the jobs (560 s at two, about 1,070 s at one in the run below), but
the build does not.

Changes
-------

* The ``function`` step runs every sign-off run as a make target under one
  ``make -j $(CI_FUNCTION_PARALLEL)`` (16 by default, so all at once).
* The metal revision runs three sign-off runs, each with its own output
  folder: lock, design and bench; coverage; mutants. Their builds overlap.
  The low-power compact block, which takes the version 3 testbench, runs
  the same way. The low-power lane runs whole, as the lane does.
* The release 1.2 variant's mutants left CI. They run in ``make signoff``,
  in the variant's sign-off with the release bars (``signoff-done-levels``).
  Its lock, design, bench and coverage checks stay in CI and took 644 s at
  four jobs, two builds of the version 2 testbench of about five minutes
  each. The variant gained the lock check, which it lacked.
* The early sign-offs take ``-j $(SIGNOFF_JOBS)``, and the release and
  variant probes run ``PROBE_JOBS`` at a time (8, as many as they have).

The order of the other steps was left alone. They ended long before the
``function`` step in every run, so their order does not change when
``make ci`` ends.

Results
-------

The run after the change was a clean clone of commit 8728f2b with an empty
home folder, made by ``.ci/run`` within six threads: four sign-off runs at
one job each at a time (``CI_FUNCTION_PARALLEL=4 CI_FUNCTION_JOBS=1``) and
the other steps at two (``NUM_CORES=2 SIGNOFF_JOBS=2 PROBE_JOBS=1
V3_PROBE_JOBS=1``). It passed 24 of 24 steps. Other sign-off runs used the
machine at the same time (load 6 to 14), in this run and in the runs
without the rest of CI. The run before the change shared the machine with
two sign-off record runs, the DRC decks and the release run.

==========================  =========  ==============================  ==============  ===========  ==============
run                         commit     threads                         ``function``    other steps  make ci
==========================  =========  ==============================  ==============  ===========  ==============
before                      c208a2a    15 cores, 4 runs at 4 jobs      2,791 s         398 s        about 2,800 s
after, six threads          8728f2b    4 runs at 1 job, steps at 2     1,946 s         819 s        1,948 s
==========================  =========  ==============================  ==============  ===========  ==============

The sign-off runs of the ``function`` step in the run after the change,
from the start of the step:

===================================  ==================================  ========  ========  ========
run                                  checks                              start     end       time
===================================  ==================================  ========  ========  ========
metal revision                       mutants                             1 s       1,945 s   1,944 s
metal revision                       coverage                            1 s       967 s     966 s
top                                  lock, design, bench, cov., mutants  1 s       1,575 s   1,574 s
lane                                 lock, design, bench, cov., mutants  1 s       790 s     789 s
metal revision                       lock, design, bench                 791 s     1,571 s   780 s
release 1.2 variant                  lock, design, bench, coverage       968 s     1,680 s   712 s
===================================  ==================================  ========  ========  ========

The low-power configurations reached this branch after that run. Their
checks were run on their own in the working tree: the lane's five checks
took 533 s at two jobs and passed. The compact block's three runs, side by
side, passed too:

==================================  ====  ========
checks                              jobs  time
==================================  ====  ========
lock, design, bench                 1     790 s
coverage                            1     922 s
mutants                             4     1,099 s
==================================  ====  ========

Its mutants run spent 760 s in its build and about 340 s on its mutants.

Estimate for CI
---------------

With all runs at four jobs on 15 free cores, the end of ``make ci`` is set
by the two mutant runs on the version 3 testbench: a build of 760 to 865 s
on one core and 300 to 340 s of mutants at four jobs, as in the low-power
block's run of 1,099 s above. The coverage runs take 910 to 970 s and the
other sign-off runs less. The top's run, the longest of them, made its three
builds in 520 s and its mutants in about 1,050 s at one job, so about 800 s
at four. The six version 3 builds hold six cores, and the other runs and
steps take most of the rest for the first seven minutes, so we expect
``make ci`` to take 19 to 21 minutes with the low-power configurations on.
This figure is an estimate and was not measured on free cores.

Clean clone with the low-power configurations
---------------------------------------------

``make ci`` through ``.ci/run`` on a clean clone of commit 37b458e, with an
empty environment and ``HOME``, passed 29 steps of 29 in 1,352 s (22 min
32 s). The function step, with both low-power configurations on, took
1,350 s and set the end. The serial steps took 663 s together, the longest
being v3-bench-probes (197 s), lp-compact-place (113 s), done-bench-probes
(53 s) and transforms (44 s). The machine was not free: a sign-off record
run of the compact low-power block (eight jobs), the three layout decks
(three threads) and, from its 20th minute, the release run (eight threads)
ran beside it, so the time is an upper bound for free cores, near the aim of
about 20 minutes.

A second clean clone, of commit 429e435 with the release 1.5 records, ran
on a machine with nothing else running: 29 steps of 29 passed in 1,094 s
(18 min 14 s), the function step 1093 s, within the aim of about 20 minutes.

Clean clone with the 160 MHz grade
----------------------------------

The grade adds four sign-off runs to the function step (the lane's lock,
design, bench, coverage and mutants, and the block's three parts, all at
6.25 ns) and four serial steps (the block's placement at 6.25 ns beside the
placed 160 MHz lane, its placed checks in three modes, early sign-off and
floorplan targets). ``make ci`` through ``.ci/run`` on a clean clone of
commit 57e71e1, with an empty environment and ``HOME``, passed 33 steps of
33 in 1,631 s (27 min 11 s). The function step took 1,629 s and ended with
the grade's mutants; the grade's serial steps took 182 s, its placement 146
s of them. The machine was not free: the release run with 14 sign-off jobs
and 8 layout threads started three minutes after CI, and the kit's extra
DRC rules ran on one core beside both. The figure is over the aim of about
20 minutes, and it was not measured on free cores; the release 1.5 run on a
free machine took 1,094 s without the grade.

Not checked
-----------

* The lock check reads the project's lock beside the clone, which the clone
  of the six-thread run lacked, so there it was not applicable. CI has it.
* The six-thread run does not contain the low-power configurations, whose
  checks were run on their own, beside other jobs. The clean-clone run
  above does.
