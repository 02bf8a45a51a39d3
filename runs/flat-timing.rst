Flat timing
===========

``make signoff-flat-timing`` read both levels' routed netlists and
parasitics from the sign-off runs of the lane (``build/signoff/kilkee_lane``)
and the top (``build/signoff/kilkee_pc``, the run of commit b34b128's
configuration), the lane's once for each of its four copies, and timed them
flat with ``flow/checks/flat_timing.tcl`` in one session a mode and corner,
with propagated clocks and each mode's SDC.

=====================  ===========  ==========  ===============================  ============
mode, corner           setup WNS    hold WNS    insertion on clk (ns), skew      tap spread
=====================  ===========  ==========  ===============================  ============
func, slow             +0.229 ns    +0.204 ns   2.113 to 2.235, 0.122 ns         4.4 ps
func, fast             +2.836 ns    +0.029 ns   0.851 to 0.932, 0.080 ns         3.8 ps
shift, slow            +18.525 ns   +0.204 ns   2.035 to 2.235, 0.199 ns         4.4 ps
shift, fast            +19.262 ns   +0.029 ns   0.812 to 0.932, 0.120 ns         3.8 ps
capture, slow          +18.525 ns   +0.204 ns   2.035 to 2.235, 0.199 ns         4.4 ps
capture, fast          +19.262 ns   +0.029 ns   0.812 to 0.932, 0.120 ns         3.8 ps
=====================  ===========  ==========  ===============================  ============

In ``func`` the port side's 81 registers run on ``clk_reg``; in ``shift`` and
``capture`` they join ``clk``, which widens the range. The limits are 5.1 ns
of insertion and 0.8 ns of skew. The tap spread is taken from the midpoints of
early and late arrival at the four lane clock pins, with sign-off's
parasitics; the tree's own script, on the flow's extraction of the top alone,
reports 1.9 ps (slow) and 2.0 ps (fast). The target is 80 ps.

Every hop between two taps of the tree, in the func mode:

===========================  ==============  =============  ==============  =============
hop                          setup, slow     hold, slow     setup, fast     hold, fast
===========================  ==============  =============  ==============  =============
broadcast into lane 0        +2.323 ns       +2.360 ns      +5.213 ns       +0.856 ns
broadcast into lane 1        +2.323 ns       +2.360 ns      +5.213 ns       +0.856 ns
broadcast into lane 2        +2.206 ns       +2.195 ns      +5.177 ns       +0.842 ns
broadcast into lane 3        +2.208 ns       +2.191 ns      +5.179 ns       +0.838 ns
chain, lane 0 to 1           +4.812 ns       +1.420 ns      +6.074 ns       +0.546 ns
chain, lane 1 to 2           +1.552 ns       +2.707 ns      +4.877 ns       +1.018 ns
chain, lane 2 to 3           +4.815 ns       +1.416 ns      +6.075 ns       +0.543 ns
chain, lane 3 to the top     +4.596 ns       +0.930 ns      +6.068 ns       +0.365 ns
===========================  ==============  =============  ==============  =============

The root-shared hops keep the most hold margin, as the lane's input budgets
intend, and the tightest is lane 3 into the top at the fast corner. The lane's
own runs met hold at its ports with 0.009 ns to spare at fast against its
-0.30 ns budget, while flat the same inputs keep 0.54 ns or more: the budget
is on the safe side, as its derivation says.
