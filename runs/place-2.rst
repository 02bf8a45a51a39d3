Second placement
================

Both levels were placed again from a clean build by ``make ci`` at commit
5c50791 (4 threads), after three changes: the lane strap budget of 1.0 ns,
the rotator's operand registers, and the outline sized again from the
synthesis that followed them (lane 1176.96 by 1209.60 um, strip 6089.76 by
1224.72 um).

================  =============  =============  ============  ============
figure            lane, place-1  lane, place-2  top, place-1  top, place-2
================  =============  =============  ============  ============
cell area (um^2)  478,875        500,413        401,358       424,038
utilization       54.6%          54.4%          54.6%         54.5%
overflow          0.100          0.0996         0.0996        0.0997
WNS (ns)          -0.482         -0.265         -0.456        +0.343
TNS (ns)          -7.42          -1.96          -2.46         0.00
================  =============  =============  ============  ============

The top now meets 7.142 ns at placement. Its worst path is a product of the
16-point rotator, with 0.34 ns to spare.

The lane's worst paths are the filter product's multipliers::

  u_filter_multiply.product_ir_q[22]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.57    6.84   -0.27 (VIOLATED)
  u_filter_multiply.product_rr_q[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.55    6.81   -0.26 (VIOLATED)

They start at the filter RAM's read register and pass the half select
before the multiplier. At -0.265 ns they are within 4% of the period, which
we leave to the timing repair after the clock tree. If that repair does not
close them, the fix is the rotator's: operand registers of their own behind
the half select.

The same run passed every CI step: the bench, coverage and mutants, the
placed lane's checks, equivalence of the placed lane's netlist with the RTL,
the early sign-off of both levels and the floorplan targets.
