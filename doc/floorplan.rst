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
north edge above them. The register port, with ``clk_reg``, stands on the
die's east edge on TopMetal2, since it crosses lane 0 on TopMetal2. The
section on the TopMetal2 track budget gives its tracks. ``rst_reg_n`` enters
on Metal2 at the south edge, in the channel between lanes 1 and 0
(x = 4888.32 um), where the port side's logic stands: across lane 0 its
1.2 mm of TopMetal2 ran over the lane's wiring, and the repair after routing
estimated that coupling could move the asynchronous reset by 0.65 of the
supply (record "Third release run").

Power grid
----------

==============  =======================================================
level           grid
==============  =======================================================
lane            Metal1 rails; TopMetal1 straps 3.2 um wide at a 45.36 um
                pitch from the south edge to the north edge, which are the
                lane's supply pins; Metal5 straps 2.0 um wide at a
                22.68 um pitch over each RAM, across its upright Metal4
                pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``
top             Metal1 rails and TopMetal1 straps as in a lane, in the
                center and the channels; Metal5 straps over the RAMs as in
                a lane; TopMetal1 stubs across the 7.56 um margins that
                continue every TopMetal1 strap, the lanes' included, to
                the north and south edges, which are the block's supply
                pins; TopMetal2 straps 2.0 um wide at a 100 um pitch over
                the whole strip, which tie the rails together
==============  =======================================================

Neither level has a ring. ``flow/kilkee_pc/supply_pins.tcl`` makes the stubs
and pins after the grid, from the die's edge to wherever a strap starts, and
stops the flow if a strap would stay unfed at either edge or if a stub would
come near a signal pin. The floorplan gives 260 pins on ``VDD`` and 268 on
``VSS``, half on each long edge (runs record "Top supply grid").

Supply plan
-----------

The chip feeds the strip along its north and south edges, where its own
TopMetal1 straps meet the block's pins. A first plan fed TopMetal2 straps at
the strip's east and west ends only. Each lane's current then had to travel
up to 3 mm along the straps, and the top's sign-off read 2.37% of drop
(run "Top sign-off"), against the top's share of 1.5%. Wider TopMetal2
straps lowered that to 1.40% but broke the kit's wide-metal spacing rule,
and the clearance they needed closed the tracks that the lanes' crossings
use. The drop comes from the length of the path, so the fix shortens it.

With pins on both long edges, each TopMetal1 strap carries only the current
of the column of cells beneath it, over at most half of the strip's height.
We size it with the currents of the sign-off runs at the workload (typical
corner, 1.2 V). The lane's column takes the figure of its own workload run,
a whole dwell of sustained traffic; the plan was first drawn with 55.6 mW,
the mean over the top's workload run, most of which loads the filters:

======================================  ===============  ===============
figure                                  lane             top's own logic
======================================  ===============  ===============
power (run)                             74.95 mW (lane   54.6 mW (top
                                        sign-off, its    sign-off, less
                                        own workload)    four lanes)
current per rail                        62.5 mA          45.5 mA
TopMetal1 straps per rail               25               30
current per strap                       2.50 mA          1.52 mA
strap resistance, 0.021 ohm/sq,         7.94 ohm         7.90 ohm
3.2 um wide, edge to edge
drop at mid-height, fed at both ends    2.5 mV, 0.21%    1.5 mV, 0.13%
(I R / 8)
drop with one edge fed only (I R / 2)   9.9 mV, 0.83%    6.0 mV, 0.50%
======================================  ===============  ===============

A stub adds 0.06 ohm and carries half of a strap's current, so it adds about
0.06 mV. About half of the top's own power (26.6 mW in the first pass) is
drawn under the 15 straps of each rail that cross the RAM column and the
clock root, which is 1.48 mA a strap and no worse than the average. The
figures assume uniform current along a strap, so the RAMs' pins, where
current gathers, will read somewhat higher. Even so the top should stay near
0.2%, well inside its 1.5%, and inside it with one edge missing. Each stub
carries at most about 1.3 mA, half of a lane strap's current, against 48 mA that a 3.2 um TopMetal1 strap may
carry by the kit's DC current density.

