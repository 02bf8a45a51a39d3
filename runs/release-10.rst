Tenth release run
=================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=12`` on a clean clone of commit
00c5e3d, with an empty build folder and the lock beside it, so that the
lock check could run. It ran 47 steps, and 42 passed. It started
at 14:26 and ended at 17:45, 11,942 s (199 minutes) in all. It is the first release run of
release 1.7: every hand-off is laid out again with the mended register port
(runs record "Register port around a core reset"), and ``make signoff`` no
longer builds release 1.2's ECO, which starts only from release 1.1's
routed top (commit 68b4711), nor release 1.4's metal revision (commit
18078dd). Beside it ran the decks of runs record "Release 1.7 layouts:
stricter antenna deck, density and the kit's extra rules" and the lane
current probe below.

A first release run of release 1.7, at commit 9fe5ce0, stopped when its
machine was shut down. Before that its strip had failed the sign-off on the
record alone: setup slack +0.661 ns against the recorded +0.814 ns, outside
the tolerance of 0.143 ns. Commit da0c442 then wrote the four tops' records
from the same layouts, and commit 00c5e3d changed only comments and the
titles of the drop reports.

Steps and their times::

   levels passed 1537 s
   flat-timing passed 23 s
   hold-buffers passed 0 s
   clock-taps passed 4 s
   scan-shift passed 4 s
   xcheck-final passed 2 s
   views passed 23 s
   compact-levels passed 1352 s
   compact-lane-drop passed 360 s
   compact-clock-entry passed 3 s
   compact-flat-timing passed 28 s
   compact-hold-buffers passed 2 s
   compact-clock-taps passed 4 s
   compact-scan-shift passed 4 s
   compact-xcheck-final passed 1 s
   compact-views passed 23 s
   compact-floorplan passed 1 s
   lp-levels passed 3669 s
   lp-abstract passed 1 s
   lp-lane-drop passed 342 s
   lp-clock-entry passed 3 s
   lp-flat-timing passed 27 s
   lp-hold-buffers passed 2 s
   lp-clock-taps passed 5 s
   lp-scan-shift passed 6 s
   lp-xcheck-final passed 1 s
   lp-views passed 30 s
   lp-floorplan passed 1 s
   lp-strip-flat-timing passed 27 s
   lp-breakdown passed 4 s
   g160-levels passed 4010 s
   g160-abstract passed 0 s
   g160-lane-drop passed 360 s
   g160-clock-entry passed 3 s
   g160-flat-timing passed 28 s
   g160-hold-buffers passed 1 s
   g160-clock-taps passed 6 s
   g160-scan-shift passed 5 s
   g160-xcheck-final passed 1 s
   g160-views passed 31 s
   g160-floorplan passed 0 s
   g160-breakdown passed 6 s
   drop-strip failed 0 s
   drop-compact failed 1 s
   drop-lp failed 0 s
   drop-g160 failed 0 s
   drop-bad failed 1 s

Verdicts, all with the release bars::

   SIGNOFF PASS kilkee_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kilkee_pc: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS kilkee_pc-compact: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS kilkee_lane-low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kilkee_pc-compact-low_power: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS kilkee_lane-160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kilkee_pc-compact-160: 31 passed; not applicable: frozen, rebuilt, faults

Every lane rebuilt to the DEF of every earlier release run, and every top
to the DEF of the working build from which the record was written:

==============================  ================================
layout                          routed DEF MD5
==============================  ================================
lane                            9f7f5bc3bd48013471c4923424a541be
strip                           8a258996ce98280db77f50cbd64178ba
compact base                    5c7ce54b15a2f334485938c4001359f8
low-power lane                  2cc30e9e8a28688718157d2aed5a6fe4
compact low-power block         1bdb2ffddd073d65696c292366331219
160 MHz lane                    36b26aa0f6581ae0a961a406da725a8c
160 MHz compact block           d7f1c16b9cfcb1e107ba255d0ac73771
==============================  ================================

The five drop steps failed at once: the machine had been replaced and its
Python had no scipy, which ``scripts/supply_drop.py`` imports
(``ModuleNotFoundError: No module named 'scipy'``). After ``pip install
scipy`` (1.17.1), the five steps ran again by their own targets in the same
build, with nothing else rebuilt, and passed::

   drop-strip passed 7 s
   drop-compact passed 7 s
   drop-lp passed 6 s
   drop-g160 passed 7 s
   drop-bad passed 6 s

The README now names scipy among what ``make signoff`` needs. With them, 47
of the 47 steps passed.

The tops' figures, from the sign-off's own lines (setup at slow, hold at
fast, power at the workload, typical)::

   kilkee_pc                    synth_cells=20194 power_mw=354.1  setup_slack_ns=0.6612  hold_slack_ns=0.063193
   kilkee_pc-compact            synth_cells=20155 power_mw=353.64 setup_slack_ns=0.39973 hold_slack_ns=0.070326
   kilkee_pc-compact-low_power  synth_cells=20783 power_mw=304.25 setup_slack_ns=0.61331 hold_slack_ns=0.064218
   kilkee_pc-compact-160        synth_cells=21155 power_mw=350.87 setup_slack_ns=0.10258 hold_slack_ns=0.04982

Each passed its record (23 of 23), the compact tops' power against the
ninth release run's records (359.374, 304.038 and 350.691 mW), which the
record runs left in place (runs record "Register port around a core
reset", Layouts). The README's targets table and the release notes' drop
figures come from this run's reports.

Beside the run:

* ``make ir-lane-probe`` in this build: the strip with the lanes' power
  doubled reads 653.91 mW, and its drop stays at the strip's own 0.16967%
  ``VDD`` and 0.169% ``VSS``; each lane's single node reads 1.199997 to
  1.199998 V. The ``tool:`` row in ``signoff/pending`` stays.
* CI (``.ci/run`` with an empty HOME on a clean clone) of commit 9fe5ce0,
  beside the record runs, and of commit a9bb2cc, beside this run's last
  hour: 31 of 31 steps passed each time, in 2,037 s and 2,355 s. The code
  is the same in both and at 00c5e3d but for comments, the drop reports'
  titles, the record and the pending row.
* The stricter antenna and density decks, and stopped runs of the kit's
  extra rules (runs record "Release 1.7 layouts: stricter antenna deck,
  density and the kit's extra rules").

Not run here: release 1.2 and release 1.4's metal revision (``make
signoff`` at 68b4711 and 18078dd), which still carry the earlier port.

