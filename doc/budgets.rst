Lane port budgets
=================

The four lanes are one hardened block, placed as two mirrored pairs. Lanes 0
and 1 take the east side register of ``broadcast`` and lanes 2 and 3 the west
one. Every lane port stands on the lane's interface edge, which faces the
pair's channel. The budgets below are the lane's own port delays in
``constraints/kilkee_lane_common.sdc`` and the ``[[timing.port]]`` entries of
``signoff/kilkee_lane.toml``. Like the top's budgets, they count from the mean
clock arrival at the lane's registers. We size them for the worst of the four
positions, so one layout of the lane serves all of them.

Hops
----

==================  ====================  =====================  ============================  ==============
hop                 launch                capture                route at the top              shared clock
==================  ====================  =====================  ============================  ==============
broadcast, east     east side register    lanes 0 and 1          across lane 1 to the east     root
                                                                 channel
broadcast, west     west side register    lanes 2 and 3          across lane 2 to the west     root
                                                                 channel
chain 0 to 1        lane 0                lane 1                 inside the east channel       east node
chain 1 to 2        lane 1                lane 2                 across lane 1, the center     root
                                                                 and lane 2
chain 2 to 3        lane 2                lane 3                 inside the west channel       west node
chain 3 to top      lane 3                ``result_merge``       across lane 2                 root
==================  ====================  =====================  ============================  ==============

The routes across a lane run east to west on TopMetal2. The longest is the
chain from lane 1 to lane 2, about 3.4 mm (two lanes of 1040 um and the center
of 1325 um).

Setup
-----

At 140 MHz the period is 7.142 ns, and the setup uncertainty of 0.2 ns leaves
6.942 ns from launch to capture. We split it into the sending register's path
to its pin, the route at the top, and the receiving lane's path from its pin to
its input register:

========================================  ========  =============================================
share                                     ns        what it covers
========================================  ========  =============================================
sending lane, register to pin             1.242     clock to output (about 0.4 ns for
                                                    ``sg13g2_sdfrbp_1`` into 10 fF in the kit's
                                                    slow Liberty), the output buffer and the
                                                    lane's own route to its edge
route at the top, chain                   3.858     3.4 mm of TopMetal2 with repeaters, and
                                                    0.3 ns for the spread of tap arrivals and of
                                                    the lanes' mean arrivals
receiving lane, pin to register           1.542     input buffer, route to ``lane_input`` or
                                                    ``chain_stage`` and the register's setup
========================================  ========  =============================================

So ``chain_out`` gets an output budget of 6.942 - 1.242 = 5.7 ns and
``chain_in`` an input budget of 6.942 - 1.542 = 5.4 ns. The broadcast route is
shorter (one lane and part of the center), but its launching register sits at
the top, whose registers may lie up to 0.8 ns from the lanes' over both
levels. We give it 5.0 ns, which leaves the lane 1.942 ns to its input
register and the top 5.0 ns for its clock to output, about 1.4 mm of
TopMetal2 to two lane pins, and that skew. The chain from lane 3 to the top
uses the same split as the other chain hops. Its capture in ``result_merge``
is the top's own path and is timed by the lane's view at the top.

Hold
----

Hold is the larger risk, because the broadcast and the chain launch and
capture from different clock taps. Where the two sides share only the root
(broadcast, chain 1 to 2, chain 3 to the top), the whole insertion below the
root is uncommon. With 5% early and late derates, the launch can come 5% early
on one branch and the capture 5% late on the other, which costs 0.1 times the
insertion. The plan has about 1 ns of trunk and 2 to 2.5 ns in a lane, so
0.35 ns at 3.5 ns. At the insertion limit of 5.1 ns it is 0.51 ns. We take
0.5 ns and add the hold uncertainty of 0.05 ns.

So every lane input has a minimum of -0.55 ns at the slow corner: new data
may reach the pin 0.55 ns before the lane's mean clock arrival, and the lane
holds its input registers against that by itself. We credit neither the
launching register's clock to output nor the part of the derate that the
lane's own timing already sees, so the figure is on the safe side.

