Release 1.7 layouts: stricter antenna deck, density and the kit's extra rules
=============================================================================

The decks that the release run leaves out were run on the four layouts of
release 1.7, outside ``make signoff``, with KLayout 0.30.8 and ``-rd
threads=1``, on the GDS files of the working build at commit 9fe5ce0. Their
routed DEFs equal those of the tenth release run, and KLayout's layout
comparison finds their GDS files identical to the release run's (the files
differ only in their time stamps). They ran three at a time beside the
tenth release run and its record runs.

The stricter antenna deck is the kit's ``antenna.drc`` changed at run time,
outside the repository, so that only a diode on the net itself excuses a
ratio, as in the earlier records ("Compact top: the
kit's extra DRC rules, stricter antenna deck and density"). Each top's GDS
holds its four lanes, so the run covers every net that crosses a lane's
edge.

=========================  ====================  ============================================
layout                     stricter antenna      kit's density
=========================  ====================  ============================================
strip                      0 markers, 18 min     70 markers (release 1.2's layout: 72):
                                                 AFil.g, M1.j to M5.j, M1Fil.h 4, M2Fil.h 39,
                                                 M3Fil.h 20, M4Fil.h 1; 31 min
compact base               0 markers, 18 min     64 markers (release 1.4: 64): AFil.g, M1.j
                                                 to M5.j, M1Fil.h 1, M2Fil.h 36, M3Fil.h 18,
                                                 M4Fil.h 3; 34 min
compact low-power block    0 markers, 19 min     71 markers (release 1.5: 71): AFil.g, M1.j
                                                 to M5.j, M2Fil.h 37, M3Fil.h 18, M4Fil.h 10;
                                                 32 min
160 MHz compact block      0 markers, 21 min     76 markers (release 1.6: 77): AFil.g, M1.j
                                                 to M5.j, M2Fil.h 38, M3Fil.h 18, M4Fil.h 14;
                                                 31 min
=========================  ====================  ============================================

Each run took 1.6 to 3.1 GB. As before, Activ and Metal1 to Metal5 stay
below the kit's global minima and the windowed minima are missed on Metal1
to Metal4, mostly over the lanes: the chip's own fill and density check
must cover the block's area.

The kit's extra rules
---------------------

Not run to the end on any release 1.7 layout. As sign-off runs of the
DRC-only configurations (``signoff run signoff/kilkee_pc_drc.toml --only
drc -j 1``, and the compact base's), runs on the strip and the compact base
were stopped after 7 minutes, when they held 12 and 9 GB beside the release
run, and a second run on the strip alone was stopped after 37 minutes at
22 GB, to keep the memory that the release run needed. The earlier runs of
these rules found 0 markers in 862 rules on every earlier layout (records
"Top DRC with the kit's extra rules", "Compact top: the kit's extra DRC
rules, stricter antenna deck and density" and those of releases 1.5 and
1.6), and the kit's main deck, which the sign-off runs, is clean on every
release 1.7 layout.
