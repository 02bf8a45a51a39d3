Fifth release run
=================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` ran from a clean clone of commit
d96c7b2 with an empty build folder, beside the project's usual place so that
the lock check could run. It took 67 minutes. It signs off release
1.1 as the fourth release run did, then builds the ECO of that top
(``make eco-done``) and signs off the result, release 1.2, with its own
configuration (``signoff/kilkee_pc_done.toml``) and the release bars, and
runs the project's own steps on it.

::

   levels passed 1968 s
   flat-timing passed 31 s
   hold-buffers passed 1 s
   clock-taps passed 5 s
   scan-shift passed 4 s
   xcheck-final passed 1 s
   views passed 28 s
   done-levels passed 1891 s
   done-flat-timing passed 26 s
   done-hold-buffers passed 1 s
   done-clock-taps passed 4 s
   done-scan-shift passed 4 s
   done-xcheck-final passed 1 s
   done-views passed 26 s
   14 passed, 0 failed

The run before it, from a clean clone of commit 75d595b, failed one step of
fourteen: the variant's tap-spread check (``done-clock-taps``) looked for the
lane's insertion in a folder that a clean build does not make. Commit d96c7b2
points it at the lane's views, as the release's own check is; nothing that
the layouts or the sign-off read changed. That run's other thirteen steps
passed with the same routed DEFs and the same sign-off figures as this one.

Layouts
-------

The routed DEFs (MD5) of release 1.1 are those of the third and fourth
release runs: lane 9f7f5bc3bd48013471c4923424a541be, top
2c6663225cb039eecf6d3e293e6ebc18. The ECO'd top of release 1.2 is
c4e6ce64933c0787fe1cd31398903b52, the same in both runs (75d595b and
d96c7b2).

Verdicts
--------

Excerpts of each verdict (the checks that a release adds or that this change
concerns, and the last line):

::

   kilkee_lane (release bars)
   PASS  lock         3 of 3 items passed
   PASS  power        3 of 3 items passed, 74.952 mW
   PASS  mutants      2 of 2 items passed, 26 of 30 and 17 of 20 caught
   PASS  record       18 of 18 items passed
   SIGNOFF PASS kilkee_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

   kilkee_pc, release 1.1 (release bars)
   PASS  power        4 of 4 items passed, 354.44 mW
   PASS  mutants      2 of 2 items passed, 29 of 30 and 20 of 20 caught
   PASS  levels       1 of 1 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS kilkee_pc: 31 passed; not applicable: frozen, rebuilt, faults

::

   kilkee_pc-done, release 1.2 (release bars)
   PASS  lock         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       11 of 11 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed, 354.44 mW
   PASS  mutants      2 of 2 items passed, 29 of 30 and 20 of 20 caught
   PASS  levels       1 of 1 items passed
   PASS  goals        11 of 11 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS kilkee_pc-done: 32 passed; not applicable: rebuilt, faults

The lane's survivors are M14, M17, M22 and M30 of the main draw and M94,
M109 and M112 of the control draw, as in the fourth release run; each top's
one survivor is lane 0's reset synchronizer stage held at 1.

Figures
-------

Release 1.1's figures equal the fourth release run's: setup +0.073 ns
(lane) and +0.814 ns (top) at slow, hold +0.032 and +0.040 ns at fast, flat
+0.172 and +0.040 ns, power 74.95 and 354.44 mW, static drop 0.244% and
0.178%. Release 1.2's figures and their change from release 1.1 are in the
runs record "ECO of the routed top for STATUS.done"; no slack moved by more
than 0.1 ps.

Not run here
------------

As in the fourth release run, the kit's extra DRC rules at the top, the
stricter antenna deck and the density rules were not run; on the ECO'd top
they were not run at all. The variant's rows of ``runs/signoff.csv``
(committed at 75d595b) come from a record run (``make signoff-done-record``)
before this one; this run's record check holds the variant to them.