The derate is a share of the delay at the corner being timed, so the penalty
shrinks with the insertion. The first routed lane measured 1.445 ns of
insertion at slow and 0.624 ns at fast, and the top's taps 0.720 ns and
0.297 ns, so the fast corner's insertion is 0.42 of the slow one's. At the
5.1 ns limit that is 2.2 ns at fast, a penalty of 0.22 ns, and with the hold
uncertainty we take -0.30 ns. The typical corner lies between, and we take
-0.40 ns. The first routed lane held -0.55 ns at slow with 0.20 ns to spare
but missed it at fast by 0.24 ns, because a buffer chain long enough for
0.55 ns at fast would break the setup budgets at slow. The SDC therefore picks
the minimum by the corner that sign-off times, and the layout flow, which
repairs both corners in one session, works to the fast figure.

===========  ==============  ====================
corner       input minimum   root-shared penalty
===========  ==============  ====================
slow         -0.55 ns        0.51 ns at 5.1 ns
typical      -0.40 ns        about 0.32 ns
fast         -0.30 ns        0.22 ns at 2.2 ns
===========  ==============  ====================

A hop that shares a channel node (0 to 1, 2 to 3) costs 0.1 times the lane's
insertion, 0.25 ns at 2.5 ns, and is covered with room to spare. The same
budget in all four positions is what keeps the lane a single layout.

Outputs have a minimum of 0 ns, so a lane's ``chain_out`` changes no earlier
than its mean clock arrival, and the receiving side carries the derate. The
top's capture of lane 3 in ``result_merge`` needs the same 0.55 ns margin. The
top's timing sees that derate itself, because the top is timed with the
lane's view over the whole insertion, and its hold repair closes it.

Test pins and reset
-------------------

The lane's scan ports get half the ``clk`` cycle on the far side (3.571 ns in
``func``, 20 ns in ``shift`` at 25 MHz). The top gives the tester a quarter of
the cycle at its own pins, and the rest covers the route between the top's
pins and the lane. ``test_mode`` and ``scan_en`` are held by case analysis in
both sign-off modes and bounded at 20 ns in the layout flow, where they are
free. ``rst_n`` asserts asynchronously and is released through the lane's own
synchronizer. The top bounds its pin to every reset synchronizer at 5 ns, and
the lane takes 2.5 ns of that from its pin to its synchronizer. ``lane_id`` is
tied to constants in the channel and never switches. We give it 1.0 ns, which
covers the tie cell and its wire to the lane edge, because the broadcast's
5.0 ns left the strap's path into the chain compare 0.48 ns short in the first
placed lane.

Budgets
-------

=============================================  ======  =============  ==========  ==========================================
ports                                          dir     max (ns)       min (ns)    reason
=============================================  ======  =============  ==========  ==========================================
``bc_data[31:0]``, ``bc_kind[1:0]``,           in      5.0            -0.55 (1)   side register at the top, route across an
``bc_tag[2:0]``                                                                   inner lane, root-shared hold
``lane_id[1:0]``                               in      1.0            -0.55 (1)   strap tied in the channel
``chain_in_valid``, ``chain_in_data[23:0]``    in      5.4            -0.55 (1)   longest hop, lane 1 to 2 across the
                                                                                  center, root-shared hold
``chain_out_valid``, ``chain_out_data[23:0]``  out     5.7            0.0         leaves from registers; the receiver
                                                                                  carries the derate
``scan_in[1:0]``                               in      half cycle     -0.55 (1)   tester's quarter cycle and the top's
                                                                                  route, hold as the other inputs
``scan_out[1:0]``                              out     half cycle     0.0         as ``scan_in``
``rst_n``                                      in      2.5 (bound)    none        asynchronous, synchronized in the lane
``test_mode``, ``scan_en``                     in      case analysis              held in both sign-off modes
=============================================  ======  =============  ==========  ==========================================

(1) At the slow corner; -0.40 ns at typical and -0.30 ns at fast, as derived
under Hold.

The chain and broadcast budgets are the same in ``shift``, where the clock
insertion, and with it the hold penalty, is unchanged. The wire shares are
allowances. Flat timing with extracted parasitics across both levels checks
each hop, and we revise the split from it.

Budgets against flat timing
---------------------------

Flat timing links the lane's routed netlist and parasitics into all four
positions of the top and prints one line for each lane and port group. We
turn the six reports (three modes at slow and fast) into the tables below.
They come from the third release run (commit b69e4bc); the fourth (commit
8bdbb62) gave the same reports to the byte. ``make signoff`` writes the
reports and the table, which are copied here with
``python3 scripts/budget_table.py --reports build/signoff/checks --update doc/budgets.rst``.

