Low-power lane and compact block (release 1.5)
==============================================

Release 1.5 saves power by banking the flip-flop delay lines of both
transforms behind clock gates (Kilkee-PC specification, Power saving; plan
in the Kilkee-PC floorplan, Power plan). The low-power lane
(``kilkee_lane-low_power``) and the compact block
(``kilkee_pc-compact-low_power``, the version 3 design with the same patch)
are laid out fresh by the lane's and the compact base's own stages. This
record gives the breakdown before and after, each layout pass, failed ones
too, and the saving against the plan's estimates.

Breakdown before
----------------

``scripts/power_breakdown.py`` sums the sign-off's per-instance power table
(typical corner, activity of the workload run over the dwell) by group and
unit. On the release lane and the compact base, from their sign-off runs on
the seventh release run's layouts (lane DEF 9f7f5bc3..., base 230b7206...)::

   POWER BREAKDOWN release lane (kilkee_lane, verdict PASS)
   group              cells  internal switching   leakage  total mW  share
   clock tree          1182     4.005     5.228    0.0003     9.234  12.3%
   clock gates            1     0.003     0.001    0.0000     0.005   0.0%
   registers           4475    31.135     2.196    0.0032    33.334  44.5%
   combinational      22077     3.642     6.351    0.0029     9.996  13.3%
   RAM macros             3    22.352     0.032    0.0005    22.384  29.9%
   power_mw                                                  74.952

   POWER BREAKDOWN compact base (kilkee_pc-compact, verdict PASS)
   clock tree           622     7.319     5.686    0.0005    13.005   3.6%
   registers           3903    24.579     0.793    0.0027    25.375   7.1%
   combinational      18092     1.531     2.801    0.0024     4.335   1.2%
   RAM macros             5    16.840     0.008    0.0008    16.849   4.7%
   own cells, sum                                  0.0064    59.564
   lanes                  4                                 299.810  83.4%  (74.952 mW each, from the lane's own run)
   power_mw                                                 359.374

The groups meet the sign-off's own (lane: clock 9.239, sequential 33.334,
combinational 9.996, macro 22.384 mW). The top's ``power_mw`` is its own
cells and RAMs plus each lane at the power of the lane's own sign-off run.
The delay lines of spans 32, 16 and 8 took 6.83, 3.48 and 1.80 mW of the
lane and 5.68, 2.84 and 1.43 mW of the top, in every cycle.

Low-power lane
--------------

Pass 1 (commit d842951, the lane's stages unchanged). The sign-off passed
but for hold at fast and the record row::

   FAIL  slack        34 of 36 items passed
           fail hold/func/fast_1p32V_m40C: -0.005433 ns (at least 0), chain_in_data[13] to u_chain_stage.neighbour_q[13]$_DFF_P_/D; 3 of 9183 endpoints miss

The gates rebuilt the lane's tree (1,182 to 1,238 buffers) and moved its
insertion in the views from 1.413 to 1.460 ns at slow, so the capture clock
at ``neighbour_q`` came 48 ps later at fast. The flow's own report after the
route showed the same -0.010 ns. Power was 64.672 mW.

Pass 2 (commit d9205eb). The lane's stages take one hook more for this
configuration alone, a hold repair on the routed wires after the detailed
route, which the release lane does not run. The record run gave SIGNOFF PASS
(29 checks), setup +0.074 ns, hold +0.031 ns at fast, 64.683 mW, hold
buffers 1.15%, drop 0.217% ``VDD`` and 0.208% ``VSS`` fed at both strap
ends as in the strip, and 0.787% and 0.741% fed at the outer ends alone as
in the compact outline (``kilkee_lane-low_power-compact``). Its abstract
equals the release lane's (99 pins and 454 shapes compared; the check fails
on a pin moved by 0.5 um). Mutants 28 of 30 and 18 of 20; the new survivor
93 only relabels the banks (review PW4), and a unit bench of the banked
lines stands in for the test that the locked testbench cannot hold.

Compact block
-------------

=====  =======  ============================================  ==================================================
pass   commit   change                                        result
=====  =======  ============================================  ==================================================
1      d842951  the compact base's stages unchanged           routed; setup +0.563 ns, hold +0.087 ns; the 24
                                                              gated trees built beside the top's branch, top
                                                              registers 1.788 to 2.610 ns at the tree step;
                                                              chains 1,131 and 2,781; 449 hold buffers
2      (trial)  gated nets left out of the tree builder's     stopped at the tree: the gated nets stood
                list                                          unbuffered (slew 4.36 ns at a register), top
                                                              registers 3.478 to 3.969 ns after 13 delay stages
