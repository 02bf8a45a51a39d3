Stricter antenna deck and the kit's density rules
=================================================

Two checks that the sign-off command does not make were run once on the
release run's layouts (commit f21d2c4; top routed DEF MD5
ee7b6ef0ad16ced79e379a1029a443f9), with KLayout 0.30.8, beside other runs on
the same machine. Both were run by hand from the kit's decks; neither is part
of ``make signoff``.

Antenna rules with the lane's edge counted
------------------------------------------

The lane's abstract carries no antenna values, so the top's check sees
nothing of the gates and drivers behind a lane's pins, and the kit's antenna
deck passes a net whose driver only a higher metal joins. The top puts an
antenna diode beside each lane input and beside each gate that a lane output
drives (``flow/kilkee_pc/antenna_cells.tcl``). To see that this holds, the
kit's ``antenna.drc`` was run in a copy changed at run time, outside the
repository, so that only a diode on the net itself excuses its ratio (the
change that the machine's notes give: the diode test forced off and each
ratio set to 0 only where the net has a diode of over 0.16 um2).

=======  ==================  ========  ========  =====================
layout   polygons            rules     markers   time, memory
=======  ==================  ========  ========  =====================
lane     12.8 million        31        0         7 min 21 s, 2.1 GB
top      124.2 million       31        0         15 min 32 s, 3.3 GB
=======  ==================  ========  ========  =====================

The top's GDS holds the four lanes, so its run covers every net that
crosses a lane's edge, from the gate inside to the driver outside and back.
The changed deck was not seen to fail on a layout without the diodes; the
zero rests on the kit's rule code with the two changes above.

Density
-------

The kit's ``density.drc`` (global and windowed density of each layer) was run
on the same GDS files. It reads each metal layer's drawing together with its
fill (datatype 22), and both levels carry the layout flow's own metal fill
(section "Fill in the layouts" below), so the figures here include it. Even
so, the rules that ask for a minimum density fail on most layers; none of
the maxima is reached.

=========  ==========  ==========  ============  ============================
layer      lane        top         kit's range   windowed rules with markers
=========  ==========  ==========  ============  ============================
Activ      31.90%      31.34%      35 to 55%     none
GatPoly    19.02%      18.64%      15% at least  none
Metal1     27.67%      27.54%      35 to 60%     M1Fil.h: top 4
Metal2     21.16%      21.77%      35 to 60%     M2Fil.h: lane 6, top 39
Metal3     26.45%      27.01%      35 to 60%     M3Fil.h: lane 3, top 21
Metal4     29.34%      29.10%      35 to 60%     none
Metal5     33.89%      33.63%      35 to 60%     none
TopMetal1  30.67%      29.89%      25 to 70%     none
TopMetal2  0.00%       29.34%      25 to 70%     none
=========  ==========  ==========  ============  ============================

Markers: lane 16 (AFil.g, M1.j to M5.j, TM2.c, M2Fil.h 6, M3Fil.h 3), top
70 (AFil.g, M1.j to M5.j, M1Fil.h 4, M2Fil.h 39, M3Fil.h 21). The runs took
3 min 51 s (lane) and 17 min 50 s (top). The lane's TopMetal2 is empty by
design, since the top owns that layer over the lanes. The chip's fill step
must bring Activ and Metal1 to Metal5 of the block's area to the kit's
minima, as the integration notes ask, beside the fill that the block already
holds on Metal1 to TopMetal2. (This paragraph said at first that the block
held no fill of its own and was not checked with fill; the fill count below
shows that it holds the flow's fill and that these figures include it.)

The top's new layout
--------------------

The third release run changed the top's layout (record "Third release run").
Both decks ran once more on its GDS, from a clean build of commit 2ff4fa3
whose routed DEF equals that run's (MD5 2c6663225cb039eecf6d3e293e6ebc18), beside other runs on the
same machine. The lane's GDS did not change, so its figures above stand.

==================  ==========  =========================================================
deck                time        result
==================  ==========  =========================================================
stricter antenna    17 min 34   0 markers
kit's density       20 min 24   73 markers: AFil.g, M1.j to M5.j, M1Fil.h 4, M2Fil.h 39,
                                M3Fil.h 23, M4Fil.h 1
==================  ==========  =========================================================

Global densities are within 0.1 point of the first layout's (Activ 31.34%,
Metal2 21.83%, Metal3 26.98%, Metal4 29.06%, TopMetal2 29.68%); the minima
stay unmet for the same reason, and the chip's fill must cover them.

The ECO'd top (release 1.2)
---------------------------

Both decks ran once on the ECO'd top of the fifth release run (commit
d96c7b2; routed DEF MD5 c4e6ce64933c0787fe1cd31398903b52), from a copy of
its GDS, from the checkout of commit b9d2b49 (no file of the repository
enters these decks), side by side with each other and the kit's extra DRC
rules on the same GDS (runs record "Top DRC with the kit's extra rules"),
while other sessions loaded the machine: the stricter antenna deck made at
run time outside the repository as the machine's notes give it (``signoff
help closing``, section ihp-sg13g2), each with ``-rd threads=1``.

==================  ==============================  ============================================
deck                time, memory                    result
==================  ==============================  ============================================
stricter antenna    03:19 to 03:35, 16 min 4 s,     0 markers in 31 rules
                    3.0 GB
kit's density       03:19 to 03:48, 29 min 22 s,    72 markers: AFil.g, M1.j to M5.j, M1Fil.h 4,
                    1.7 GB                          M2Fil.h 39, M3Fil.h 23
