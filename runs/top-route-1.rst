Top: clock trunk, tree and route
================================

The top was taken from its floorplan to a routed, filled and merged GDS in
a work folder of its own (``make -f Makefile -f flow/top_backend.mk
clock-taps-top scan-chains-top``, 4 threads, the top's synthesis of 23
December 22:18 and the outline of db0d49e). The lane stood in as its routed views of 23 December
22:58 (1176.96 x 1209.60 um, Liberty at slow, typical and fast), with one
change made by hand in a copy of its LEF outside the repository: its
obstruction on TopMetal2 was taken out (``LANE_VIEWS`` named the copy).
The lane's metal fill includes 13,500 TopMetal2 shapes, so its LEF
obstructs TopMetal2 over the whole lane; with it the top's grid stops at
once (PDN-0006), since the top's straps and all traffic over the lanes run
on TopMetal2.

Clock trunk
-----------

``flow/kilkee_pc/clock_trunk.tcl`` finds the lanes' clock pins, pairs them
by channel and places the root (``sg13g2_buf_16``) midway between the
channels at the pins' height, which is the strip's middle (3044.88 um) in
band B. Each channel gets a node (``sg13g2_buf_8``) with its output at the
channel's middle; the east node is the west one's mirror image, so both
arms are 1843.20 um from pin to pin. A third cell beside the root,
``clk_branch_top``, heads the top's own registers, RAMs and the clock
mux's test leg. The tree builder then runs on that branch and on the port
side's branch behind the mux only (``-clk_nets``), with clusters of eight
and a skew bound of 0.15 ns.

=========================  ================  ================
figure (extracted wires)   slow              fast
=========================  ================  ================
root output                0.492 ns          0.202 ns
west / east node output    0.720 / 0.720 ns  0.296 / 0.296 ns
taps, lanes 0 to 3         0.720 ns each     0.297 ns each
tap spread                 0.4 ps            0.1 ps
lane insertion (views)     1.401 ns          0.609 ns
lane registers             2.121 ns          0.906 ns
top registers, mean        2.066 ns          0.872 ns
top registers, range       1.992 to 2.212    0.838 to 0.917
=========================  ================  ================

Taps are the midpoints of early and late arrival at the lanes' clock pins.
The lane's views give the insertion inside the lane as the clock pin's
clock tree path (1.37 to 1.43 ns over the slews that a tap can have at the
slow corner); the top takes it at the tap's slew. The top's branch is
matched to it by delay buffers at the branch's head: five
``sg13g2_buf_4`` brought the top's mean from 1.37 ns to 1.99 ns at the
slow corner, 47 ps short of the lanes' registers, and 5 ps past them at
the fast one (after routing: 55 ps and 34 ps). A sixth left the two further
apart at one corner and was taken out again.

The port's climb (``clk``) runs 636 um on TopMetal1, and the trunk
(``clk_trunk``) 3764 um on TopMetal2 and 608 um on TopMetal1. The taps run
45 um on Metal3 with double width and spacing. The trunk itself keeps the
top layers' own width: once a net carries a non-default rule the global
router no longer holds it to its layers (``set_net_routing``), and the
trunk then ran 5.7 mm round the lanes on Metal3 to Metal5, 0.28 ns later at
the taps. The router also forgets a net's layers between sessions, so
every routing step sets them again (``trunk_layers.tcl``).

Sign-off's clock figures: latency 2.11 ns, skew 0.285 ns, clock slew
52.8 ps, port skew 0.077 ns.

Clock mux's test leg
--------------------

The tree builder hung the mux's test leg on a leaf of the top's tree. In
the shift and capture modes the port side then took clk at 3.56 ns, 1.5 ns
after the holding registers that feed it, and 59 to 74 endpoints
(``rdata_hold`` to ``reg_rdata``) missed hold by up to 0.73 ns at
sign-off. The flow's constraints leave that leg untimed, so hold repair
never saw it. The leg now has a buffer of its own, ``clk_mux_leg``, hung on
the point of the top's branch from which the port side comes nearest to the
top's registers, as clk_reg times the mux and the port side's tree (1.46
ns): that is the trunk itself, which puts the port side at 2.20 ns against
1.99 ns.

