Third release run
=================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` ran from a clean clone of commit
b69e4bc with an empty build folder, the same steps as the earlier release
runs (records "Release run" and "Second release run"). The RTL, the
constraints and the lane's layout scripts are those of the second release
run; the top changed in two places, below. It took 36 minutes.

::

   PASS signoff/kilkee_lane.sources.toml matches the routed lane
   levels failed 2102 s
   flat-timing passed 23 s
   hold-buffers passed 1 s
   clock-taps passed 3 s
   scan-shift passed 4 s
   xcheck-final passed 1 s
   views passed 23 s
   6 passed, 1 failed

What changed at the top, and why
--------------------------------

Two warnings in the second release run's top layout (commit c470c79) were
read again before this run.

* After routing, the repair step warned that ``rst_reg_n`` could move by
  0.65 of the supply through coupling. The net ran from its pin on the east
  edge (y = 58 um) across lane 0 on 1.2 mm of TopMetal2 to its input buffer
  in the channel between lanes 1 and 0. Extracted, 24 fF of its 91 fF were
  coupling to ``clk_reg``, one track pair (12 um) away. A trial that kept
  the TopMetal2 tracks beside the reset free removed that coupling (0 fF)
  but not the warning (0.66), so the estimate counts the lane's wiring under
  the net as well. With the pin on Metal2 at the south edge of that channel
  (x = 4888.32 um), next to the port side's logic, the warning is gone. The
  reset is asynchronous, so a glitch on it would clear the port side's
  synchronizer; the sign-off command has no crosstalk check, so this rests
  on the repair step's estimate alone (``flow/kilkee_pc/pins.tcl``).
* Global routing gave up the non-default rule of three tree nets of the
  top's branch after 28 congestion rounds, with up to 492 gcell edges short
  on TopMetal2. Each of them crossed a lane, where TopMetal2 is the only
  layer, and double width and spacing there takes three tracks. The tree's
  repair script now takes the rule off every tree net whose sinks lie on
  both sides of a lane, as the trunk keeps the layer's own width
  (``flow/kilkee_pc/cts_repair.tcl``); in this run that was four nets.

Both were judged on the top alone, routed with the second release run's
lane, before the commit. Global routing then converged to zero overflow in
16 rounds with no rule given up, the router left no violation, and the
warnings did not return. A clean build of commit 2ff4fa3 and this run gave
the same routed top DEF.

Both levels' routed DEFs (MD5): lane 9f7f5bc3bd48013471c4923424a541be, the
same as in both earlier release runs; top 2c6663225cb039eecf6d3e293e6ebc18,
new. ``runs/signoff.csv`` was written from the same layouts by
``make signoff-record`` before this run (commit b69e4bc).

Verdicts
--------

::

   PASS  ir           2 of 2 items passed, 818 s
           note: static, with ideal supplies: VDD at the 50 points of power.sources; VSS at the 52 points of power.sources
   FAIL  mutants      1 of 2 items passed, 976 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL kilkee_lane (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

   PASS  ir           2 of 2 items passed, 751 s
           note: static, with ideal supplies: VDD over its 260 pin shapes on TopMetal1; VSS over its 268 pin shapes on TopMetal1
   FAIL  levels       0 of 1 items passed, 0 s
           fail kilkee_lane: build/signoff/kilkee_lane/report.json says FAIL
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL kilkee_pc (not signed off): 29 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults

The outcome is that of the earlier release runs: the lane misses the release
mutant bar by one (review table, "Mutants that the top-level testbench
cannot reach"), and the top's levels check fails with it. Every other check
of both levels passes, and ``record`` found every figure within 2% of
``runs/signoff.csv``.

Figures
-------

The lane's figures equal the second release run's. At the top:

======================================  =====================  =====================
figure                                  second release run     this run
======================================  =====================  =====================
setup slack, slow                       +0.693 ns              +0.814 ns
hold slack, fast                        +0.029 ns              +0.040 ns
static IR drop, ``VDD`` (limit 1.5%)    0.182% (2.18 mV)       0.178% (2.14 mV)
static IR drop, ``VSS`` (limit 1.5%)    0.195% (2.34 mV)       0.171% (2.06 mV)
power at the workload, typical          275.17 mW              275.51 mW
cell area                               443,650 um2            443,782 um2
routed wire, vias                       1,570,540 um, 181,149  1,539,788 um, 180,840
clock insertion, slow, ``func``         1.955 to 2.202 ns      1.965 to 2.178 ns
mean arrival, ``clk`` and ``clk_reg``,  1.998 and 1.222 ns     2.065 and 1.169 ns
slow
======================================  =====================  =====================

The project's own scripts, on the same run's netlists and parasitics:

=====================================  =======================================================
check                                  result
=====================================  =======================================================
flat timing, ``func``                  setup +0.172 ns (slow), hold +0.040 ns (fast)
flat timing, ``shift`` and             setup +18.485 ns (slow), hold +0.040 ns (fast)
``capture``
insertion on ``clk``, slow             1.965 to 2.178 ns in ``func``, 1.883 to 2.178 ns in
                                       ``shift`` (limit 5.1 ns)
skew at registers, slow                0.213 ns in ``func``, 0.296 ns in ``shift`` (limit 0.8)
tap spread, tree script                0.1 ps slow, 0.0 ps fast (target 80 ps)
tap spread, flat timing                0.3 ps slow, 0.2 ps fast
hold buffers, share of cell area       lane 1.08% (419 cells), top 1.16% (373 cells)
scan shift at 25 MHz                   all ten chains shift
four-state check, routed netlists      no control output unknown after reset
hand-off views                         written and read back
lane port budgets, four positions      all met at slow and fast (the port budgets' tables)
=====================================  =======================================================

Flat timing per hop in ``func`` (setup at slow, hold at fast): broadcast
into lanes 0 and 1 +2.732 / +0.858 ns, into lanes 2 and 3 +2.132 /
+0.842 ns, chain 0 to 1 +4.809 / +0.540 ns, 1 to 2 +1.737 / +1.007 ns,
2 to 3 +4.809 / +0.540 ns, lane 3 to the top +4.298 / +0.233 ns. The
broadcast lost 0.3 to 0.5 ns of setup against the second release run and
stays over 2 ns inside its budget; the top's own worst setup path gained
0.12 ns.

The shift of the mean ``clk`` arrival (+0.067 ns at slow) moves the port
figures seen from the clock pin; the integration notes give the new ones.

Checks run on this layout outside ``make signoff``
--------------------------------------------------

The top's new layout was also checked once with the kit's extra DRC rules
(0 markers, record "Top DRC with the kit's extra rules"), the stricter
antenna deck (0 markers) and the kit's density rules (the minima on Activ
and Metal1 to Metal5 unmet without chip fill, record "Stricter antenna deck
and the kit's density rules"), each on a clean build of commit 2ff4fa3 with
the same routed DEF. The lane did not change, so its earlier checks stand.

The lock check reads ``N/A`` in a clone outside the project's usual place;
``signoff lock`` passes in the working checkout.
