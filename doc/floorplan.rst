Floorplan
=========

Kilkee-PC is a strip of about 5:1, with the down-converter to the south and
the detection processor to the north. From west to east it holds lane 3
(R0), the west channel, lane 2 (MY), the center with the top's own logic and
RAMs, lane 1 (R0), the east channel and lane 0 (MY). Each pair of lanes faces
its channel, so the clock taps, broadcast pins and chain pins of a pair meet
there, and every lane keeps its RAMs away from the channels.

The outline is sized from synthesis, at 53% utilization for each level, and
the strip is kept near 5:1 by choosing the height. ``scripts/outline.py``
does the arithmetic and writes ``flow/outline.mk``, which both levels' flow
settings read. ``make outline`` runs it again; the outline is frozen with the
RTL.

Sizes from synthesis
--------------------

The figures below come from the synthesis at commit db0d49e, the first with
the rotator's operand registers (``make synth-lane synth-top``, slow corner,
every register kept). Every flop is counted at the area of its scan twin,
because the layout swaps each flop for one after the floorplan.

=====================================  ============  ============
figure                                 lane          top
=====================================  ============  ============
standard cells                         24,799        20,201
registers                              4,474         3,855
cell area as synthesized (um2)         414,962       342,313
cell area with scan flops (um2)        480,295       398,436
RAM area (um2)                         263,383       481,333
cells and RAMs at 53% (um2)            1,403,166     1,659,942
=====================================  ============  ============

The lane holds one 1P_256x48 RAM (596.48 x 118.78 um) and two 2P_256x32 RAMs
(702.83 x 136.97 um). The top holds five 2P_256x32 RAMs. Both cell counts
are above the first estimates (17,500 and 15,000 cells) at a component width
of 14 bits, the allowed width that comes nearest, and the plan's sizes are
corrected to them (runs record "First synthesis and the choice of
DATA_WIDTH").

At the top, utilization counts the top's own cells and RAMs over the top's
core less the four lane footprints, so the channels count as the top's area.
The sign-off figure, which counts the lanes as macros, reads far higher.

Outline
-------

A lane's core is 318 rows (1202.04 um) high, and its width follows from the
area: 1167.36 um. The die adds 4.80 um on each side and 3.78 um at the south
and north, so a lane is 1176.96 x 1209.60 um.

The top's core is as high as a lane, and the lanes stand flush with its west
and east ends. The center then needs a width W such that
(W + 2 x 39.84) x 1209.60 um holds the top's cells and RAMs at 53%, which
gives 1292.64 um. The top's die adds 4.80 um at each end and 7.56 um at the
south and north.

=====================  ====================  =======================
item                   width (um)            height (um)
=====================  ====================  =======================
lane die               1176.96               1209.60
lane core              1167.36               1202.04
channel                39.84 (83 sites)      1209.60
center                 1292.64               1209.60
top die                6089.76               1224.72
=====================  ====================  =======================

The strip is 4.97:1. Fewer rows would make it wider than 5:1. The channels
are 83 sites wide, the widest whole number of sites within 40 um. Rows stop
10.08 um from each lane, so a channel keeps 19.68 um of rows for the clock
tree's node, repeaters and the ``lane_id`` ties.

Lane
----

The lane is drawn in its own frame, with its interface on the east edge.
Positions are those of the routed lane of commit 07207db. All three RAMs
stand against the core's west edge, 4.80 um inside the die, and the logic
fills the east part and the bands between them.

=====================  ===========  ==========================================
RAM                    orientation  position (lower left, um)
=====================  ===========  ==========================================
``u_ifft_delay128``    R0           (4.80, 1068.85), against the north edge,
                                    pins down
``u_filter_ram``       R0           (4.80, 544.32), the row nearest to
                                    mid-height
``u_ifft_delay64``     MX           (4.80, 3.78), against the south edge,
                                    pins up
=====================  ===========  ==========================================

Rows are cut 10.08 um beside and 7.56 um above and below each RAM.

Every pin is on the east edge, on Metal3, 2.52 um (six tracks) apart. The
clock pin sits at mid-height (604.80 um), which is the height of the top's
clock root. The broadcast bus (``bc_kind``, ``bc_tag``, ``bc_data``) runs north
from the clock and the chain runs south of it, with a gap of 10.08 um on
either side of the clock pin. Chain input and output bits alternate
(``chain_in_data[i]`` beside ``chain_out_data[i]``), so the hop between the two
lanes of a pair runs straight across their channel. Reset, ``lane_id``, test
and scan pins follow south of the chain.

Center
------

Positions are those of the routed top of commit e81d5be. The five RAMs form
one column, 10.08 um east of lane 2's die, which keeps the column clear of
lane 2's RAMs across that edge. The orientations alternate so that the pins
of each pair face a logic band. Back-to-back RAMs stand 2 um apart, because
the 2P_256x32 RAM has Metal2 within 0.03 um of its edge opposite the pins.

==========================  ===========  ====================
RAM, south to north         orientation  y (um)
==========================  ===========  ====================
``u_window_ram0``           MX           7.56
band A                                   144.53 to 272.46
``u_window_ram1``           R0           272.46
``u_fft_delay128``          MX           411.43
band B                                   548.40 to 676.32
``u_fft_delay64``           R0           676.32
``u_max_ram``               MX           815.29
band C                                   952.26 to 1217.16
==========================  ===========  ====================

Bands A and B are equal, and band C is one RAM height taller, which centres
band B on the strip's middle (612.36 um). The clock root stands there, clear
of the RAM halos, at the strip's horizontal middle (3044.88 um), where band B
crosses the column. A lane's clock pin lands at that same height, because
the lane's mid-height falls on a Metal3 track.

The clock enters at the south edge on TopMetal1, under the root. Samples
(``smp_valid``, ``smp_i``, ``smp_q``) enter on Metal2 at the south edge just east of
the column, from x = 3123.8 um, followed by ``rst_n``, ``test_mode``, ``scan_en``
and ``scan_in``. Results (``res_valid``, ``res_data``) and ``scan_out`` leave at the
north edge above them. The register port, with ``clk_reg`` and ``rst_reg_n``,
stands on the die's east edge on TopMetal2, on every other track around the
strip's middle and clear of the supply straps, since it crosses lane 0 on
TopMetal2.

Power grid
----------

==============  =======================================================
level           grid
==============  =======================================================
lane            Metal1 rails; TopMetal1 straps 3.2 um wide at a 45.36 um
                pitch, which are the lane's supply pins; Metal5 straps
                2.0 um wide at a 22.68 um pitch over each RAM, across its
                upright Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``
top             Metal1 rails and TopMetal1 straps as in a lane, in the
                center and the channels; Metal5 straps over the RAMs as in
                a lane; TopMetal2 straps 4.0 um wide at a 100 um pitch over
                the whole strip, which are the block's supply pins
==============  =======================================================

The TopMetal2 straps join each lane's TopMetal1 pins by via alone. With the
spacing that they need, they close about a fifth of the TopMetal2 tracks, and
the rest carry the traffic over the lanes. Neither level has a ring.

Routing layers
--------------

The lanes route on Metal2 to Metal5 and the top on Metal2 to TopMetal2. The
global router derates Metal2 by 0.65, Metal3 by 0.5 and the layers above by
0.15.
