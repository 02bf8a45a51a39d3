Compact top: the kit's extra DRC rules, stricter antenna deck and density
=========================================================================

The three decks that the release run leaves out were run once on the compact
top's GDS of commit 890c85a (routed DEF MD5 a1134c9dde26ede732aaac3ba7af10bb),
with KLayout 0.30.8, beside other runs on the same machine, as they were run
on the strip (records "Top DRC with the kit's extra rules" and "Stricter
antenna deck and the kit's density rules"). None of them is part of ``make
signoff``. A first run of the two KLayout decks on the layout of commit
8a3ae6c gave the same markers (0 and 64).

The extra rules ran as a sign-off run of a DRC-only configuration
(``signoff run signoff/kilkee_pc_compact_drc.toml --only drc -j 1``), as on
the strip. The extra rules alone took 104 minutes on one core, beside the
other two decks, a sign-off record run and, later, the release run::

   PASS  drc          3 of 3 items passed, 7204 s
           note: black boxes, not checked inside: kilkee_lane (passed in build/signoff/kilkee_lane/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; 0 markers

==================  ==========  =============  ===================================================
deck                time        memory         result
==================  ==========  =============  ===================================================
kit's extra rules   120 min 6   4.9 GB         0 markers in 862 rules (the kit's main deck and
                                               its extra rules, sign-off command at ``-j 1``)
stricter antenna    16 min 2    3.2 GB         0 markers (31 rules)
kit's density       21 min 35   2.9 GB         64 markers: AFil.g, M1.j to M5.j, M1Fil.h 1,
                                               M2Fil.h 36, M3Fil.h 19, M4Fil.h 2
==================  ==========  =============  ===================================================

The stricter antenna deck is the kit's ``antenna.drc`` changed at run time,
outside the repository, so that only a diode on the net itself excuses its
ratio, as in the strip's record. The compact top's GDS holds the four lanes,
so the run covers every net that crosses a lane's edge.

The compact top runs the strip's finish stage, so its GDS carries the same
kind of metal fill (datatype 22, record "Stricter antenna deck and the kit's
density rules", Fill in the layouts), and the density deck reads it with
the wires. Its global densities, beside the strip's release 1.1 top from
that record:

=========  =========  ============  ==========
layer      compact    kit's range   strip
=========  =========  ============  ==========
Activ      31.40%     35 to 55%     31.34%
GatPoly    18.59%     15% at least  18.64%
Metal1     28.04%     35 to 60%     27.54%
Metal2     21.84%     35 to 60%     21.83%
Metal3     27.06%     35 to 60%     26.98%
Metal4     29.82%     35 to 60%     29.06%
Metal5     33.49%     35 to 60%     33.70%
TopMetal1  30.10%     25 to 70%     29.83%
TopMetal2  37.95%     25 to 70%     29.68%
=========  =========  ============  ==========

As in the strip, Activ and Metal1 to Metal5 stay below the kit's minima,
and the windowed minima are missed on Metal1 to Metal4, mostly over the
lanes. The chip's own fill and density check must cover the block's area.

Compact base and metal revision: the kit's extra DRC rules, stricter antenna deck and density
=============================================================================================

The same three decks ran once on the compact base of release 1.4 (routed
DEF MD5 230b720692bcc2df4d5847bb13451ab1, commit d6178d9) and on its metal
revision to version 3 (DEF MD5 472c2bc61c70fba472442ac6fe1b3f90), from
copies of their GDS, with KLayout 0.30.8, beside the sign-off's record runs,
CI and the release run on the same machine. None of them is part of ``make
signoff``. The extra rules ran as sign-off runs of DRC-only configurations
(``signoff run signoff/kilkee_pc_compact_drc.toml --only drc -j 1`` and the
revision's ``signoff/kilkee_pc_compact_v3_drc.toml``)::

   PASS  drc          3 of 3 items passed, 6953 s
           note: black boxes, not checked inside: kilkee_lane (passed in build/signoff/kilkee_lane/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   deck: ran 862 KLayout rules; 0 markers (6988 s for the revision)

==================  ===========================  ===========================
deck                compact base                 metal revision
==================  ===========================  ===========================
kit's extra rules   0 markers in 862 rules,      0 markers in 862 rules,
                    116 min (sign-off at -j 1)   116 min (sign-off at -j 1)
stricter antenna    0 markers in 31 rules,       0 markers in 31 rules,
                    16 min 8, 3.4 GB             16 min 13, 3.3 GB
kit's density       64 markers, 21 min 25,       64 markers, 21 min 18,
                    3.0 GB                       2.9 GB
==================  ===========================  ===========================

The density markers are release 1.3's, rule for rule: AFil.g, M1.j to M5.j,
M1Fil.h 1, M2Fil.h 36, M3Fil.h 19, M4Fil.h 2. The revision's 9 spare cells
and 22 rerouted nets move no global density by 0.01 point. Against release
1.3 only TopMetal2 moves, from 37.95% to 47.86%, with the band's 10 um
straps:

=========  =============  ============  ==========
layer      release 1.4    kit's range   1.3
=========  =============  ============  ==========
Activ      31.40%         35 to 55%     31.40%
GatPoly    18.58%         15% at least  18.59%
Metal1     28.04%         35 to 60%     28.04%
Metal2     21.84%         35 to 60%     21.84%
Metal3     27.05%         35 to 60%     27.06%
Metal4     29.80%         35 to 60%     29.82%
Metal5     33.49%         35 to 60%     33.49%
TopMetal1  30.06%         25 to 70%     30.10%
TopMetal2  47.86%         25 to 70%     37.95%
=========  =============  ============  ==========

The stricter antenna deck is made at run time as for release 1.3. Both GDS
hold the four lanes, so the run covers every net that crosses a lane's edge
and the revision's new routes.

Compact low-power top: the kit's extra DRC rules, stricter antenna deck and density
===================================================================================

The same three decks ran once on the compact low-power top of release 1.5
(configuration ``kilkee_pc-compact-low_power``, routed DEF MD5
cbf0fb65bcea0599a2f4846d32a7bd58, low-power lane DEF MD5
2cc30e9e8a28688718157d2aed5a6fe4). They ran from copies of the build's files
taken before the runs started, with KLayout 0.30.8, beside a sign-off record
run of the same top and other runs on the machine. None of them is part of
``make signoff``.

The extra rules ran as a sign-off run of the DRC-only configuration
(``signoff run signoff/kilkee_pc_compact_low_power_drc.toml --only drc -j
1``, commit 108ac8b). For the lanes it reads the low-power lane's own
sign-off report, copied once its verdict read PASS. That report was made on
the same lane DEF and GDS as the copies used here::

   PASS  drc          3 of 3 items passed, 6862 s
           note: black boxes, not checked inside: kilkee_lane (passed in build/signoff/kilkee_lane_low_power/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; 0 markers

The other two decks read the flow's merged GDS of the top
(``build/low_power/compact/eco/kilkee_pc.gds``, MD5
9f1303aa5c12fa493289b12bd62cf402), which holds the four low-power lanes, as
for release 1.4. The stricter antenna deck was made at run time from the
kit's ``antenna.drc`` with the same two changes, and it came out byte for
byte equal to the deck that release 1.4 used. Both decks ran with ``-rd
threads=1`` to keep the three runs to one core each, where release 1.4's ran
with the decks' default of 15 threads. The antenna deck uses one core either
way. The density deck had 133% of a core on the base (21 min 25) and takes
about 6 minutes longer on one thread.

==================  ==========  ========  ==================================================
deck                time        memory    result
==================  ==========  ========  ==================================================
kit's extra rules   114 min 24  4.9 GB    0 markers in 862 rules (sign-off at ``-j 1``)
stricter antenna    15 min 17   3.0 GB    0 markers in 31 rules
kit's density       27 min 49   1.7 GB    71 markers: AFil.g, M1.j to M5.j, M2Fil.h 37,
                                          M3Fil.h 18, M4Fil.h 10
==================  ==========  ========  ==================================================

Against the compact base's 64 density markers, the single M1Fil.h window is
gone, M2Fil.h gains one window and M3Fil.h loses one, and M4Fil.h (Metal4
below 25% in an 800 by 800 um window) rises from 2 windows to 10. Nine of
the ten lie over the lanes along the block's lower and upper edges. The
tenth, from (800, 1200) to (1600, 2000) um, lies mostly over the band
between the lanes.

=========  ===========  ============  =============
layer      low power    kit's range   compact base
=========  ===========  ============  =============
Activ      31.63%       35 to 55%     31.40%
GatPoly    18.52%       15% at least  18.58%
Metal1     28.33%       35 to 60%     28.04%
Metal2     21.46%       35 to 60%     21.84%
Metal3     26.41%       35 to 60%     27.05%
Metal4     28.17%       35 to 60%     29.80%
Metal5     31.94%       35 to 60%     33.49%
TopMetal1  29.95%       25 to 70%     30.06%
TopMetal2  47.69%       25 to 70%     47.86%
=========  ===========  ============  =============

Metal4 and Metal5 lose about 1.6 points because the low-power layouts hold
less metal fill. The density deck's log counts fewer fill polygons on Metal2 to
TopMetal2 than on the base (Metal4 112,007 against 127,004, Metal5 179,687
against 195,771). Summed with KLayout's Python module on both GDS, the
Metal4 fill covers 1,120,070 um2 against 1,270,040 um2, which is 2.0 points
of the block's 7,422,200 um2, and the wires give back about 0.4 point. About
three quarters of the lost Metal4 fill lies inside the lanes (22,277 shapes
in each against 25,180). The minima of Activ and Metal1 to Metal5 stay
unmet as before, and the chip's own fill and density check must cover the
block's area.

Nothing failed to run. The sign-off run checked only DRC, with the lanes and
the RAM as black boxes and density left to the density deck, and its other
checks were not run. The stricter antenna deck has still not been seen to
fail on a layout without the diodes.

160 MHz compact block: the kit's extra DRC rules, stricter antenna deck and density
====================================================================================

The same three decks ran once on the 160 MHz block of release 1.6 (routed
DEF MD5 4f3503b61a4e023b4cb877a5e5bfdb58, 160 MHz lane DEF MD5
36b26aa0f6581ae0a961a406da725a8c), from the working build of its record runs,
beside those runs. None of them is part of ``make signoff``. The extra
rules ran as a sign-off run of the DRC-only configuration (``signoff run
signoff/kilkee_pc_compact_160_drc.toml --only drc -j 1``), which reads the
160 MHz lane's record run report (PASS, on the same lane DEF and GDS) for
the lanes, with the RAM as a black box and density left to the density
deck, beside the release run and CI. The stricter
antenna and density decks read a copy of the flow's merged GDS of the top
(``build/grade_160/compact/eco/kilkee_pc.gds``, MD5
49e3fe2181f3bb651fddd70fea599d9e), which holds the four lanes. The
antenna deck was made at run time as before and equals release 1.5's byte
for byte; both ran with ``-rd threads=1``.

==================  ==========  ========  ==================================================
deck                time        memory    result
==================  ==========  ========  ==================================================
kit's extra rules   116 min 10  4.9 GB    0 markers in 862 rules (sign-off at ``-j 1``)
stricter antenna    15 min 15   3.2 GB    0 markers (31 rules)
kit's density       28 min 59   1.7 GB    77 markers: AFil.g, M1.j to M5.j, M1Fil.h 1,
                                          M2Fil.h 38, M3Fil.h 18, M4Fil.h 14
==================  ==========  ========  ==================================================

=========  ===========  ============  =============
layer      160 MHz      kit's range   low power
=========  ===========  ============  =============
Activ      31.73%       35 to 55%     31.63%
GatPoly    18.48%       15% at least  18.52%
Metal1     28.45%       35 to 60%     28.33%
Metal2     21.67%       35 to 60%     21.46%
Metal3     26.47%       35 to 60%     26.41%
Metal4     27.90%       35 to 60%     28.17%
Metal5     31.35%       35 to 60%     31.94%
TopMetal1  29.90%       25 to 70%     29.95%
TopMetal2  47.76%       25 to 70%     47.69%
=========  ===========  ============  =============

Against release 1.5's 71 markers, M1Fil.h returns in one window, M2Fil.h
gains one window and M4Fil.h four. Metal4 and Metal5 lie 0.3 and 0.6 point
lower, as the fill over the new layouts differs. The minima of Activ and
Metal1 to Metal5 stay unmet as before, and the chip's own fill and density
check must cover the block's area.
