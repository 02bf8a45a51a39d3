Release run
===========

``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` ran from a clean clone of commit
f21d2c4 with an empty build folder. It built the lane to GDS and its views,
ran the lane's sign-off with the release bars beside the top's layout, then
the top's sign-off with the release bars, and then the project's own
scripts. It took 37 minutes, beside other runs on the machine.

::

   levels failed 2132 s
   flat-timing passed 21 s
   hold-buffers passed 1 s
   clock-taps passed 3 s
   scan-shift passed 5 s
   xcheck-final passed 1 s
   views passed 23 s
   6 passed, 1 failed

Verdicts
--------

::

   FAIL  mutants      1 of 2 items passed, 992 s
   SIGNOFF FAIL kilkee_lane (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

   FAIL  levels       0 of 1 items passed, 0 s
           fail kilkee_lane: build/signoff/kilkee_lane/report.json says FAIL
   SIGNOFF FAIL kilkee_pc (not signed off): 29 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults

The lane misses one bar of a release: with the top-level testbench alone its
draw over all modules catches 25 of 30 (83.3%) against 26. The review table
gives the argument for each survivor ("Mutants that the top-level testbench
cannot reach"). The top's only failure follows from it, since its levels
check needs the lane's run to pass. Every other check of both levels
passes, and ``record`` found every figure within 2% of ``runs/signoff.csv``.
The lock check reads ``N/A`` in a clone outside the project's usual place;
``signoff lock`` passed in the working checkout.

Figures
-------

======================================  =====================  =====================
figure                                  lane                   top
======================================  =====================  =====================
setup slack, slow                       +0.073 ns              +0.693 ns
hold slack, fast                        +0.032 ns              +0.029 ns
static IR drop (limit 1.5%)             0.031%                 0.195% (2.338 mV)
power at the workload, typical          55.22 mW               275.17 mW, lanes at
                                                               their own runs' power
DRC (main deck), router violations      0, 0                   0, 0
LVS                                     clean                  clean
lines, branches covered                 99.72%, 99.35%         99.85%, 99.64%
mutants, all and control                25/30, 17/20           29/30, 20/20
cell area                               517,735 um2            443,650 um2
routed wire, vias                       1,024,856 um, 215,832  1,570,540 um, 181,149
======================================  =====================  =====================

The project's own scripts, on the same run's netlists and parasitics:

=====================================  =======================================================
check                                  result
=====================================  =======================================================
flat timing, ``func``                  setup +0.172 ns (slow), hold +0.028 ns (fast)
flat timing, ``shift`` and             setup +18.580 ns (slow), hold +0.028 ns (fast)
``capture``
insertion on ``clk``, slow             1.955 to 2.202 ns in ``func`` (limit 5.1 ns)
skew at registers, slow                0.247 ns in ``func``, 0.252 ns in ``shift`` (limit 0.8)
tap spread, tree script                0.4 ps slow, 0.6 ps fast (target 80 ps)
tap spread, flat timing                0.8 ps slow, 1.0 ps fast
hold buffers, share of cell area       lane 1.08% (419 cells), top 1.11% (365 cells)
scan shift at 25 MHz                   all ten chains, 1,887, 1,968 and 8 x 2,237 flops;
                                       fails with ``scan_en`` low
four-state check, routed netlists      no control output unknown after reset
hand-off views                         25 files written and read back; the read-back fails
                                       on a truncated Liberty
lane port budgets, four positions      all met at slow and fast (the port budgets' tables)
=====================================  =======================================================

Flat timing per hop in ``func`` (setup at slow, hold at fast): broadcast
into lanes 0 and 1 +3.253 / +0.822 ns, into lanes 2 and 3 +2.443 /
+0.826 ns, chain 0 to 1 +4.808 / +0.541 ns, 1 to 2 +1.532 / +1.117 ns,
2 to 3 +4.807 / +0.541 ns, lane 3 to the top +4.511 / +0.260 ns.

The routed DEF of both levels equals that of two other clean builds
(records "Repeatable top layout"), and the top's extra DRC rules ran on that
layout (record "Top DRC with the kit's extra rules").

Record
------

``make signoff-record`` then ran both levels without the release bars on the
same layouts and wrote ``runs/signoff.csv``. Without the release bars the
lane-level bench counts and the lane catches 26 of 30, so nothing fails under
the pending row, which the sign-off command reports as a failure of its own
(``fail pending/*: nothing fails under the pending row kilkee_lane:mutants:
remove the row``). The lane's record run therefore ends FAIL with 27 checks
passed, and the top's FAIL with 28 passed on its levels check. The row
stays, because the release bars are the ones that bind.

Margins and what was not done
-----------------------------

Hold at the fast corner is the thin figure at both levels (+0.032 ns in the
lane, +0.029 ns at the top, +0.028 ns flat). It is met, and it was not
widened. Density was not checked, and the SPEF views carry nominal
parasitics at every corner.
