Fourth release run
==================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` ran from a clean clone of commit
8bdbb62 with an empty build folder, beside the project's usual place so that
the lock check could run. It took 28 minutes and is release 1.1.

::

   PASS signoff/kilkee_lane.sources.toml matches the routed lane
   levels passed 1650 s
   flat-timing passed 18 s
   hold-buffers passed 1 s
   clock-taps passed 3 s
   scan-shift passed 4 s
   xcheck-final passed 1 s
   views passed 22 s
   7 passed, 0 failed

What changed since the third release run
----------------------------------------

Nothing that the layouts read. The lane is now judged by its own testbench
at its own ports (runs record "Lane signed off on its own testbench"): the
lane-level testbench is the lane's design bench, its workload run gives the
lane's power, and the lane's port contract stands in the interface notes
(Lane ports). ``runs/signoff.csv`` was written from the same layouts by a
record run of each level before this run (commit 8bdbb62).

Both levels' routed DEFs (MD5) are those of the third release run: lane
9f7f5bc3bd48013471c4923424a541be, top 2c6663225cb039eecf6d3e293e6ebc18.

Verdicts
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  gatesim      22 of 22 items passed, 555 s
   PASS  power        3 of 3 items passed, 511 s
           note: activity is counted from 14848 to 75548 ns of the run's 81047.4
   PASS  ir           2 of 2 items passed, 653 s
   PASS  mutants      2 of 2 items passed, 684 s
           pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
           pass control: 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kilkee_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  power        4 of 4 items passed, 506 s
           note: each kilkee_lane counts with the 74.95 mW of its own run
   PASS  ir           2 of 2 items passed, 591 s
   PASS  mutants      2 of 2 items passed, 867 s
           pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS kilkee_pc: 31 passed; not applicable: frozen, rebuilt, faults

Both levels are signed off with the release bars. The lane's survivors are
M14, M17, M22 and M30 of the main draw and M94, M109 and M112 of the control
draw, each read in the review table; the top's one survivor is lane 0's
reset synchronizer stage held at 1, as before.

Figures
-------

Timing, area and every figure of the project's own scripts equal the third
release run's: the flat timing reports, the port budget table and the
hold-buffer reports are the same files to the byte. What moved is the lane's
activity:

======================================  =====================  =====================
figure                                  third release run      this run
======================================  =====================  =====================
lane power at its workload, typical     55.22 mW (the top's    74.95 mW (its own,
                                        whole workload run)    a whole dwell)
lane static IR drop, ``VDD``, ``VSS``   0.170%, 0.161%         0.244%, 0.232%
top power at the workload, typical      275.51 mW              354.44 mW
top static IR drop, ``VDD``, ``VSS``    0.178%, 0.171%         0.178%, 0.171%
lane mutants, all and control           25 of 30, 17 of 20     26 of 30, 17 of 20
lane lines and branches covered         99.72%, 99.35%         99.72%, 99.34%
setup, slow, lane and top               +0.073, +0.814 ns      +0.073, +0.814 ns
hold, fast, lane and top                +0.032, +0.040 ns      +0.032, +0.040 ns
flat, setup slow and hold fast          +0.172, +0.040 ns      +0.172, +0.040 ns
insertion, skew ``func`` and ``shift``  2.178, 0.213, 0.296    2.178, 0.213, 0.296
tap spread, slow and fast               0.1, 0.0 ps            0.1, 0.0 ps
hold buffers, lane and top              1.08%, 1.16%           1.08%, 1.16%
======================================  =====================  =====================

The top's static drop did not move. Its worst nodes are in the centre's
clock logic, and the point at which each lane's current enters reads
1.199999 V in both runs, so the lanes' current does not show in the top's
figure; the drop along a lane's straps is the lane's own run's.

Not run here
------------

The kit's extra DRC rules at the top, the stricter antenna deck and the
density rules ran on this same top layout before (records "Top DRC with the
kit's extra rules" and "Stricter antenna deck and the kit's density rules")
and were not run again.
