Top supply grid
===============

The first full pass fed the top's 4 um TopMetal2 straps only at the strip's
east and west ends, and the top's sign-off read 2.37% of static drop on
``VDD`` and 2.16% on ``VSS`` against the top's share of 1.5% (record "Top
sign-off"). Two attempts then worked on the straps themselves:

* 8 um straps halved the strap resistance and read 1.40%, but broke TM2.bR
  (56 markers), the kit's spacing rule for TopMetal2 lines wider than 5 um,
  which the technology LEF does not give the router.
* Keeping the router 5 um clear of the 8 um straps closed so many tracks that
  global routing overflowed over the lanes (1.6% of the die).

The drop came from the length of the path, up to 3 mm of strap from a feed
point to the clock root, so the third attempt shortened the path instead.
The chip now feeds every TopMetal1 strap, the top's own and each lane's, at
the strip's north and south edges, where ``flow/kilkee_pc/supply_pins.tcl``
continues the straps across the 7.56 um margins and makes the stubs the
block's only supply pins. The lanes' TopMetal1 straps were extended to the
lane's edges for this. The TopMetal2 straps stay, at the minimum width of
2 um and centred on tracks, to tie the rails together. The floorplan derives
the plan and the track budget (Kilkee-PC floorplan, Supply plan), and the
plan's review added six rows to the review table (P1 to P6). The review
found that the first version still had TopMetal2 pins at the ends, which
sign-off would have used as the feed, and that the straps over the RAM
column had no south feed.

======================================  ==========  ==========  =====================
grid and feed                           VDD drop    VSS drop    other
======================================  ==========  ==========  =====================
4 um TopMetal2, ends (7bc3a34)          2.37%       2.16%       DRC clean
8 um TopMetal2, ends                    1.40%       not read    56 TM2.bR markers
8 um TopMetal2, 5 um clearance          not run     not run     global route overflow
TopMetal1 edge pins, 2 um TopMetal2     0.19%       not read    first layout, f9d37c6
(f9d37c6, ``--only ir``)
same, release run (f21d2c4)             0.195%      not read    lanes at 55.22 mW each
======================================  ==========  ==========  =====================

Sign-off fed the grid over 260 ``VDD`` and 268 ``VSS`` pin shapes on
TopMetal1 (its note: "static, with ideal supplies: VDD over its 260 pin
shapes on TopMetal1"). The release run read 2.338 mV at the clock root,
against the floorplan's estimate of about 0.2%. The check on the first
layout ran without a finished lane run, so it may have left the lanes'
current out. On the release layout the same check without the lanes' power
(54.3 mW in all) read the same 2.338 mV as with it (275.2 mW), because the
analysis takes each lane's current in at one point, which the lane's own
straps feed from the edge pins. The drop along a lane's own straps (0.15% by
the floorplan's arithmetic) is therefore counted in neither level's run and
is carried as an estimate.

Not checked: the kit's density rules, and the current density in the
straps and vias, which sign-off leaves to the project (its current files
were not read).
