Kilkee-PC integration
=====================

Kilkee-PC is a hard macro that turns the down-converter's complex samples
into one detection result per range cell, placed as a strip between the
down-converter to the south and the detection processor to the north. These
notes give what the chip's floorplan, supply, clock tree, timing and test
need from it. Behaviour at the ports is in the Kilkee-PC interface.

Figures come from the release run of release 1.1 (``make signoff`` from a
clean checkout, commit 8bdbb62, runs record "Fourth release run"), unless
another run is named beside them. Its routed DEFs equal those of the third
release run (commit b69e4bc) to the byte, and its lane that of every release
run. What release 1.2 changes is in its own section below; everything else
holds for both releases.

Release 1.7 lays out the strip, the compact base, the compact low-power
block and its 160 MHz grade again with the mended register port
(Kilkee-PC interface, Resets), around the same lanes. Scripts place the
pins, outlines, lanes, supply feeds and clock entries, so these and the
budgets are as given below. Timing, power and drop of the new layouts are
in the README (Targets) and the release notes (Release 1.7); a figure below
that names an earlier run is that layout's, and the hand-off views of
release 1.7 are written from the new layouts by ``make signoff``. Release
1.2 and release 1.4's metal revision are not laid out again and keep the
earlier port.

Release 1.2
-----------

Release 1.2 is the release 1.1 top changed in place by a functional ECO:
register interface version 2, with STATUS bit 4 ``done`` and ID version 2
(Kilkee-PC interface, Register port and STATUS). Its views are written by ``make
signoff`` at commit 68b4711 (``make signoff-done-views``) into ``build/done/views/NAME``, in
the same set and form as those of release 1.1 (Views). For the chip:

* No port, pin, outline, supply pin or obstruction changes: the abstract
  ``kilkee_pc.lef`` of release 1.2 equals that of release 1.1 to the byte
  (fifth release run, commit d96c7b2). A chip floorplan, supply grid or clock entry made for
  release 1.1 takes release 1.2 unchanged.
* The top's GDS, simulation and LVS netlists, SPEF files and Liberty views
  are new and replace release 1.1's. The lane and all its views do not
  change.
* The Liberty views change only in figures, by 19.7 ps at most: the
  ``scan_en`` setup constraint rises from 11.296 to 11.315 ns at slow
  (12.7 ps typical, 7.4 ps fast), since the scan enable net gained the new
  register, and no other arc moves by more than 3.4 ps. The mean arrival
  of ``clk`` at the registers moves by 0.2 ps or less (Port budgets).
* Scan chain 1 is one flop longer, 1,969 flops: the ``done`` register
  stands between ``overrun`` and ``start_refused``. Patterns made for
  release 1.1 do not fit release 1.2.
* The ID register reads ``0x4B50020E``; software tells the two releases
  apart by bits 15:8 (1 or 2).
* The top's metal fill loses 90 shapes on Metal2 to Metal5 beside the
  ECO's new routes, and since commit ab4daa2 gets 8 back where the fill
  rules leave room; no global density moves by 0.01 point (Metal density).
* The budgets, clocks, resets and supply notes below are unchanged, and
  the metal density notes give both releases; the timing and power of
  release 1.2 are in the runs record "ECO of the routed top for
  STATUS.done" and the README.

Compact derivative (releases 1.3 and 1.4)
-----------------------------------------

The compact derivative holds the version 2 design of release 1.2 in a
near-square outline: two lanes in the south, two in the north, and the top's
own logic and RAMs in a band across the middle (Kilkee-PC floorplan, Compact
outline). It is laid out fresh, not changed from the strip, and uses the
release lane unchanged. Its views are written by ``make signoff``
(``make signoff-compact-views``) into ``build/compact/views/NAME``, in the
same set and form as the strip's (Views). Function, registers, ports,
constraints and port budgets are those of release 1.2; this section gives
what differs for the chip. Release 1.4 is the compact base: the same
outline, pins and function, laid out again with spare cells, its own supply
feed for each level and a fixed clock entry. Release 1.3's compact top stays
buildable from its release commit, 147b24e.

=======================  ==================================================
item                     value
=======================  ==================================================
outline                  2403.36 x 3088.26 um (7.422 mm2)
core                     (4.80, 7.56) to (2398.56, 3080.70) um
lanes                    lane 1 (R0) and lane 0 (MY) in the south, lane 2
                         (MX) and lane 3 (R180) in the north, with a
                         39.84 um channel on the vertical centre line
band                     y = 1217.16 to 1871.10 um, with the five RAMs and
                         the top's logic