The top's analysis takes each lane's current in at one point, so the drop
along a lane's strap (0.21%, the first column) must be measured in the lane's
own run. That run feeds each of the lane's TopMetal1 straps only at its two
ends, where the top's stubs meet it (``signoff/kilkee_lane.sources.toml``,
written from the routed lane by ``make lane-sources``), and leaves out the
TopMetal2 straps that cross the lane at the top, which could only lower the
drop. With the lane's own workload it reads 0.244% on ``VDD`` and 0.232% on
``VSS`` (runs record "Lane signed off on its own testbench"; 0.170% and
0.161% with the earlier 55.2 mW, runs record "Lane supply fed at its straps'
ends"), a little above the arithmetic, since current gathers at the RAMs'
pins and the clock buffers. The two levels' figures add up to about 0.42%,
against the 3% of both shares together.

The TopMetal2 straps carry little current in this plan. They join every
lane's straps and the top's into one mesh, so that a feed point that the
chip misses is taken over by its neighbours. At 2.0 um, the layer's minimum
width, and centred on a track (``VSS`` at 26 um and ``VDD`` at 74 um in each
100 um), a strap takes exactly one TopMetal2 track. The kit's wide-metal
spacing rule on TopMetal2 (TM2.bR) applies only to lines wider than 5.0 um.
They stop short of the die's ends, so that the supply pins stay on
TopMetal1 alone.

Both levels run the flow's metal fill, but the kit's density rules (at least
25% on TopMetal1 and TopMetal2) are not checked at either level. The grid
alone covers about 14% of TopMetal1 and 4% of TopMetal2, so the chip's
density check must include the block's area, and the integration notes say
so.

TopMetal2 track budget
----------------------

Over a lane, TopMetal2 is the only layer that the top can use, and it runs
east to west. Every net that crosses a lane therefore keeps one TopMetal2
track over most of the lane's width; it can step to another track only by a
short TopMetal2 jog against the layer's direction, which the router uses
for a few nets. TopMetal2 has a 4 um pitch, so 25 tracks fall in each 100 um
band of the strip's height, and a VDD and a VSS strap take one track each in
every band, which leaves 23.
The crossings below were counted in the routed top of the third release run
(commit b69e4bc) by ``scripts/track_budget.py``, which counts a net once per
lane, in the band of its longest TopMetal2 wire over the lane; lane 3 has
none. In that layout 5 nets over lane 1 and 4 over lane 2 change tracks over
the lane, and none over lane 0. The first full pass (commit 7bc3a34, 4 um
straps) had 77, 118 and 91, before the margins were closed and the register
port's outputs got their buffers in the channel; the first release run
(commit f21d2c4) had 77, 159 and 110 by the same script, with ``rst_reg_n``
still across lane 0.

============  ======  =======  ========  ========  ========  ===========
band (um)     tracks  straps   lane 0    lane 1    lane 2    worst share
============  ======  =======  ========  ========  ========  ===========
0 to 100      25      2        3         13        1         57%
100 to 200    25      2        7         13        10        57%
200 to 300    25      2        9         12        9         52%
300 to 400    25      2        8         14        9         61%
400 to 500    25      2        7         12        10        52%
500 to 600    25      2        8         14        9         61%
600 to 700    25      2        1         13        10        57%
700 to 800    25      2        6         15        10        65%
800 to 900    25      2        7         14        9         61%
900 to 1000   25      2        7         13        9         57%
1000 to 1100  25      2        7         13        10        57%
1100 to 1200  25      2        6         12        8         52%
1200 to 1225  6       0        0         2         3         50%
whole height  306     24       76        160       107       57%
============  ======  =======  ========  ========  ========  ===========

Lane 0 is crossed only by the register port, whose 76 connected pins (eight
write data bits are unread) lie between 58 um and 1162 um, at least 5 um
from a strap. Lane 1 carries the register
port's nets again after the east channel, with the east broadcast bank, the
chain from lane 1 to lane 2, the scan and test nets and the clock trunk. Lane
2 carries the west broadcast bank, the chain from lane 1 to lane 2 and from
lane 3 back to the top, scan and test, and the trunk. The worst band uses
15 of its 23 free tracks (65%) over lane 1, so the plan keeps room for a
reroute.

The global router counts capacity per gcell, and a gcell row of 7.2 um holds
one or two TopMetal2 tracks. With the layer derated as the others are, a row
with one track had no capacity at all, and a register port pin in such a row
had to jog over lane 0, where no layer can jog. Two fresh placements of the
top failed global routing at exactly these pins (23 gcell edges). The tracks
of the crossings are therefore fixed by the scripts, not left to the
router:

* Each register port pin takes the lower track of a gcell row that holds two
  TopMetal2 tracks, both clear of the straps, so no two pins share a row and
  every row keeps a spare track (``flow/kilkee_pc/pins.tcl``).
* Each register port net starts in the east channel on its pin's row: the
  port buffer of an input, and a buffer added for an output that the center
  drives, are fixed at the end of that row before legalizing
  (``flow/kilkee_pc/port_rows.tcl``). The wire over lane 0 then runs on the
  pin's track, and the nets change rows in the channel, before lane 1.
* The margins north and south of every lane, and the strips between the outer
  lanes and the die's ends, are closed below TopMetal2
  (``flow/kilkee_pc/edge_blockages.tcl``). Left open, the north margin drew
  24 nets along lane 1 on the lower layers and ran full.
* TopMetal1 and TopMetal2 are routed without a derate at the top. A gcell
  holds one to four tracks of either, so a derate of 0.15 removes a whole
  track, and over a lane the layers carry only straight wires, one net a
  track, which need none of the derate's room for pin access.
* The tree builder gives the upper nets of the top's branch double width and
  spacing. Such a net that crosses a lane would need three TopMetal2 tracks
  there, so the tree's repair script takes that rule off every tree net
  whose sinks lie on both sides of a lane, as the trunk keeps the layer's own
  width (``flow/kilkee_pc/cts_repair.tcl``); in the third release run that
  was four nets. Left with the rule in the first two release runs, three
  tree nets overflowed TopMetal2 over a lane for 28 congestion rounds until
  the global router gave their rule up on its own.

Routing layers
--------------

The lanes route on Metal2 to Metal5 and the top on Metal2 to TopMetal2. The
global router derates Metal2 by 0.65, Metal3 by 0.5 and the layers above by
0.15, except TopMetal1 and TopMetal2 at the top, which it does not derate.

Compact outline
---------------

The compact derivative fits a near-square slot. It keeps the version 2
design, the release lane and the strip's constraints, and changes only the
top's outline: two lanes in the south, two in the north, and the top's own
logic with its five RAMs in a band across the middle.

.. code-block:: text

   +-----------------+--+-----------------+
   | lane 2 (MX)     |ch| lane 3 (R180)   |   results and scan chains 6 to 9
   |          pins ->|  |<- pins          |   leave at mid-north
   +-----------------+--+-----------------+
   | RAMs | band: logic, root, port side   |<- register port
   +-----------------+--+-----------------+
   | lane 1 (R0)     |ch| lane 0 (MY)     |
   |          pins ->|  |<- pins          |   samples and scan chains 2 to 5
   +-----------------+--+-----------------+   enter at mid-south

The outline comes from the strip's frozen figures by the strip's own
arithmetic (``scripts/outline.py --compact``, which writes
``flow/outline_compact.mk``): the top's cells with scan flops (398,436 um2)
and RAMs (481,333 um2) at 53% need 1,659,942 um2 of the top's core less the
lanes, and the two channels count as the top's.

=====================  ====================  =======================
item                   width (um)            height (um)
=====================  ====================  =======================
lane die               1176.96               1209.60
channel                39.84 (83 sites)      1209.60, each pair
band                   2393.76               653.94 (173 rows)
top core               2393.76               3073.14
top die                2403.36               3088.26
=====================  ====================  =======================

The band needs (1,659,942 - 2 x 39.84 x 1209.60) / 2393.76 = 653.18 um,
rounded up to whole rows. The die is 7.42 mm2, against the 7,458,251 um2
that the die-area goal allows, and the starting utilization is 52.9%.

The channels have rows only beside the lanes' pins (see the track budget
below), so 74,270 um2 of the area that this arithmetic counts can take no
cell, and the utilization of the rows alone is 55.4%. Holding 53% over the
rows alone would need 182 band rows and a die of 7,503,963 um2, over the
die-area goal, so the outline keeps the strip's arithmetic.

