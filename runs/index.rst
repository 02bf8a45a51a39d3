Runs
====

One row for each run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and 200 ps setup uncertainty; before the
clock tree it uses ideal clocks and placement parasitics. Area is standard
cell area without fill; RAMs are counted apart.

===========================  =========  ==================  ==========  ============  =======  ========  =====  ======================  ==========================
run                          commit     stage reached       WNS (ns)    TNS (ns)      hold     overflow  DRC    cell area (um^2)        record
===========================  =========  ==================  ==========  ============  =======  ========  =====  ======================  ==========================
synth-width                  cf9dd78    synthesis           -1.03       n/a           n/a      n/a       n/a    lane 396,961,           First synthesis and the
                                                                                                                top 324,603             choice of DATA_WIDTH
place-1 lane                 002da61    detailed placement  -0.482      -7.42         not run  0.100     n/a    478,875                 First placement
place-1 top                  002da61    detailed placement  -0.456      -2.46         not run  0.0996    n/a    401,358                 First placement
place-2 lane                 5c50791    detailed placement  -0.265      -1.96         not run  0.0996    n/a    500,413                 Second placement
place-2 top                  5c50791    detailed placement  +0.343      0.00          not run  0.0997    n/a    424,038                 Second placement
top-route-1                  e81d5be    routed, GDS         +0.649      0.000         +0.205   1 edge    0      445,005                 Top: clock trunk, tree
                                                                                      fast                                              and route
                                                                                      +0.073
lane-route-1                 07207db    routed, GDS         +0.062      0.000         -0.241   2 edges   0      521,116                 Lane: scan, clock tree,
                                                                                      fast                                              route and sign-off
signoff-lane                 d05457e    sign-off, PASS      +0.062      0.000         +0.009   none      0      521,116                 Lane sign-off
                                                                                      fast
signoff-top                  7bc3a34    sign-off, OPEN      +0.772      0.000         +0.070   none      0      443,294                 Top sign-off
flat timing                  b34b128    flat, both levels   +0.229      0.000         +0.029   n/a       n/a    n/a                     Flat timing
                                                                                      fast
top, 8 um straps             7bc3a34+   sign-off, FAIL      +0.579      0.000         +0.024   none      56     443,325                 Top sign-off (IR drop)
top, 8 um, 5 um clearance    7bc3a34+   global route        n/a         n/a           n/a      1.6% of   n/a    n/a                     Top sign-off (IR drop)
                                                                                               die
top supply, first layout     f9d37c6    sign-off, ir only   n/a         n/a           n/a      3 edges   n/a    n/a                     Top supply grid
top, port rows fixed         ee9f19f    routed, GDS         n/a         n/a           n/a      none      0      n/a                     Repeatable top layout
top, two clean builds        8f6c734,   routed, GDS, equal  +0.695      0.000         +0.065   none      0      443,650                 Repeatable top layout
                             da51c84                                                  fast
top DRC, extra rules         8f6c734    DRC only            n/a         n/a           n/a      n/a       0      n/a                     Top DRC with the kit's
                                                                                                                                        extra rules
release run, lane            f21d2c4    sign-off, release,  +0.073      0.000         +0.032   none      0      517,735                 Release run
                                        FAIL (mutants)                                fast
release run, top             f21d2c4    sign-off, release,  +0.693      0.000         +0.029   none      0      443,650                 Release run
                                        FAIL (levels)                                 fast
antenna, strict deck         f21d2c4    GDS, KLayout only   n/a         n/a           n/a      n/a       0      n/a                     Stricter antenna deck and
                                                                                                                                        the kit's density rules
density, kit's rules         f21d2c4    GDS, KLayout only   n/a         n/a           n/a      n/a       86     n/a                     Stricter antenna deck and
                                                                                                                                        the kit's density rules
lane supply fed at ends      b65d495    sign-off, power     n/a         n/a           n/a      n/a       n/a    n/a                     Lane supply fed at its
                                        and ir on f21d2c4                                                                               straps' ends
                                        layout
release run 2, lane          c470c79    sign-off, release,  +0.073      0.000         +0.032   none      0      517,735                 Second release run
                                        FAIL (mutants)                                fast
release run 2, top           c470c79    sign-off, release,  +0.693      0.000         +0.029   none      0      443,650                 Second release run
                                        FAIL (levels)                                 fast
release run 3, lane          b69e4bc    sign-off, release,  +0.073      0.000         +0.032   none      0      517,735                 Third release run
                                        FAIL (mutants)                                fast
release run 3, top           b69e4bc    sign-off, release,  +0.814      0.000         +0.040   none      0      443,782                 Third release run
                                        FAIL (levels)                                 fast
