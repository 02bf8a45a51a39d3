Release notes
=============

Release 1.7 (tenth release run, commit 00c5e3d) mends the register port
around a core reset and lays out again every hand-off whose layout is built
from its RTL: the strip (register interface version 1, the design of
release 1.1), the compact base (version 2, release 1.4), the compact
low-power block (version 3, release 1.5) and its 160 MHz grade (release
1.6), each around its unchanged lanes. Release 1.2's strip and release
1.4's metal revision are not laid out again; ``make signoff`` at their
commits (68b4711 and 18078dd) builds and signs them off, and release 1.3's
compact top is built from its release commit, 147b24e. ``rtl/`` and
``tb/`` hold version 1 with the mended port; versions 2 and 3 live in
``eco/done`` and ``eco/v3`` as patches, and the low-power and 160 MHz
sources as patches on version 3. The lane is signed off on its own
testbench at its own ports, over the port contract in the interface notes,
and the top-level testbench checks the four copies in place.

.. image:: images/kilkee_pc_routed.png
   :alt: routed top level: lanes 3 and 2, the center with its RAM column, lanes 1 and 0

.. image:: images/kilkee_pc_compact_routed.png
   :alt: routed compact top: lanes 1 and 0 in the south, lanes 2 and 3 in the north, the band with its RAMs between

The pictures above (``make pictures-routed``, ``make picture-compact``)
and the one in the README, the 160 MHz block (``make picture-g160``), are
drawn from the release 1.7 layouts, whose routed DEFs equal those of the
tenth release run.

Figures
-------

The targets table (Kilkee-PC, Targets) comes from the tenth release run at
commit 00c5e3d (runs record "Tenth release run"): the sign-off of each
release 1.7 hand-off and the project's checks on it. The lanes are those of
every release run, so their rows repeat earlier figures, re-measured there.
Timing is at the slow corner (1.08 V, 125 C) with 5% derates unless a
corner is named. Release 1.2's strip and release 1.4's metal revision keep
their figures in release 1.4's table below. Runs are recorded in
``runs/``.