Scan
----

``flow/kilkee_pc/scan_stitch.tcl`` stitches after global placement. The
top's 3,855 flops split into the clk branch (3,774) and the port side
behind the mux (81). The clk branch is cut at its median x into a west
chain and an east chain, each in stripes of 20 um from south to north; the
port side follows the east chain behind one lockup latch
(``scan_lockup_1``, ``sg13g2_dllrq_1`` on the clk flop's clock, reset tied
high). ``flow/checks/scan_chains.tcl`` traces the routed database: chain 0
has 1,887 flops and ends on ``u_broadcast.west_kind[0]``, chain 1 has 1,968
flops and one lockup latch and ends on ``u_register_port.reg_rdata[19]``;
no chain changes branch without the latch, none ends on a first stage, and
no net of the scan enable's tree has more than eight loads.

Routing
-------

=========================================  ===================================
figure                                     value
=========================================  ===================================
cells (no fill), cell area                 25,268 (388 diodes), 445,005 um^2
hold buffers                               444 (395 after the tree, 35 at
                                           global route, 14 after routing)
global route                               1 gcell edge over its derated
                                           capacity, with free tracks; 36.8%
                                           of TopMetal2 in use
lane diodes before global route            338 (58 beside gates the lanes
                                           drive); 50 more from the repair
router DRC markers                         0
antenna violations after routing           0
=========================================  ===================================

Two routing settings came from failed routes. The register port's nets
enter on TopMetal2 beside lane 0, where the only room to change tracks is
the 4.8 um strip between the lane and the die's edge: the global router
sent them across each other there, and detailed routing left 11 shorts on
TopMetal2. With ``-keep_to_tracks`` 5 were left; closing the layers below
TopMetal2 in both edge strips (``edge_blockages.tcl``) left none. A RAM's
data pins hold for about 1 ns, and one of them lost 0.4 ns of hold from
global route to extracted wires, more than a hold margin of 0.25 ns
covered; hold is now repaired once more on the routed wires
(``route_repair.tcl``), which routes again with the trunk's layers set.

Timing
------

=====================  ==========  ==========  ==========  ==========
corner                 setup WNS   setup TNS   hold WNS    hold TNS
=====================  ==========  ==========  ==========  ==========
slow (flow)            +0.649      0.000       +0.205      0.000
fast (flow)            +2.912      0.000       +0.073      0.000
sign-off, all modes    +0.661      n/a         +0.044      n/a
=====================  ==========  ==========  ==========  ==========

The flow's figures come from ``flow/checks/clock_taps.tcl`` on the final
database with extracted wires, one corner a session. Sign-off's slack,
electrical, clocks, placement, antenna, grid and macros passed in the func,
shift and capture modes; the worst hold is at the fast corner. The lane is
timed by its views, not flat. Sign-off's routing check, which reads the
lane's own LEF, fails: 384 shorts and 18 spacing faults on TopMetal2
against the lane's obstruction and 12 shorts of the supply straps with it,
all where the top's TopMetal2 wires and straps cross a lane.

Open
----

* The lane's LEF obstructs TopMetal2, from TopMetal2 fill in the lane. The
  lane needs fill without TopMetal2 (the top owns that layer over the
  lanes); until then the merged GDS has the lane's TopMetal2 fill under
  the top's straps and wires, and the flow runs only on a corrected copy of
  the LEF.
* The double-width rule is on the taps only, and the global router drops it
  there for congestion (GRT-0273). The trunk's 608 um of TopMetal1 were not
  looked into.
* Flat timing across both levels, the crossings, LVS, DRC with the kit's
  decks, IR drop with the end feeds of ``[power]``, and power were not run.
