Seventh release run
===================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` ran from a clean clone of commit
abd9d25 with an empty build folder, beside the project's usual place so that
the lock check could run, and beside CI, a record run and the kit's extra
DRC rules on the same machine for its first half hour. It took 128 minutes
(7,684 s). It signs off the lane and release 1.1 as the sixth release run
did, builds the compact base beside the lane's sign-off, signs off release
1.2, then the compact base (``signoff/kilkee_pc_compact.toml``) with the
lane's drop in the compact feed and the clock entry's slew, and last builds
the metal revision to version 3 on the base and signs it off
(``signoff/kilkee_pc_compact_v3.toml``), each with the release bars and the
project's own steps.

::

   levels passed 1525 s
   flat-timing passed 18 s
   hold-buffers passed 0 s
   clock-taps passed 3 s
   scan-shift passed 3 s
   xcheck-final passed 0 s
   views passed 17 s
   done-levels passed 1466 s
   done-flat-timing passed 19 s
   done-hold-buffers passed 1 s
   done-clock-taps passed 3 s
   done-scan-shift passed 2 s
   done-xcheck-final passed 1 s
   done-views passed 18 s
   compact-levels passed 1409 s
   compact-lane-drop passed 241 s
   compact-clock-entry passed 2 s
   compact-flat-timing passed 17 s
   compact-hold-buffers passed 0 s
   compact-clock-taps passed 3 s
   compact-scan-shift passed 3 s
   compact-xcheck-final passed 1 s
   compact-views passed 17 s
   compact-floorplan passed 0 s
   v3-levels passed 2871 s
   v3-flat-timing passed 19 s
   v3-hold-buffers passed 0 s
   v3-clock-taps passed 3 s
   v3-scan-shift passed 3 s
   v3-xcheck-final passed 1 s
   v3-views passed 18 s
   31 passed, 0 failed

The metal revision's sign-off (``v3-levels``) is the longest step: the
version 3 testbench's build and runs take most of its 48 minutes (Release
notes, Known weaknesses).

Layouts
-------

=============================  ================================  ==========================
layout                         routed DEF MD5                    against
=============================  ================================  ==========================
lane                           9f7f5bc3bd48013471c4923424a541be  every release run
release 1.1 top                2c6663225cb039eecf6d3e293e6ebc18  third to sixth release
                                                                 runs
release 1.2 top (ECO'd)        f6438d0db5376983fbea0d2d73471c7e  the sixth release run
compact base                   230b720692bcc2df4d5847bb13451ab1  the working build of
                                                                 commit d6178d9, and the
                                                                 ECO's start guard
metal revision                 472c2bc61c70fba472442ac6fe1b3f90  the working build of
                                                                 commit d6178d9
=============================  ================================  ==========================

The strip's build is unchanged. The compact base's DEF equals that of the
working build from which its record run was made, so the ECO's guard took
it, and the revision's DEF equals the working build's too.

Verdicts
--------

::

   SIGNOFF PASS kilkee_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kilkee_pc: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS kilkee_pc-done: 32 passed; not applicable: rebuilt, faults

   kilkee_pc-compact, release 1.4 base (release bars)
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS kilkee_pc-compact: 31 passed; not applicable: frozen, rebuilt, faults

   kilkee_lane-compact (power and ir only, make signoff-compact-lane-drop)
   PASS  ir           2 of 2 items passed, 239 s

   kilkee_pc-compact-v3, release 1.4 metal revision (release bars)
   PASS  frozen       7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        18 of 18 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS kilkee_pc-compact-v3: 32 passed; not applicable: rebuilt, faults

Figures of the compact base and the revision
--------------------------------------------

===================================  =======================================  =====================
figure                               compact base                             metal revision
===================================  =======================================  =====================
setup, slow                          +0.334 ns (``func``), +18.538 ns         the same
                                     (``shift``, ``capture``)
hold, fast                           +0.056 ns in every mode                  the same
flat, both levels                    setup +0.172 ns, hold +0.057 ns (fast)   the same
insertion, flat, slow                2.030 to 2.245 ns, skew 0.214 ns         the same
                                     (``func``) and 0.343 ns (``shift``)
tap spread, tree script              0.3 ps slow, 0.2 ps fast                 the same
hold buffers                         236 with 3,110 um2, 0.69% of 451,642     the same
                                     um2
static drop, top, every pin fed      0.258% ``VDD``, 0.236% ``VSS``           the same
static drop, lane, outer ends fed    0.824% ``VDD``, 0.780% ``VSS``           the same lane
clock entry slew at the root         0.197, 0.118, 0.071 ns (slow, typical,   the base's
                                     fast) against 2.507 ns
power at the workload, typical       359.4 mW                                 359.4 mW
scan chains                          1,910, 1,992 and eight of 2,237 flops    the same
floorplan targets                    28 of 28, utilization 54.7%, 23 spare    n/a
                                     groups, 261.3 um at most
frozen, goals                        n/a                                      7 of 7; 0 cells added
                                                                              or moved, 23 nets
                                                                              rerouted
===================================  =======================================  =====================

Release 1.1's and 1.2's figures equal the sixth release run's. ``make ci``
passed on a clean clone of commit c208a2a, with an empty home folder, in
2,800 s (24 steps, the testbench checks 2,791 s of it), beside the two
record runs, the decks and the first minutes of this run.

Not run here
------------

The kit's extra DRC rules, the stricter antenna deck and the density deck are
not part of ``make signoff``; they ran once on the compact base and the
revision (runs record "Compact base and metal revision: the kit's extra DRC
rules, stricter antenna deck and density"). The rows of the compact base and
the revision in ``runs/signoff.csv`` (commits c208a2a and abd9d25) come from
record runs on the layouts that this run rebuilt.