The cell counts are above the plan at every allowed component width, so the
design is built with ``DATA_WIDTH`` 14, the nearest, and the planned sizes
are corrected to the synthesis (runs record "First synthesis and the choice
of DATA_WIDTH"). The top's figures are timed with the lane's Liberty views;
the flat row reads both levels' routed netlists and parasitics together. The
top's IR figure takes each lane's current in at one point, so it leaves the
lanes' current out. The project's own check draws each lane's current at its
feed points, as the lane's own run splits it, through the top's grid
(``scripts/supply_drop.py``). On the strip those points lie inside the top's
TopMetal1 supply pins, which the lanes' straps continue to the edges, so the
lanes' current never crosses the top's grid: on release 1.7's strip the
top's own cells drop 0.225% ``VDD`` and 0.232% ``VSS``, the lane's feed points 0.000%, and with
the lane's own 0.244% and 0.232% the block's worst is 0.244% and 0.232% (tenth
release run, ``make signoff-drop-strip``). The lane's figures,
power 74.95 mW among them, come from its own testbench's workload run, a
whole dwell at lane 3's position.

The compact base feeds each level on its own: the lanes at their straps'
outer ends, the band at its TopMetal2 straps' ends on the west and east
edges, and no top wire over a lane, so each level's sign-off measures its
own drop with the real feed (runs record "Compact base: split supply
feed"). With the lanes' current drawn through the top's grid, the lanes'
feed points drop 0.009% ``VDD`` and 0.008% ``VSS`` on the stubs between the pins and the straps,
and the sum with the lane's own run is 0.833% and 0.787% (the low-power block:
0.796% and 0.748%; the 160 MHz block: 0.912% and 0.862%; tenth release run). Release 1.3's records said that its
compact top's analysis fed every TopMetal2 strap; the sign-off's note says
it fed the 100 and 106 TopMetal1 pins, and the band's current through the
lanes' straps was counted by neither level's run.

The targets table of release 1.4 (seventh release run, commit abd9d25; the
strip's column from the sixth, commit 147b24e). Its strip column holds for
release 1.2, whose ECO moved none of the top's figures in it by more than
0.1 ps or 0.01% but its cells and scan chain 1 (runs record "ECO of the
routed top for STATUS.done"), and its revision column for release 1.4's
metal revision, the two hand-offs that release 1.7 does not lay out again:

=====================================  ===============  ======================  ======================  ======================
target                                 specification    strip (1.1, 1.2)        compact base (1.4)      metal revision (1.4)
=====================================  ===============  ======================  ======================  ======================
cycles per window                      512 at most      512                     512                     512
latency, last sample to last result    1,300 at most    1,103 cycles            1,103 cycles            1,103 cycles
broadcast latency                      2 cycles at      2 cycles, the RTL's     2 cycles, the same RTL  2 cycles, the same RTL
                                       most             two registers (not
                                                        measured apart)
core clock, lane (its own sign-off)    140 MHz          setup +0.073 ns, hold   the same lane           the same lane
                                                        +0.032 ns (fast)
core clock, top (its own sign-off)     140 MHz          setup +0.814 ns, hold   setup +0.334 ns, hold   setup +0.334 ns, hold
                                                        +0.040 ns (fast)        +0.056 ns (fast)        +0.056 ns (fast)
flat, both levels, all modes           met              setup +0.172 ns, hold   setup +0.172 ns, hold   setup +0.172 ns, hold
                                                        +0.040 ns (fast)        +0.057 ns (fast)        +0.057 ns (fast)
clock insertion, slow corner           5.1 ns at most   2.178 ns                2.245 ns                2.245 ns
skew at registers, both levels         0.8 ns           0.213 ns (func), 0.296  0.214 ns (func), 0.343  0.214 ns (func), 0.343
                                                        ns (shift)              ns (shift)              ns (shift)
tap arrivals, slow and fast            within 80 ps     0.1 ps and 0.0 ps       0.3 ps and 0.2 ps       0.3 ps and 0.2 ps
hold buffers, share of cell area       under 10%        lane 1.08%, top 1.16%   top 0.69%               top 0.69%
static IR drop, lane                   1.5%             0.244%, fed at its      0.824% ``VDD``, 0.780%  the same lane and feed
                                                        straps' ends            ``VSS``, fed at outer
                                                                                ends
static IR drop, top                    1.5%             0.178%                  0.258% ``VDD``, 0.236%  0.258% ``VDD``, 0.236%
                                                                                ``VSS``, fed at every   ``VSS``
                                                                                pin
DRC (main deck) and LVS                clean            clean                   clean                   clean
router violations                      0                0                       0                       0
global route overflow, top             0                0 in two clean builds   1 track on 1 gcell      no new global route
                                                                                edge, closed by the
                                                                                router
starting utilization                   53%              54.4% and 54.5%         54.7% with the spares   the base's
                                                        (place-2)               (52.9% by the
                                                                                outline's arithmetic)
channel width between lanes            40 um at most    39.84 um                39.84 um                39.84 um
die area                               7,458,251 um2    7,458,251 um2           7,422,201 um2           7,422,201 um2
                                       at most
cells, top (synthesis)                 15,000           20,201 (20,091 in       20,091                  20,152
                                                        release 1.2)
RTL lines and branches covered         90%              99.85% and 99.64%       99.85% and 99.64%       99.85% and 99.64%
                                                        (top), 99.72% and
                                                        99.34% (lane, its own
                                                        testbench)
mutants, top, release bars             26/30, 14/20     29/30, 20/20            29/30, 20/20            29/30, 20/20
mutants, lane, release bars            26/30, 14/20     26/30, 17/20 (its own   the same lane           the same lane
                                                        testbench)
scan shift, ten chains at 25 MHz       all shift        all ten, 1,887 to       all ten, 1,910, 1,992   the base's chains
                                                        2,237 flops (chain 1:   and 8 x 2,237 flops
                                                        1,968, 1,969 in
                                                        release 1.2)
clock entry slew at the root, slow,    2.507 ns (the    n/a                     0.197, 0.118, 0.071 ns  the base's entry
typical, fast                          pin's limit)
spare cells, top                       1 to 2% (plan)   none                    368 usable in 23        9 in use, 359 left
                                                                                groups, 1.59%; every
                                                                                band cell within 261.3
                                                                                um
metal-only change                      base layers      n/a                     n/a                     0 cells added or
                                       frozen                                                           moved, 23 nets
                                                                                                        rerouted, frozen 7 of
                                                                                                        7
power at the workload, typical         none             354.4 mW                359.4 mW                359.4 mW
=====================================  ===============  ======================  ======================  ======================

Release 1.7
-----------

Release 1.7 mends the register port around a core reset (Kilkee-PC
interface, Resets). A given acknowledge stays up until ``reg_req`` falls,
a request that was answered is not carried out again, and no access is
started from address and data that no request holds. Every hand-off whose
layout is built from its RTL is laid out again with it: the strip (register
interface version 1), the compact base (version 2), the compact low-power
block and its 160 MHz grade (version 3). The tenth release run (``make
signoff`` from a clean checkout of commit 00c5e3d, 199 minutes; runs record
"Tenth release run") signs off each with the release bars::

   SIGNOFF PASS kilkee_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kilkee_pc: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS kilkee_pc-compact: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS kilkee_lane-low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kilkee_pc-compact-low_power: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS kilkee_lane-160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kilkee_pc-compact-160: 31 passed; not applicable: frozen, rebuilt, faults

Its 47 steps passed, the five drop steps after a missing Python package
(scipy) was installed and they ran again in the same build.

* The fault, the mend and the tests are in runs record "Register port
  around a core reset". The ``reset_core`` run of every testbench source
  fails on the earlier port and passes on the mended one; the bench probes
  hold the earlier port and two faulty watches.
* The lanes do not hold the port and rebuild to their release DEFs. Pins,
  outline, lane and RAM positions, supply feeds and clock entries are those
  of release 1.6's layouts: DIEAREA, PINS, SPECIALNETS and every macro
  placement of each new routed DEF equal the earlier one's (same record,
  Layouts), so a chip floorplan made for an earlier release takes release
  1.7 unchanged. The netlists, SPEF, Liberty views and GDS are new, and
  the ID reads as before.
* The figures of every hand-off are in the README (Targets). Setup slack at
  the tops moved with the new netlists (strip +0.814 to +0.661 ns, compact
  base +0.334 to +0.400 ns, 160 MHz block +0.199 to +0.103 ns); flat
  timing over both levels stays met in every mode at both corners.
* Decks once, outside ``make signoff``, on the same layouts: the stricter
  antenna deck 0 markers on all four, the density deck 70, 64, 71 and 76
  markers, and the kit's extra rules were stopped for memory before they ended (runs record "Release 1.7
  layouts: stricter antenna deck, density and the kit's extra rules").
* Not laid out again: release 1.2's strip and release 1.4's metal
  revision, whose ECO patches name cells of the earlier netlists. Both still
  carry the earlier port (Known weaknesses); ``make signoff`` at commits
  68b4711 and 18078dd builds and signs them off.

Release 1.6 (160 MHz grade)
---------------------------

Release 1.6 runs release 1.5's compact low-power block at 160 MHz
(Kilkee-PC specification, 160 MHz grade). Both levels are laid out fresh at
6.25 ns. Signed off: SIGNOFF PASS for ``kilkee_lane-160`` (30 checks) and
``kilkee_pc-compact-160`` (31 checks, levels with the 160 MHz lane, goals 4
of 4, record 23 of 23) with the release bars, beside every hand-off but
release 1.4's metal revision, in one run of 153 minutes from a clean
checkout of commit 68b4711, 55 steps of 55 passed (runs record "Ninth
release run"). Its layouts equal those of the record runs at commit 57e71e1
(lane DEF 36b26aa0..., block DEF 4f3503b6...).

* The plan (Kilkee-PC floorplan, 160 MHz grade plan) changes no RTL: the
  lane and the top meet 6.25 ns by synthesis at 6.25 ns, the flow's repair,
  RAM capture registers placed at the RAM pins and late RAM read clocks
  moved one stage up the tree. Latency, the lane's port contract and the
  broadcast's 2 cycles are release 1.5's, and the locked testbenches pass at
  ``+period_ns=6.25``. The plan was reviewed before the layouts (Design
  review, 160 MHz grade (release 1.6)).
* Lane: setup +0.002 ns, hold +0.048 ns at fast; 74.773 mW (goal 75.4);
  mutants 28/30 and 18/20; abstract equal to the release lane's; drop in
  the compact feed 0.902% and 0.854%.
* Block: setup +0.199 ns, hold +0.066 ns; flat in the four positions +0.128
  and +0.051 ns (fast); 350.691 mW (goal 354.4); latency 1,103 cycles;
  every RAM read keeps 0.15 ns or more on the extracted layouts; drop with
  the lanes' current 0.912% and 0.862% summed.
* Decks once, outside ``make signoff``, on the record runs' layouts: the
  kit's extra rules 0 markers in 862 rules, the stricter antenna deck 0
  markers, the density deck 77 markers against release 1.5's 71 (runs
  record "160 MHz compact block: the kit's extra DRC rules, stricter
  antenna deck and density").
* Power rises with the clock: registers and RAMs by 13 to 14%, the lane's
  logic by 18% and its tree by 20% (runs record "160 MHz grade (release
  1.6)", Power).
* ``make signoff`` leaves out release 1.4's metal revision to stay near
  four hours; ``make signoff`` at commit 18078dd builds and signs it off.

Release 1.5
-----------

Signed off: SIGNOFF PASS for ``kilkee_lane-low_power`` (30 checks) and
``kilkee_pc-compact-low_power`` (31 checks, levels with the low-power lane,
goals 4 of 4) with the release bars, beside every hand-off of release 1.4,
all in one run of 188 minutes from a clean checkout of commit 18078dd, 44
steps of 44 passed (runs record "Eighth release run"). Its layouts equal
those of the record runs (runs record "Low-power lane and compact block
(release 1.5)").

* Power at the workload, typical: lane 64.683 mW (goal 67.4, release
  74.952), block 304.038 mW (goal 323.4, release 359.374). By group, the
  lane's registers fell from 33.33 to 24.36 mW and its tree from 9.23 to
  7.09 mW, the top's own registers from 25.38 to 16.98 mW and its tree
  from 13.01 to 6.84 mW (Kilkee-PC integration, Low-power re-spin
  (release 1.5)).
* The measure: delay lines of spans 8, 16 and 32 in eight banks, each
  clocked through its own ``clock_gate`` with its test enable on
  ``scan_en`` (Kilkee-PC specification, Power saving), as
  ``eco/low_power/rtl.patch``, applied on top of the version 2 and 3
  patches. Its plan was reviewed before the release layouts (Design
  review, Power plan (release 1.5)).
* The low-power lane: abstract equal to the release lane's, checked by
  ``make signoff``; setup +0.074 ns, hold +0.031 ns at fast; its stages add
  a hold repair on the routed wires.
* The compact block: setup +0.646 ns, hold +0.071 ns; flat in the four
  positions +0.240 and +0.072 ns; insertion 2.268 ns; skew 0.287 and
  0.348 ns; tap spread 0.2 and 0.1 ps; hold buffers top 0.94%, lane 1.15%;
  drops 0.787% and 0.741% (lane, outer ends), 0.187% and 0.174% (top);
  clock entry 0.200, 0.120 and 0.071 ns; floorplan targets 28 of 28; scan
  shift of the ten chains; four-state check; views written.
* The strip of release 1.2 with four low-power lanes times flat at +0.240
  and +0.040 ns.
* Decks once, outside ``make signoff``, on the layouts of pass 5: the kit's
  extra rules 0 markers in 862 rules, the stricter antenna deck 0 markers,
  the density deck 71 markers against the base's 64 (M4Fil.h in 10 windows
  against 2, Metal4 and Metal5 1.6 points lower, with less fill in the
  low-power lanes) (runs record "Compact low-power top: the kit's extra DRC
  rules, stricter antenna deck and density").
* The gated top needed its tree built around the gated trees, a test leg
  with delay buffers of its own and gated branches on the shorter chain;
  the strip and the compact base rebuild to their released DEFs with these
  scripts (MD5 2c666322... and 230b7206...).

Release 1.4
-----------

Signed off: SIGNOFF PASS for ``kilkee_pc-compact`` (31 checks) and
``kilkee_pc-compact-v3`` (32 checks, frozen 7 of 7) with the release bars,
levels included with the release lane, beside the lane, release 1.1 and
release 1.2, all five in one run (runs record "Seventh release run",
commit abd9d25, 31 of 31 steps). Since release 1.3:

* The compact base (Kilkee-PC floorplan, Compact outline): the version 2
  design in release 1.3's outline, laid out fresh with spare cells, its own
  supply feed for each level and a fixed clock entry. Release 1.3's compact
  top stays buildable from its release commit, 147b24e.
* Supply: the lanes are fed at their straps' outer ends and the band on
  10 um TopMetal2 straps to the west and east edges, no top wire runs over
  a lane, and TopMetal2 rails in the die's margin join the stubs at the
  feed. The sign-off measures both levels with the real feed: the lane's
  configuration ``kilkee_lane-compact`` feeds each strap at its south end,
  its outer end in all four positions (0.824% ``VDD``, 0.780% ``VSS``), and
  the compact top's sign-off feeds every supply pin (runs record "Compact
  base: split supply feed"). Release 1.3's records said that its top's
  analysis fed every TopMetal2 strap; its note says it fed the 100 and 106
  TopMetal1 pins, and the band's current through the lanes' straps was
  counted by neither run.
* Clock entry: ``clk`` runs 1188 um on TopMetal2 from its pin to a free
  TopMetal1 track beside the root, as a fixed wire laid by the tree's
  script, with the last 21 um on Metal5 and Metal4 and a diode at the root's
  input; its slew is read at slow, typical and fast against the limit at
  the root's input (``make signoff-compact-clock-entry``).
* Global route: release 1.3's 4 to 5 tracks over came from a gcell square
  that two derate regions shared, which took both derates; the regions now
  stand on the router's grid. One track over on one gcell edge remains,
  which moves between passes (runs record "Compact base, first passes").
* Spares: 23 groups of 20 cells (368 usable, 1.59% of the placed top's
  cells), beside the units that late fixes touch and on a grid through the
  band, every band cell within 261.3 um of a group along x and y; the
  flip-flops on the tree, the core reset's tree and the chains from the
  start, every input tied (Kilkee-PC floorplan, Spare cells). The plan was
  reviewed before version 3 was mapped (review section SP1 to SP7), and
  the group's mix gained an ``and2``, an ``or2`` and a second multiplexer.
* Register interface version 3 (interface notes, Register interface
  version 3): a start written while a dwell drains is held, shown in STATUS
  bit 5 ``start_held``, and starts the next dwell in the cycle after busy
  falls; a second start is refused and sets ``start_refused``; CTRL.enable
  written 0 cancels it; ID reads ``0x4B50030E``. The specification's
  control section and the model (15 more test cases) follow.
  ``eco/v3/rtl.patch`` changes ``rtl/dwell_control.sv`` on top of version
  2, and ``eco/v3/tb.patch`` gives the top-level testbench the version 3
  checks in its twelve runs; ``make v3-bench-probes`` sees it fail the
  version 2 dwell control and nine faulty copies of the version 3 one, each
  in the runs listed for it.
* The metal revision (``make eco-v3``, guarded by the base DEF's MD5):
  9 spare cells of the group beside the dwell control, 22 nets routed
  again, no cell added, moved or removed, TopVia1 to TopMetal2 and the base
  layers unchanged; its configuration ``kilkee_pc-compact-v3`` holds the
  base's ports, pins, pin order, outline, placement, base layers and clock
  tree frozen, with setup and hold within 10 ps of the base's (runs record
  "Metal revision to register interface version 3").
* ``make signoff`` signs off the lane, release 1.1, the ECO'd top, the
  compact base and its metal revision, each with its own scripts; ``make
  ci`` adds version 3's function checks, its probes and its ECO's start
  guard.
* The strip's build is unchanged.

Release 1.3
-----------

Signed off: SIGNOFF PASS for ``kilkee_pc-compact`` and ``kilkee_pc-done``
with the release bars, levels included with the release lane (runs record
"Sixth release run", commit 147b24e). Since release 1.2:

* The compact derivative (Kilkee-PC floorplan, Compact outline): lanes 1
  and 0 in the south, lanes 2 and 3 in the north (flipped north to south),
  the top's logic and its five RAMs in a 653.94 um band between, 39.84 um
  channels on the vertical centre line, samples in at mid-south, results out
  at mid-north, the register port on the east edge, the clock in at the west
  edge, and one tap for each lane below a node in each channel. The plan was
  reviewed before its release layout (review section C1 to C4), and the
  runs that decided it are recorded (runs record "Compact top, first
  passes"). It is the version 2 design, synthesized with the top's own
  settings and laid out fresh by the top's own stages, with its own
  floorplan, pin, row, supply, tree and routing scripts
  (``flow/kilkee_pc_compact``); the lane is the release lane's routed
  database and views, unchanged. Its integration notes and port budgets are
  in the integration notes (Compact derivative) and the budgets (Compact
  positions).
* The strip's build is unchanged: the release run's routed DEFs of the lane
  and of release 1.1 equal those of the fifth release run.
* Release 1.2's hand-off gaps: the ECO'd top's GDS passed the kit's extra
  DRC rules (0 markers in 862 rules) and the stricter antenna deck
  (0 markers), and the density deck gives release 1.1's markers but one
  (runs records "Top DRC with the kit's extra rules", "Stricter antenna
  deck and the kit's density rules"). Both levels carry the finish stage's
  metal fill (datatype 22 of the merged GDS), which the density figures
  include; the records and the integration notes now say so. The ECO stage
  puts fill back in the windows where it takes fill out, 8 of 90 shapes on
  Metal3 to Metal5 (ECO'd DEF MD5 f6438d0db5376983fbea0d2d73471c7e), and
  its frozen, DRC and goal checks pass as before. ``dwell_end``'s slew is
  1.506 ns at slow against 2.507 ns (``make eco-done-slew``).
* ``make signoff`` signs off the lane, release 1.1, the ECO'd top and the
  compact top, each with its own scripts; ``make ci`` adds the compact top
  through placement with its checks and runs the testbench checks beside
  the other steps.

Release 1.2
-----------

Signed off: SIGNOFF PASS for ``kilkee_pc-done`` with the release bars,
levels included with the release 1.1 lane (runs record "Fifth release run",
commit d96c7b2). Since release 1.1:

* Register interface version 2 (interface notes, STATUS): STATUS bit 4
  ``done`` is set in the cycle in which busy falls, sticky, cleared by a
  write of 1 and by ``rst_n`` but not by ``rst_reg_n``, and not set by a
  refused start; ID reads ``0x4B50020E``. The specification's control
  section and the model's register model (20 more test cases) follow.
* ``eco/done/rtl.patch`` changes ``rtl/dwell_control.sv`` only, and
  ``eco/done/tb.patch`` gives the top-level testbench checks of ``done`` from
  the interface notes in the runs that drive those events; on the released
  RTL all twelve runs fail (``make done-bench-probes``).
* ``make eco-done`` changes the routed release 1.1 top in place and refuses
  any other start (an MD5 guard, seen to stop on another DEF): seven cells
  from the readable patch netlist ``eco/done/patch.txt``, placed beside their
  fan-in with every start cell locked, the new register on the nearest leaf
  of ``clk`` (skew 0.2 ps to the leaf's other sinks) and in scan chain 1,
  which grows to 1,969 flops, and an incremental global and detailed route
  of the 20 touched nets, 26 s in all. Floorplan, placement, clock tree and
  full routing do not run again.
* Frozen against release 1.1's routed top: ports, pins, pin order, outline,
  placement (no cell moved), clock tree (one sink added) and every shape on
  TopVia1 to TopMetal2 are unchanged. The configuration's goals pass: 7 cells
  added (50 at most), 25 nets rerouted (150 at most), setup at slow +0.8139
  ns in ``func`` and +18.4825 ns in ``shift`` and ``capture`` (release 1.1:
  +0.8139 and +18.4825), hold at fast +0.0399 ns in every mode (+0.0399).
  ``equiv`` proves the ECO'd netlist equal to the patched RTL's synthesis.
* Flat timing, hold-buffer share, tap spread, scan shift, the four-state
  check and the views pass on the ECO'd top with release 1.1's figures:
  +0.172 ns and +0.040 ns flat, 1.16%, 0.1 ps. Power 354.44 mW and IR drop
  0.178% are unchanged. The abstract is release 1.1's to the byte; the top's
  Liberty views move by 19.7 ps at most (the ``scan_en`` setup at slow).
* ``make ci`` runs the variant's design, bench, coverage and mutant checks
  beside the top's and the lane's, its bench probes and the ECO's guard;
  nothing of the variant's function checks is left out of CI.

Release 1.1
-----------

Signed off: SIGNOFF PASS at both levels with the release bars (runs record
"Fourth release run"). The layouts, the RTL and the constraints are those of
release 1.0. Since release 1.0 (commit b69e4bc):

* The lane is judged by its own testbench at its own ports, which drives
  every wait from 0 to 5 cycles between its own result and the neighbour's
  word, every position, resets in mid-traffic followed by traffic in the
  first cycle taken, test mode, filter writes and reads between dwells,
  frames back to back and the clipped windows. Alone it catches 26 of 30
  and 17 of 20 of the lane's mutants, every one that the top-level
  testbench catches and M28 besides; the pending row for the lane's mutants
  is gone (runs record "Lane signed off on its own testbench").
* The lane's port contract is written in the interface notes (Lane ports)
  and in the specification's Chain section.
* The lane's power comes from its own workload run, a whole dwell at lane
  3's position: 74.95 mW, against 55.22 mW over the top's whole workload
  run, most of which loads the filters (72.80 mW over that run's dwell
  alone). The lane's static drop rose from 0.170% to 0.244%, the top's
  stayed at 0.178%, and the top's power is 354.4 mW (was 275.5 mW).
* The lane's design, bench, coverage and mutant checks run in ``make ci``.

Release 1.0
-----------

Release 1.0 (commit b69e4bc) was not signed off: the lane missed its mutant
bar at a release by one (25 of 30 with the top-level testbench alone), and
the top's levels check failed with it (runs record "Third release run").

* The top is fed at 528 TopMetal1 pins along its north and south edges; its
  static drop fell from 2.37% (feed at the strip's ends) to 0.195%, and is
  0.178% in the present layout.
* The top's layout rebuilds exactly: two builds from empty folders gave the
  same routed DEF, with no global route overflow and no router violation
  (runs record "Repeatable top layout").
* The register port's tracks over lanes 0 and 1 are fixed by the pin and
  placement scripts, and the margins beside the lanes are closed below
  TopMetal2.
* The testbench shows a request carried out again after a core reset, and a
  filter write cut by a port reset in every quarter cycle.
* ``make views`` writes and reads back the hand-off views, and
  the integration notes give the chip what it needs to place the block.
* Flat timing lists every lane port group in each of the four positions
  against its budget.
* Since the first release run (commit f21d2c4): the lane's sign-off feeds
  its supplies only where the top's stubs meet its straps, which measures
  the drop along them (0.170%, once an estimate of 0.15%); faults put into
  copies of the RTL show which testbench runs catch them
  (``make bench-probes``); the stricter antenna deck and the kit's density
  rules ran once on the release layouts; and the reading of lane mutant M14
  was corrected. The layouts did not change then.
* Since the second release run (commit c470c79): ``rst_reg_n`` enters at the
  south edge in the channel between lanes 1 and 0 rather than across lane 0
  on TopMetal2, where the repair after routing estimated that coupling could
  move it by 0.65 of the supply; and the tree nets that cross a lane keep
  the default width, so that global routing converges with no rule given
  up. The top's setup slack rose to +0.814 ns and its hold to +0.040 ns
  (runs record "Third release run").

Open items
----------

* The kit's extra DRC rules at the top: they ran on the first release
  layout (33 minutes, 862 rules) and again on the present one (32 minutes)
  and found nothing, but the release run leaves them out, as a release does
  above 10,000 cells (runs record "Top DRC with the kit's extra rules").
* Density is not part of the sign-off. The kit's density rules, run on
  the lane's layout and on both top layouts, find Activ and Metal1 to
  Metal5 below their minima at both levels, since the block holds only the
  flow's metal fill; the chip's fill must cover the block (runs record
  "Stricter antenna deck and the kit's density rules", integration notes).
  A stricter antenna deck, run on the same layouts, found nothing at either
  level.
* The sign-off has no crosstalk check. Moving ``rst_reg_n`` off lane 0
  rests on the router's repair step's own coupling estimate, which no
  sign-off check confirms.
* The SPEF views carry nominal parasitics at every corner, since the kit
  has one RC rule set; sign-off scales it by 0.88 and 1.12 itself.
* The top's static drop did not move when each lane's power rose from
  55.22 to 74.95 mW (0.178% in both runs). Its analysis takes each lane's
  current in at one point, which reads 1.199999 V in both runs, so the
  lanes' current does not show in the top's figure. With the lanes' power
  doubled the figure stays at 0.17808%, and on release 1.7's strip at its
  own 0.16967% (653.91 mW against 354.10, signoff 1.6d), so the item stands in
  ``signoff/pending`` with a ``tool:`` reason, and ``scripts/supply_drop.py``
  measures the drop with the lanes' current at their feed points (runs record
  "Supply drop with the lanes' current"). That script reads 10 to 36% above
  the sign-off where Metal1 rails and via stacks carry the drop, and 5 to 8%
  below it at the compact top's worst cell, for reasons not found.
* The lane's survivors under its own testbench, four of the main draw
  (M14, M17, M22, M30) and three of the control draw (M94, M109, M112),
  are read in the review table. Six are equivalent by that reading, though
  the sign-off's bounded proof leaves them undecided, and M14 changes only
  ``chain_out_data`` while it is not valid.

* Release 1.2 (runs record "ECO of the routed top for STATUS.done"):
  ``dwell_end`` is driven by a ``nor2b_1`` over 936 um, and the scan
  enable net ``net6353`` and the ID select net ``net7795`` are at the
  library's fanout limit of 8; the sign-off's electrical check passes on
  all three, and none was resized or buffered. ``dwell_end``'s slew, 1.506
  ns at slow, 0.873 typical and 0.496 fast against the limit of 2.507 ns
  (``make eco-done-slew``), is the highest of the top's 77 signal nets of
  749 to 1123 um, whose median is 0.674 ns at slow; a ``nor2b_2`` would
  bring it to 0.770 ns and is proposed, not applied.
* Release 1.2: the ECO stage removes the release top's metal fill within
  spacing of the wires near the new routes (90 shapes on Metal2 to Metal5)
  and puts the finish stage's fill back there where its rules leave room,
  8 shapes (commit ab4daa2; the ECO'd DEF's MD5 becomes
  f6438d0db5376983fbea0d2d73471c7e, c4e6ce64933c0787fe1cd31398903b52 in the
  fifth release run, and its sign-off with the release bars passes with the
  same figures); density stays the chip fill's task (see above).
* Release 1.2: the sign-off counts 25 nets rerouted where 24 signal nets of
  the DEF differ from release 1.1's; the 25th is taken to be the removed
  fill, since the count was 24 before the fill removal, but the sign-off's
  report does not name it.
* Release 1.2: the logic patch is a readable netlist on release 1.1's nets,
  whose meaning was traced by hand to registers, not derived by a script
  from the resynthesized netlist's cones. The ``equiv`` and ``rtl`` checks
  prove the ECO'd top equal to the patched RTL and its synthesis.
* Release 1.2 exists in this checkout as patches: ``rtl/`` and ``tb/`` are
  release 1.1's, and the patched copies are made in ``build/done/src``.

* Compact base: global routing ends 1 track over on 1 gcell edge, which
  moves between passes (the broadcast's column, or a supply strap beside the
  forward transform's densest gates); the router reports free tracks there
  and the detailed router closes it with no violation. Release 1.3's
  overflow of 4 to 5 tracks came from a gcell square that two derate
  regions shared and is gone; three further attempts (no derate in a
  centre column, half derates past the channels' mouths, padding beside
  the broadcast's cells) left one or two tracks (runs record "Compact base,
  first passes").
* Compact base: the clock entry's last 21 um run on Metal5 and Metal4 from
  its TopMetal1 drop to the root's input pin; the 1188 um before them are on
  TopMetal2.
* Compact base: the TopMetal2 rails that join the stubs along the south
  and north edges carry no current in the sign-off's analysis, where every
  pin is an ideal source; the chip must reach every pin with its own grid.
* Compact base: the band's 10 um TopMetal2 straps keep 5 um of obstruction
  on each side for the kit's TM2.bR rule, which the technology LEF does not
  give the router; no other wide-metal rule of the kit is carried into the
  routing.
* Compact top: the channels have rows only beside the lanes' pins, so the
  utilization of the rows alone is 55.4% against the outline's 52.9%
  (review C2); the die-area goal leaves no room for a taller band.
* Compact base and metal revision: the kit's extra DRC rules, the stricter
  antenna deck and the density deck ran once on each, outside ``make
  signoff`` (runs record "Compact base and metal revision: the kit's extra
  DRC rules, stricter antenna deck and density"); only R0 was laid out.
* Metal revision: a spare tie-high cell has no pin connected in the base,
  and the sign-off's netlist comparison counts it as added once a fix uses
  it (seen in a trial); version 3 uses none. The sign-off counts 23 nets
  rerouted where 22 nets' routing differs, and its report does not name the
  23rd.
* Compact top: before the tree its placed slack at slow is -0.483 ns on
  paths inside the forward transform's rotators, which the repair after the
  tree closes; the strip's placement met them.
* The strip's first scan input meets its first flop through a hold buffer
  alone, which the port buffer check happens to accept; the compact flow
  buffers each top chain's input after stitching, the strip's flow does not.
* Release 1.6's lane keeps +0.002 ns of setup at ``chain_in`` into
  ``u_chain_stage``, whose path is the hold repair's delay cells alone. The
  hold minimum at fast and the setup share at slow leave that path about
  0.05 ns of room, and the repair spends it on hold. Its budget moved from
  4.5 to 4.3 ns after a pass that missed by 0.023 ns; the top's hop still
  arrives 0.495 ns early.
* Release 1.7's global route ends 1 track over on 1 gcell edge at the
  compact base, 3 on 3 at the low-power block and 6 on 6 at the 160 MHz
  block (release 1.6's: 5 on 4), and 0 at the strip; the detailed router
  closes them with 0 violations (the layouts' global-route reports after
  the repairs, tenth release run).
* Release 1.6's RAM clock hook moves a read clock one stage only; three
  stages gave the RAM reads more room but made the subtrees above them late
  (runs record "160 MHz grade", lane pass 3).
* Release 1.6 reads the ID ``0x4B50030E`` of release 1.5, since its RTL is
  the same, so software cannot tell the two grades apart.
* Release 1.7's layouts did not get the kit's extra DRC rules: runs on the
  strip and the compact base were stopped for memory beside the release
  run. The stricter antenna deck found 0 markers on all four tops and the
  density deck 70, 64, 71 and 76 markers (runs record "Release 1.7
  layouts: stricter antenna deck, density and the kit's extra rules").
* Release 1.2's strip and release 1.4's metal revision are not laid out
  again with the mended register port: their ECO patches name cells of the
  earlier netlists. Both still carry the earlier port (Known weaknesses).
* The sign-off's ``ir`` check adds a hardened lane's power at one node and
  so never draws the lanes' current through a top's grid; its row in
  ``signoff/pending`` says so, and ``scripts/supply_drop.py`` stands in. The
  script reads 10 to 36% above the sign-off where Metal1 rails and via
  stacks carry the drop and 5 to 8% below it at the compact top's worst
  cell, for reasons not found, and it does not solve both levels' grids
  together.

Known weaknesses
----------------

The top-level testbench's weaknesses are read in the review table (Known
weaknesses of the testbench), where faults put into copies of the RTL show
which runs catch them (``make bench-probes``, part of ``make ci``). The
lane's testbench has its own, at the end of this list (runs record "Lane
signed off on its own testbench").

* The bench cannot make the filter RAM lose its contents on a core reset,
  because it must not reach inside the design, so a missing filter reload
  after a reset would not show in simulation.
* The port side's rule of raising a request only with the synchronized done
  level low is exercised only in test mode, where the port runs on ``clk``;
  at 40 MHz the done level falls before the next port clock edge. Without
  the rule only the ``test_mode`` run fails.
* Port-side holding registers that reload in every cycle are caught only by
  the filter write that a port reset cuts in test mode; at 40 MHz the core
  copies them before the next port clock edge.
* The core's copies of the holding registers could reload in every cycle and
  no run would fail: no legal sequence changes the holding registers while
  the core is in an access (found by a probe).
* Around a core reset the mended port keeps a given acknowledge up until
  ``reg_req`` falls and does not carry that request out again. It
  acknowledges an access at the first two ``clk_reg`` edges of the reset
  only if it had sampled the access's end before ``rst_n`` fell, and drops
  every other access in flight, which it carries out after the reset while
  ``reg_req`` is still high (Kilkee-PC interface, Resets). The
  ``reset_core`` run checks this over 44 and 20 reset positions, but with
  one seed, so at one phase between ``clk`` and ``clk_reg``. A write that
  the core had finished and the reset then dropped is carried out twice,
  which the bench cannot tell from once, because every register write is
  idempotent from the state that the reset leaves.
* Release 1.2's strip and release 1.4's metal revision still carry the
  earlier port, which cleared the acknowledge at a core reset and then
  started a new access from the bus while ``reg_req`` stayed high. The
  bench's ``reset_core`` run fails on them.
* The equivalence and rtl checks rest 290 (top) and 417 (lane) compare points
  of the 16-point rotators on 20,000 random cycles rather than a proof.
* The lane's testbench drives nothing outside the lane's contract (waits
  over 5 cycles, decreasing waits, reads that meet chain traffic), so the
  lane's behaviour there is untested; the contract leaves it unspecified.
* The lane's testbench does not judge ``chain_out_data`` while
  ``chain_out_valid`` is low, where the contract leaves it unspecified,
  which is why M14 survives.
* In the lane's single-frame runs the neighbour's words are drawn near the
  lane's own magnitude rather than taken from the lanes before; only the
  workload run uses the words that lanes 0 to 2 give at the top.
* ``make bench-probes``, ``make done-bench-probes`` and
  ``make v3-bench-probes`` cover the top-level testbench only, released,
  version 2 and version 3.
* The version 3 testbench checks the held start's cycles (busy 0 in the idle
  cycle alone, a cancel or filter access in that cycle) only in the
  ``test_mode`` run, where the register port runs on ``clk``. The sweep finds
  the idle cycle with reads and judges the writes from it, which assumes
  that a write reaches the core in the same cycle as a read started at the
  same time. The timing probes (held start taken a cycle early or late,
  filter accesses locked on busy alone) are caught by that run alone.
* The version 2 dwell control passes the ``workload``, ``clipped``,
  ``bursts`` and ``overrun`` runs of the version 3 testbench, which read no
  ID and hold no start.
* The version 3 testbench's build is about 40 % larger than version 2's
  (16.8 MB of C++ against 11.8 MB), because the simulator inlines the
  held-start model at each of the bench's STATUS reads. The sign-off builds
  it once for each of bench, coverage and mutants, and one C++ file takes
  almost all of each build: 13 to 15 minutes against about 5 for version 2.
  Its runs are as short as version 2's (0.08 to 0.73 s each, against 0.08
  to 0.83 s, in the seventh release run's bench logs). CI therefore runs
  the three checks of version 3 and of the low-power block as separate
  sign-off runs (Building and checking). Moving the model into one function
  that the simulator compiles once would cut the build.
* The version 2 testbench reaches a write of 1 to ``done`` in the cycle in
  which the core sets it only in the ``test_mode`` run's cycle-exact sweep,
  where the register port runs on ``clk``; in functional mode the port's
  crossing puts accesses about 200 ns apart.

Building and checking
---------------------

Everything is built from this checkout and the installed tools. The layout
flow is OpenROAD-flow-scripts with the project's own hooks, and
the Tools document in ``tools/`` (Versions) names the programs that run
synthesis, placement and routing, simulation and equivalence, with their
versions. The sign-off is the
machine's ``signoff`` command, which the project needs installed; only its
verdict SIGNOFF PASS counts as signed off.

==================================  ==========================================================
command                             what it does
==================================  ==========================================================
``make ci``                         the test command: model tests, transform checks, sign-off
                                    of the design, bench, coverage and mutants of each level
                                    on its own testbench, both levels through placement with
                                    their checks, equivalence, the early sign-off of both
                                    levels, the floorplan targets, the four-state check and
                                    the testbench probes; for the release 1.2 variant its
                                    design, bench and coverage checks (beside the top's and
                                    the lane's), its testbench probes and the ECO's start
                                    guard; for version 3 its design, bench, coverage and
                                    mutants, its probes and its ECO's start guard; the
                                    design, bench, coverage and mutants of the low-power
                                    lane and compact block; the compact top through
                                    placement with the placed checks, its early sign-off,
                                    its floorplan targets and the proof of its placed
                                    netlist; the clock entry check on a bad report. The
                                    testbench checks run beside the other steps
``make signoff``                    each release 1.7 hand-off from a clean checkout to GDS:
                                    the lane's and the strip's sign-off with the release bars
                                    (the lane's beside the top's layout, the top's after it),
                                    then flat timing with the port budgets in every lane
                                    position, the hold-buffer share, the tap spread, the scan
                                    shift of all ten chains, the four-state check on the
                                    routed netlists and the hand-off views; then the compact
                                    base, the compact low-power block and the 160 MHz block,
                                    each with its lane's sign-off, its own sign-off with the
                                    release bars, the lane's drop in the compact feed, the
                                    clock entry's slew, the same own checks and its floorplan
                                    targets with the spares; then the drop with the lanes'
                                    current on each top. At commit 68b4711 it also builds and
                                    signs off release 1.2, and at commit 18078dd release 1.4's
                                    metal revision
``make signoff-record``             a sign-off run of each level without the release bars,
                                    which writes ``runs/signoff.csv``
``make views``                      the hand-off views of both levels in ``build/views``
``make bench-probes``               faults in copies of the RTL through every run of the
                                    top-level testbench, against the runs listed to catch them
``make lane-sources``               the lane's supply feed points for its sign-off, from the
                                    routed lane
``make lane-views``, ``eco-top``    the lane, or the top with its ECO stage, to GDS
``make eco-done``                   the release 1.2 top: the functional ECO of the routed
                                    release 1.1 top, in ``build/done/eco``; it starts only
                                    from release 1.1's top, at commit 68b4711
``make signoff-done-record``        a sign-off run of the release 1.2 top without the release
                                    bars, which writes its rows of ``runs/signoff.csv`` (at
                                    commit 68b4711)
``make done-bench-probes``          the version 2 testbench on the released dwell control and
                                    on faulty copies of the patched one
``make v3-bench-probes``            the version 3 testbench on the version 2 dwell control and
                                    on faulty copies of the version 3 one
``make picture-done``               the picture of the ECO's regions (at commit 68b4711)
``make compact-eco``                the compact top to GDS, in ``build/compact``; also
                                    ``compact-place``, ``compact-cts``, ``compact-grt``,
                                    ``compact-route``
``make compact-floorplan``          the floorplan targets check on the placed compact top
``make signoff-compact-record``     a sign-off run of the compact top without the release
                                    bars, which writes its rows of ``runs/signoff.csv``
``make compact-outline``            the compact outline from the strip's frozen figures
``make picture-compact``            the picture of the routed compact top
``make compact-sources``            the feed points of the compact top's and the lane's
                                    sign-off in the compact feed, from the routed layouts
``signoff-compact-clock-entry``     the clock entry's slew at slow, typical and fast (make)
``make eco-v3``                     the metal revision to register interface version 3 on the
                                    routed compact base, in ``build/v3/eco``; it starts only
                                    from release 1.4's base, at commit 18078dd
``make signoff-v3-record``          a sign-off run of the revision without the release bars,
                                    which writes its rows of ``runs/signoff.csv`` (at commit
                                    18078dd)
``make v3-bench-probes``            the version 3 testbench on the version 2 dwell control and
                                    on faulty copies of the version 3 one
``make picture-v3``                 the picture of the spare cells that the revision uses (at
                                    commit 18078dd)
``make lp-lane-views``              the low-power lane to GDS and its views
``make lp-compact-eco``             the compact low-power block to GDS
``make lp-delay-line``              the banked delay lines' unit bench, and its two bad copies
``make signoff-lp-breakdown``       the power breakdown of the release and low-power layouts
``signoff-lp-abstract``             the low-power lane's abstract against the release lane's
``signoff-lp-strip-flat-timing``    flat timing of the strip with low-power lanes
``make g160-lane-views``            the 160 MHz lane to GDS and its views
``make g160-compact-eco``           the 160 MHz compact block to GDS
``make g160-trial-compact-place``   release 1.5's top placed at 6.25 ns, the grade's trial
``make g160-ram-reads``             each RAM read of the grade's final layouts
``make signoff-g160-record``        the grade's rows of ``runs/signoff.csv``
``make signoff-g160-breakdown``     power by group of release 1.5's and the grade's layouts
``make signoff-drop-g160``          the drop with the lanes' current, also ``-strip``,
                                    ``-compact``, ``-lp``, and ``-bad`` on a strip without one
                                    lane feed stub (``-done`` at commit 68b4711)
``make ir-lane-probe``              the strip's power and ir with the lanes' power doubled
==================================  ==========================================================

The ``build/`` folder holds every result and is never committed. With 8
threads for the layouts and 12 jobs for the sign-off, the tenth release run
took 199 minutes beside other runs, most of it in the sign-off command's
DRC, mutants and the version 3 testbench (runs record "Tenth release run"). ``make ci`` runs
its testbench checks beside the other steps, which take about seven minutes
one after another. The version 3 testbench's checks run as three sign-off
runs side by side, and the version 2 design's mutants run in the compact
base's sign-off, which has the same RTL and testbench. A clean clone of
commit 9fe5ce0 took 2,037 s beside the record runs of the tenth release
run's layouts, and one of commit a9bb2cc 2,355 s beside the release run's
last hour (runs record "Tenth release run").

RTL freeze
----------

The RTL was frozen at commit d42ef6b. Release 1.7 changes ``register_port``
alone (commit 4f8c0e0), the last change to ``rtl/``. The synthesis of
d42ef6b sized the outline at 53% for each level (commit db0d49e): a lane
is 1176.96 by 1209.60 um, and the strip is 6089.76 by 1224.72 um (4.97:1).
Both outlines are goals of the locked limits. The compact outline, 2403.36
by 3088.26 um, follows from the same figures (``scripts/outline.py
--compact``).

Documents
---------

* Kilkee-PC specification: the design, its arithmetic, schedule, units,
  resets, floorplan and clocking, with the tree scripts.
* Kilkee-PC interface: ports, registers, the outcome wherever requests
  meet, and the lane's own port contract.
* Kilkee-PC integration: what the chip needs to place the block: outline,
  pins, supply feed, clock entry, budgets, resets, scan and views.
* Lane port budgets: the lane port budgets, and flat timing against them in
  all four positions of the strip and of the compact top.
* Floorplan: the outline, macro positions, supply plan and
  TopMetal2 track budget, and the compact outline's plan with its channel
  track budget.
* Design review: review findings, the supply plan's, the ECO's
  and the compact outline's reviews, and the mutants that no legal input
  reaches.
* Runs (``runs/``): the table of runs and a record of each run that decided
  something.