In the first two tables a cell holds the worst setup and hold slack of the
flat paths through the group's pins in that position. ``constant`` means that
case analysis or a tie cell holds every pin of the group, as for lane 0's chain
input, which is tied at the top. The last table gives the latest and earliest
arrival at the lane's loads of each input, counted from the lane's mean clock
arrival as the input delays are, so a budget holds where the latest arrival is
below its maximum and the earliest above its minimum. The margin is the
smaller of those two gaps over the four positions.

.. begin generated by scripts/budget_table.py
.. Do not edit by hand; run the script again instead.

Generated by ``scripts/budget_table.py`` from the flat timing reports of both corners and
all three modes.

Worst slack through the lane pins, ``func``, slow corner (setup / hold, ns):

================  =============  ===================  ===================  ===================  ===================
ports             budget (ns)    lane 0               lane 1               lane 2               lane 3
================  =============  ===================  ===================  ===================  ===================
``bc_*``          5.000 / -0.55  +2.732 / +2.242      +2.732 / +2.241      +2.135 / +2.158      +2.132 / +2.158
``lane_id``       1.000 / -0.55  constant             constant             constant             constant
``chain_in_*``    5.400 / -0.55  constant             +4.809 / +1.387      +1.737 / +2.603      +4.809 / +1.390
``chain_out_*``   5.700 / 0.00   +4.809 / +1.387      +1.737 / +2.603      +4.809 / +1.390      +4.298 / +0.623
``test_mode``     case analysis  constant             constant             constant             constant
``scan_en``       case analysis  constant             constant             constant             constant
``scan_in``       3.571 / -0.55  +2.267 / +1.658      +2.223 / +1.833      +2.441 / +1.807      +2.352 / +1.752
``scan_out``      3.571 / 0.00   +1.967 / +1.926      +1.927 / +2.229      +1.823 / +1.839      +1.730 / +2.222
``rst_n``         2.5 (bound)    +2.978 / false path  +2.978 / false path  +2.807 / false path  +2.807 / false path
worst in shift                   +26.587 / +1.387     +26.514 / +1.387     +26.521 / +1.390     +26.396 / +0.623
worst in capture                 +26.587 / +1.387     +26.514 / +1.387     +26.521 / +1.390     +26.396 / +0.623
================  =============  ===================  ===================  ===================  ===================

Worst slack through the lane pins, ``func``, fast corner (setup / hold, ns):

================  =============  ===================  ===================  ===================  ===================
ports             budget (ns)    lane 0               lane 1               lane 2               lane 3
================  =============  ===================  ===================  ===================  ===================
``bc_*``          5.000 / -0.30  +5.375 / +0.858      +5.375 / +0.858      +5.135 / +0.842      +5.132 / +0.842
``lane_id``       1.000 / -0.30  constant             constant             constant             constant
``chain_in_*``    5.400 / -0.30  constant             +6.076 / +0.540      +5.015 / +1.007      +6.076 / +0.540
``chain_out_*``   5.700 / 0.00   +6.076 / +0.540      +5.015 / +1.007      +6.076 / +0.540      +6.030 / +0.233
``test_mode``     case analysis  constant             constant             constant             constant
``scan_en``       case analysis  constant             constant             constant             constant
``scan_in``       3.571 / -0.30  +4.064 / +0.596      +4.062 / +0.658      +4.110 / +0.670      +4.080 / +0.646
``scan_out``      3.571 / 0.00   +4.084 / +0.690      +4.032 / +0.752      +4.001 / +0.646      +3.968 / +0.767
``rst_n``         2.5 (bound)    +4.251 / false path  +4.252 / false path  +4.181 / false path  +4.181 / false path
worst in shift                   +28.707 / +0.540     +28.675 / +0.540     +28.644 / +0.540     +28.611 / +0.233
worst in capture                 +28.707 / +0.540     +28.675 / +0.540     +28.644 / +0.540     +28.611 / +0.233
================  =============  ===================  ===================  ===================  ===================

Arrival at the lane pins against the lane's mean clock arrival, ``func`` (latest / earliest, ns):