top DRC, extra rules, new    2ff4fa3    DRC only            n/a         n/a           n/a      n/a       0      n/a                     Top DRC with the kit's
top layout                                                                                                                              extra rules
antenna and density, new     2ff4fa3    GDS, KLayout only   n/a         n/a           n/a      n/a       0, 73  n/a                     Stricter antenna deck and
top layout                                                                                                                              the kit's density rules
lane, own testbench          8a05fd0,   sign-off record,    +0.073      0.000         +0.032   none      0      517,735                 Lane signed off on its
                             8bdbb62    PASS, on b69e4bc                              fast                                              own testbench
                                        layout
release run 4, lane          8bdbb62    sign-off, release,  +0.073      0.000         +0.032   none      0      517,735                 Fourth release run
                                        PASS                                          fast
release run 4, top           8bdbb62    sign-off, release,  +0.814      0.000         +0.040   none      0      443,782                 Fourth release run
                                        PASS                                          fast
ECO, STATUS.done             75d595b,   ECO of the routed   +0.814      0.000         +0.040   none      0      443,906                 ECO of the routed top for
                             d96c7b2    top, sign-off,                                fast                                              STATUS.done
                                        release, PASS
release run 5, lane          d96c7b2    sign-off, release,  +0.073      0.000         +0.032   none      0      517,735                 Fifth release run
                                        PASS                                          fast
release run 5, top           d96c7b2    sign-off, release,  +0.814      0.000         +0.040   none      0      443,782                 Fifth release run
                                        PASS                                          fast
release run 5, top 1.2       d96c7b2    sign-off, release,  +0.814      0.000         +0.040   none      0      443,906                 Fifth release run
                                        PASS                                          fast
top DRC, extra rules, ECO'd  b7535ee    DRC only, d96c7b2   n/a         n/a           n/a      n/a       0      n/a                     Top DRC with the kit's
top                                     layout                                                                                          extra rules
fill count, three layouts    247403d    DEF and GDS fill,   n/a         n/a           n/a      n/a       n/a    n/a                     Stricter antenna deck and
                                        with and without,                                                                               the kit's density rules
                                        d96c7b2 layouts
antenna and density, ECO'd   b9d2b49    GDS, KLayout only,  n/a         n/a           n/a      n/a       0, 72  n/a                     Stricter antenna deck and
top                                     d96c7b2 layout                                                                                  the kit's density rules
antenna and density, ECO'd   d9d8373    GDS, KLayout only,  n/a         n/a           n/a      n/a       0, 72  n/a                     Stricter antenna deck and
top with fill put back                  ab4daa2 layout                                                                                  the kit's density rules
ECO, fill put back           ab4daa2,   ECO of the routed   +0.814      0.000         +0.040   none      0      443,906                 ECO of the routed top for
                                        top, sign-off,                                fast                                              STATUS.done
                                        release, PASS
dwell_end slew               075a507    slew, 3 corners     n/a         n/a           n/a      n/a       n/a    n/a                     ECO of the routed top for
                                                                                                                                        STATUS.done
compact, global route 1      b9d2b49+   global route        n/a         n/a           n/a      6,466     n/a    n/a                     Compact top, first passes
                                                                                               tracks
compact, global route 2 to   b9d2b49+   global route        n/a         n/a           n/a      228, 180  n/a    n/a                     Compact top, first passes
3                                                                                              tracks
compact, pass 4              b9d2b49+   routed, GDS         +0.468      0.000         +0.069   1 track   204    n/a                     Compact top, first passes
compact, pass 5              8a3ae6c    routed, sign-off    -0.740      n/a           n/a      4 tracks  0      n/a                     Compact top, first passes
                                        record, FAIL (2)
compact, pass 6              890c85a    routed, sign-off    +0.433      0.000         +0.053   5 tracks  0      451,033                 Compact top, first passes
                                        record, PASS                                  fast
compact decks                890c85a    DRC only, GDS,      n/a         n/a           n/a      n/a       0, 0,  n/a                     Compact top: the kit's
                                        KLayout only                                                     64                             extra DRC rules, stricter
                                                                                                                                        antenna deck and density
release run 6, lane          147b24e    sign-off, release,  +0.073      0.000         +0.032   none      0      517,735                 Sixth release run
                                        PASS                                          fast
release run 6, top           147b24e    sign-off, release,  +0.814      0.000         +0.040   none      0      443,782                 Sixth release run
                                        PASS                                          fast
release run 6, top 1.2       147b24e    sign-off, release,  +0.814      0.000         +0.040   none      0      443,906                 Sixth release run
                                        PASS                                          fast
