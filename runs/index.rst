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
===========================  =========  ==================  ==========  ============  =======  ========  =====  ======================  ==========================