==============  ======  =============  ===============  ===============  ===============  ===============  ===========
ports           corner  budget (ns)    lane 0           lane 1           lane 2           lane 3           margin (ns)
==============  ======  =============  ===============  ===============  ===============  ===============  ===========
``bc_*``        slow    5.000 / -0.55  +2.606 / +0.957  +2.606 / +0.957  +3.186 / +0.873  +3.188 / +0.873  +1.423
``bc_*``        fast    5.000 / -0.30  +0.898 / +0.351  +0.898 / +0.351  +1.132 / +0.347  +1.134 / +0.347  +0.647
``chain_in_*``  slow    5.400 / -0.55  constant         +0.762 / +0.376  +3.741 / +1.504  +0.762 / +0.373  +0.923
``chain_in_*``  fast    5.400 / -0.30  constant         +0.293 / +0.145  +1.313 / +0.569  +0.294 / +0.144  +0.444
``scan_in``     slow    3.571 / -0.55  +2.608 / +0.345  +2.996 / +0.333  +2.633 / +0.463  +2.595 / +0.491  +0.575
``scan_in``     fast    3.571 / -0.30  +2.087 / +0.120  +2.206 / +0.115  +2.113 / +0.174  +2.092 / +0.182  +0.415
``rst_n``       slow    2.500 (top)    +1.500           +1.500           +1.664           +1.663           +0.836
``rst_n``       fast    2.500 (top)    +0.558           +0.558           +0.622           +0.622           +1.878
==============  ======  =============  ===============  ===============  ===============  ===============  ===========

.. end generated by scripts/budget_table.py

Notes on these figures:

- Every group is timed or constant in every position, mode and corner, and
  every input budget holds with 0.41 ns or more to spare (``scan_in`` hold at
  fast). The tightest slack is lane 3's ``chain_out`` hold into the top at
  fast.
- Shift and capture give the same figures, because the kit's scan flops check
  their scan input against the clock whatever ``scan_en`` holds, so both modes
  time both inputs of every flop.
- For outputs only the slack is reported. The flat paths close, but the part
  of the output budget that is used outside the lane is not measured.
- The arrival is taken at the lane's loads of the pin (its port diode and
  input buffer), so the lane's own wire from the pin counts as outside. That
  makes the latest arrival slightly pessimistic and the earliest slightly
  optimistic.
- The reset row counts from the top's ``rst_n`` pin, against the 2.5 ns that
  the top keeps for itself of its 5 ns bound. Its hold is false at both levels.

Compact positions
-----------------

The compact derivative places the lanes two by two around the top's band
(Kilkee-PC floorplan, Compact outline). Every lane port still faces its
pair's channel, and the same lane layout and budgets serve all four
positions.

==================  ====================  =====================  ============================  ==============
hop                 launch                capture                route at the top              shared clock
==================  ====================  =====================  ============================  ==============
broadcast, east     east side register    lanes 0 and 1          from the band down the south  root
                                                                 channel, about 0.6 mm
broadcast, west     west side register    lanes 2 and 3          from the band up the north    root
                                                                 channel, about 0.6 mm
chain 0 to 1        lane 0                lane 1                 across the south channel      south node
chain 1 to 2        lane 1                lane 2                 up the south channel,         root
                                                                 through the band and up the
                                                                 north channel, about 1.9 mm
chain 2 to 3        lane 2                lane 3                 across the north channel      north node
chain 3 to top      lane 3                ``result_merge``       down the north channel into   root
                                                                 the band
==================  ====================  =====================  ============================  ==============

The longest hop, from lane 1 to lane 2, is about 1.9 mm against the strip's
3.4 mm, and each lane has a tap of its own below its pair's node, so the
hops within a pair share the node and the root-shared hops share the root,
as in the strip. The tables below come from flat timing of the compact top,
written by ``make signoff`` into ``build/signoff/checks_compact`` and copied
here with ``python3 scripts/budget_table.py --reports build/signoff/checks_compact --block compact --update doc/budgets.rst``.

.. begin generated by scripts/budget_table.py (compact)
.. Do not edit by hand; run the script again instead.

Generated by ``scripts/budget_table.py`` from the flat timing reports of both corners and
all three modes.

Worst slack through the lane pins, ``func``, slow corner (setup / hold, ns):