routing layers           Metal1 to TopMetal2
supplies                 ``VDD`` and ``VSS``, 1.2 V, no ring
clocks                   ``clk`` 140 MHz, ``clk_reg`` 40 MHz
=======================  ==================================================

Its abstract obstructs the whole outline on every layer, as the strip's
does. It is laid out and signed off in R0 only.

Pins are read from the routed compact top (pin centres, um):

===================================  ======  ==========  ===================================
pins                                 edge    layer       place
===================================  ======  ==========  ===================================
``smp_valid``, ``smp_i``, ``smp_q``  south   Metal2      x = 1186.56 to 1217.28, 0.96 apart
``scan_in[5:2]``, ``scan_out[5:2]``  south   Metal4      x = 1198.56 to 1205.28, 0.96 apart
``res_valid``, ``res_data``          north   Metal2      x = 1190.40 to 1213.44, 0.96 apart
``scan_in[9:6]``, ``scan_out[9:6]``  north   Metal4      x = 1198.56 to 1205.28, 0.96 apart
``clk``                              west    TopMetal2   y = 1546.00
``rst_n``, ``test_mode``,            west    Metal3      y = 1410.78 to 1425.90, 2.52 apart
``scan_en``, ``scan_in[1:0]``,
``scan_out[1:0]``
``clk_reg``, ``rst_reg_n``,          east    Metal3      y = 1438.50 to 1650.18, 2.52 apart
``reg_*``
===================================  ======  ==========  ===================================

The samples enter and the results leave through the channels, so the
down-converter and the detection processor meet the block at the middle of
its south and north edges. A lane's scan chain enters and leaves at its
pair's edge.

The chip feeds each level of the compact base on its own (Kilkee-PC
floorplan, Compact outline, Supply plan):

=========================  ==========  ===========================================================
pins                       layer       place
=========================  ==========  ===========================================================
lanes' straps, 100         TopMetal1   the outer end of every lane strap, on the south edge for
``VDD`` and 100 ``VSS``                lanes 0 and 1 and on the north edge for lanes 2 and 3,
                                       3.2 um wide
channels' straps, 2        TopMetal1   the channels' straps, at the same x on the south and north
``VDD`` and 6 ``VSS``                  edges
band, 12 ``VDD`` and 14    TopMetal2   both ends of the band's 10 um straps, on the west and east
``VSS``                                edges, between y = 1221 and 1831 um
=========================  ==========  ===========================================================

The chip must hold every pin at its supply. A TopMetal2 rail in the die's
margin joins the stubs of each net along the south and north edges, so
each net is one piece in the block, but the rails are not sized to carry a
level's current: the chip's own grid must reach every pin. No wire of the
top runs over a lane, but the abstract still obstructs the whole outline,
as the strip's does (Block).

``clk`` enters on TopMetal2 at the west edge, level with the band's middle,
and runs 1188 um east on TopMetal2 to a free TopMetal1 track beside the
root, then down to the root's input; the last 21 um are on Metal5 and
Metal4. ``clk_reg`` enters with the register port at the east edge. The
budgets of Port budgets count, as for the strip, from the mean arrival of
the clock at the block's registers, which the compact top's Liberty views
give.

