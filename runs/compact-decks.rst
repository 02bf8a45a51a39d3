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