================  =============  ===================  ===================  ===================  ===================
ports             budget (ns)    lane 0               lane 1               lane 2               lane 3
================  =============  ===================  ===================  ===================  ===================
``bc_*``          5.000 / -0.55  +3.154 / +2.024      +3.153 / +2.024      +3.677 / +1.841      +3.676 / +1.842
``lane_id``       1.000 / -0.55  constant             constant             constant             constant
``chain_in_*``    5.400 / -0.55  constant             +4.796 / +1.386      +2.315 / +2.758      +4.798 / +1.382
``chain_out_*``   5.700 / 0.00   +4.796 / +1.386      +2.315 / +2.758      +4.798 / +1.382      +4.710 / +0.735
``test_mode``     case analysis  constant             constant             constant             constant
``scan_en``       case analysis  constant             constant             constant             constant
``scan_in``       3.571 / -0.55  +2.866 / +1.341      +2.887 / +1.314      +2.752 / +1.380      +2.746 / +1.416
``scan_out``      3.571 / 0.00   +2.980 / +1.097      +3.134 / +1.008      +2.830 / +1.080      +3.165 / +0.963
``rst_n``         2.5 (bound)    +2.797 / false path  +2.797 / false path  +2.630 / false path  +2.630 / false path
worst in shift                   +27.510 / +1.140     +27.531 / +0.898     +27.396 / +1.081     +27.390 / +0.735
worst in capture                 +27.510 / +1.140     +27.531 / +0.898     +27.396 / +1.081     +27.390 / +0.735
================  =============  ===================  ===================  ===================  ===================

Worst slack through the lane pins, ``func``, fast corner (setup / hold, ns):

================  =============  ===================  ===================  ===================  ===================
ports             budget (ns)    lane 0               lane 1               lane 2               lane 3
================  =============  ===================  ===================  ===================  ===================
``bc_*``          5.000 / -0.30  +5.507 / +0.780      +5.506 / +0.779      +5.678 / +0.728      +5.677 / +0.729
``lane_id``       1.000 / -0.30  constant             constant             constant             constant
``chain_in_*``    5.400 / -0.30  constant             +6.071 / +0.538      +5.235 / +0.990      +6.071 / +0.538
``chain_out_*``   5.700 / 0.00   +6.071 / +0.538      +5.235 / +0.990      +6.071 / +0.538      +6.154 / +0.218
``test_mode``     case analysis  constant             constant             constant             constant
``scan_en``       case analysis  constant             constant             constant             constant
``scan_in``       3.571 / -0.30  +4.270 / +0.486      +4.277 / +0.477      +4.230 / +0.500      +4.228 / +0.512
``scan_out``      3.571 / 0.00   +4.388 / +0.385      +4.424 / +0.320      +4.385 / +0.413      +4.464 / +0.355
``rst_n``         2.5 (bound)    +4.109 / false path  +4.109 / false path  +4.009 / false path  +4.009 / false path
worst in shift                   +28.914 / +0.394     +28.920 / +0.348     +28.874 / +0.385     +28.872 / +0.218
worst in capture                 +28.914 / +0.394     +28.920 / +0.348     +28.874 / +0.385     +28.872 / +0.218
================  =============  ===================  ===================  ===================  ===================

Arrival at the lane pins against the lane's mean clock arrival, ``func`` (latest / earliest, ns):

==============  ======  =============  ===============  ===============  ===============  ===============  ===========
ports           corner  budget (ns)    lane 0           lane 1           lane 2           lane 3           margin (ns)
==============  ======  =============  ===============  ===============  ===============  ===============  ===========
``bc_*``        slow    5.000 / -0.55  +2.008 / +0.708  +2.009 / +0.708  +1.709 / +0.572  +1.709 / +0.573  +1.122
``bc_*``        fast    5.000 / -0.30  +0.721 / +0.281  +0.721 / +0.281  +0.614 / +0.236  +0.615 / +0.236  +0.536
``chain_in_*``  slow    5.400 / -0.55  constant         +0.767 / +0.373  +3.093 / +1.572  +0.765 / +0.375  +0.923
``chain_in_*``  fast    5.400 / -0.30  constant         +0.294 / +0.143  +1.077 / +0.534  +0.295 / +0.145  +0.443
``scan_in``     slow    3.571 / -0.55  +2.167 / +0.103  +2.130 / +0.086  +2.253 / +0.164  +2.261 / +0.198  +0.636
``scan_in``     fast    3.571 / -0.30  +1.929 / +0.033  +1.916 / +0.028  +1.959 / +0.054  +1.962 / +0.065  +0.328
``rst_n``       slow    2.500 (top)    +1.671           +1.671           +1.943           +1.943           +0.557
``rst_n``       fast    2.500 (top)    +0.690           +0.690           +0.828           +0.828           +1.672
==============  ======  =============  ===============  ===============  ===============  ===============  ===========

