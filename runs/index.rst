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
top-route-1                  4a8306c+   routed, GDS         +0.649      0.000         +0.205   1 edge    0      445,005                 Top: clock trunk, tree
                                                                                      fast                                              and route
                                                                                      +0.073
lane-route-1                 4a8306c+   routed, GDS         +0.062      0.000         -0.241   2 edges   0      521,116                 Lane: scan, clock tree,
                                                                                      fast                                              route and sign-off
===========================  =========  ==================  ==========  ============  =======  ========  =====  ======================  ==========================
