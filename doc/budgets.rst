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
They come from the tenth release run (commit 00c5e3d), on release 1.7's
strip. ``make signoff`` writes the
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
``bc_*``          5.000 / -0.55  +2.512 / +2.259      +2.513 / +2.258      +2.319 / +2.202      +2.318 / +2.202
``lane_id``       1.000 / -0.55  constant             constant             constant             constant
``chain_in_*``    5.400 / -0.55  constant             +4.813 / +1.386      +1.997 / +2.604      +4.802 / +1.398
``chain_out_*``   5.700 / 0.00   +4.813 / +1.386      +1.997 / +2.604      +4.802 / +1.398      +4.277 / +0.637
``test_mode``     case analysis  constant             constant             constant             constant
``scan_en``       case analysis  constant             constant             constant             constant
``scan_in``       3.571 / -0.55  +2.044 / +2.050      +1.685 / +2.151      +2.374 / +1.882      +2.187 / +1.921
``scan_out``      3.571 / 0.00   +1.766 / +2.132      +2.047 / +2.118      +1.812 / +1.790      +2.008 / +2.191
``rst_n``         2.5 (bound)    +3.089 / false path  +3.089 / false path  +3.020 / false path  +3.020 / false path
worst in shift                   +26.442 / +1.386     +26.329 / +1.386     +26.455 / +1.398     +26.651 / +0.637
worst in capture                 +26.442 / +1.386     +26.329 / +1.386     +26.455 / +1.398     +26.651 / +0.637
================  =============  ===================  ===================  ===================  ===================

Worst slack through the lane pins, ``func``, fast corner (setup / hold, ns):

================  =============  ===================  ===================  ===================  ===================
ports             budget (ns)    lane 0               lane 1               lane 2               lane 3
================  =============  ===================  ===================  ===================  ===================
``bc_*``          5.000 / -0.30  +5.294 / +0.844      +5.294 / +0.844      +5.227 / +0.845      +5.226 / +0.845
``lane_id``       1.000 / -0.30  constant             constant             constant             constant
``chain_in_*``    5.400 / -0.30  constant             +6.077 / +0.542      +5.095 / +0.983      +6.073 / +0.541
``chain_out_*``   5.700 / 0.00   +6.077 / +0.542      +5.095 / +0.983      +6.073 / +0.541      +6.033 / +0.217
``test_mode``     case analysis  constant             constant             constant             constant
``scan_en``       case analysis  constant             constant             constant             constant
``scan_in``       3.571 / -0.30  +3.986 / +0.722      +3.886 / +0.754      +4.085 / +0.703      +4.018 / +0.706
``scan_out``      3.571 / 0.00   +3.983 / +0.723      +4.061 / +0.688      +4.038 / +0.658      +4.023 / +0.731
``rst_n``         2.5 (bound)    +4.315 / false path  +4.315 / false path  +4.261 / false path  +4.261 / false path
worst in shift                   +28.626 / +0.542     +28.529 / +0.542     +28.682 / +0.541     +28.662 / +0.217
worst in capture                 +28.626 / +0.542     +28.529 / +0.542     +28.682 / +0.541     +28.662 / +0.217
================  =============  ===================  ===================  ===================  ===================

Arrival at the lane pins against the lane's mean clock arrival, ``func`` (latest / earliest, ns):