Lanes
~~~~~

The lanes of a pair face their channel on the block's vertical centre line,
so a pair's clock, broadcast and chain pins meet in its channel as they do
in the strip, and each lane keeps its RAMs on the block's outer edge. The
north pair is also flipped north to south. A lane's clock pin stands at
exactly half its height, so it stays level with the other lane's, and the
flip turns the north pair's broadcast pins towards the band and its scan
pins towards the north edge.

=========  ==========  ===========  ========================
lane       place       orientation  lower left (um)
=========  ==========  ===========  ========================
lane 0     south-east  MY           (1221.60, 7.56)
lane 1     south-west  R0           (4.80, 7.56)
lane 2     north-west  MX           (4.80, 1871.10)
lane 3     north-east  R180         (1221.60, 1871.10)
=========  ==========  ===========  ========================

The chain runs from lane 0 to lane 1 across the south channel, from lane 1
up through the band to lane 2, from lane 2 to lane 3 across the north
channel, and from lane 3 back down to ``result_merge`` in the band. Lanes 0
and 1 take the east side register of ``broadcast`` and lanes 2 and 3 the
west one, as in the strip.

Band
~~~~

The five RAMs stand in two columns at the band's ends, clear of both
channels' mouths, and two rows (7.56 um) from the lanes. Each RAM's pins
face the logic between the RAMs of its column, as in the strip's centre.

==========================  ===========  ============================
RAM                         orientation  lower left (um)
==========================  ===========  ============================
``u_window_ram0``           MX           (4.80, 1224.72), flush west
``u_window_ram1``           R0           (4.80, 1474.64), flush west
``u_max_ram``               MX           (4.80, 1613.62), flush west
``u_fft_delay128``          MX           (1695.36, 1224.72)
``u_fft_delay64``           R0           (1695.36, 1726.57)
==========================  ===========  ============================

Between the columns the band is 988 um wide, and the logic of the windows,
the forward transform, the broadcast registers, the merge and the port side
fills it. The clock root stands in the middle of the band on the channels'
line. Where a channel opens into the band, no cell stands within 20 um of
its mouth, so that the channel's wires can spread into the band's rows.

Pins
~~~~

======================================  ======  =========  ========================================
pins                                    edge    layer      place
======================================  ======  =========  ========================================
``smp_*``                               south   Metal2     centred on the south channel, 0.96 um
``scan_in[5:2]``, ``scan_out[5:2]``     south   Metal4     centred on the south channel, 0.96 um
``res_*``                               north   Metal2     centred on the north channel, 0.96 um
``scan_in[9:6]``, ``scan_out[9:6]``     north   Metal4     centred on the north channel, 0.96 um
``clk``                                 west    TopMetal2  y = 1546 um, level with the root
``rst_n``, ``test_mode``, ``scan_en``,  west    Metal3     between the first two RAMs of the west
chains 0 and 1                                             column, 2.52 um
``clk_reg``, ``rst_reg_n``, ``reg_*``   east    Metal3     centred on the band, 2.52 um
======================================  ======  =========  ========================================