release run 6, compact       147b24e    sign-off, release,  +0.433      0.000         +0.053   5 tracks  0      451,033                 Sixth release run
                                        PASS                                          fast
lane, compact feed           2e6430f    power and IR only   n/a         n/a           n/a      n/a       n/a    n/a                     Compact base: split supply
                                                                                                                                        feed
compact base, global         da3c78e+   global route        n/a         n/a           n/a      6, 10,    n/a    n/a                     Compact base, first passes
route 1 to 7                                                                                   452, 6,
                                                                                               71, 14,
                                                                                               1 track
compact base, pass 12        61dacef    routed, sign-off,   +0.378      0.000         +0.038   1 track   3      445,780                 Compact base, first passes
                                        release, FAIL                                 fast
                                        (drc, TM2.bR)
compact base, pass 13        d6178d9    routed, sign-off    +0.334      0.000         +0.056   1 track   0      453,504                 Compact base, first passes
                                        record, PASS                                  fast
metal revision v3            d6178d9    ECO, sign-off of    +0.334      0.000         +0.056   none      0      453,504                 Metal revision to register
                                        the layout, PASS                              fast                                              interface version 3
compact base and             d6178d9    DRC only, GDS,      n/a         n/a           n/a      n/a       0, 0,  n/a                     Compact base and metal
revision decks                          KLayout only                                                     64                             revision: the kit's extra
                                                                                                                                        DRC rules, stricter
                                                                                                                                        antenna deck and density
release run 7, lane          abd9d25    sign-off, release,  +0.073      0.000         +0.032   none      0      517,735                 Seventh release run
                                        PASS                                          fast
release run 7, top           abd9d25    sign-off, release,  +0.814      0.000         +0.040   none      0      443,782                 Seventh release run
                                        PASS                                          fast
release run 7, top 1.2       abd9d25    sign-off, release,  +0.814      0.000         +0.040   none      0      443,906                 Seventh release run
                                        PASS                                          fast
release run 7, compact       abd9d25    sign-off, release,  +0.334      0.000         +0.056   1 track   0      453,504                 Seventh release run
base                                    PASS                                          fast
release run 7, metal         abd9d25    sign-off, release,  +0.334      0.000         +0.056   none      0      453,504                 Seventh release run
revision                                PASS                                          fast
CI time, six threads         8728f2b    make ci, 24 of 24   n/a         n/a           n/a      n/a       n/a    n/a                     CI time of the function
                                        passed, 1,948 s                                                                                 checks
low-power lane, pass 1       d842951    sign-off, FAIL      +0.108      0.000         -0.005   none      0      533,050                 Low-power lane and compact
                                        (hold at fast)                                fast                                              block (release 1.5)
low-power lane, pass 2       d9205eb    sign-off, record,   +0.074      0.000         +0.031   none      0      533,374                 Low-power lane and compact
                                        PASS                                          fast                                              block (release 1.5)
low-power compact, pass 1    d842951    routed, slack only  +0.563      0.000         +0.087   3 tracks  n/a    n/a                     Low-power lane and compact
                                                                                      fast                                              block (release 1.5)
low-power compact, pass 3    trial      routed, slack only  n/a         n/a           -0.061   3 tracks  n/a    n/a                     Low-power lane and compact
                                                                                      shift                                             block (release 1.5)
low-power compact, pass 5    79b11d8    sign-off, record,   +0.646      0.000         +0.071   1 track   0      461,295                 Low-power lane and compact
                                        FAIL (crossings                               fast                                              block (release 1.5)
                                        entry)
CI on a clean clone          37b458e    make ci, 29 of 29   n/a         n/a           n/a      n/a       n/a    n/a                     CI time of the function
                                        passed, 1,352 s                                                                                 checks
compact low-power decks      108ac8b    DRC only, GDS,      n/a         n/a           n/a      n/a       0, 0,  n/a                     Compact low-power top: the
                                        KLayout only                                                     71                             kit's extra DRC rules,
                                                                                                                                        stricter antenna deck and
                                                                                                                                        density