==============  ======  =============  ===============  ===============  ===============  ===============  ===========
ports           corner  budget (ns)    lane 0           lane 1           lane 2           lane 3           margin (ns)
==============  ======  =============  ===============  ===============  ===============  ===============  ===========
``bc_*``        slow    5.000 / -0.55  +2.675 / +0.965  +2.674 / +0.965  +2.978 / +0.912  +2.979 / +0.912  +1.462
``bc_*``        fast    5.000 / -0.30  +0.925 / +0.352  +0.925 / +0.351  +1.035 / +0.351  +1.036 / +0.352  +0.651
``chain_in_*``  slow    5.400 / -0.55  constant         +0.762 / +0.373  +3.493 / +1.537  +0.770 / +0.375  +0.923
``chain_in_*``  fast    5.400 / -0.30  constant         +0.294 / +0.144  +1.237 / +0.560  +0.295 / +0.145  +0.444
``scan_in``     slow    3.571 / -0.55  +2.852 / +0.642  +3.119 / +0.749  +2.746 / +0.503  +2.772 / +0.633  +0.452
``scan_in``     fast    3.571 / -0.30  +2.168 / +0.225  +2.250 / +0.256  +2.157 / +0.187  +2.157 / +0.237  +0.487
``rst_n``       slow    2.500 (top)    +1.367           +1.367           +1.506           +1.506           +0.994
``rst_n``       fast    2.500 (top)    +0.486           +0.486           +0.556           +0.556           +1.944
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
as in the strip. The tables below come from flat timing of release 1.7's
compact base in the tenth release run (commit 00c5e3d), written by ``make signoff`` into ``build/signoff/checks_compact`` and copied
here with ``python3 scripts/budget_table.py --reports build/signoff/checks_compact --block compact --update doc/budgets.rst``.

.. begin generated by scripts/budget_table.py (compact)
.. Do not edit by hand; run the script again instead.

Generated by ``scripts/budget_table.py`` from the flat timing reports of both corners and
all three modes.

Worst slack through the lane pins, ``func``, slow corner (setup / hold, ns):

================  =============  ===================  ===================  ===================  ===================
ports             budget (ns)    lane 0               lane 1               lane 2               lane 3
================  =============  ===================  ===================  ===================  ===================
``bc_*``          5.000 / -0.55  +3.684 / +1.898      +3.684 / +1.898      +3.629 / +2.036      +3.629 / +2.036
``lane_id``       1.000 / -0.55  constant             constant             constant             constant
``chain_in_*``    5.400 / -0.55  constant             +4.795 / +1.385      +2.387 / +2.720      +4.797 / +1.382
``chain_out_*``   5.700 / 0.00   +4.795 / +1.385      +2.387 / +2.720      +4.797 / +1.382      +4.731 / +0.584
``test_mode``     case analysis  constant             constant             constant             constant
``scan_en``       case analysis  constant             constant             constant             constant
``scan_in``       3.571 / -0.55  +2.833 / +1.329      +2.736 / +1.363      +2.807 / +1.426      +2.733 / +1.375
``scan_out``      3.571 / 0.00   +3.134 / +0.896      +2.947 / +1.147      +2.961 / +0.863      +3.000 / +0.970
``rst_n``         2.5 (bound)    +2.229 / false path  +2.230 / false path  +2.307 / false path  +2.307 / false path
worst in shift                   +27.477 / +0.896     +27.380 / +1.079     +27.451 / +0.863     +27.377 / +0.584
worst in capture                 +27.477 / +0.896     +27.380 / +1.079     +27.451 / +0.863     +27.377 / +0.584
================  =============  ===================  ===================  ===================  ===================

Worst slack through the lane pins, ``func``, fast corner (setup / hold, ns):

