Supply drop with the lanes' current
===================================

The sign-off's ``ir`` check solves each top's grid with every lane's power
added at a single node of the lane instance. At the release 1.1 top that node
is on Metal1 at (5501.82, 612.36), inside the lane's outline, and reads
1.199999 V, so none of the lanes' current, about 85% of the block's, passes
through the top's grid in that analysis.

The sign-off with the lanes' power doubled
------------------------------------------

``signoff/kilkee_pc_lane_probe.toml`` is the release 1.1 top's configuration
with ``[power] macro_mw.kilkee_lane`` at twice the lane's 74.952 mW.
``make ir-lane-probe`` runs its power and ir checks alone. The same
configuration under another name ran so (3 min 34 s, 3 jobs) on the eighth
release run's layouts, against that run's own figures:

===========================  ===========================  ===========================
figure                       release run, lane 74.95 mW   probe, lane 149.9 mW
===========================  ===========================  ===========================
``power_mw``                 354.44                       654.25
drop ``VDD``                 0.17808% (2.14 mV)           0.17808% (2.14 mV)
drop ``VSS``                 0.17125% (2.06 mV)           0.17125% (2.06 mV)
``u_lane0`` node, ``VDD``    1.199999 V                   1.199998 V
===========================  ===========================  ===========================

The check passes 300 mW more without a change in its figure, so it cannot take
a hardened block's current at the block's feed points. ``signoff/pending``
holds a row for the probe's ``ir`` check with a ``tool:`` reason. The
sign-off prints that nothing fails under it, which is the fault the row
describes. A row under the release tops' own ``ir`` check is not possible,
because a row under a check that passes fails their full runs.

The own check
-------------

``scripts/supply_drop.py`` builds each rail of a top from its routed DEF
(special wires and vias, the kit's sheet and cut resistances from the
technology LEF), feeds it at the sign-off configuration's sources or its
supply pins, draws each cell's current (its power at the workload over
1.2 V, from the sign-off's per-instance table) at its row rail, and each
RAM's at the vias that land on it. Each lane's current is drawn at its feed
points, the ends of its straps, split as the lane's own sign-off run in the
same feed draws it (the currents of the segments that leave each of its
sources). Each feed point must lie on a top wire that meets the lane's strap.
It reports each rail's worst drop of the top's cells, of each lane's feed
points, the lane's own worst drop from its run, and their sum, held to 1.5%,
1.5% and 3%. ``make signoff`` runs it on four tops (``signoff-drop-strip``,
``-done``, ``-compact``, ``-lp``) in about 4 s each.

On the eighth release run's layouts (commit 18078dd), script at commit
c44aa9b, in % of 1.2 V:

=========================  ====  =========  ==========  ==========  ======
top, lane run              rail  top cells  lane feed   lane's own  sum
                                            points
=========================  ====  =========  ==========  ==========  ======
release 1.1 strip,         VDD   0.2311     0.0000      0.2439      0.2439
release lane, strip feed   VSS   0.2326     0.0000      0.2323      0.2323
release 1.2 strip          VDD   0.2311     0.0000      0.2439      0.2439
                           VSS   0.2326     0.0000      0.2323      0.2323
compact base, release      VDD   0.2436     0.0094      0.8239      0.8333
lane, compact feed         VSS   0.2156     0.0075      0.7795      0.7870
compact low-power block,   VDD   0.1798     0.0088      0.7871      0.7959
low-power lane             VSS   0.1642     0.0070      0.7408      0.7477
=========================  ====  =========  ==========  ==========  ======

The currents are 45.5 mA of the strip top's own cells and 62.46 mA a lane
(295.4 mA a rail), 49.6 and 62.46 mA at the compact base, 37.8 and 53.90 mA
at the low-power block. Each lane run's feed-point currents add up to its
power over 1.2 V within 0.01%.

The lanes' current does not cross the top's grid in any of the four. In the
strip the top is fed at its TopMetal1 pins on the north and south edges, and
each lane's strap ends inside such a pin, which continues the strap to the
edge, so the feed points sit at ideal sources. The release notes' earlier
sum of 0.42% added the top's and the lane's worst drops, which lie in
different places. In the compact tops the configured sources stand on the
stubs 5.4 um from the straps' ends, which gives 0.1 mV. Every top passes
each limit with more than 0.6 points to spare.

Checks of the check
-------------------

* ``make signoff-drop-bad`` runs the strip with the VDD stub
  ``( 43620 0 ) ( 43620 9560 )`` removed from a copy of its DEF, and must fail
  with ``FAIL VDD u_lane3: feed point not on the top's grid``. It does. The
  script also failed on a lane DEF with one via renamed (unknown via), and on
  a development version whose per-source currents summed to 42.3 of 62.46 mA.
* Run on the lanes alone with their own sources and cells, it reads 1.07 to
  1.18 times the lane sign-off's ``ir`` figure (release lane strip feed
  0.2692% against 0.2439% ``VDD``, compact feed 0.8791% against 0.8239%).
  On the strip top without the lanes it reads 1.30 and 1.36 times the
  sign-off's top figure, and on the compact base 0.95 and 0.92 times.
  Instance by instance the drops correlate at 0.97 to 0.99. The gap is
  largest where Metal1 rails and via stacks carry the drop. Cells draw at
  one point of their rail here, and via arrays count as parallel cuts. The
  cause was not found, and the figures above are given as the script reads
  them.

Not modelled: the TopVia2 cuts where the top's TopMetal2 straps cross a lane
land on the lane's straps, a second path into each lane that neither the
lane's run nor this script carries current through. The lane's figure is its
own run in the matching feed, not a joint solve of both grids. Cells with a
negative power in the table (13 to 30 antenna cells) count as zero.
