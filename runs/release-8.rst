Eighth release run
==================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` ran from a clean clone of commit
18078dd with an empty build folder, beside the project's usual place so that
the lock check could run. It took 188 minutes (11,283 s), on a machine that
also ran the three decks of the low-power block and, for its first minutes,
a CI run. It signs off every hand-off of the README's table with the release
bars and runs the project's own steps on each: the lane, release 1.1, the
ECO'd top of release 1.2, the compact base, its metal revision, and last the
low-power lane and the compact low-power block of release 1.5.

::

   levels passed 1497 s
   flat-timing passed 17 s
   hold-buffers passed 0 s
   clock-taps passed 3 s
   scan-shift passed 2 s
   xcheck-final passed 1 s
   views passed 16 s
   done-levels passed 1387 s
   done-flat-timing passed 17 s
   done-hold-buffers passed 0 s
   done-clock-taps passed 2 s
   done-scan-shift passed 3 s
   done-xcheck-final passed 0 s
   done-views passed 17 s
   compact-levels passed 1306 s
   compact-lane-drop passed 220 s
   compact-clock-entry passed 2 s
   compact-flat-timing passed 17 s
   compact-hold-buffers passed 0 s
   compact-clock-taps passed 3 s
   compact-scan-shift passed 2 s
   compact-xcheck-final passed 1 s
   compact-views passed 16 s
   compact-floorplan passed 0 s
   v3-levels passed 2665 s
   v3-flat-timing passed 17 s
   v3-hold-buffers passed 1 s
   v3-clock-taps passed 2 s
   v3-scan-shift passed 3 s
   v3-xcheck-final passed 1 s
   v3-views passed 16 s
   lp-levels passed 3751 s
   lp-abstract passed 0 s
   lp-lane-drop passed 228 s
   lp-clock-entry passed 2 s
   lp-flat-timing passed 20 s
   lp-hold-buffers passed 0 s
   lp-clock-taps passed 4 s
   lp-scan-shift passed 3 s
   lp-xcheck-final passed 1 s
   lp-views passed 19 s
   lp-floorplan passed 0 s
   lp-strip-flat-timing passed 17 s
   lp-breakdown passed 3 s
   44 passed, 0 failed

The low-power sign-offs (``lp-levels``, 63 minutes) build the low-power
lane, sign it off, build the compact low-power block and sign it off. The
run stays under four hours, so every hand-off is built from this checkout.

Layouts
-------

=============================  ================================  ==========================
layout                         routed DEF MD5                    against
=============================  ================================  ==========================
lane                           9f7f5bc3bd48013471c4923424a541be  every release run
release 1.1 top                2c6663225cb039eecf6d3e293e6ebc18  third to seventh release
                                                                 runs
release 1.2 top (ECO'd)        f6438d0db5376983fbea0d2d73471c7e  the sixth and seventh
compact base                   230b720692bcc2df4d5847bb13451ab1  the seventh, and the ECO's
                                                                 start guard
metal revision                 472c2bc61c70fba472442ac6fe1b3f90  the seventh
low-power lane                 2cc30e9e8a28688718157d2aed5a6fe4  the working build's pass 2
compact low-power block        cbf0fb65bcea0599a2f4846d32a7bd58  the working build's pass 5
=============================  ================================  ==========================

Release 1.4's layouts are unchanged, although the strip's and the compact
base's stitch and tree scripts learned to handle gated branches, and both
low-power layouts equal those of the record runs from which their rows of
``runs/signoff.csv`` were written.

Verdicts
--------

::

   SIGNOFF PASS kilkee_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kilkee_pc: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS kilkee_pc-done: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS kilkee_pc-compact: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS kilkee_pc-compact-v3: 32 passed; not applicable: rebuilt, faults

   kilkee_lane-low_power, release 1.5 lane (release bars)
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS kilkee_lane-low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults

   kilkee_pc-compact-low_power, release 1.5 block (release bars)
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS kilkee_pc-compact-low_power: 31 passed; not applicable: frozen, rebuilt, faults

Figures of release 1.5
----------------------

The figures equal those of the working build's record runs and own checks
(runs record "Low-power lane and compact block (release 1.5)"):

===================================  =======================================
figure                               release 1.5
===================================  =======================================
power at the workload, typical       lane 64.683 mW (goal 67.4), block
                                     304.038 mW (goal 323.4)
setup, slow, and hold, fast          lane +0.074 and +0.031 ns, top +0.646
                                     and +0.071 ns
flat, compact positions              setup +0.240 ns, hold +0.197 ns (slow)
                                     and +0.072 ns (fast)
flat, release 1.2's strip with four  setup +0.240 ns, hold +0.040 ns (fast)
low-power lanes
insertion, flat, slow                1.981 to 2.268 ns, skew 0.287 ns
                                     (``func``)
tap spread                           0.2 ps slow, 0.1 ps fast
hold buffers                         lane 1.15%, top 0.94%
static drop                          lane 0.787% and 0.741% (outer ends),
                                     top 0.187% and 0.174% (every pin)
clock entry slew at the root         0.200, 0.120, 0.071 ns
scan chains                          1,943, 1,969 and 8 of 2,241 or 2,242
floorplan targets                    28 of 28, utilization 55.3%
abstract against the release lane    equal, and the check seen to fail on a
                                     moved pin
===================================  =======================================

Not run here
------------

The kit's extra DRC rules, the stricter antenna deck and the density deck
are not part of ``make signoff``; they ran once on the low-power block's
layout, which this run rebuilt to the same DEF (runs record "Compact
low-power top: the kit's extra DRC rules, stricter antenna deck and
density").