================  =============  ===================  ===================  ===================  ===================
ports             budget (ns)    lane 0               lane 1               lane 2               lane 3
================  =============  ===================  ===================  ===================  ===================
``bc_*``          5.000 / -0.30  +5.685 / +0.724      +5.686 / +0.725      +5.678 / +0.764      +5.678 / +0.765
``lane_id``       1.000 / -0.30  constant             constant             constant             constant
``chain_in_*``    5.400 / -0.30  constant             +6.071 / +0.537      +5.276 / +0.996      +6.070 / +0.538
``chain_out_*``   5.700 / 0.00   +6.071 / +0.537      +5.276 / +0.996      +6.070 / +0.538      +6.142 / +0.186
``test_mode``     case analysis  constant             constant             constant             constant
``scan_en``       case analysis  constant             constant             constant             constant
``scan_in``       3.571 / -0.30  +4.261 / +0.480      +4.227 / +0.491      +4.252 / +0.512      +4.227 / +0.496
``scan_out``      3.571 / 0.00   +4.445 / +0.330      +4.389 / +0.395      +4.386 / +0.317      +4.399 / +0.351
``rst_n``         2.5 (bound)    +3.920 / false path  +3.920 / false path  +3.928 / false path  +3.929 / false path
worst in shift                   +28.905 / +0.330     +28.871 / +0.395     +28.896 / +0.317     +28.870 / +0.186
worst in capture                 +28.905 / +0.330     +28.871 / +0.395     +28.896 / +0.317     +28.870 / +0.186
================  =============  ===================  ===================  ===================  ===================

Arrival at the lane pins against the lane's mean clock arrival, ``func`` (latest / earliest, ns):

==============  ======  =============  ===============  ===============  ===============  ===============  ===========
ports           corner  budget (ns)    lane 0           lane 1           lane 2           lane 3           margin (ns)
==============  ======  =============  ===============  ===============  ===============  ===============  ===========
``bc_*``        slow    5.000 / -0.55  +1.600 / +0.626  +1.599 / +0.625  +1.628 / +0.732  +1.628 / +0.733  +1.175
``bc_*``        fast    5.000 / -0.30  +0.573 / +0.232  +0.572 / +0.232  +0.573 / +0.264  +0.574 / +0.265  +0.532
``chain_in_*``  slow    5.400 / -0.55  constant         +0.768 / +0.373  +2.948 / +1.588  +0.766 / +0.375  +0.923
``chain_in_*``  fast    5.400 / -0.30  constant         +0.294 / +0.143  +1.031 / +0.562  +0.295 / +0.145  +0.443
``scan_in``     slow    3.571 / -0.55  +2.167 / +0.114  +2.267 / +0.147  +2.272 / +0.151  +2.268 / +0.160  +0.664
``scan_in``     fast    3.571 / -0.30  +1.927 / +0.035  +1.962 / +0.046  +1.963 / +0.047  +1.962 / +0.050  +0.335
``rst_n``       slow    2.500 (top)    +2.237           +2.236           +2.235           +2.234           +0.263
``rst_n``       fast    2.500 (top)    +0.887           +0.887           +0.907           +0.907           +1.593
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
comes from the tenth release run (commit 00c5e3d), on release 1.7's block
(lane DEF 36b26aa0..., block DEF d7f1c16b...).

.. begin generated by scripts/budget_table.py (compact-160)
.. Do not edit by hand; run the script again instead.

Generated by ``scripts/budget_table.py`` from the flat timing reports of both corners and
all three modes.

Worst slack through the lane pins, ``func``, slow corner (setup / hold, ns):

================  =============  ===================  ===================  ===================  ===================
ports             budget (ns)    lane 0               lane 1               lane 2               lane 3
================  =============  ===================  ===================  ===================  ===================
``bc_*``          4.100 / -0.55  +2.288 / +2.033      +2.289 / +2.034      +2.917 / +1.760      +2.916 / +1.761
``lane_id``       1.000 / -0.55  constant             constant             constant             constant
``chain_in_*``    4.300 / -0.55  constant             +3.525 / +1.503      +0.561 / +2.679      +3.539 / +1.497
``chain_out_*``   4.800 / 0.00   +3.525 / +1.503      +0.561 / +2.679      +3.539 / +1.497      +3.612 / +0.921
``test_mode``     case analysis  constant             constant             constant             constant
``scan_en``       case analysis  constant             constant             constant             constant
``scan_in``       3.125 / -0.55  +1.862 / +1.464      +1.925 / +1.487      +1.873 / +1.526      +1.833 / +1.484
``scan_out``      3.125 / 0.00   +2.186 / +0.788      +2.273 / +0.879      +2.323 / +0.936      +2.389 / +0.859
``rst_n``         2.5 (bound)    +2.687 / false path  +2.686 / false path  +2.738 / false path  +2.738 / false path
worst in shift                   +27.175 / +0.807     +27.238 / +0.956     +27.186 / +0.919     +27.147 / +0.783
worst in capture                 +27.175 / +0.807     +27.238 / +0.956     +27.186 / +0.919     +27.147 / +0.783
================  =============  ===================  ===================  ===================  ===================

