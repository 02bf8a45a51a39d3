Compact top, first passes
=========================

The compact top (Kilkee-PC floorplan, Compact outline) was built by the
top's own stages with its own floorplan, pin, row, supply, tree and routing
scripts, at 8 threads, from the version 2 synthesis and beside the release
lane's views. Each pass below was judged at placement and global route
before detailed routing. All ran in the working tree between commits
b9d2b49 and 890c85a; the flow of the last pass is that of commit 890c85a.

Placement and tree
------------------

The first placement put ``rst_n``, ``test_mode``, ``scan_en`` and the scan
ports at the die's south-west corner: the pin script looked for the west
RAM column by the RAM's instance name and matched a cell inside its wrapper
that was not placed yet. It now looks among the macros only. The next
placement passed the floorplan targets check (24 of 24: utilization 54.3%,
channels 39.84 um with no RAM within them, pin sides, RAM and lane
orientations) and the placed checks in all three modes.

The tree's four taps arrived within 1 ps of each other at both corners from
the first pass (0.754 ns slow, 0.309 ns fast at the taps after the tree),
and the balance step added 7 delay stages to bring the lanes' registers
and the top's together (-0.032 ns slow, -0.040 ns fast).

Global route
------------

=====  ==================================================  ===========================================
pass   change                                              overflow after the congestion rounds
=====  ==================================================  ===========================================
1      strip's derates (Metal2 0.65, Metal3 0.5, Metal4    6,466 tracks on 1,784 gcell edges: Metal2
       0.15), rows along the whole channels                5,065, Metal4 1,397; along both channels
                                                           (south 2,719, north 3,670)
2      channel rows only beside the lanes' pins (476       228: north channel beside the pins 129,
       rows removed), Metal2 and Metal3 at 0.15 in the     north mouth 74, south channel 18
       channels, the band at the strip's derates
3      band's cells kept 20 um from the mouths, lane       180, all in the north channel beside the
       scan chains at the pair's own edge                  pins (cuts of 105 tracks carrying 124)
4      no derate in the channels                           2, then 1 after the repairs (band, beside
                                                           the root)
5      north pair flipped north to south (review C1)       5, then 4 tracks on 3 gcell edges after
                                                           the repairs, in the band 40 um east of the
                                                           channels' line
6      reset repair and scan input buffers (below)         5 tracks on 3 gcell edges, at the same place
=====  ==================================================  ===========================================

Pass 1 showed the plan's track budget at work: the north channel has to
carry 116 wires beside the lanes' pins, and the strip's derates leave about
90 of its tracks. The channels hold straight wires and few cells, so pass 4
takes their derate away and keeps the strip's in the band. A trial that
also derated the band's middle less, between the mouths, ended with 8
tracks over at the same place as pass 5 and was dropped. The 4 tracks left
after pass 5 lie among the band's own logic (23 ``inv_1`` and a dozen other
cells), and the detailed router closed them.

Detailed route
--------------

The first detailed route of pass 4 ended with no counted violation but 204
shorts on TopMetal1 between the supply jogs and the lanes' obstructions:
each jog, which joins a lane strap's inner end to the band's strap 4.8 or
7.56 um beside it, touched the lane's edge beyond the strap. The jogs now
keep the layer's spacing (1.64 um) from the lane's edge, and only the
strap's own end crosses it. Every later pass routed with no violation.

=================================  ============  ================  ================
figure                             pass 4        pass 5 (8a3ae6c)  pass 6 (890c85a)
=================================  ============  ================  ================
router violations                  0             0                 0
setup slack, flow's extraction     +0.468 ns     +0.436 ns         +0.423 ns
hold slack, flow's extraction      +0.069 ns     +0.033 ns         +0.062 ns
placed slack, slow, derated,       +0.153 ns     -0.483 ns         -0.483 ns
ideal clocks
wires at the busiest cut, south    99 (68%)      101 (70%)         103 (72%)
wires at the busiest cut, north    123 (85%)     114 (79%)         115 (80%)
routed DEF MD5                     not kept      86fbd42c...       a1134c9d...
=================================  ============  ================  ================

The placed slack of passes 5 and 6 misses on paths inside the forward transform's
rotators (``u_rotator16``, ``u_rotator4``), which the placer, not timing
driven, spread differently; the repair after the tree closes them, as the
flow's slack after routing shows. The wire counts come from
``scripts/channel_budget.py`` on the routed DEF, at the cut of each channel
with the largest share of its free tracks (144 beside the pins, 175
elsewhere).

Sign-off of pass 5
------------------

A sign-off run without the release bars on pass 5 failed two items. Its
``slack`` check read -0.740 ns at slow in ``func`` from ``rst_n`` into the
``rst_n`` pins of lanes 2 and 3: the reset's 5 ns bound runs through each
lane's own path to its synchronizer (2.02 ns of the lane's view), and at the
top the net reached the north pair through 24 small buffers that the slew
repair had strung along it. The flow's timer sees no endpoint at a lane's
``rst_n`` pin, so no repair had looked at the path. The compact flow now
gives its repair after the tree a copy of the constraints that names those
pins (``flow/kilkee_pc_compact/repair.sdc``), and pass 6 reads +1.62 ns
into lanes 2 and 3 and +1.90 ns into lanes 0 and 1 at slow. Its
``electrical`` check failed on ``scan_in[0]``, which met its first flop with
no buffer: the chains are stitched after the ports are buffered. In the
strip a hold buffer happens to stand there. Each top chain's input now gets
a buffer after stitching. The run's LVS item for the lane's inside erred
because the working build had rewritten the lane's GDS (same DEF, new file)
after the lane's sign-off; a release run signs off the lane in the same
build.

A build fault was met on the way: the first make target for the compact top
passed its outline on the command line, which reached the lane's early
placement as well and started it again with the compact outline. The
compact flow's configuration now sets its own outline, and the build passes
the strip's to every layout as before.
