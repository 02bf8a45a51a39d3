Second release run
==================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` ran from a clean clone of commit
c470c79 with an empty build folder, the same steps as the first release run
(record "Release run", commit f21d2c4). Since then the lane's sign-off
feeds its supplies only at the ends of its TopMetal1 straps (record "Lane
supply fed at its straps' ends"); the RTL, constraints and layout scripts
are unchanged. It took 31 minutes.

::

   PASS signoff/kilkee_lane.sources.toml matches the routed lane
   levels failed 1803 s
   flat-timing passed 19 s
   hold-buffers passed 1 s
   clock-taps passed 3 s
   scan-shift passed 3 s
   xcheck-final passed 1 s
   views passed 18 s
   6 passed, 1 failed

Both levels rebuilt to the first release run's layouts: the routed DEFs have
the same MD5 (lane 9f7f5bc3bd48013471c4923424a541be, top
ee7b6ef0ad16ced79e379a1029a443f9).

Verdicts
--------

::

   PASS  ir           2 of 2 items passed, 814 s
           note: static, with ideal supplies: VDD at the 50 points of power.sources; VSS at the 52 points of power.sources
   FAIL  mutants      1 of 2 items passed, 836 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL kilkee_lane (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

   FAIL  levels       0 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL kilkee_pc (not signed off): 29 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults

The outcome is the first release run's: the lane misses the release mutant
bar by one (review table, "Mutants that the top-level testbench cannot
reach"), and the top's levels check fails with it. Every other check of both
levels passes, and ``record`` found every figure within 2% of
``runs/signoff.csv``, which the change did not touch (the sign-off records no
drop figure).

Figures
-------

Every figure equals the first release run's except the lane's drop:

======================================  =====================  =====================
figure                                  lane                   top
======================================  =====================  =====================
setup slack, slow                       +0.073 ns              +0.693 ns
hold slack, fast                        +0.032 ns              +0.029 ns
static IR drop, ``VDD`` (limit 1.5%)    0.170% (2.04 mV)       0.182% (2.18 mV)
static IR drop, ``VSS`` (limit 1.5%)    0.161% (1.93 mV)       0.195% (2.34 mV)
power at the workload, typical          55.22 mW               275.17 mW
cell area                               517,735 um2            443,650 um2
routed wire                             1,024,856 um           1,570,540 um
======================================  =====================  =====================

The project's own scripts gave the first run's results: flat timing worst
setup +0.172 ns (slow) and hold +0.028 ns (fast), tap arrivals within 0.8 ps
(flat), hold buffers under the limit at both levels, all ten chains shift,
no control output unknown after reset, and the hand-off views written and
read back. The lane port budgets' tables generated from this run equal those
in the port budgets document, row for row.