Worst slack through the lane pins, ``func``, fast corner (setup / hold, ns):

================  =============  ===================  ===================  ===================  ===================
ports             budget (ns)    lane 0               lane 1               lane 2               lane 3
================  =============  ===================  ===================  ===================  ===================
``bc_*``          4.100 / -0.30  +4.631 / +0.767      +4.633 / +0.767      +4.830 / +0.663      +4.829 / +0.664
``lane_id``       1.000 / -0.30  constant             constant             constant             constant
``chain_in_*``    4.300 / -0.30  constant             +5.023 / +0.584      +4.049 / +1.003      +5.027 / +0.580
``chain_out_*``   4.800 / 0.00   +5.023 / +0.584      +4.049 / +1.003      +5.027 / +0.580      +5.146 / +0.319
``test_mode``     case analysis  constant             constant             constant             constant
``scan_en``       case analysis  constant             constant             constant             constant
``scan_in``       3.125 / -0.30  +3.499 / +0.490      +3.523 / +0.497      +3.505 / +0.511      +3.489 / +0.496
``scan_out``      3.125 / 0.00   +3.659 / +0.257      +3.687 / +0.287      +3.706 / +0.306      +3.730 / +0.342
``rst_n``         2.5 (bound)    +4.113 / false path  +4.112 / false path  +4.142 / false path  +4.142 / false path
worst in shift                   +28.812 / +0.257     +28.836 / +0.287     +28.817 / +0.307     +28.802 / +0.288
worst in capture                 +28.812 / +0.257     +28.836 / +0.287     +28.817 / +0.307     +28.802 / +0.288
================  =============  ===================  ===================  ===================  ===================

Arrival at the lane pins against the lane's mean clock arrival, ``func`` (latest / earliest, ns):

==============  ======  =============  ===============  ===============  ===============  ===============  ===========
ports           corner  budget (ns)    lane 0           lane 1           lane 2           lane 3           margin (ns)
==============  ======  =============  ===============  ===============  ===============  ===============  ===========
``bc_*``        slow    4.100 / -0.55  +1.885 / +0.620  +1.884 / +0.620  +1.379 / +0.455  +1.380 / +0.454  +1.004
``bc_*``        fast    4.100 / -0.30  +0.673 / +0.234  +0.672 / +0.234  +0.502 / +0.165  +0.503 / +0.164  +0.464
``chain_in_*``  slow    4.300 / -0.55  constant         +0.950 / +0.411  +3.798 / +1.442  +0.938 / +0.410  +0.502
``chain_in_*``  fast    4.300 / -0.30  constant         +0.377 / +0.166  +1.316 / +0.548  +0.373 / +0.166  +0.466
``scan_in``     slow    3.125 / -0.55  +2.030 / +0.093  +2.025 / +0.065  +2.072 / +0.109  +2.059 / +0.114  +0.615
``scan_in``     fast    3.125 / -0.30  +1.737 / +0.024  +1.734 / +0.014  +1.751 / +0.029  +1.747 / +0.031  +0.314
``rst_n``       slow    2.500 (top)    +1.700           +1.701           +1.658           +1.658           +0.799
``rst_n``       fast    2.500 (top)    +0.662           +0.663           +0.640           +0.640           +1.837
==============  ======  =============  ===============  ===============  ===============  ===============  ===========

.. end generated by scripts/budget_table.py (compact-160)