==================  ==============================  ============================================

The density deck's global figures equal release 1.1's top to 0.01 point
(Activ 31.34%, GatPoly 18.64%, Metal1 27.54%, Metal2 21.83%, Metal3 26.98%,
Metal4 29.06%, Metal5 33.70%, TopMetal1 29.83%, TopMetal2 29.68%). The
markers are those of release 1.1's top but its single M4Fil.h window (Metal4
under 25% in one 800 by 800 um window). That window is the one from (3200,
0) to (4000, 800) um, over the ECO's new routes: a count of Metal4 with its
fill in the deck's windows (``scripts/density_windows.py --layer 50``, run
again on the sixth release run's GDS of both tops) gives it 24.989% on
release 1.1's top and 25.012% on the ECO'd top, whose new Metal4 wires raise
it past 25%; the Metal4 fill that the ECO
took out lies outside it. Every other window is at 25.095% or more on both.
The ECO of commit ab4daa2 (DEF MD5 f6438d0db5376983fbea0d2d73471c7e) adds 8
fill shapes to this layout and changes nothing else. Both decks ran on its
GDS as well, the same way, from 05:10 beside the kit's extra DRC rules: the
stricter antenna deck found 0 markers in 31 rules (18 min 9 s, 3.0 GB), and
the density deck the same 72 markers and the same global figures as above
(29 min 5 s, 1.7 GB).

Fill in the layouts
-------------------

The records disagreed on fill: the density section above said that the block
held no fill of its own, and the ECO's record ("ECO of the routed top for
STATUS.done") that the release top's metal fill is in its database. Counted
with ``flow/eco/fill_census.py`` (commit 247403d) on the layouts of the
fifth release run (commit d96c7b2: lane 9f7f5bc3bd48013471c4923424a541be,
release 1.1 top 2c6663225cb039eecf6d3e293e6ebc18, release 1.2 top
c4e6ce64933c0787fe1cd31398903b52), the ECO's record is right. Each level's
routed DEF has a FILLS section, the finish stage's density fill
(``density_fill`` with the platform's ``fill.json``; the lane's own copy
leaves out TopMetal2), and its merged GDS carries the same shapes on
datatype 22 of each metal layer (Metal1 8/22, Metal2 10/22, Metal3 30/22,
Metal4 50/22, Metal5 67/22, TopMetal1 126/22, TopMetal2 134/22), in a cell
of their own (``kilkee_lane_DEF_FILL``, ``kilkee_pc_DEF_FILL``). Neither
level has Activ or GatPoly fill (no 1/22 or 5/22). The shapes are 2 by 5 um
on Metal1 to Metal5 and 5 by 10 um on the top two layers, and none overlaps
the drawing.

Fill shapes in each routed DEF, which the GDS of that level holds one for one:

=========  ==========  ================  ==================
layer      lane        top, release 1.1  top, release 1.2
=========  ==========  ================  ==================
Metal1     974         3,864             3,864
Metal2     12,649      16,419            16,409
Metal3     18,198      21,823            21,811
Metal4     25,180      21,708            21,684
Metal5     38,853      44,685            44,641
TopMetal1  4,784       3,004             3,004
TopMetal2  0           21,437            21,437
all        100,638     132,940           132,850
=========  ==========  ================  ==================

The top's GDS holds its own fill and the four lanes' (535,492 shapes in all
at release 1.1). Release 1.2's column is release 1.1's less the 90 shapes
that the ECO took out beside its new routes (10 on Metal2, 12 on Metal3, 24
on Metal4, 44 on Metal5); no other fill shape differs. Since commit ab4daa2
the ECO puts 8 of them back (Metal3 21,812, Metal4 21,690, Metal5 44,642,
132,858 in all; ECO'd DEF MD5 f6438d0db5376983fbea0d2d73471c7e), and its
densities are those of the column below to 0.01 point.

Global density of each layer in percent, as the kit's deck takes it (drawing
joined with fill, over the layout's extent; these equal the deck's own
figures to 0.01 point) and of the drawing alone:

=========  ===============  ================  ================  =========
layer      lane, with /     top, release      top, release      kit's
           without fill     1.1               1.2               minimum
=========  ===============  ================  ================  =========
Activ      31.90 / 31.90    31.34 / 31.34     31.34 / 31.34     35
GatPoly    19.02 / 19.02    18.64 / 18.64     18.64 / 18.64     15
Metal1     27.67 / 26.99    27.54 / 26.50     27.54 / 26.50     35
Metal2     21.16 / 12.27    21.83 / 12.84     21.83 / 12.84     35
Metal3     26.45 / 13.67    26.98 / 14.29     26.98 / 14.29     35
Metal4     29.34 / 11.65    29.06 / 12.65     29.06 / 12.65     35
Metal5     33.89 / 6.60     33.70 / 6.87      33.70 / 6.88      35
TopMetal1  30.67 / 13.87    29.83 / 14.99     29.83 / 14.99     25
TopMetal2  0.00 / 0.00      29.68 / 15.31     29.68 / 15.31     25
=========  ===============  ================  ================  =========

Every density figure in this record therefore includes the flow's fill. It
adds 9 to 27 points on Metal2 to Metal5 and brings TopMetal1 and TopMetal2
over their 25%, which they miss without it; with it, Metal1 to Metal5 still
miss their 35%, as does Activ, which has no fill. The ECO's 90 shapes (900
um2) move no global figure by more than 0.01 point. How much more fill the
chip's fill step can put between the block's own shapes was not measured.
