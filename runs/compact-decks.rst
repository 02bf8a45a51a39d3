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
