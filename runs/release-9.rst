Ninth release run
=================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=14`` on a clean clone of commit
68b4711, with an empty build folder and the lock beside it, so that the lock
check could run. It ran 55 steps, and 55 passed. Their own times add up to
9,164 s (152 minutes); the run started at 23:16 and ended at 01:49, 152 min 44 s in all. CI on a clean
clone and the kit's extra DRC rules on the 160 MHz block ran beside it for
its first 24 and 64 minutes. It is the first release run that holds the
160 MHz grade, and the first that leaves release 1.4's metal revision to its
release commit (18078dd). The sign-off runs took 14 jobs here against 8 before; the layouts kept their
pinned thread counts.

Steps and their times::

   levels passed 1741 s
   flat-timing passed 17 s
   hold-buffers passed 0 s
   clock-taps passed 3 s
   scan-shift passed 2 s
   xcheck-final passed 1 s
   views passed 16 s
   done-levels passed 828 s
   done-flat-timing passed 17 s
   done-hold-buffers passed 0 s
   done-clock-taps passed 2 s
   done-scan-shift passed 3 s
   done-xcheck-final passed 0 s
   done-views passed 17 s
   compact-levels passed 785 s
   compact-lane-drop passed 218 s
   compact-clock-entry passed 1 s
   compact-flat-timing passed 17 s
   compact-hold-buffers passed 1 s
   compact-clock-taps passed 3 s
   compact-scan-shift passed 2 s
   compact-xcheck-final passed 1 s
   compact-views passed 16 s
   compact-floorplan passed 0 s
   lp-levels passed 2498 s
   lp-abstract passed 0 s
   lp-lane-drop passed 247 s
   lp-clock-entry passed 2 s
   lp-flat-timing passed 20 s
   lp-hold-buffers passed 1 s
   lp-clock-taps passed 4 s
   lp-scan-shift passed 4 s
   lp-xcheck-final passed 0 s
   lp-views passed 21 s
   lp-floorplan passed 0 s
   lp-strip-flat-timing passed 19 s
   lp-breakdown passed 3 s
   g160-levels passed 2356 s
   g160-abstract passed 0 s
   g160-lane-drop passed 222 s
   g160-clock-entry passed 2 s
   g160-flat-timing passed 19 s
   g160-hold-buffers passed 1 s
   g160-clock-taps passed 3 s
   g160-scan-shift passed 3 s
   g160-xcheck-final passed 1 s
   g160-views passed 20 s
   g160-floorplan passed 0 s
   g160-breakdown passed 3 s
   drop-strip passed 5 s
   drop-done passed 4 s
   drop-compact passed 4 s
   drop-lp passed 4 s
   drop-g160 passed 4 s
   drop-bad passed 3 s

Verdicts, all with the release bars::

   SIGNOFF PASS kilkee_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kilkee_pc: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS kilkee_lane-160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kilkee_pc-compact-160: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS kilkee_pc-compact: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS kilkee_pc-done: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS kilkee_lane-low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kilkee_pc-compact-low_power: 31 passed; not applicable: frozen, rebuilt, faults

Every layout equals its record run or earlier release run:

==============================  ================================
layout                          routed DEF MD5
==============================  ================================
lane                            9f7f5bc3bd48013471c4923424a541be
release 1.1 top                 2c6663225cb039eecf6d3e293e6ebc18
release 1.2 top                 f6438d0db5376983fbea0d2d73471c7e
compact base                    230b720692bcc2df4d5847bb13451ab1
low-power lane                  2cc30e9e8a28688718157d2aed5a6fe4
compact low-power block         cbf0fb65bcea0599a2f4846d32a7bd58
160 MHz lane                    36b26aa0f6581ae0a961a406da725a8c
160 MHz compact block           4f3503b61a4e023b4cb877a5e5bfdb58
==============================  ================================

So the figures of the grade's record runs (runs record "160 MHz grade
(release 1.6)") are those of this commit, and the README's release 1.6
column stands for it. Not run here: release 1.4's metal revision, which
``make signoff`` at 18078dd signs off; the three decks of the 160 MHz
block, which ran once on the same layouts.