.. end generated by scripts/budget_table.py (compact)

160 MHz grade
-------------

The 160 MHz grade runs ``clk`` at 6.25 ns in ``func``, and the setup
uncertainty of 0.2 ns leaves 6.05 ns from launch to capture, 0.892 ns less
than at 140 MHz. The lanes stand in the compact positions only. We keep each
lane's own shares as they are, so the lane's paths between its pins and its
registers keep the time they had, and the whole cut falls on the top's
share, which the compact hops no longer need.

===========================  ============  ==========  ==========  ==================  ======
ports                        lane's share  at 140 MHz  at 160 MHz  latest arrival,     margin
                             (ns)          (ns)        (ns)        release 1.5,        (ns)
                                                                   slow (ns)
===========================  ============  ==========  ==========  ==================  ======
``bc_*`` in                  1.942         5.0         4.1         2.612 (lanes 0, 1)  1.488
``chain_in_*`` in            1.742         5.4         4.3         3.733 (lane 2)      0.567
``chain_out_*`` out          1.242         5.7         4.8         from registers
``scan_in*`` in, ``func``    half cycle    3.571       3.125       2.207 (lane 1)      0.918
``scan_out*`` out, ``func``  half cycle    3.571       3.125       from registers
``lane_id*`` in              1.0 (tie)     1.0         1.0         constant
===========================  ============  ==========  ==========  ==================  ======

The arrivals are those of release 1.5's flat timing at 140 MHz (its
sign-off's reports, eighth release run), and each lies 0.56 ns or more
below its new budget. ``chain_in`` first kept the lane's share of 1.542 ns
(4.5 ns). In the grade's lane its path from the pin is the hold repair's
delay cells alone, which take about 2.6 times as long at slow as at fast,
so the hold minimum at fast and the setup share at slow left no room: the
sign-off of the second layout read -0.023 ns of setup at ``chain_in_data[0]``
with +0.014 ns of hold (runs record "160 MHz grade", lane passes). The
budget gives the lane 0.2 ns more, since the top's hop arrives 0.77 ns
early. The grade's top is laid out fresh, so its own flat
timing checks them again. The hold minima (-0.55, -0.40 and -0.30 ns at
slow, typical and fast) come from the clock insertion, which the period does
not change, and stay as derived under Hold. ``shift`` keeps its 40 ns period
and the release lane's SDC, whose maxima are at or above the grade's entries,
as the sign-off asks. The grade's SDC is ``constraints/grade_160_kilkee_lane_common.sdc``
and its sign-off entries are in ``signoff/kilkee_lane_160.common.toml``.

The grade's own flat timing, written by ``make signoff`` into
``build/signoff/checks_160`` and copied here with
``python3 scripts/budget_table.py --reports build/signoff/checks_160 --block compact-160 --grade 160 --update doc/budgets.rst``,
comes from the record runs of the grade's layouts (lane DEF 36b26aa0...,
block DEF 4f3503b6...).

.. begin generated by scripts/budget_table.py (compact-160)
.. Do not edit by hand; run the script again instead.

Generated by ``scripts/budget_table.py`` from the flat timing reports of both corners and
all three modes.

Worst slack through the lane pins, ``func``, slow corner (setup / hold, ns):