Figures of the compact base, from its record run and the project's checks
on the layout of commit d6178d9, which the release run repeats (the release
run's are in the README):

=====================================  ==================================
figure                                 value
=====================================  ==================================
insertion to the registers, flat,      2.030 to 2.245 ns slow
both levels
lane taps, flat                        0.6958 to 0.6972 ns slow
power at the workload, typical         359.4 mW
static drop, top, fed at every pin     0.258% ``VDD``, 0.236% ``VSS``
static drop, lane, fed at its outer    0.824% ``VDD``, 0.780% ``VSS``
ends
scan chains                            chain 0 1,910 flops, chain 1 1,992,
                                       chains 2 to 9 2,237 each
=====================================  ==================================

The compact base runs the strip's finish stage, so its GDS carries the same
metal fill on datatype 22, and the chip's fill and density checks must
cover its area as they cover the strip's (runs record "Compact top: the
kit's extra DRC rules, stricter antenna deck and density").

Metal revision (release 1.4, version 3)
---------------------------------------

Register interface version 3 (Kilkee-PC interface, Register interface
version 3) is made on the compact base by a metal revision: ``make eco-v3``
rewires 9 spare cells of the group beside the dwell control and routes 22
nets again, and no cell, filler or tap moves (``eco/v3/patch.txt``, runs
record "Metal revision to register interface version 3"). For the chip:

* Only metal and via masks change: Metal2 to Metal5 and Via1 to Via4,
  where the rewired nets run, and the metal fill beside them on Metal2,
  Metal3 and Metal5. The base layers (Activ, GatPoly and the implant and
  well layers), Metal1, TopVia1, TopMetal1, TopVia2 and TopMetal2 are
  those of the compact base. Its sign-off holds ports, pins, pin order,
  outline, placement, base layers and the clock tree unchanged against
  the base (``kilkee_pc-compact-v3``, ``[frozen]``).
* Its views are written by ``make signoff`` at commit 18078dd (``make
  signoff-v3-views``) into ``build/v3/views/NAME``, in the same set and form as the base's. The
  abstract, the pins and the supply feed are those of the compact base; a
  chip floorplan made for release 1.4 takes the revision unchanged. The
  GDS, netlists, SPEF and Liberty views are new.
* The spare flip-flop that holds ``start_held`` was on scan chain 0 from
  the start, so every chain keeps the base's length and patterns made for
  the base's chains fit; its value in them now means ``start_held``.
* The ID register reads ``0x4B50030E``: software tells version 3 from the
  base (``0x4B50020E``) by bits 15:8.


Low-power re-spin (release 1.5)
-------------------------------

Release 1.5 is the compact block laid out fresh at register interface
version 3, with banked delay lines in both levels (Kilkee-PC specification,
Power saving), around four low-power lanes (``kilkee_lane-low_power``).
Outline, pins, pin order, supply feed, spare plan and clock entry are the
compact base's, so a chip floorplan made for release 1.4 takes it
unchanged. Its ID register reads ``0x4B50030E`` as the metal revision's.
All masks are new.

* The low-power lane's abstract equals the release lane's (outline, pins
  with their layers and places, pin order, obstructions and supply shapes),
  which ``make signoff`` checks. It drops into the strip too: release 1.2's
  strip with four low-power lanes times flat at setup +0.240 ns and hold
  +0.040 ns at fast. Its timing views differ, since the gates moved its
  insertion from 1.413 to 1.460 ns at slow and from 0.599 to 0.627 ns at
  fast, so a chip that places it must time with its own views.
* Both top chains are 1,943 and 1,969 flops (the base's 1,910 and 1,992),
  and the lane chains 2,241 and 2,242 (the release lane's 2,237 each), so
  patterns made for release 1.4 do not fit.

Power at the workload (typical corner, the sign-off's activity of the
workload run over the dwell; ``scripts/power_breakdown.py`` on the sign-off
runs of the release layouts, runs record "Low-power lane and compact block
(release 1.5)"):

=====================  ===========  ===========  ===========  ===========
group (mW)             lane 1.4     lane 1.5     top 1.4      top 1.5
                                                 (own)        (own)
=====================  ===========  ===========  ===========  ===========
clock tree and wires   9.234        7.087        13.005       6.843
clock gates            0.005        0.093        0            0.090
registers              33.334       24.363       25.375       16.979
combinational          9.996        10.748       4.335        4.548
RAM macros             22.384       22.392       16.849       16.845
leakage (in the        0.007        0.007        0.006        0.006
above)
total                  74.952       64.683       59.564       45.305
block, four lanes                                359.374      304.038
and the top
=====================  ===========  ===========  ===========  ===========

The top's ``power_mw`` counts its own cells and RAMs at the top's workload
and each lane at the power of the lane's own sign-off run, which is the
dwell of the same workload case as lane 3 sees it. Static drop of the
release 1.5 block in the split feed: lane 0.787% ``VDD`` and 0.741% ``VSS``
(straps fed at their outer ends), top 0.187% and 0.174% (every pin fed).

160 MHz grade (release 1.6)
---------------------------

Release 1.6 is release 1.5's compact block at a 160 MHz core clock, for a
down-converter at 40 MS/s (Kilkee-PC specification, 160 MHz grade). Ports,
registers, cycle counts, outline, pins, pin order, supply feed, spare plan
and clock entry are release 1.5's, so a chip floorplan made for release 1.4
or 1.5 takes it unchanged, and its ID register reads ``0x4B50030E``. All
masks are new: both levels are laid out fresh at 6.25 ns, with the RAMs'
capture registers placed at their pins and each late RAM read clock moved
one stage up its tree (Kilkee-PC floorplan, 160 MHz grade plan).

* The 160 MHz lane (``kilkee_lane-160``) has the release lane's abstract,
  which ``make signoff`` checks, but its own timing views. Its insertion is
  2.107 ns at slow in the views (release 1.5's lane 1.460 ns), so a chip
  that places it must time with its views. The lane's port budgets in
  ``func`` are 4.1 ns for the broadcast, 4.3 ns for ``chain_in`` and 4.8 ns
  for ``chain_out`` (Lane port budgets, 160 MHz grade).
* The sample and result ports keep their budgets in nanoseconds (2.5 and
  3.2 ns), which leave 3.55 and 2.85 ns of the 6.25 ns cycle to the chip.
* Chains: top 1,943 and 1,969 flops, lanes 2,241 and 2,242, as in release
  1.5.
* The clock entry's slew at the root is 0.199, 0.119 and 0.071 ns at slow,
  typical and fast.

Power at the workload, typical corner, from the grade's record runs beside
release 1.5's (``make signoff-g160-breakdown``; runs record "160 MHz grade
(release 1.6)"):

=====================  ===========  ===========  ===========  ===========
group (mW)             lane 1.5     lane 1.6     top 1.5      top 1.6
                                                 (own)        (own)
=====================  ===========  ===========  ===========  ===========
clock tree and wires   7.087        8.515        6.843        7.761
clock gates            0.093        0.107        0.090        0.105
registers              24.363       27.866       16.979       19.245
combinational          10.748       12.718       4.548        5.269
RAM macros             22.392       25.566       16.845       19.220
total                  64.683       74.773       45.305       51.600
block, four lanes                                304.038      350.691
and the top
=====================  ===========  ===========  ===========  ===========

The supply current rises with it, to 292 mA a rail at the workload. The
static drops in the split feed: lane 0.902% ``VDD`` and 0.854% ``VSS`` at its
straps' outer ends, top 0.224% and 0.200% at every pin, and 0.912% and
0.862% with the lanes' current drawn through the top's grid.

Block
-----

=======================  ==================================================
item                     value
=======================  ==================================================
outline                  6089.76 x 1224.72 um (7.458 mm2), frozen with the RTL
core                     (4.80, 7.56) to (6084.96, 1217.16) um
lanes                    four ``kilkee_lane``, 1176.96 x 1209.60 um each
routing layers           Metal1 to TopMetal2
supplies                 ``VDD`` and ``VSS``, 1.2 V, no ring
clocks                   ``clk`` 140 MHz, ``clk_reg`` 40 MHz
=======================  ==================================================

The block routes on every layer up to TopMetal2, and its abstract obstructs
the whole outline on every layer. No chip wire may cross it on any layer, so
the chip's straps and signals must go round the strip.

Orientation
~~~~~~~~~~~

The block is laid out and signed off in R0, and we recommend R0. A mirror
keeps every layer in its preferred direction, so MX, MY and R180 are
possible, but none of them has been laid out or checked:

* MX swaps the sample and result edges, against the floorplan's data flow.
  The supply pins stand at the same x on both edges, so the feed is
  unchanged. The height is not a multiple of the 4 um TopMetal2 pitch, so
  the register port's pins then sit 0.72 um off the block's own TopMetal2
  grid unless the block is placed to suit.
* MY and R180 move the register port to the west edge. Only the lanes and
  the trunk are symmetric about the strip's middle, and the top's own
  TopMetal1 straps do not mirror onto straps of the same net. The width is a
  whole number of Metal2 pitches but not of TopMetal1 pitches, so ``clk``
  then falls 0.76 um off the TopMetal1 grid (2.28 um) wherever the block
  stands on the Metal2 grid (0.48 um).
* R90 and R270 are not supported, because they turn every routing layer
  against its preferred direction.

Pins
----

Signal pins are read from the routed top of the release run. Positions are pin centres from the block's lower
left corner, a bus runs from bit 0 at the west or south end, and the pitch
is in um (8+ where a track is skipped).

=================================  =====  ==========  ======================  =====
pins                               edge   layer       x or y (um)             pitch
=================================  =====  ==========  ======================  =====
``clk``                            south  TopMetal1   x 3045.26
``smp_valid``, ``smp_i[15:0]``,    south  Metal2      x 3123.84 to 3200.64    2.4
``smp_q[15:0]``
``rst_n``, ``test_mode``,          south  Metal2      x 3227.04 to 3255.84    2.4
``scan_en``, ``scan_in[9:0]``
``res_valid``, ``res_data[23:0]``  north  Metal2      x 3123.84 to 3181.44    2.4
``scan_out[9:0]``                  north  Metal2      x 3207.84 to 3229.44    2.4
``rst_reg_n``                      south  Metal2      x 4888.32
``clk_reg``, ``reg_req``,          east   TopMetal2   y 58.00 to 298.00       8+
``reg_we``, ``reg_addr[15:0]``
``reg_wdata[31:0]``                east   TopMetal2   y 310.00 to 706.00      8+
``reg_ack``, ``reg_rdata[31:0]``   east   TopMetal2   y 714.00 to 1162.00     8+
=================================  =====  ==========  ======================  =====

The Metal2 pins are 0.20 um wide and reach 0.72 um into the outline, the
TopMetal2 pins are 2.0 um squares, and ``clk`` is a 1.64 um square.
``flow/kilkee_pc/pins.tcl`` places them all. The register port's pins stand
on TopMetal2 tracks, each on the lower track of a global-routing gcell row
that holds two, and 5 um or more from the TopMetal2 supply straps
(Kilkee-PC floorplan, TopMetal2 track budget). ``rst_reg_n`` enters at the south
edge in the channel between lanes 1 and 0, near the port side's logic, so
that the asynchronous reset does not run over lane 0.

Supply
------

The block has no ring. The chip feeds it along both long edges, where
``flow/kilkee_pc/supply_pins.tcl`` continues every TopMetal1 strap of the
block, the lanes' supply pins included, across the margin to the edge. Each
such stub is a supply pin, 3.2 um wide on TopMetal1. There are 260 ``VDD``
and 268 ``VSS`` pins, half on each edge, at the same x on both edges and
mostly 45.36 um apart (Kilkee-PC floorplan, Power grid). The chip's
TopMetal1 must reach every one of them at both edges.

Static IR drop is 3% of 1.2 V for each rail, 1.5% inside a lane and 1.5% at
the top, measured from the supply pins held ideal. The chip's grid must keep
its own drop up to the pins inside the chip's budget. The first full pass
fed the top at the strip's ends instead (2.37%); the present feed is measured
below.

=====================================  ======================  ===========================
figure                                 value                   run
=====================================  ======================  ===========================
power at the workload, typical         354.4 mW                release run, top
current a rail                         295 mA                  354.4 mW at 1.2 V
mean current a pin, ``VDD``, ``VSS``   1.14, 1.10 mA           295 mA over 260 and 268
                                                               pins
largest current a pin                  about 1.3 mA            Kilkee-PC floorplan,
                                       (estimate)              Supply plan
drop in a lane, its straps fed at      0.244% ``VDD``,         release run, lane
their ends only                        0.232% ``VSS``
drop at the top, fed at both edges     0.178% ``VDD``,         release run, top
                                       0.171% ``VSS``
drop with the lanes' current at their  top's cells 0.231%      eighth release run's
feed points, own check                 ``VDD``, 0.233%         layouts, make
                                       ``VSS``; lanes' feed    signoff-drop-strip
                                       points 0.000%; with
                                       the lane's own 0.244%,
                                       0.232%
drop at the top, fed at the ends       2.37% ``VDD``, 2.16%    top sign-off, 7bc3a34
(first plan)                           ``VSS``
=====================================  ======================  ===========================

The power is the mean over the top-level testbench's workload run, which
spends most of its time loading the filters. It counts each lane with the
74.95 mW of the lane's own sign-off, which is the mean over a whole dwell of
sustained traffic at lane 3's position, so the top's figure leans to the
high side. It leaves out glitch power, so it is an estimate. Peak and dynamic current were not
analysed. The drop
estimates assume that the chip feeds every pin on both edges. The
floorplan's arithmetic keeps the top inside its share with one edge missing,
but no run has measured that case.

Metal density
~~~~~~~~~~~~~

Both levels carry the layout flow's own metal fill, the finish stage's
density fill with the platform's rules: the lane on Metal1 to TopMetal1
(100,638 shapes), the top on Metal1 to TopMetal2 (132,940 shapes in release
1.1; 132,850 in release 1.2's ECO'd top at commit d96c7b2, 132,858 since
commit ab4daa2, whose ECO puts 8 of the 90 shapes that it removes beside its
new routes back). It stands in each routed DEF's FILLS section and in the
merged GDS on datatype 22 of each metal layer (Metal1 8/22 to TopMetal2
134/22, in the cells ``kilkee_lane_DEF_FILL`` and ``kilkee_pc_DEF_FILL``);
there is no Activ or GatPoly fill. The kit's density rules, which read the
drawing and that fill together, were run on the lane's GDS and on each top
GDS (runs record "Stricter antenna deck and the kit's density rules",
section "Fill in the layouts", counted at commit 247403d): Activ and Metal1
to Metal5 stand below the kit's global minima at both levels even with the
block's fill (top, both releases: Activ 31.3%, Metal1 27.5%, Metal2 21.8%,
Metal3 27.0%, Metal4 29.1%, Metal5 33.7%, against 35%), with windowed minima
missed on Metal1 to Metal3 (and on Metal4 in one window of release 1.1's
top); TopMetal1 (29.8%) and TopMetal2 (29.7%) meet their 25% only with it,
and no maximum is reached. Without the fill, Metal2 to Metal5 of the top
would stand at 12.8%, 14.3%, 12.7% and 6.9%. The chip's fill and density
checks must therefore run over the block's area on the merged GDS, and not
skip it as the abstract's obstruction would suggest; the chip's fill has to
keep the kit's spacing to the block's fill shapes too. Fill that the chip
adds there raises the block's wire capacitance, which no run here includes.

Clocks
------

``clk`` enters on TopMetal1 at the south edge, at the strip's horizontal
middle, and climbs on TopMetal1 to the root buffer in band B at 612.36 um.
The root drives a TopMetal2 trunk to one node in each channel and a branch
for the top's own registers (Kilkee-PC specification, Clock tree). The
insertion from the clock pin to the registers of both levels, timed flat
with sign-off's parasitics in the release run, is:

=======================  ======================  ======================  =======
mode                     slow, 1.08 V, 125 C     fast, 1.32 V, -40 C     limit
=======================  ======================  ======================  =======
``func``                 1.965 to 2.178 ns       0.794 to 0.900 ns       5.1 ns
``shift``, ``capture``   1.883 to 2.178 ns       0.748 to 0.900 ns       5.1 ns
=======================  ======================  ======================  =======

The four lane taps spread over 0.3 ps at slow and 0.2 ps at fast in the
same run (the tree script's own figures: 0.1 ps and 0.0 ps). In ``shift`` and ``capture`` the register port's 81
registers join ``clk`` through the clock mux, which widens the range.

``clk_reg`` enters on TopMetal2 at the east edge and crosses lanes 0 and 1
to the register port in the center. It reaches only those 81 registers, and
only in ``func``; in ``shift`` and ``capture`` it must be stopped. The scan
shift clock is ``clk`` itself at 25 MHz or slower. The block's Liberty views
give each clock pin's insertion as its clock tree path, so a chip-level tree
can balance its own registers against them.

Port budgets
------------

The budgets are those of the mode constraints (``constraints/kilkee_pc_*.sdc``),
held to ``signoff/kilkee_pc.limits.toml`` and ``signoff/kilkee_pc.toml``.
Every mode uses 0.2 ns setup and 0.05 ns hold uncertainty, 5% derates, an
``sg13g2_buf_4`` driving each input and 10 fF on each output. A range gives
the minimum and the maximum delay.

============================  =====  ====================  ====================  ====================
ports                         dir    ``func``              ``shift``             ``capture``
============================  =====  ====================  ====================  ====================
clock ``clk``                        7.142 ns              40.0 ns               40.0 ns
clock ``clk_reg``                    25.0 ns               stopped               stopped
``smp_*``                     in     0.0 to 2.5 ns, clk    as ``func``           as ``func``
``res_*``                     out    0.0 to 3.2 ns, clk    as ``func``           as ``func``
``reg_*``                     both   0.0 to 10.0 ns,       0.0 to 10.0 ns, clk   0.0 to 10.0 ns, clk
                                     clk_reg
``scan_in``, ``scan_out``     both   0.0 to 1.786 ns       0.0 to 10.0 ns        0.0 to 10.0 ns
                                     (25% of the period)
``rst_n``, ``rst_reg_n``      in     5.0 ns to the         held 1                held 1
                                     synchronizers
``test_mode``                 in     held 0                held 1                held 1
``scan_en``                   in     held 0                held 1                held 0
============================  =====  ====================  ====================  ====================

Every delay counts from the mean arrival of its clock at the block's
registers, not from the clock pin. An input may reach its pin up to the
maximum after the clock edge reaches the registers, and must not change
before the minimum. An output is valid at its pin by the period less the
maximum after the mean arrival, and does not change before the minimum.
Seen from the clock pin, every figure moves by the mean insertion:

=======  ======================  ======================  =============================
corner   ``clk``, mean arrival   ``clk_reg``, mean       run
                                 arrival
=======  ======================  ======================  =============================
slow     2.065 ns                1.169 ns                release run, top, func
typical  1.281 ns                0.735 ns                release run, top, func
fast     0.847 ns                0.487 ns                release run, top, func
=======  ======================  ======================  =============================

For example, a sample may reach ``smp_*`` up to 4.565 ns after the ``clk``
edge at the pin at the slow corner, and must stay stable until 0.847 ns
after that edge at the fast corner. ``res_*`` is valid 6.007 ns after the
edge at the pin at the slow corner and changes no earlier than 0.847 ns
after it at the fast corner. A chip whose registers on these ports are
balanced to the block's mean arrival gets the budgets as they stand.

Resets
------

``rst_n`` resets the core and ``rst_reg_n`` the register port's side. Both
are active low, asserted asynchronously and released through a two-flop
synchronizer in each domain, and each lane synchronizes ``rst_n`` itself.
Both clocks must run during a reset, because the minimum lengths count
cycles of each (Kilkee-PC specification, Minimum reset lengths).
``clk_reg`` may stop while no transfer or reset is in progress.

===============  ===================  ======================================================
reset            minimum              what it does alone
===============  ===================  ======================================================
``rst_n``        200 ns               Clears CTRL, STATUS, the ring, the lanes and the result
                                      port. An acknowledge already given stays high until
                                      ``reg_req`` falls, and its access is not repeated. An
                                      access in flight is dropped and carried out after the
                                      reset if ``reg_req`` is still high, a second time if
                                      the core had taken it. An access whose end the port
                                      side had sampled before ``rst_n`` fell is still
                                      acknowledged in the next two ``clk_reg`` edges, and
                                      after them nothing is acknowledged until the core is
                                      out of reset (interface notes, Resets).
                                      Filter contents become undefined, and software must
                                      reload them before the next dwell.
``rst_reg_n``    the longer of        Clears ``reg_ack`` and the request level. An access that
                 400 ns and 16        the core has already taken completes in the core without
                 ``clk_reg`` cycles   its acknowledge. The next request is taken once the core
                                      has seen the request fall.
both             as ``rst_reg_n``     Both of the above.
===============  ===================  ======================================================

After either reset rises, the first access may start in the next ``clk_reg``
cycle. With ``test_mode`` at 1 the synchronizers pass the reset pins
straight through.

Scan
----

Every flip-flop is a scan flip-flop, and the clock gates take ``scan_en`` as
their test enable. The ten chains are stitched by location after global
placement (``flow/common/scan_stitch.tcl`` in a lane,
``flow/kilkee_pc/scan_stitch.tcl`` at the top):

======  ===============================  ======================================  ==============  ======
chain   ports                            runs through                            flops           latch
======  ===============================  ======================================  ==============  ======
0       ``scan_in[0]``, ``scan_out[0]``  top, west half of the ``clk`` branch    1,887           0
1       ``scan_in[1]``, ``scan_out[1]``  top, east half of the ``clk`` branch,   1,968 (1,969    1
                                         then the register port's side           in release
                                                                                 1.2)
2 + 2l  ``scan_in[2+2l]``,               lane ``l``, its ungated branch          2,237           0
        ``scan_out[2+2l]``
3 + 2l  ``scan_in[3+2l]``,               lane ``l``, then the magnitude unit's   2,237           1
        ``scan_out[3+2l]``               gated branch
======  ===============================  ======================================  ==============  ======

A lockup latch stands where a chain passes from one branch of the tree to
another, and no chain ends on a synchronizer's first stage. The register that
ends chain 1 depends on the placement. The longest chain takes 2,237 cycles,
89.5 us at 25 MHz.

To shift, the tester sets ``test_mode`` and ``scan_en`` to 1, holds both
resets high, stops ``clk_reg`` and runs ``clk`` at 25 MHz or slower.
``scan_in`` is taken on the rising edge of ``clk``. To capture, it keeps
``test_mode`` at 1, sets ``scan_en`` to 0 and pulses ``clk`` at the same
rate, and every register captures on ``clk``. The tester changes
``test_mode``, ``scan_en`` and the resets only between shift bursts. Sign-off
holds them constant in each mode, and only the layout flow bounds them, at
20 ns, half the shift cycle.

The scan shift simulation of the routed netlists
(``tests/scan/kilkee_pc_scan_tb.sv``) shifted a pattern through all ten
chains at 25 MHz with the lengths above, and fails as it must with
``scan_en`` held low (release run). Capture is timed by
sign-off in the ``capture`` mode but was not simulated, and no test patterns
or fault coverage were produced.

Clock tree scripts
------------------

The scripts that build the trunk, balance the top's branch and measure the
tap spread are listed in the Kilkee-PC specification (Tree scripts). They
find the lanes, their clock pins, the channels and the top's registers by
query, so they run unchanged on another outline that keeps four lanes in two
mirrored pairs about the strip's middle. For a derivative:

1. Synthesize both levels and run ``make outline``, which writes both
   levels' die and core and the channel and center widths to
   ``flow/outline.mk`` (``scripts/outline.py``). ``flow/kilkee_pc/macros.tcl``
   then spaces the RAM column so that band B, where the root stands, is
   centred on the strip's middle for any height.
2. Check that the lane's clock pin, which ``flow/kilkee_lane/pins.tcl``
   puts at mid-height on a Metal3 track, falls inside band B. The root and
   the branch head are placed at its height and must land on a row there.
3. Set ``TOP_STRAP_OFFSET`` in ``flow/kilkee_pc/config.mk``, which counts
   from the core's south edge, so that the TopMetal2 straps stay centred on
   tracks. The register port needs 85 gcell rows that hold two TopMetal2
   tracks clear of the straps (Kilkee-PC floorplan, TopMetal2 track budget).
4. Build the lane's views first (``make lane-views``), because the balance
   reads the lane's insertion from them.
5. Run ``make cts-top``. Its log gives the root's distance from the
   strip's middle, the delay stages and the offset between the lanes' and
   the top's registers at each corner.
6. Finish the top and run ``make clock-taps-top``, which fails above 80 ps
   of tap spread or 5.1 ns of insertion at slow or fast.

These are fixed in the scripts and must be changed by hand if needed:

* the cells: ``sg13g2_buf_16`` at the root, ``sg13g2_buf_8`` at the nodes
  and the branch head, and at most 40 ``sg13g2_buf_4`` delay stages. The
  arms are 1843.20 um long here (runs record "Top: clock trunk, tree and
  route"), and a longer strip may need stronger nodes or repeaters, which
  the script does not add.
* exactly two channels, each with two facing lane clock pins within 100 um,
  and their midpoint within 50 um of the strip's middle.
* exactly one gate on the top's branch, the clock mux's test leg, and the
  trunk's layers (``flow/kilkee_pc/trunk_layers.tcl``).

Views
-----

``make views`` writes the views of both levels from their routed databases
(the top's after its ECO stage) into ``build/views/NAME``, with NAME
``kilkee_lane`` or ``kilkee_pc``, and reads them back once in a fresh
session, which links the top's netlist with the lane's views and fails on
anything that it cannot read. ``make signoff`` ends with this step.

==================  ==============================  ==========================================
view                file                            written from
==================  ==============================  ==========================================
layout              NAME.gds                        the routed GDS, copied
abstract            NAME.lef                        the database, blocked on every layer used
timing              NAME_slow/typ/fast.lib          NAME_views.sdc, one session a corner
parasitics          NAME_slow/typ/fast.spef         the same session as the corner's Liberty
simulation netlist  NAME.v                          the database, without fill and antenna cells
LVS netlist         NAME_lvs.v                      the database, every cell with its supplies
constraints         NAME_func/shift(/capture).sdc   the mode's SDC with its sources written in
==================  ==============================  ==========================================

The top's Liberty views are written from an SDC without driving cells, so
that the clock port's driver does not enter every arc. The kit has one RC
rule set, so the three SPEF files carry the same nominal parasitics, and
they name the antenna diodes' pins, so they go with ``NAME_lvs.v``. The
mode SDCs still source the sign-off command's SDC helper for their
derates.

Not checked
-----------

* The top's own sign-off times each lane through its Liberty view, written
  with the nominal extraction rules, so those slacks are estimates. The flat
  timing reads both levels' netlists and parasitics, at slow and fast only.
* The top's IR drop takes each lane's current in at one point; the drop
  along a lane's own straps is measured in the lane's run, which feeds them
  only at their ends, and the two figures are added, not solved together.
  Dynamic drop and electromigration were not analysed.
* The power rests on each lane's own figure and leaves out glitch power.
* Metal density was checked once, without fill, and misses the kit's
  minima on Activ and Metal1 to Metal5 (see Metal density). The stricter
  antenna deck found nothing at either level, in a run outside
  ``make signoff``.
* The release run checks the top with the kit's main deck. The extra rules
  ran on the same layout, outside ``make signoff``, and found nothing (runs
  record "Top DRC with the kit's extra rules").
* No orientation other than R0 was laid out or checked.
* Mode changes are bounded only in the layout flow, and capture was not
  simulated.
* The lane is signed off on its own testbench at its own ports (interface
  notes, Lane ports), which drives waits that the top never gives. The
  top-level testbench checks the four copies in place.
