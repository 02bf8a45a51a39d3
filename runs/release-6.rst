Sixth release run
=================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` ran from a clean clone of commit
147b24e with an empty build folder, beside the project's usual place so that
the lock check could run. It took 80 minutes (4,827 s). It signs off the
lane and release 1.1 as the fifth release run did, builds the compact top
beside the lane's sign-off, then builds the ECO of release 1.1's top (with
its fill put back, commit ab4daa2) and signs off release 1.2, and last signs
off the compact top (``signoff/kilkee_pc_compact.toml``), each with the
release bars and the project's own steps. The sign-off step of each top
waits for the lane's, whose verdict it reads.

::

   levels passed 1919 s
   flat-timing passed 19 s
   hold-buffers passed 1 s
   clock-taps passed 3 s
   scan-shift passed 3 s
   xcheck-final passed 0 s
   views passed 19 s
   done-levels passed 1453 s
   done-flat-timing passed 17 s
   done-hold-buffers passed 1 s
   done-clock-taps passed 2 s
   done-scan-shift passed 3 s
   done-xcheck-final passed 1 s
   done-views passed 16 s
   compact-levels passed 1330 s
   compact-flat-timing passed 17 s
   compact-hold-buffers passed 0 s
   compact-clock-taps passed 3 s
   compact-scan-shift passed 3 s
   compact-xcheck-final passed 1 s
   compact-views passed 16 s
   compact-floorplan passed 0 s
   22 passed, 0 failed

Layouts
-------

=============================  ================================  ==========================
layout                         routed DEF MD5                    against
=============================  ================================  ==========================
lane                           9f7f5bc3bd48013471c4923424a541be  every release run
release 1.1 top                2c6663225cb039eecf6d3e293e6ebc18  third to fifth release
                                                                 runs
release 1.2 top (ECO'd)        f6438d0db5376983fbea0d2d73471c7e  the ECO's record, fill put
                                                                 back (was c4e6ce64...)
compact top                    a1134c9dde26ede732aaac3ba7af10bb  the working build of
                                                                 commit 890c85a
=============================  ================================  ==========================

The strip's build is unchanged by the compact top: its lane and release 1.1
DEFs equal the fifth release run's, and the release 1.2 abstract equals
release 1.1's to the byte. The compact top's DEF equals that of the
working build from which its record run was made.

Verdicts
--------

::

   kilkee_lane (release bars)
   PASS  lock         3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS kilkee_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

   kilkee_pc, release 1.1 (release bars)
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS kilkee_pc: 31 passed; not applicable: frozen, rebuilt, faults

   kilkee_pc-done, release 1.2 (release bars)
   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        11 of 11 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS kilkee_pc-done: 32 passed; not applicable: rebuilt, faults

   kilkee_pc-compact (release bars)
   PASS  lock         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        60 of 60 items passed
   PASS  electrical   28 of 28 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS kilkee_pc-compact: 31 passed; not applicable: frozen, rebuilt, faults

Figures of the compact top
--------------------------

===================================  ==========================================
figure                               value
===================================  ==========================================
setup, slow                          +0.433 ns (``func``), +18.607 ns (``shift``,
                                     ``capture``)
hold, fast                           +0.053 ns in every mode
flat, both levels                    setup +0.172 ns, hold +0.035 ns (fast)
insertion, flat, slow                2.032 to 2.268 ns, skew 0.213 ns (``func``)
                                     and 0.236 ns (``shift``)
tap spread, tree script              0.1 ps slow, 0.2 ps fast
hold buffers                         244 with 3,190 um2, 0.71% of 449,176 um2
static drop, sign-off                0.109% ``VDD``, 0.115% ``VSS``
power at the workload, typical       361.3 mW
scan chains                          1,887, 1,969 and eight of 2,237 flops
goals                                512 cycles a window, 1,103 cycles latency,
                                     7,422,201 um2
===================================  ==========================================

Release 1.1's and 1.2's figures equal the fifth release run's. ``make ci``
passed on a clean clone of commit 660a351, with an empty home folder, in
965 s beside this run (21 steps, the testbench checks 963 s of it), and on
a clean clone of commit 90ab79b alone in 788 s.

Not run here
------------

The kit's extra DRC rules, the stricter antenna deck and the density deck are
not part of ``make signoff``; they ran once on the ECO'd top and the compact
top (runs records "Top DRC with the kit's extra rules", "Stricter antenna
deck and the kit's density rules", "Compact top: the kit's extra DRC rules,
stricter antenna deck and density"). The compact top's rows of
``runs/signoff.csv`` (commit 65e66ff) come from a record run
(``make signoff-compact-record``) on the layout that this run rebuilt.
