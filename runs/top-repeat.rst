Repeatable top layout
=====================

Two fresh builds of the top in the first full pass overflowed global routing
at the register port's pins over lane 0, 23 gcell edges short of tracks,
while the signed layout, from an earlier placement, had routed. The router's
congestion report named two neighbouring write data bits:

::

   violation type: Horizontal congestion
   	srcs: net:reg_wdata[20] net:reg_wdata[21]
   	comment: capacity:1 usage:2 congestion:1
   violation type: Vertical congestion
   	srcs: net:reg_wdata[21]
   	comment: capacity:0 usage:1 congestion:1

The global router's gcell rows are 7.2 um high and hold one or two
TopMetal2 tracks. Derated by 0.15 like the other layers, a row with one
track had no capacity, and a pin in such a row had to change rows over lane
0, where no layer runs north to south. Whether the router found a way round
depended on the order of its rip-ups, so one placement routed and the next
did not.

Cause and fixes
---------------

Each step below was judged at global routing of the top alone, which takes
seconds.

======================================================  ===================================================
change                                                  global route of the top
======================================================  ===================================================
first pass, fresh placement                             23 edges short (``reg_wdata[20]``, ``[21]``)
TopMetal2 not derated, new supply grid (f9d37c6)        3 edges: the north margin over lane 1 full
                                                        (23 of 23 on Metal3 and Metal5), and
                                                        ``reg_rdata[0]`` turning over lane 0
margins north and south of the lanes closed below       1 edge: ``reg_rdata[0]``
TopMetal2
register port cells placed on their pins' rows          1 edge: legalizing had moved them up to 30 um
(placed, then legalized)                                off their rows
cells fixed on their rows, pins on gcell rows with a    0 edges
spare track, TopMetal1 not derated (ee9f19f)
======================================================  ===================================================

The reasoning is in the floorplan's TopMetal2 track budget. Two later changes
kept the register port's cells free for repair and at least a
``sg13g2_buf_4``, after sign-off found two of them at 304 fF against their
300 fF limit (its slow extraction takes 1.12 times the nominal capacitance).

Two builds
----------

The top was then built twice from empty build folders at 8 threads, once in
the release run (``make signoff``, commit da51c84) and once alone
(``make eco-top``, commit 8f6c734, whose layout inputs are the same). Both
built the lane first.

=====================================  ===================================  ===================================
figure                                 release run                          second build
=====================================  ===================================  ===================================
top DEF after the ECO stage (MD5)      ee7b6ef0ad16ced79e379a1029a443f9     ee7b6ef0ad16ced79e379a1029a443f9
lane DEF (MD5)                         9f7f5bc3bd48013471c4923424a541be     9f7f5bc3bd48013471c4923424a541be
top GDS, date records left out         ca74fd43...f35df4 (SHA-256)          ca74fd43...f35df4 (SHA-256)
routed wire length, top                1,570,540 um                         1,570,540 um
vias, top                              181,149                              181,149
global route overflow                  0                                    0
detailed route violations              0                                    0
=====================================  ===================================  ===================================

The GDS files differ only in the dates that the writer stamps into them.
In both builds the global router gave up the non-default rule (double width
and spacing) of three clock nets of the top's branch,
``clknet_4_12_0_clk_top``, ``clknet_4_13_0_clk_top`` and
``clknet_2_0_0__508_``, to clear its last overflow; they are routed at the
default width. Sign-off's clock checks pass with them.