release run 8, low-power     18078dd    sign-off, release,  +0.074      0.000         +0.031   none      0      533,374                 Eighth release run
lane                                    PASS                                          fast
release run 8, compact       18078dd    sign-off, release,  +0.646      0.000         +0.071   1 track   0      461,295                 Eighth release run
low-power                               PASS                                          fast
CI on a clean clone, free    429e435    make ci, 29 of 29   n/a         n/a           n/a      n/a       n/a    n/a                     CI time of the function
machine                                 passed, 1,094 s                                                                                 checks
supply drop with the lanes'  c44aa9b    own check, PASS     n/a         n/a           n/a      n/a       n/a    n/a                     Supply drop with the
current, four tops                                                                                                                      lanes' current
ir with the lanes' power     18078dd    power and ir, PASS  n/a         n/a           n/a      n/a       n/a    n/a                     Supply drop with the
doubled (probe)                                                                                                                         lanes' current
160 MHz trial lane           trial      global route        +0.102      0.000         n/a      19        n/a    n/a                     160 MHz grade (release
                                                                                               tracks                                   1.6)
160 MHz trial top            trial      global route        -0.004      -0.008        n/a      7 tracks  n/a    n/a                     160 MHz grade (release
                                                                                                                                        1.6)
160 MHz lane, pass 2         f14ecf6    routed, sign-off    -0.023      n/a           +0.014   n/a       n/a    n/a                     160 MHz grade (release
                                        timing only, FAIL                             fast                                              1.6)
160 MHz lane, pass 3         f14ecf6+   routed, sign-off    -0.089      n/a           +0.028   n/a       n/a    n/a                     160 MHz grade (release
                                        timing only, FAIL                             fast                                              1.6)
160 MHz lane, pass 4         f14ecf6+   routed, sign-off    +0.009      0.000         +0.047   n/a       n/a    n/a                     160 MHz grade (release
                                        timing only, PASS                             fast                                              1.6)
160 MHz lane, pass 5         7ce0673    sign-off, record,   +0.002      0.000         +0.048   3 tracks  0      540,515                 160 MHz grade (release
                                        PASS                                          fast                                              1.6)
160 MHz block, pass 1        57e71e1    sign-off, record,   +0.199      0.000         +0.066   5 tracks  0      466,990                 160 MHz grade (release
                                        PASS                                          fast                                              1.6)
160 MHz plan review          84e44db    review, 14          n/a         n/a           n/a      n/a       n/a    n/a                     160 MHz grade (release
                                        findings                                                                                        1.6)
CI on a clean clone with     57e71e1    make ci, 33 of 33   n/a         n/a           n/a      n/a       n/a    n/a                     CI time of the function
the 160 MHz grade                       passed, 1,631 s                                                                                 checks
160 MHz compact decks        57e71e1    DRC only, GDS,      n/a         n/a           n/a      n/a       0, 0,  n/a                     160 MHz compact block: the
                                        KLayout only                                                     77                             kit's extra DRC rules,
                                                                                                                                        stricter antenna deck and
                                                                                                                                        density
release run 9, 160 MHz lane  68b4711    sign-off, release,  +0.002      0.000         +0.048   3 tracks  0      540,515                 Ninth release run
                                        PASS                                          fast
release run 9, 160 MHz       68b4711    sign-off, release,  +0.199      0.000         +0.066   5 tracks  0      466,990                 Ninth release run
block                                   PASS                                          fast
reset_core, mended port      4f8c0e0    simulation, 12 of   n/a         n/a           n/a      n/a       n/a    n/a                     Register port around a
                                        12 runs, 5 sources                                                                              core reset
release 1.7 record runs      9fe5ce0    sign-off, record,   +0.661 to   0.000         +0.050   n/a       n/a    n/a                     Register port around a
                                        PARTIAL             +0.103                    fast                                              core reset
release run 10, strip        00c5e3d    sign-off, release,  +0.661      0.000         +0.063   0         0      442,051                 Tenth release run
                                        PASS                                          fast
release run 10, compact      00c5e3d    sign-off, release,  +0.400      0.000         +0.070   1 track   0      443,526                 Tenth release run
                                        PASS                                          fast
release run 10, low-power    00c5e3d    sign-off, release,  +0.613      0.000         +0.064   3 tracks  0      460,342                 Tenth release run
                                        PASS                                          fast
release run 10, 160 MHz      00c5e3d    sign-off, release,  +0.103      0.000         +0.050   6 tracks  0      468,415                 Tenth release run
                                        PASS                                          fast
release 1.7 decks            9fe5ce0    DRC only, GDS,      n/a         n/a           n/a      n/a       0, 70  n/a                     Release 1.7 layouts:
                                        KLayout only                                                     to 76                          stricter antenna deck,
                                                                                                                                        density and the kit's
                                                                                                                                        extra rules
CI on a clean clone          a9bb2cc    make ci, 31 of 31   n/a         n/a           n/a      n/a       n/a    n/a                     Tenth release run
                                        passed, 2,355 s
===========================  =========  ==================  ==========  ============  =======  ========  =====  ======================  ==========================