================  =============  ===================  ===================  ===================  ===================
ports             budget (ns)    lane 0               lane 1               lane 2               lane 3
================  =============  ===================  ===================  ===================  ===================
``bc_*``          4.100 / -0.55  +2.317 / +1.969      +2.314 / +1.969      +2.785 / +1.818      +2.785 / +1.818
``lane_id``       1.000 / -0.55  constant             constant             constant             constant
``chain_in_*``    4.300 / -0.55  constant             +3.537 / +1.504      +0.484 / +2.907      +3.538 / +1.497
``chain_out_*``   4.800 / 0.00   +3.537 / +1.504      +0.484 / +2.907      +3.538 / +1.497      +3.559 / +0.737
``test_mode``     case analysis  constant             constant             constant             constant
``scan_en``       case analysis  constant             constant             constant             constant
``scan_in``       3.125 / -0.55  +1.927 / +1.427      +1.911 / +1.422      +1.883 / +1.432      +1.931 / +1.484
``scan_out``      3.125 / 0.00   +2.406 / +1.090      +2.439 / +0.953      +2.470 / +0.825      +2.418 / +0.793
``rst_n``         2.5 (bound)    +2.826 / false path  +2.826 / false path  +2.727 / false path  +2.727 / false path
worst in shift                   +27.241 / +0.995     +27.224 / +1.012     +27.196 / +0.825     +27.244 / +0.737
worst in capture                 +27.241 / +0.995     +27.224 / +1.012     +27.196 / +0.825     +27.244 / +0.737
================  =============  ===================  ===================  ===================  ===================

Worst slack through the lane pins, ``func``, fast corner (setup / hold, ns):

================  =============  ===================  ===================  ===================  ===================
ports             budget (ns)    lane 0               lane 1               lane 2               lane 3
================  =============  ===================  ===================  ===================  ===================
``bc_*``          4.100 / -0.30  +4.683 / +0.711      +4.681 / +0.711      +4.832 / +0.653      +4.832 / +0.654
``lane_id``       1.000 / -0.30  constant             constant             constant             constant
``chain_in_*``    4.300 / -0.30  constant             +5.027 / +0.584      +4.042 / +1.054      +5.026 / +0.581
``chain_out_*``   4.800 / 0.00   +5.027 / +0.584      +4.042 / +1.054      +5.026 / +0.581      +5.093 / +0.273
``test_mode``     case analysis  constant             constant             constant             constant
``scan_en``       case analysis  constant             constant             constant             constant
``scan_in``       3.125 / -0.30  +3.525 / +0.475      +3.522 / +0.473      +3.511 / +0.477      +3.527 / +0.494
``scan_out``      3.125 / 0.00   +3.703 / +0.320      +3.732 / +0.306      +3.758 / +0.280      +3.782 / +0.295
``rst_n``         2.5 (bound)    +4.172 / false path  +4.172 / false path  +4.086 / false path  +4.086 / false path
worst in shift                   +28.838 / +0.409     +28.835 / +0.315     +28.823 / +0.272     +28.840 / +0.261
worst in capture                 +28.838 / +0.409     +28.835 / +0.315     +28.823 / +0.272     +28.840 / +0.261
================  =============  ===================  ===================  ===================  ===================

Arrival at the lane pins against the lane's mean clock arrival, ``func`` (latest / earliest, ns):

==============  ======  =============  ===============  ===============  ===============  ===============  ===========
ports           corner  budget (ns)    lane 0           lane 1           lane 2           lane 3           margin (ns)
==============  ======  =============  ===============  ===============  ===============  ===============  ===========
``bc_*``        slow    4.100 / -0.55  +1.887 / +0.574  +1.890 / +0.574  +1.498 / +0.488  +1.498 / +0.490  +1.038
``bc_*``        fast    4.100 / -0.30  +0.632 / +0.190  +0.634 / +0.190  +0.494 / +0.144  +0.494 / +0.146  +0.444
``chain_in_*``  slow    4.300 / -0.55  constant         +0.943 / +0.413  +3.805 / +1.570  +0.939 / +0.410  +0.495
``chain_in_*``  fast    4.300 / -0.30  constant         +0.374 / +0.167  +1.309 / +0.567  +0.374 / +0.167  +0.467
``scan_in``     slow    3.125 / -0.55  +1.964 / +0.056  +1.968 / +0.051  +2.009 / +0.066  +2.021 / +0.062  +0.601
``scan_in``     fast    3.125 / -0.30  +1.711 / +0.009  +1.712 / +0.007  +1.725 / +0.012  +1.730 / +0.011  +0.307
``rst_n``       slow    2.500 (top)    +1.564           +1.564           +1.706           +1.706           +0.794
``rst_n``       fast    2.500 (top)    +0.605           +0.605           +0.694           +0.694           +1.806
==============  ======  =============  ===============  ===============  ===============  ===============  ===========

.. end generated by scripts/budget_table.py (compact-160)
