First placement
===============

Both levels were taken through detailed placement on the designed floorplan
(``make place-lane abstract-lane place-top``, commit 002da61, 8 threads),
with every flop swapped to its scan flop after the floorplan and the top
placed with the four lanes as macros from the lane's placed abstract.

================  ===========  ===========
figure            lane         top
================  ===========  ===========
cells             26,993       23,000
cell area (um^2)  478,875      401,358
utilization       54.6%        54.6%
overflow          0.100        0.0996
WNS (ns)          -0.482       -0.456
TNS (ns)          -7.42        -2.46
================  ===========  ===========

Lane
----

The worst paths started at ``lane_id`` and ended at the chain compare::

  Startpoint: lane_id[0] (input port clocked by clk)
  Endpoint: u_chain_stage.chain_out_data[15]$_DFF_P_
  -0.482   slack (VIOLATED)

The strap had the broadcast's 5.0 ns input budget, although it is tied to
constants in the channel and never switches. We gave it 1.0 ns (Kilkee-PC
port budgets). Timed again on the same placement, the lane's worst slack is
-0.199 ns (TNS -1.21 ns), on the filter product's multiplier into
``u_filter_multiply.product_ii_q[24]``.

Top
---

The worst path runs from the output register of forward stage 2 into the
products of the 64-point twiddle rotator::

  Startpoint: u_fft.u_stage2.out_im[4]$_DFF_P_
  Endpoint: u_fft.u_rotator64.im_sine[26]$_DFF_P_
   0.824    0.824 ^ u_fft.u_stage2.out_im[4]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.624    1.447 v u_fft._17024_/Y (sg13g2_inv_1)
   0.381    1.829 ^ u_fft._17025_/Y (sg13g2_inv_1)
  -0.456   slack (VIOLATED)

One register bit fans out to the partial products of two multipliers and to
the next stage, and 1.37 ns go into the inverter and buffer chains that carry
it there. The rotator now gives each of its four multipliers its own copy of
both operands in a register of their own, one cycle earlier.

Not run: clock tree, routing, hold, and any sign-off check after the bench.