A lane's scan chains end at its pair's own edge, and its scan pins face
that edge, so that their wires share the channel only with the samples or
the results, below or above the lanes' other pins, and not with the
broadcast and the chain. The register port
crosses no lane, so it needs none of the strip's fixed tracks and rows.

Channel track budget
~~~~~~~~~~~~~~~~~~~~

Over a lane the top has only TopMetal2, which runs east to west, so every
wire between the band and a lane's pins runs along a channel, and so do the
samples, the results and the lanes' scan chains. A channel is 39.84 um wide
and holds 82 usable Metal2 tracks, 82 Metal4 tracks (the tracks on the
lanes' edges lie under the lanes' obstructions) and 16 TopMetal1 tracks.
Cells stand only beside the lanes' pins (278 um of each channel), because
the taps, the lanes' antenna diodes and the ``lane_id`` ties must stand
there. Rows elsewhere would only bring rails and supply vias into the
wires' way, so the channel has none (``flow/kilkee_pc_compact/rows.tcl``).
The channel's ``VSS`` strap runs its whole length and takes 4 TopMetal1
tracks, its ``VDD`` strap stands only beside the pins, where the rows are,
and takes 3 more there, and the clock trunk's arm takes 1 at the layer's
own width. Where rows stand, the straps' vias down to the rails take 7
Metal2 and 7 Metal4 tracks each.

=========================================  =====  =====
nets along the channel                     south  north
=========================================  =====  =====
samples (31 of 33 are read)                31
results                                           25
broadcast register of the pair             37     37
chain from lane 1 to lane 2                25     25
chain from lane 3 to the top                      25
``rst_n``, ``test_mode``, ``scan_en``      3      3
clock trunk (TopMetal1)                    1      1
between the band and the pins              97     116
between the pins and the edge              39     33
=========================================  =====  =====

=========================================  =====  =====
free vertical tracks                       south  north
=========================================  =====  =====
away from the pins (Metal2, Metal4,        175    175
TopMetal1)
beside the pins                            144    144
busiest section, share                     67%    81%
=========================================  =====  =====