3      (trial)  gated trees built first, then the branch;     routed; top registers 2.122 to 2.351 ns; hold
                gated branches to the shorter chain           -0.061 ns in shift and capture (port side's
                                                              test leg at 1.768 ns against 2.234), fanout 34 on
                                                              gated trees' buffers copied by the branch's build
4      (trial)  as 3, the branch built without gate copies    stopped at the tree: the copies stood (fanout 35)
5      79b11d8  gated trees kept as built; the test leg       routed, global route 1 track over on 1 gcell edge
                takes delay buffers of its own                (router closes it); setup +0.646 ns, hold +0.071
                                                              ns, electrical clean; top registers 2.045 to 2.231
                                                              ns, test leg 2.099 against 2.162 ns with 2 delay
                                                              buffers; chains 1,943 and 1,969
=====  =======  ============================================  ==================================================

The record run of pass 5 (commit 79b11d8 with the lane of pass 2) failed
one check: the shared settings listed the strip's and base's crossing from
a port-side read data register into ``scan_out``, which matched nothing
here, since both top chains now end on the forward transform's banks. The
entry stands now in each configuration whose chain ends there (commit
8aa0703). Every other check passed, power 304.04 mW.

Own checks on pass 5, in the working build: flat timing in the four
compact positions setup +0.240 ns, hold +0.197 ns at slow and +0.072 ns at
fast, insertion 1.981 to 2.268 ns, skew 0.287 ns (func) and 0.348 ns
(shift); tap spread 0.2 and 0.1 ps; hold buffers top 0.94%, lane 1.15%;
clock entry slew 0.200, 0.120 and 0.071 ns at slow, typical and fast
against 2.507 ns; floorplan targets 28 of 28 (utilization 55.3%, spares
every band cell within 258.7 um of a group); scan shift of the ten chains
(1,943, 1,969 and 8 x 2,241 or 2,242 flops); four-state check; views
written. Release 1.2's strip with four low-power lanes in its positions
times flat at setup +0.240 ns and hold +0.040 ns at fast, against +0.172 and
+0.040 ns with the release lane.

Breakdown after
---------------

From the record runs of pass 2 (lane) and pass 5 (compact block)::

   POWER BREAKDOWN low-power lane (kilkee_lane-low_power, verdict PASS)
   group              cells  internal switching   leakage  total mW  share
   clock tree          1238     3.069     4.018    0.0004     7.087  11.0%
   clock gates           25     0.087     0.006    0.0000     0.093   0.1%
   registers           4508    22.452     1.909    0.0032    24.363  37.7%
   combinational      23240     3.882     6.863    0.0030    10.748  16.6%
   RAM macros             3    22.352     0.040    0.0005    22.392  34.6%
   power_mw                                                  64.683

   POWER BREAKDOWN low-power compact block (kilkee_pc-compact-low_power)
   clock tree          1280     2.983     3.859    0.0004     6.843   2.3%
   clock gates           24     0.083     0.007    0.0000     0.090   0.0%
   registers           3937    16.280     0.696    0.0027    16.979   5.6%
   combinational      18866     1.534     3.012    0.0025     4.548   1.5%
   RAM macros             5    16.840     0.004    0.0008    16.845   5.5%
   own cells, sum                                  0.0064    45.305
   lanes                  4                                 258.733  85.1%  (64.683 mW each, from the lane's own run)
   power_mw                                                 304.038

=======================  ==========  ==========  ==========  ==========
group (mW)               lane        lane        top's own   top's own
                         estimate    measured    estimate    measured
=======================  ==========  ==========  ==========  ==========
registers                -10.6       -8.97       -8.7        -8.40
gates, multiplexers and  +0.8        +0.84       +0.7        +0.30
phase counters
clock tree               -1.7        -2.15       -1.5        -6.16
total                    -11.5       -10.27      -9.5        -14.26
=======================  ==========  ==========  ==========  ==========

The lane's registers kept more than the plan's eighth: each bank's first
flip-flop sees the line's input change in every cycle, and in span 8 every
flip-flop is a first one (lines of spans 32, 16 and 8 from 6.83, 3.48 and
1.80 mW to 1.50, 0.94 and 0.68 mW in the lane, and from 5.68, 2.84 and
1.43 mW to 0.87, 0.50 and 0.32 mW at the top, each with its gates). The top's tree fell far more than the leaf share estimated:
with the gated trees built first, the balance needed 3 delay stages at the
lanes' taps instead of 6, and the tree's switching fell from 5.69 to
3.86 mW. The combinational row of the top counts its repair and hold
buffers too, which changed with the new tree.

Both goals are met: the lane at 64.683 mW against 67.4 mW (release 74.952,
-13.7%), the block at 304.04 mW against 323.4 mW (release 359.374, -15.4%).
