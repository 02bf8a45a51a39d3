Compact base: split supply feed
===============================

Release 1.3's compact top joined each lane strap's inner end to the band's
grid and fed the block at its south and north edges. Its sign-off fed those
pins (note of the sixth release run: "static, with ideal supplies: VDD over
its 100 pin shapes on TopMetal1; VSS over its 106 pin shapes on
TopMetal1") and read 0.109% and 0.115%, but the top's analysis takes each
lane's current in at one point on the lane's pin, and the lane's own run fed
its straps at both ends. The band's current, which reached the band through
the lanes' straps, was counted by neither run, and the records wrongly said
that the top's run fed every TopMetal2 strap.

The compact base feeds each level on its own (Kilkee-PC floorplan, Compact
outline, Supply plan): the lanes at their straps' outer ends, the band on
10 um TopMetal2 straps to the west and east edges, no top wire over a lane,
and TopMetal2 rails in the die's margin that join the stubs at the feed.
Both levels are then measured by the sign-off with the real feed, and no
current crosses between them, so no own check is needed for it:

* The lane: configuration ``kilkee_lane-compact`` (the release lane, each
  strap fed at its south end, which is its outer end in all four compact
  positions), ``signoff run --only power,ir`` on the release lane's routed
  DEF (9f7f5bc3..., commit 2e6430f).
* The top: ``kilkee_pc-compact`` fed at every supply pin, the lanes' and
  channels' stubs and the band's pins (``scripts/compact_supply_sources.py``,
  114 ``VDD`` and 120 ``VSS`` points), in the record run of the compact
  base as released (``make signoff-compact-record``, pass 13 below, commit
  d6178d9); pass 12 read 0.235% and 0.226%.

===============================  ===================  ===================  ==========
level and feed                   ``VDD``              ``VSS``              share
===============================  ===================  ===================  ==========
lane, both strap ends (strip)    0.244%               0.232%               1.5%
lane, outer ends only (compact)  0.824%, 9.89 mV      0.780%, 9.35 mV      1.5%
top, release 1.3 (joined         0.109%, not the      0.115%, not the      1.5%
levels, stubs only)              real split           real split
top, compact base (every pin)    0.258%, 3.09 mV      0.236%, 2.83 mV      1.5%
===============================  ===================  ===================  ==========

``make compact-sources-current`` holds both committed feed-point files to
the routed layouts before each sign-off; it was seen to fail on a copy with
one band pin moved by 1 um. The lane's worst point is at its delay-128 RAM, the far end from the feed
(356.2, 1164.0 um in the lane's frame), close to the plan's 9.9 mV for an
even load. The top's worst point is at the clock's branch cells beside the
root in the band's middle, 1.2 mm from either feed edge. Both levels add to
about 1.08% per rail at most, against 3%.

Compact base, first passes
==========================

The compact base was laid out at 8 threads from the version 2 synthesis
beside the release lane's views, in the working tree between commits
da3c78e and d6178d9. Each pass was judged at global route before detailed
routing.

Global route
------------

Release 1.3's global route ended 4 to 5 tracks over on 3 gcell edges on
Metal5, in the square from x = 1238.4 to 1245.6 um, where the wires between
the band's east half and the channels (the broadcast's select gates and
registers, the rotator's outputs) cross the band's first ``VSS`` TopMetal1
strap east of the channels' line. That square had a capacity of 7 tracks,
against 12 to 13 in the squares beside it. The band's derates were set by
three regions, and the east one began at x = 1241.6 um, inside that square:
a square that two regions share takes both derates, so the square lost
Metal5 twice. The overlapping regions of pass 3 confirmed it, with
capacities of 2 to 4 along a region's edge.

======  ==================================================  =======================================
pass    change                                              global route's end
======  ==================================================  =======================================
1       split supply, 21 spare groups, fixed clock entry    6 tracks on 4 gcell edges, the same
                                                            square and one at (1533.6, 1562.4)
2       Metal5 without derate in a centre column            10 tracks on 7 edges
                                                            (overlapping region)
3       and Metal3 at 0.35 there                            452 tracks on 252 edges, capacity 2 to
                                                            4 along the column's edge
4       region edges on the router's 7.2 um grid, no        6 tracks on 4 edges; the square east of
        column                                              the channels' line is clear, the rows
                                                            at the mouths' ends remain
5       half derates over 3 squares past each mouth         71 tracks on 29 edges (shared edges)
6       regions stop 1 dbu short of their upper edges       14 tracks on 7 edges, at the mouths
7       no derate between the channels' mouths              1 track on 1 edge, (1533.6, 1562.4) on
                                                            Metal2
8       clock entry diode                                   2 tracks on 2 edges
9       a site of padding beside the broadcast's cells      1 track on 1 edge
10      edge rails 2.4 um apart                             1 track on 1 edge
11      spare groups of 20 (review), 21 groups              4 tracks on 2 edges
12      23 groups (review, west column kept)                1 track on 1 edge
13      TopMetal2 obstructions beside the band's straps     1 track on 1 edge, (1245.6, 1670.4) on
                                                            Metal5, capacity 9, usage 10
======  ==================================================  =======================================

The cause of release 1.3's overflow was the shared square, not a cell of the
band, and it is gone from pass 4 on. What remains is one track on one edge,
which moves between passes: at a ``VDD`` TopMetal1 strap beside the forward
transform's densest gates, or in the broadcast's column. The global router
itself reports that the edge has free tracks, and the detailed router
closes it with no violation. Three different attempts (the centre column
without derate, half derates past the mouths, padding beside the
broadcast's cells) left it at one or two tracks, so it stays listed with
that figure.

Detailed route and sign-off
---------------------------

* The clock entry: the router had taken Metal5 for the entry in release 1.3
  (1208 um, and ``DRT-9860`` listed ``clk`` as missing its layers). The tree
  script now lays it as a fixed wire. The first pass with it kept an
  antenna fault on the fixed wire (``ANT-9406``), since the router repairs
  none on fixed wires, so a diode stands beside the root's input.
* Edge rails: the detailed router ended every pass from 1 to 9 with 2
  violations, TopMetal2 spacing between the ``VDD`` and ``VSS`` rails
  (0.8 um apart against 2 um); the passes were judged at global route and
  the two markers were read only when the version 3 ECO's router listed
  them. The rails are 2.3 um wide and 2.4 um apart from pass 10 on, with no
  violation.
* The sign-off of pass 12 (``signoff run --release``, 30 of 31 checks
  passed) failed only the kit's DRC deck, on TM2.bR: a TopMetal2 line wider
  than 2.5 um keeps other lines 5 um away over a parallel run of 50 um, and
  the router placed three signal wires 2 um from the band's 10 um straps.
  The technology LEF does not give the rule, so pass 13 closes 5 um beside
  each band strap to the router.

Spares
------

The spare plan's review (Kilkee-PC design review, Spare cells of the
compact base) changed the group from 16 cells with one multiplexer to 20
with an ``and2``, an ``or2`` and a second multiplexer, and the distance rule
from Euclidean to x and y. Pass 11 took one group from each west stretch,
which left a RAM's tie cell 409.3 um from a group, so pass 12 kept two
there and placed 23 groups (460 cells, 368 usable,
1.59% of the placed top's 23,153 other cells) with every band cell within
261.4 um of a group's centre (261.3 um in pass 13). Each top chain grew by the spare flip-flops
that the stitch put on it (chains 0 and 1: 1,910 and 1,992 flip-flops).