The busiest section is the north channel's stretch beside the lanes' pins
nearest the band: all 116 wires pass it on their way to the pins above.
Before the north pair was flipped, its scan pins stood nearest the band, and
the 8 scan wires from the north edge ran past every other pin, 124 wires
in all (86%); the router then used 123 tracks there (record "Compact top,
first passes"). In the routed compact top of commit 890c85a the router used
103 of the 144 free tracks at the busiest cut of the south channel (72%) and
115 of 144 at the north one (80%), both beside the lanes' pins
(``scripts/channel_budget.py`` on the routed DEF). Nothing runs over the
lanes: the top's TopMetal2 over them carries only its supply straps. The strip's
derates (Metal2 0.65, Metal3 0.5, Metal4 0.15), which leave room for cells'
pin access, would leave about 90 tracks there, fewer than the wires. The first
global route of the compact top (record "Compact top, first passes") used
them and overflowed by 6,466 tracks along both channels. The channels
therefore carry no derate, and the band keeps the strip's
(``flow/kilkee_pc_compact/global_route.tcl``). The chains from lane 0 to
lane 1 and from lane 2 to lane 3 cross their channel on Metal3 and take no
vertical track.

Supply plan
~~~~~~~~~~~

Each level is fed on its own, so that no current of one level passes
through the other and each level's drop can be measured against its own
share of 1.5%.

* Lanes. The chip feeds each lane strap at its outer end: the south pair's
  straps at the south edge and the north pair's at the north edge, which
  is the lane's own south edge in all four positions. Every such strap is
  continued across the die's margin as a TopMetal1 stub, and the stub is a
  supply pin (100 on ``VDD``, 100 on ``VSS``). The lanes' inner ends,
  which face the band, are left apart, and no wire of the top runs over a
  lane (``flow/kilkee_pc_compact/supply_pins.tcl`` removes the grid's
  TopMetal2 straps and their vias there).
* Band. Its TopMetal2 straps are 10 um wide, one of each net in every
  100 um, and run across the die to supply pins on the west and east edges
  (6 straps and 12 pins on ``VDD``, 7 straps and 14 pins on ``VSS``). The
  band's TopMetal1 straps join them by via, as in the strip.
* Channels. A channel's ``VSS`` strap runs from edge to edge through the
  band, and its ``VDD`` strap, which stands beside the lanes' pins, is
  continued to the nearer edge and to the band, so both rails of the
  channel's rows are fed as the band's are (2 more ``VDD`` pins, 6 more
  ``VSS`` pins).
* Edge rails. A TopMetal2 rail in the die's margin joins the stubs of each
  net along the south edge and along the north edge, so that each supply
  net is one piece in the block. The chip holds every stub at its supply,
  so the rails carry no current of either level.

With the feed split this way, the lane's own run with its straps fed at
their south ends alone measures the lane's drop in every position
(configuration ``kilkee_lane-compact``, its feed points written by
``scripts/lane_supply_sources.py --ends south``), and the top's run, fed at
every supply pin of the compact top (``scripts/compact_supply_sources.py``),
measures the band's and the channels' drop. The lanes' current enters the
top's analysis at the stubs, which are feed points themselves.

The band's current, 51 mA per rail at the release run's 61.5 mW for the
top's own cells and RAMs, spread evenly over 6 straps of 1.45 mohm/um fed
at both ends over 2394 um, drops 3.7 mV (0.31%) in TopMetal2. A lane strap
fed at one end carries the lane's 62.5 mA over 25 straps (2.5 mA each)
along 1209.6 um at 6.56 mohm/um, about 9.9 mV (0.83%) for an even load.

Release 1.3 joined each lane strap's inner end to the band's grid and fed
the whole block from the south and north edges. The sign-off's analysis of
that top fed its supply pins, which were all TopMetal1 stubs at those edges
(its note: "static, with ideal supplies: VDD over its 100 pin shapes on
TopMetal1; VSS over its 106 pin shapes on TopMetal1"), but took each
lane's current in at one point, so the band's current on its way through
the lanes' straps was counted by neither level's run. Release 1.3's
records said wrongly that the analysis fed every TopMetal2 strap. Its only
figure for that path was the column arithmetic of 1.15%, which the split
feed replaces with measured drops (record "Compact base: split supply
feed").

Clock tree
~~~~~~~~~~

The clock enters at the west edge on TopMetal2, level with the band's
middle, and runs east to the root (``sg13g2_buf_16``) in the middle of the
band on the channels' line. The router took Metal5 for that run in release
1.3 (1208 um), since the root's own climb to the arms and the supply straps
crowded its way down beside the root. The entry is therefore laid by the
tree's script as a fixed wire: TopMetal2 from the pin to the first free
TopMetal1 track west of the root, clear of the supply straps, and from
there down to the root's input, with about 18 um of Metal5 and 3 um of
Metal4 at its end (``flow/kilkee_pc_compact/clock_trunk.tcl``). The root drives two arms of 931.77 um on
TopMetal1, down the south channel and up the north one, between the
channels' straps, to a node (``sg13g2_buf_8``) level with the pair's clock
pins (y = 612.36 and 2475.90 um). Each node drives one tap
(``sg13g2_buf_8``) for each lane, a row above or below the node and 6 um
towards its lane, and each tap drives its lane's clock pin over about 10 um
of Metal3 (``flow/kilkee_pc_compact/clock_trunk.tcl``). The two arms, the
nodes and the taps are mirror images of each other in both axes, so the
four taps arrive together by construction. The top's own branch hangs
beside the root, and the strip's balance step adds delay after both nodes
or at the head of the top's branch until the lanes' registers and the
top's meet (``flow/kilkee_pc/clock_balance.tcl``).

The arms are half as long as the strip's (931.77 um against 1843.20 um),
but their wire delay is below 1 ps either way. The part of the tree that a
root-shared hop does not share is the node, the tap and the lane's own
tree, as in the strip, so the hold budgets of ``doc/budgets.rst`` apply
unchanged.

Spare cells
~~~~~~~~~~~

The compact base carries spare cells, so that a late fix can be made on
the metal and via layers alone while the base layers stay as they are. The
spares stand in groups of 20 cells, each group with the same mix:

==========================  =====  =============================================
cell                        count  use in a fix
==========================  =====  =============================================
``sg13g2_sdfrbpq_1``        2      a new state bit, scan flip-flop with reset
``sg13g2_nand2_1``          2      two-input logic, either polarity
``sg13g2_nor2_1``           2
``sg13g2_and2_1``           1
``sg13g2_or2_1``            1
``sg13g2_inv_1``            2      inversion
``sg13g2_a21oi_1``          1      AND-OR, a set or clear term
``sg13g2_o21ai_1``          1      OR-AND, a gated enable
``sg13g2_mux2_1``           2      a 2 to 1 select, a read data bit
``sg13g2_buf_2``            1      a long new wire
``sg13g2_tiehi``            1      a constant 1
``sg13g2_tielo``            4      the group's tied inputs, 8 each
==========================  =====  =============================================

A fix that adds a register or two with about ten gates of logic, the usual
late change to a control unit, fits one group, and a larger one takes the
next group's cells as well. The AND and OR gates save the second cell that
an AND or OR would cost in inverting gates, and the second multiplexer
serves a fix that changes two read data bits.

Count and places
^^^^^^^^^^^^^^^^

We place 23 groups, 460 cells, of which 368 are usable (without the tie
cells that hold their inputs). Against the 24,547 placed cells of release
1.3's top, the usable spares are 1.50% of the cells, within the 1 to 2%
that a chip team plans. The groups stand where late fixes are most likely
and where none of the band is far from one:

* 5 groups at the centre of the cells of ``register_port``,
  ``dwell_control``, ``result_merge``, ``broadcast`` and
  ``window_reader``, as the first global placement puts them, since the
  register map, the dwell's control, the merge, the broadcast registers and
  the window control are where a change of function lands;
* 10 groups on a grid of 5 by 2 over the band's logic between the RAM
  columns;
* 8 groups in the logic beside the RAM columns: two across the middle of
  each stretch of free rows at least 40 um tall, and two rows of two in a
  stretch over 200 um tall. That gives two between the window RAMs and two
  north of the maxima RAM in the west column, where mostly the RAMs' tie
  cells and repair buffers stand, and four between the transform's RAMs in
  the east column, where about 7,000 cells of the forward transform stand.

Every cell of the band must lie within 300 um of a group's centre,
measured along x and y as a wire runs. Every group has every kind of cell,
so that is also the distance to a spare of each kind. A fix's new wire is
then about 600 um at most, which the group's ``sg13g2_buf_2`` drives well
within a cycle of 7.142 ns at the slow corner.
``flow/kilkee_pc_compact/spares.tcl`` places the groups after the first
global placement, and detailed placement legalizes them.

Clock, reset, scan and ties
^^^^^^^^^^^^^^^^^^^^^^^^^^^

* The spare flip-flops are on the core clock before the tree is built, so
  the tree builder balances them with every other register of the top's
  branch, and a fix never changes the tree.
* Their reset pin is on the core reset, the net of the dwell control's
  registers before repair buffers it, so they end on the core reset's tree
  and a fix that uses one has a reset register without a new wire.
* Their scan enable is on ``scan_en``, and the chain stitch takes them by
  place like every other flip-flop, so a spare in use is on a chain from
  the start. The two top chains gain the 42 spare flip-flops between them,
  in the share that their places give.
* Every data input and gate input is tied low by the group's own tie cells,
  whose nets have names of their own (``spare_NN_KIND_tie_N``). A fix cuts
  a used input from its tie net and wires it to its new net, and leaves an
  unused output open.
* The gates are kept from the flow's repairs by ``dont_touch``, so that no
  repair removes or resizes them. The flip-flops are not, since the tree
  builder stops on a ``dont_touch`` clock sink, but they have loads (the
  chain) and no repair removes them.

The floorplan targets check (``flow/checks/floorplan_targets.tcl``) holds
the placed top to this plan: the count and share, the mix of every group,
the ties, the flip-flops' clock, reset tree, scan enable and chain, and the
greatest distance from a band cell to a group's centre. The plan was
written before any particular fix was known. Its first form, with groups of
16 and one multiplexer, was changed after its review (review table, SP1
to SP7).

Power plan
----------

Release 1.5 keeps every floorplan, grid and tree of release 1.4 and saves
power in the RTL and in the tree below it. This section gives the breakdown
that the plan starts from, the measure that it takes and the flow's part in
it. The measure itself is described in the Kilkee-PC specification, Power saving.

Breakdown of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off measures power at the typical corner with the activity of the
workload run, over the dwell of the workload case: the lane on its own
testbench, as lane 3 sees that dwell at the top, and the top on the
top-level testbench. ``scripts/power_breakdown.py`` sums the sign-off's
per-instance table by group and by unit (release lane and compact base, both
from their sign-off runs of the seventh release run's layouts):

=========================  =========  =========  ===================
group (mW)                 lane       compact    what it holds
                                      top's own
=========================  =========  =========  ===================
clock tree                 9.234      13.005     tree buffers, and
                                                 the switching of
                                                 the clock wires and
                                                 clock pins
clock gates                0.005      0          ``sg13g2_slgcp_1``
registers                  33.334     25.375     scan flip-flops and
                                                 lockup latches
combinational              9.996      4.335      logic, repair and
                                                 hold buffers
RAM macros                 22.384     16.849     three and five RAMs
leakage (in the above)     0.007      0.006
total                      74.952     59.564
=========================  =========  =========  ===================

The top's ``power_mw`` of 359.374 mW is its own 59.564 mW plus each of the
four lanes at the power of the lane's own sign-off run (4 x 74.952 mW). The
lanes carry no power in the top's own table, since they stand there as
macros. So the block's figure counts the lanes at the lane's workload, which
is the dwell of the same workload case.

By unit, the largest consumers of the lane are its two delay RAMs (8.43 mW
each), the filter RAM (5.52 mW), the flip-flop delay lines of the inverse
transform's stages 6, 5 and 4 (6.83, 3.48 and 1.80 mW), the three rotators'
pipeline registers (2.32, 2.16 and 2.07 mW) and the tree (9.23 mW). The
top's are its two transform RAMs (8.35 mW each), the tree (13.01 mW), and the
forward transform's delay lines of stages 3, 4 and 5 (5.68, 2.84 and
1.43 mW). In both levels the delay lines in flip-flops shift in every cycle
and hold a new sample in each of their flip-flops each time, so a gate on
valid data would save little, while a line that writes only one of its
banks a cycle saves most of their clock power.

Measures and estimates
~~~~~~~~~~~~~~~~~~~~~~

=============================  ==================  ==========  ==========  ==========  ==========
measure                        groups reduced      lane,       lane,       top,        top,
                                                   estimate    measured    estimate    measured
=============================  ==================  ==========  ==========  ==========  ==========
banked delay lines: 7 of 8     registers           -10.6       -8.97       -8.7        -8.40
banks idle each cycle
new gates, phase counters and  clock gates,        +0.8        +0.84       +0.7        +0.30
read multiplexers              combinational
gated subtrees below the       clock tree          -1.7        -2.15       -1.5        -6.16
banks' gates
total (mW)                                         -11.5       -10.27      -9.5        -14.26
=============================  ==================  ==========  ==========  ==========  ==========

The register figure is seven eighths of the registers of the six lines
(12.10 mW in the lane, 9.95 mW at the top). The overhead counts 24 gates at
about a flip-flop's clock power each, 9 phase flip-flops, and 588 two-way
multiplexer equivalents whose selects change every cycle. The tree figure
takes the leaf share of the tree that drives the 1,568 gated flip-flops
(35% of the lane's registers, 40% of the top's) and seven eighths of it.
The estimate was therefore a lane of about 63.5 mW and a top of about
50 mW, a block of about 304 mW, against goals of 67.4 mW and 323.4 mW.

The measured columns come from the sign-off runs of the release layouts
(runs record "Low-power lane and compact block (release 1.5)"). The lane's
registers keep more than an eighth, because each bank's first flip-flop
sees the line's input change in every cycle and in span 8 every flip-flop
is a first one. The top's tree falls far more than its leaf share, because
the tree built around the gated trees needs 3 delay stages at the lanes'
taps instead of 6. The lane measures 64.68 mW and the block 304.04 mW.

Risks and the flow's part
~~~~~~~~~~~~~~~~~~~~~~~~~

* Setup. The read multiplexer adds about three gate delays between a
  bank's last flip-flop and the stage's butterfly. Those paths end in the
  stage's output registers and, through the butterfly, in the banks' first
  flip-flops, all within the transform. No port path of either level passes
  through a delay line.
* Hold. A bank's input is the stage's feedback, which is combinational
  from the read multiplexer, so every bank's last flip-flop drives every
  bank's first one across the gates' branches. The tree builder balances
  the gated trees with the rest through the gates' delay, and repair fixes
  what remains at the fast corner, counted in the hold-buffer figure.
* The lane's tree and its ports. The gates change the lane's tree (1,182 to
  1,238 buffers in the first layout) and move its insertion in the timing
  views from 1.413 to 1.460 ns at slow and from 0.599 to 0.627 ns at fast.
  The lane port budgets stay as they are and the lane's sign-off holds its
  ports to them. The first layout missed hold at three ``chain_in_data``
  inputs by 5 ps at fast, so the low-power lane's stages repair hold once
  more on the routed wires. Flat timing checks both outlines with the new
  views: the compact block in its four positions, and release 1.2's strip
  with four low-power lanes.
* The top's tree. The compact top's tree script hands the tree builder the
  top's branch and the port side's tree by name. The 24 gated trees are
  built first and kept as built, and the top's branch is then built around
  them, balanced with the time behind the gates. Built as trees of their
  own beside the branch, they stood 0.34 to 0.60 ns late, a span of the
  top's registers over the 0.8 ns skew target. The clock mux's test leg
  takes delay buffers of its own where the branch lies deeper than any
  point of its path from the root.
* Gate enables. The enable is a decode of the phase register, timed by the
  sign-off's clock-gating setup and hold checks at both corners in every
  mode. It takes no exception.
* Scan. Each gate's test enable is ``scan_en``, so in mode ``shift`` every
  bank shifts. The lane's stitch balances its two chains by itself. The
  top's stitch cuts the main branch at its median and gives each gated
  branch to the shorter chain, so the top's chains stay near equal. The
  scan shift of the ten chains covers it, and a unit bench of the banked
  lines drives ``scan_en`` high, which neither level's testbench does.
* IR drop. The saving lowers the static current of both levels, so the
  drops of release 1.4 are upper bounds. Both are measured again in the
  split feed.

The low-power lane is laid out fresh by the lane's own stages, pins and
grid, so its abstract must equal the release lane's (outline, pins, pin
order, obstructions and supply shapes), which ``scripts/abstract_compare.py``
checks against the release lane's LEF. Either outline takes it unchanged.

160 MHz grade plan
------------------

The 160 MHz grade keeps release 1.5's RTL, floorplans, grids, trees, spare
plan, split supply feed and clock entry, and moves ``clk`` from 7.142 to
6.25 ns (Kilkee-PC specification, 160 MHz grade). Every register-to-register
path loses 0.892 ns. This section gives the trial that the plan starts from,
the fix for each class of failing path and what it costs, and the risks.

Trial
~~~~~

We synthesized both levels of release 1.5 with the grade's SDCs (6.25 ns,
the lane's new port budgets, derates and uncertainty as released) and took
them through the released stages with scan and the banks' gates in: the
lane by the low-power lane's stages, the compact top against the low-power
lane's views. The runs record (160 MHz grade, Trial) has the commands and
report lines. Worst setup at the slow corner, in ns:

==================  ==============  ===============  ==============  ==============
level               synthesis       placement,       after the tree  global route
                    (estimate)      before repair    and repair
==================  ==============  ===============  ==============  ==============
lane                -0.11           -0.795 (174)     +0.030          +0.102
compact top         +0.08           -2.184 (168)     -0.082 (6)      -0.004 (2)
==================  ==============  ===============  ==============  ==============

Failing endpoints are in brackets. Synthesis at 6.25 ns gave 1.6% more cells
at both levels (lane 25,469 to 25,885, top 20,779 to 21,111) and 0.4 to 0.5%
more area, for the same 4,483 and 3,866 registers.

Classes of failing paths
~~~~~~~~~~~~~~~~~~~~~~~~

================================  ===============  ================================  ======================
class                             worst (ns)       fix                               cost
================================  ===============  ================================  ======================
lane rotators' and filter         -0.80            synthesis at 6.25 ns and the      0 cycles, 0 registers,
product's multipliers                              flow's repair after the tree      about 1.6% cells
lane banked delay lines, read     -0.12            the flow's repair                 none
multiplexer into the butterflies
RAM reads into their capture      -0.158 (lane     capture registers placed at the   0 cycles, 0 registers
registers, both levels            filter RAM, re-  RAM's pins before detailed
                                  timed), -0.082   placement; each RAM's read clock
                                  (top maxima      moved up the tree after it is
                                  RAM)             built
top ``sample_capture``            -2.18            the flow's repair (unbuffered     none
saturation into ``write_data``                     wires at placement)
top delay lines and rotators      -0.30            the flow's repair                 none
reset into each lane's            -0.72            the repair after the tree, as in  none
``rst_n``                                          the compact base (5 ns bound)
================================  ===============  ================================  ======================

RAM reads are the class with least room. At the slow corner a RAM's access
is 5.29 to 5.32 ns, 5.56 to 5.59 ns with the 5% derate, and a scan
flip-flop's setup 0.32 to 0.36 ns, so with the 0.2 ns uncertainty a read
keeps 0.10 to 0.17 ns even with its register at the pin and no skew. In
release 1.5's layouts timed at 6.25 ns the lane's filter RAM misses by
0.158 ns and its delay RAM keeps 0.049 ns, and the top's maxima RAM misses
by 0.046 ns, while the window and forward delay RAMs keep 0.15 to 0.17 ns.
In the trial's top at global route every RAM's read clock stood 0.12 to
0.22 ns later than its capture registers', and the maxima RAM's read, 4 ps
short, also crossed two repair inverters to registers 15 to 41 um away.

Both measures act on both levels:

* Placement. A hook before the detailed placer moves every register whose
  ``D`` is a RAM output, with any repair buffer between them, beside the
  RAM's pin just outside the RAM: 104 registers in the lane and 135 at the
  top.
* Tree. A hook after the tree, before the repair, moves each RAM's read
  clock pin that stands more than 50 ps later than its registers to the net
  that feeds its leaf buffer, one stage earlier, where that net drives fewer
  than 8 loads. An earlier RAM clock eases hold at the RAM's inputs, whose
  setup has nanoseconds to spare. Each stage that the pin climbs adds its
  wire to a busier net and delays that net's other sinks, so the hook
  climbs one stage only (runs record "160 MHz grade", lane passes 2 to 5).

``flow/grade_160/ram_reads.tcl`` reports each RAM's worst read, its clock
against its registers' and their distance, and the plan asks each read to
keep 0.10 ns after extraction. No class needs a pipeline register, so the
grade has no RTL patch. Its latency, its lane port contract and the
broadcast's 2 cycles are those of release 1.5, and the locked testbenches
apply unchanged with ``+period_ns=6.25``.

Should a read still miss, the fix costs cycles:

* The maxima RAM: one more register in its read path, with the matching
  stage in ``fetch_word``, ``compare_word``, ``compare_valid`` and
  ``compare_last``, about 49 registers. The latency becomes 1,104 cycles and
  no lane port changes. Reading one cycle earlier from the chain would
  avoid the extra cycle.
* A delay RAM: one more register in its read path, with the read lead one
  address shorter so that the span stays exact, within the lane's latency.
* The flip-flop lines cannot take one: spans 1 and 2 have no stage to give
  back, and the banked spans must stay multiples of 8.
* The filter RAM: one more register in the product's path, which moves every
  lane result one cycle later (429 + ``k``) and so the lane's port contract,
  and the locked lane testbench would fail on it.

Risks
~~~~~

* Setup after routing. The lane has +0.10 ns at global route and the top's
  RAM read -0.004 ns before its registers move. Extraction after detailed
  routing usually gives back some of the estimate's pessimism.
* Hold. The tree and the insertion are those of release 1.5, so the lane's
  hold budgets stay as derived. The trial's top took 279 hold buffers in
  its repair after the tree.
* Power rises with the clock. Leakage is 0.007 mW of a lane and the RAMs
  are read in nearly every cycle, so the power scales with the clock. At
  160/140 the lane is about 73.9 mW and the block about 347.5 mW at the
  workload, against 64.68 and 304.04 mW in release 1.5, over release 1.5's
  goals of 67.4 and 323.4 mW. The grade keeps release 1.5's energy a cycle
  instead: its goals are release 1.5's measured power times 160/140 plus
  2%, 75.4 mW for the lane and 354.4 mW for the block.
* IR drop. The currents rise by the same 14%. The low-power lane's drop in
  the compact feed, 0.787% ``VDD`` and 0.741% ``VSS``, would become about
  0.90% and 0.85%, the top's about 0.21% and 0.19%, and the sum with the
  lanes' current drawn through the top's grid about 0.91% and 0.86%, against
  1.5% a level and 3% (runs record "Supply drop with the lanes' current").
* Views. The lane is laid out fresh, so its views are its own. The top is
  placed, and flat timing checked, against them.
