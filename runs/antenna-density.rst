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
on the same GDS files. The block holds no fill of its own, so the rules that
ask for a minimum density fail on most layers; none of the maxima is
reached.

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
minima, as the integration notes ask; the block was not filled or checked
with fill.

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
