Lane supply fed at its straps' ends
===================================

The top's sign-off counts each lane's current at one point, and the lane's
own sign-off fed the lane over the whole length of its TopMetal1 straps,
which are its supply pins. The drop along a lane's straps was therefore
counted at neither level, and the floorplan carried it as an estimate of
0.15% (Kilkee-PC floorplan, Supply plan). In the block the top reaches a
lane's straps only at the lane's north and south edges, where its TopMetal1
stubs meet them.

Change
------

``signoff/kilkee_lane.sources.toml`` gives the lane's sign-off two feed
points on each TopMetal1 strap, 1.6 um inside the lane's north and south
edges: 25 straps and 50 points of ``VDD``, 26 straps and 52 points of
``VSS``. ``scripts/lane_supply_sources.py`` writes it from the routed lane's
DEF (``make lane-sources``) and stops if a strap does not run from edge to
edge. Before the lane's sign-off, ``make signoff`` and
``make signoff-record`` write the points again from the layout in hand and
stop if the committed file differs (``lane-sources-current``). That check
was seen to fail on a copy of the DEF with one strap moved by one site (the
diff names the strap's two points), and the script was seen to stop on a
strap cut short of the south edge. The TopMetal2 straps that cross the lane
at the top are left out of the lane's analysis; they could only lower the
drop.

Result
------

The lane's layout is the release run's (commit f21d2c4), unchanged.

===================================  =======================  =======================
figure                               straps fed whole         fed at their ends
===================================  =======================  =======================
feed                                 ``VDD`` over 75 pin      ``VDD`` at 50 points,
                                     shapes, ``VSS`` over 78  ``VSS`` at 52
static drop, ``VDD``                 0.031% (0.373 mV)        0.170% (2.04 mV)
static drop, ``VSS``                 0.027% (0.323 mV)        0.161% (1.93 mV)
worst point, ``VDD``                 clock leaf buffer at x   the same buffer
                                     1156.4, y 649.9 um
worst point, ``VSS``                 clock leaf buffer at x   clock buffer at x
                                     367.9, y 479.8 um        613.9, y 616.5 um
power at the workload, typical       55.22 mW                 55.22 mW
===================================  =======================  =======================

The left column is the release run (commit f21d2c4). The right column came
first from ``signoff run --only power,ir`` on the release run's lane with the
sources file of commit b65d495 (392 s), and the lane's whole record run at
that commit (``make signoff-record``) gave the same two items to the digit. The drop is a little above the
floorplan's 0.15%, since current gathers at the RAMs' pins and at the clock
buffers rather than spreading evenly along a strap. Added to the top's
0.195%, the block's two levels use about 0.37% of the 3% that they share.
The sign-off does not record the drop in ``runs/signoff.csv``, so that file
did not change.
