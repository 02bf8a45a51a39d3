Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each row is a fault they
could show with a concrete case, the fix that is now in the specification, and
the test or run that covers it. A second round of cases, found by reading the
plan and the requirements without running anything, follows in its own table.
Test names are the runs of the top-level testbench (``+test=NAME``), except
in the lane's mutants section, which names runs of the lane's testbench.

First round
-----------

=====  =========================================================  ========  ==========================================================  ===========================================
ref    failing case                                               severity  fix                                                         covered by
=====  =========================================================  ========  ==========================================================  ===========================================
R1     A clipped full-scale tone in bin 1 reaches 46,340 on one   serious   Round and saturate at every butterfly and twiddle product   ``clipped`` against the reference model;
       axis after the first twiddle rotation, wraps, and                    of the forward transform (Arithmetic)                       model unit test of the saturating rule
       corrupts all cells of all hypotheses
R2     At W = 15, input 32,767 rounds to 16,384 and wraps to      moderate  Round and saturate the input (Arithmetic, Input)            ``clipped`` (samples at +-full scale);
       -16,384                                                                                                                          model unit test at W = 14 and 15
R3     A block completing 128 cycles after the previous one       moderate  At most 128 samples in any 512 cycles; beyond it, overrun   ``workload`` latency figure, ``bursts``,
       waits 384 cycles, and its last result leaves 1,497 cycles            (Sample-port rule)                                          ``overrun``
       after its last sample
R4     The chain hops lane 1 to 2 and lane 3 to the top share     moderate  Lane input hold budgets sized for the root-shared case      flat timing at slow and fast, every
       only the root; 5% OCV costs 0.3 to 0.5 ns, not 0.2                   from the measured insertion (Kilkee-PC port budgets)        broadcast path and chain hop listed
R5     A reset of one side lets the other finish a transfer       serious   Holding registers without reset; a core reset clears the    ``reset_core``, ``reset_port``,
       against reset state                                                  port side's handshake; a pending request runs once after    ``reset_both``
                                                                            it; an access taken by the core finishes whole
R6     A dwell of 1,000 samples leaves 104 in the ring and the    serious   Capture stops at once, the partial block is completed with  ``dwell_stop``
       next dwell is shifted; idle is reported while a window               zeros and processed, busy holds until the last result
       is still to run
R7     A short register-port reset lets the stale done of a       moderate  The port raises a new request only with the synchronized    ``reset_port`` (readback in flight, reset
       readback acknowledge the next access                                 done low; minimum ``rst_reg_n`` of 400 ns                   at its minimum length)
R8     Same-address read and write on a two-port RAM is           moderate  Delay lines read ahead; no two-port RAM is read and         assertion in ``sram_2p_256x32``, active in
       undefined in silicon but returns the old word in                     written at one address in one cycle                         every run
       simulation
R9     Cell estimates are low at W = 16 (about 1.35 times the     serious   Size the outline from the first synthesis at 53%, keep      cell and area count by level and unit of
       plan a lane)                                                         5:1 by the height, correct the planned sizes                the first synthesis (Kilkee-PC floorplan)
R10    Back-to-back RAMs stand 0.06 um apart on Metal2 against    moderate  At least 2 um between RAMs, a halo between the center       DRC of the top's GDS; the floorplan check
       0.21 um                                                              column and the inner lanes                                  in CI
R11    The top's 53% cannot be read from the sign-off figure,     moderate  The top's utilization counts its own cells and RAMs over    utilization script in CI, each level
       which counts the lanes as macros (87%)                               its core less the lane footprints
R12    Hold margins were understated (0.2 and 0.3 ns for 0.25     moderate  Merged with R4                                              as R4
       and 0.35 ns)
R13    The root buffer stood 2.4 um from a RAM pin edge           minor     Root in a logic band clear of the halos; trunk and lane     tree script's placement and the tap-spread
                                                                            clock pins at its height                                    script
=====  =========================================================  ========  ==========================================================  ===========================================

Second round
------------

=====  =========================================================  ========  ==========================================================  ===========================================
ref    failing case                                               severity  fix or status                                               covered by
=====  =========================================================  ========  ==========================================================  ===========================================
S1     Enable cleared and set again within 40 cycles after a      serious   Fixed. Setting enable while busy is refused and sets        ``dwell_stop`` (restart while busy)
       partial block: the new dwell's windows queue behind the              ``start_refused`` (Control)
       zero-padded block, latency reaches about 1,578 cycles
       and a second restart overflows the ring
S2     The top's IR-drop analysis fed from its full-length        serious   Fixed by a new supply plan (Kilkee-PC floorplan, Supply     top sign-off ``ir`` in the release run,
       TopMetal2 straps ignores the drop along 5.6 mm of strap              plan): the chip feeds every TopMetal1 strap at the strip's  fed at the 528 edge pins only, with each
                                                                            north and south edges; with the feed at the strip's ends    lane at its own run's power: 0.195%;
                                                                            only it read 2.37%                                          reviewed as the supply plan's round below
S3     An asynchronous core reset can change the filter RAM's     moderate  Fixed in the specification: every core reset leaves the     every reset run reloads the filters before
       pins inside its setup and hold window and corrupt stored             filters undefined and software reloads them (Control)       its next dwell; the testbench cannot
       coefficients                                                                                                                     scramble the RAM, since it must not reach
                                                                                                                                        inside the design
S4     Scan capture (test_mode 1, scan_en 0) between the port     moderate  Fixed. A capture mode with all flops on ``clk`` and no      top sign-off in the ``capture`` mode at
       side and the core is timed in no mode                                asynchronous exception between the two groups; the mux's    slow, typical and fast; flat timing; the
                                                                            test leg has its own buffer on the trunk                    bench's ``test_mode`` run
S5     A core reset clears ``reg_ack`` asynchronously while the   moderate  Fixed. The core reset reaches the port side through a       ``reset_core`` (access in every phase of a
       master runs, inside the master's setup window                        two-flop synchronizer and clears the handshake on a         transfer)
                                                                            ``clk_reg`` edge
=====  =========================================================  ========  ==========================================================  ===========================================

Supply plan
-----------

The supply plan of the second round changed the architecture, so it was
reviewed in the same way before its first layout run, by a reviewer with no
part in it, given the requirements, the changed plan, its scripts and a
floorplan database built from them.

=====  =========================================================  ========  ==========================================================  ===========================================
ref    failing case                                               severity  fix or status                                               covered by
=====  =========================================================  ========  ==========================================================  ===========================================
P1     The TopMetal2 straps ran to the die's ends, where the      serious   Fixed. The TopMetal2 straps stop short of the ends, and     floorplan of the top: supply pins on
       flow made 44 supply pins on TopMetal2; sign-off feeds a              ``supply_pins.tcl`` removes every other supply pin and      TopMetal1 only; top sign-off ``ir``
       net over its pins on their highest layer, so it would                stops unless each strap has its two pins
       still have fed the ends and ignored the edge pins
P2     The 15 straps of each rail over the RAM column start 12    moderate  Fixed. A stub reaches each strap wherever it starts, and    floorplan of the top: 130 VDD and 134 VSS
       to 24 um inside the core and got no south stub, so half              the script stops if a strap stays unfed at either edge      pins on each long edge
       of the top's own current was fed from the north only
       (0.49% with that edge missing)
P3     TopMetal2 straps centred at 27.56 um plus multiples of     minor     Fixed. Offset 18.44 um and 46 um between the rails, which   floorplan of the top: straps at 26 and
       50 um sat between tracks and closed two tracks each                  centres ``VSS`` at 26 um and ``VDD`` at 74 um in every      74 um, all 85 register pins on track and
                                                                            100 um, on tracks                                           5 um or more from a strap
P4     Three figures of the plan were wrong: 22 top straps a      minor     Fixed in the Kilkee-PC floorplan                            none needed
       rail (30), the register pins' span (186 to 1058 um), and
       the width at which TM2.bR applies (over 5.0 um, not
       2.5 um)
P5     TopMetal1 and TopMetal2 need 25% density; the grid gives   minor     Not fixed in the block. The integration notes ask the       the kit's density rules, run once on the
       14% and 4%, and no run checks density                                chip's fill step to fill the block's area                   release layout: TopMetal1 29.9% and
                                                                                                                                        TopMetal2 29.3% at the top after the flow's
                                                                                                                                        fill; Activ and Metal1 to Metal5 below
                                                                                                                                        their minima (runs record "Stricter
                                                                                                                                        antenna deck and the kit's density rules")
P6     The top's analysis takes each lane's current in at one     moderate  Fixed. The lane's sign-off feeds its TopMetal1 straps       the lane's sign-off with its straps fed
       point and the lane's own run feeds its whole straps, so              only at their ends, where the top's stubs meet them         at their ends: 0.170% ``VDD``, 0.161%
       the drop along a lane's straps is counted at neither                 (``signoff/kilkee_lane.sources.toml``, written by           ``VSS`` (runs record "Lane supply fed at
       level                                                                ``make lane-sources``), so the drop along them is           its straps' ends")
                                                                            measured in the lane's run
=====  =========================================================  ========  ==========================================================  ===========================================

STATUS.done ECO (release 1.2)
-----------------------------

The late change of version 2 (STATUS bit 4 ``done``, ID version 2) was
reviewed once the ECO had been laid out, by a reviewer with no part in it,
given the requirements, the interface notes, the change and the ECO plan:
the patch's cells and the released nets they join, the scan chain and its
position, the clock leaf, the nets routed again and what the sign-off holds
frozen. The reviewer worked register-level cases in a testbench of its own,
traced each released net that the patch names back to registers, proved the
patched read-data and done inputs equal to the patched RTL on the ECO'd DEF,
and compared the DEF with the release 1.1 top's. Its plan is the runs record
"ECO of the routed top for STATUS.done".

=====  =========================================================  ========  ==========================================================  ===========================================
ref    failing case                                               severity  fix                                                         covered by
=====  =========================================================  ========  ==========================================================  ===========================================
E1     Dwell A is stopped and drains; software clears done and    minor     Interface notes (STATUS): wait for busy 0, clear done and   ``dwell_stop`` and ``registers``: a start
       writes CTRL 1, which is refused; A's end then sets done,             start_refused together (``0x18``) before a start, and       refused while a dwell drains shows busy
       so STATUS reads busy 0 and done 1 although the new dwell             take busy 0, done 1 and start_refused 0 as the end of       and start_refused without done, and done
       never ran. The notes called busy 0 and done 1 proof of               that dwell                                                  comes with the drain's end
       the end, and busy 0 and done 0 the sign of a refused
       start
E2     The plan said that the ID select net ``_130_/B1`` also     minor     Runs record corrected, and ``net7795`` listed beside        none needed; the sign-off's electrical
       feeds ID bits 1 to 3, 20 and 22 (bits 1 to 3 come from a             the scan enable net among the nets at the limit             check counts no fanout fault
       net of their own), and named only the scan enable net as
       reaching the library's fanout limit of 8, while
       ``net7795`` goes from 6 to 8 loads as well
=====  =========================================================  ========  ==========================================================  ===========================================

Also raised without a failing case, and left as they are: ``dwell_end`` is
driven by a ``nor2b_1`` over about 935 um (the reviewer's estimate of its slow
rise transition, 1.5 ns, is under the 2.507 ns limit, and the sign-off's
electrical check passes); the two antenna jumpers that global routing put in
were not traced by the reviewer, and the sign-off's antenna check passes on
the ECO'd top.

Compact outline (release 1.3)
-----------------------------

The plan of the compact derivative (Kilkee-PC floorplan, Compact outline) was
reviewed before its release layout by a reviewer with no part in it, given
the requirements, the interface notes, the plan and the lane port budgets,
with the lane's abstract and views, the RTL and the compact flow's scripts to
read. The reviewer worked the channel tracks pin by pin from the lane's
abstract, the hop from lane 1 to lane 2 at slow and fast, hold on the chain
and the broadcast between taps, the supply currents and the die area.

=====  =========================================================  ========  ==========================================================  ===========================================
ref    failing case                                               severity  fix                                                         covered by
=====  =========================================================  ========  ==========================================================  ===========================================
C1     With the north pair unflipped, its scan pins stood         moderate  Fixed. The north pair is flipped north to south (lane 2     ``scripts/channel_budget.py`` on the routed
       nearest the band and the 8 scan wires from the north edge            MX, lane 3 R180), which turns its scan pins towards the     compact top; floorplan targets check (lane
       ran past every other pin: 124 wires beside the pins, not             north edge and keeps the clock pin, at half the lane's      orientations)
       116, against about 144 free tracks (86%). The plan also              height, where it was; track counts corrected
       counted 83 tracks a layer (82 are usable) and 2 TopMetal1
       tracks for the trunk's arm (it keeps the layer's own
       width, 1 track)
C2     The 52.9% counts 74,270 um2 of channel with no rows, so    moderate  Stated in the plan. The outline keeps the strip's           floorplan targets check (channels counted
       the utilization of the rows alone is 55.4%; 53% over the             arithmetic, which the die-area goal leaves no room to       as the top's area)
       rows would need 182 band rows and 7,503,963 um2, over the            change
       die-area goal
C3     The plan gave 100 ``VDD`` supply pins, while a channel     minor     The count was right, but the plan did not say why: a        supply pin step's counts in the layout log
       ``VDD`` strap at full height would give 102                          channel's ``VDD`` strap stands only beside the pins and is  (100 and 106)
                                                                            tied to the grid by the TopMetal2 straps; the plan now
                                                                            says so
C4     The plan gave the shorter arms as more hold room; an       minor     Plan corrected: the budgets hold for the strip's reason     flat timing at fast in every mode
       arm's wire delay is under 1 ps, so they give none                    (node, tap and lane tree uncommon, 0.23 ns of derate at
                                                                            slow against 0.55 ns)
=====  =========================================================  ========  ==========================================================  ===========================================

The other cases checked out: the hop from lane 1 to lane 2 (about 1.9 mm,
about 1.0 ns of repeated wire at slow against the route's 3.56 ns share),
hold between taps (0.23 ns of derate penalty at slow and 0.13 ns at fast
against -0.55 and -0.30 ns), the column currents (2.93 mA a stub against
48 mA, 13.8 mV at the band's middle), the outline (7,422,201 um2) and the
pin sides, orientations and channel widths.

Spare cells of the compact base (release 1.4)
---------------------------------------------

The spare-cell plan (Kilkee-PC floorplan, Compact outline, Spare cells) was
reviewed in its first form, groups of 16 with one multiplexer and a
Euclidean distance of 250 um, by a reviewer with no part in it, given the
requirements, the interface notes with version 3, the plan, the version 3
RTL change and a placed and routed base with the spares. The reviewer
mapped version 3 and two other late fixes onto the nearest groups, timed
their paths on the base at slow, and checked the tree, the chains, the
hold-buffer share, the utilization and the ties.

=====  =========================================================  ========  ==========================================================  ===========================================
ref    failing case                                               severity  fix                                                         covered by
=====  =========================================================  ========  ==========================================================  ===========================================
SP1    Version 3 needs 1 flip-flop and 10 gates, two of them      moderate  Fixed. A group holds an ``and2``, an ``or2`` and a second   ECO record (spares used by kind), frozen
       multiplexers (STATUS bit 5 and ID bit 8), against one                multiplexer as well (20 cells, 4 tie cells). The text no    and goals of ``kilkee_pc-compact-v3``
       multiplexer a group; the mix has no AND or OR cell, so               longer says that a register and a few gates fit one group
       every AND or OR costs two cells
SP2    Measured as the check measured it, one band cell stood     moderate  Fixed. Distances run along x and y to a group's centre,     floorplan targets check (distance)
       255.1 um from a group, over the plan's 250 um; measured              the bound is 300 um, and the east column between the
       along x and y it was 346 um, 795 cells were over 250 um,             transform's RAMs takes four groups
       and a fix's wire could reach about 720 um
SP3    Four groups in the west column stood among the RAMs'       moderate  Kept. The distance rule covers every cell of the band, the  floorplan targets check (distance)
       tie cells and repair buffers, where no functional logic              RAMs' tie cells and repair buffers too, and one group in
       is; one clock leaf there drove 3 spare flip-flops alone              the middle of each west stretch left cells 409 um away;
                                                                            a leaf that drives spares alone costs a buffer, not skew
SP4    The plan gave 21 more flip-flops for each top chain; the   minor     Fixed. The text gives the 42 spare flip-flops for both      scan shift of all ten chains
       stitch by place gave 28 and 14                                       chains together; the record gives the lengths
SP5    The plan put the spare flip-flops on the dwell control's   minor     Fixed. They are on the core reset's tree; the check         floorplan targets check (reset)
       reset net; after repair they are on 24 buffered nets of              follows the reset through its buffers
       the core reset's tree
SP6    The tie nets had the tie cells' names, and the router's    minor     Fixed. The tie nets are ``spare_NN_KIND_tie_N``; the ECO    ``make eco-v3`` (patch log)
       write-out renamed all 63, so a fix script naming a tie               script finds a tied input by its driver, not by a name
       net found the cell
SP7    The share counted the tie cells: 1.37% by count, 1.13%     minor     Fixed. The plan gives the usable spares apart from the      floorplan targets check (share)
       by area, and 1.03% by count without them                             tie cells
=====  =========================================================  ========  ==========================================================  ===========================================

The other cases checked out: every new connection of version 3 on the first
base was 2 to 86 um, with estimated slack after the change of 2.7 to 3.3 ns
on the paths it touches; a sticky STATUS bit for a timed-out readback
(1 flip-flop, 7 gates) and a one-cycle delay on the result valid each fit
one group, with wires of 92 to 186 um; every spare flip-flop sat on a clock
leaf at the depth of the other registers, with 1.940 to 1.971 ns of latency
inside the top's 1.675 to 1.990 ns, so the balance of lanes and top was
unchanged; no new lockup latch was needed; hold buffers were 0.69% of cell
area; the utilization by synthesis area went from 52.94% to 53.25%; every
tie cell drove 8 inputs or fewer.

Power plan (release 1.5)
------------------------

The power plan (Kilkee-PC floorplan, Power plan, and the specification's
Power saving) was reviewed by a reviewer with no part in it, given the
requirements, the specification, the plan, the power patch and the first
layouts of the low-power lane and compact top with the lane's first
sign-off. The reviewer simulated the banked lines against shift registers
(spans 8, 16 and 32, 20,000 cycles, resets at random points), read the
trees, chains and sign-off reports of those layouts, and recomputed the
estimates.

=====  =========================================================  ========  ==========================================================  ===========================================
ref    failing case                                               severity  fix                                                         covered by
=====  =========================================================  ========  ==========================================================  ===========================================
PW1    The gates moved the lane's tree (1,182 to 1,238 buffers)   serious   Fixed. The low-power lane's stages repair hold once more    low-power lane sign-off (hold at fast in
       and its insertion in the views (1.413 to 1.460 ns slow);             on the routed wires; the plan gives the measured            every mode), flat timing in both outlines
       three ``chain_in_data`` inputs missed hold at fast by                insertion instead of the claim that the gates stand below
       5 ps, and the plan's claim that the gates stand below the            the port registers' tree
       port registers' tree was wrong
PW2    The compact top handed each gated net to the tree builder  serious   Fixed. The gated trees are built first, kept as built, and  flat timing (register skew), compact
       as a tree of its own, so the 24 gated trees hung 0.34 to             the top's branch is then built around them, balanced with   low-power sign-off (hold, fanout), clock
       0.60 ns late below the top's branch: top registers 1.788             the time behind the gates; the clock mux's test leg takes   taps
       to 2.610 ns, a span over the 0.8 ns skew target; and the             delay buffers of its own where the branch lies deeper than
       bank's feedback is combinational from the read                       any point of its path (the strip and the base keep theirs,
       multiplexer, so banks talk to banks across gate branches,            since they need none)
       against the plan's hold argument
PW3    The strip is not checked with the low-power lane, though   moderate  Fixed. Flat timing of release 1.2's strip with four         ``make signoff`` step lp-strip-flat-timing
       the plan says both outlines take it                                  low-power lanes in its positions, from both sign-off runs
PW4    Mutant 93 (bit 1 of a span-16 line's phase inverted)       moderate  Kept as listed. The lane's testbench is locked, and the     mutants (listed survivor), unit bench of
       survives: any phase that visits each bank once in eight              mutant changes no output. A unit bench of the banked        the banked lines in CI (seen to fail on
       cycles only relabels the banks, and the testbenches hold             lines checks the phase schedule and scan shift against      a phase reset of 5 and on gates that ignore
       ``scan_en`` low, so no gate's test enable is exercised               shift registers                                             ``scan_en``)
PW5    The register saving was about 1.6 mW too optimistic        minor     Fixed. The plan gives the measured figures beside the       power breakdown of the sign-off runs
       (lane 64.7 mW measured against 63.5 estimated): every                estimates
       bank's first flip-flop sees the line's input change in
       every cycle, and in span 8 every flip-flop is a first one
PW6    The top's stitch appended every other branch to chain 1,   minor     Fixed. A branch behind a clock gate joins the shorter       scan chain lengths, scan shift of ten
       so the gated banks made chains of 1,131 and 2,781                    chain; the chains are 1,943 and 1,969 (strip and base keep  chains
                                                                            their chains, having no gated branch)
PW7    Two titles "Power" in the specification; gate enables      minor     Fixed. The section is Power saving; the enables are         document
       said to be timed at slow only                                        timed by the clock-gating checks at both corners
=====  =========================================================  ========  ==========================================================  ===========================================

The other cases checked out: the gate's alignment with the phase (the
enable latched while ``clk`` is low pulses the bank that the phase picked,
whose last flip-flop the multiplexer reads before it shifts), frame edges
and gaps, the phase wrap, a core reset in mid-window (no output differs
after the reset), scan shift and capture with the gates, the counts (24
gates and 1,568 flip-flops in each level), the gate-enable timing, the
hold-buffer share (lane 1.08%), the lane's drop (0.217% against 0.244%),
equivalence, structure, coverage and gate-level simulation of the lane.

160 MHz grade (release 1.6)
---------------------------

The grade's plan (Kilkee-PC floorplan, 160 MHz grade plan, before its RAM
clock hook) and the specification's section were reviewed by a reviewer with
no part in them, given the requirements, the specification, the interface
notes, the budgets and the plan, with the trial's reports and release 1.5's
sign-off outputs. The reviewer timed release 1.5's routed lane at 6.25 ns,
read the RAMs' slow Liberty, the RTL's read paths and the testbenches'
time-based checks, and recomputed the drop and power at 160 MHz. No
simulation or flat timing of the grade was run in the review.

===  ==================================================  ========  ====================================================  =================================
ref  failing case                                        severity  fix                                                   covered by
===  ==================================================  ========  ====================================================  =================================
G1   Every RAM read goes straight into a register, with  none      No change                                             RTL, ``ram_reads.tcl``
     no logic before it, in both levels (seven read
     paths)
G2   RAM reads keep 0.10 to 0.17 ns at best at 6.25 ns;  serious   Fixed. RAM reads of both levels are one class; a      grade layouts' RAM read reports,
     release 1.5's lane timed at 6.25 ns misses at its             hook after the tree moves each late RAM read clock    sign-off of both levels
     filter RAM by 0.158 ns, the plan listed only the              up the tree; ``ram_reads.tcl`` reports every read at
     top's maxima RAM, and RAM clocks stand 0.17 to                each stage against a 0.10 ns target after extraction
     0.22 ns after their registers, more than the
     margin
G3   The maxima RAM fallback costs about 49 registers    minor     Fixed in the plan's fallback costs                    document
     (``fetch_word``, ``compare_word``,
     ``compare_valid``, ``compare_last``), not 23, and
     1,104 cycles
G4   A register in a delay-line loop: a delay RAM can    minor     Fixed. The plan states the limits of each fallback    document
     keep its span by a shorter read lead, the flip-
     flop lines cannot, and a filter RAM register moves
     every lane result one cycle
G5   Values counted in nanoseconds: reset lengths and    minor     Fixed. The specification counts them (about 0.65 ns   document
     the 5 ns crossing bound still hold; the                       together, under 6.25 ns)
     specification's reason for the bound left out
     setup and skew
G6   The testbench's joint-reset sweep during a filter   minor     Kept, as the testbench is locked; listed as a         grade's testbench runs
     read is counted in ``clk`` periods, so at 6.25 ns             weakness of the grade's runs                          (``reset_both``)
     it reaches 269 ns instead of 304 ns and may miss
     the last ``clk_reg`` cycles of the longest
     transfer
G7   The budgets' table took the compact base's          minor     Fixed. Release 1.5's arrivals (margins 1.49, 0.77,    flat timing of the grade
     arrivals and claimed the grade's top can only                 0.92 ns) and the grade's own flat timing
     shorten them
G8   Hold budgets do not move with the period; the       none      No change; the top is placed against the grade's      flat timing at fast
     grade's lane insertion (1.487 and 0.667 ns) is                lane views
     close to release 1.5's
G9   Scan capture runs at 25 MHz; the specification's    minor     Fixed in the table                                    document
     table omitted it
G10  Hold buffers do not depend on the period; the       minor     No change; hold buffers of both levels stay a ``make  hold buffers step
     trial top's 279 mostly mend RAM input hold                    signoff`` step
G11  IR drop scales by 160/140 (leakage 0.007 mW, RAMs   none      No change                                             supply drop step of the grade
     read every cycle): about 0.91% and 0.86% summed
G12  Power at 160 MHz exceeds release 1.5's goals and    moderate  Fixed. Goals at release 1.5's energy a cycle plus 2%  power goal of both sign-off runs
     the grade's configurations carried no goal                    (75.4 and 354.4 mW)
G13  The interface notes named only 140 MHz and did not  minor     Fixed in the interface notes                          document
     say the port budgets stay in nanoseconds
G14  The capture hook was unproven in the trial (no log  moderate  Fixed. The hook follows one repair buffer and logs    grade layouts' placement logs and
     of moved registers), drops registers inside the               each RAM (104 and 135 registers); distance after      RAM read reports
     macro halo and skipped registers behind a repair              legalization is in ``ram_reads.tcl``
     buffer
===  ==================================================  ========  ====================================================  =================================

After the review, the record runs of the grade's layouts passed every run
of both testbenches at 6.25 ns (``reset_both`` included) and kept every RAM
read at 0.15 ns or more after extraction. Whether the reset sweep reaches
the last ``clk_reg`` cycles of the longest transfer (G6) was not measured.

Mutants that the lane's testbench cannot reach
----------------------------------------------

The lane is signed off on its own testbench, at its own ports, over the whole
port contract of the interface notes (Lane ports). With that testbench alone
the lane's draw catches 26 of 30 mutants over all modules (the bar is 26) and
17 of 20 in its control logic (bar 14). Every lane mutant that the top-level
testbench catches is caught by it too, and so is M28, which the top-level
testbench cannot reach (runs record "Lane signed off on its own testbench").
The seven survivors, four of the main draw (M14, M17, M22, M30) and three of
the control draw (M94, M109, M112), were read one by one. None changes an
output that the lane's contract specifies in a cycle where it specifies it,
under any legal sequence at the lane's ports, and the design is left as it
is. Numbers are those of the lane's mutant draw. Up to release 1.0 the lane
was judged by the top-level testbench alone, and this section was called
"Mutants that the top-level testbench cannot reach".

=====  =========================================================  ==================================================================
ref    mutant                                                     why no specified output shows it
=====  =========================================================  ==================================================================
M14    filter RAM enable held at 1                                The RAM then also reads on idle cycles, which changes
                                                                  ``chain_out_data`` only while ``chain_out_valid`` is low, where the
                                                                  lane's contract leaves it unspecified and the testbench does not
                                                                  judge it. Every reader takes the word read for it two cycles
                                                                  earlier. At the top the change reaches the ports only from lane 3,
                                                                  as ``res_data`` outside a burst: a probe of the top's workload run
                                                                  with the mutant on (commit f21d2c4) saw ``res_data`` differ in
                                                                  28,118 cycles, all with ``res_valid`` low
M17    bit 2 of a sum forced to 1 in stage 8's lower clamp        Every sum from -8196 to -8193 already has bit 2 set, so the compare
       compare                                                    is unchanged for all 32,768 sums (checked exhaustively); the
                                                                  mutant is equivalent, but the sign-off's bounded proof stops
M22    stage 7's negative clamp of ``out_re`` never taken         Stage 7 halves its sums, so the halved sum is never below -8192
                                                                  and the clamp cannot be reached; equivalent
M30    the inverse transform's ``out_valid`` without reset        The first clock edge in reset loads 0, because the tracker's other
                                                                  registers are already clear, and its only reader is in reset in
                                                                  that cycle; equivalent
M94    ``!first_lane`` held at 1 (control draw)                   In lanes 1 to 3 the term is 1 already. In lane 0 the neighbour's
                                                                  valid register then follows ``chain_in_valid``, but lane 0 never
                                                                  queues a result, so ``pop`` stays 0, and its output takes the
                                                                  lane 0 branch before any use of the register. Only the RTL's
                                                                  readback check reads it, and the mutant check leaves assertions
                                                                  out. Every run passes with the mutant on, the lane0 run among
                                                                  them, which drives random neighbour words into lane 0; equivalent
M109   bit 2 of the frame timer inverted (control draw)           The count still reaches zero after exactly 271 steps, and an idle
                                                                  timer is never read; equivalent
M112   the magnitude's ``in_valid`` held at 1 (control draw)      ``out_valid`` stands for exactly 256 cycles after each first point,
                                                                  so the index has wrapped to 0 whenever ``in_valid`` is low;
                                                                  equivalent
=====  =========================================================  ==================================================================

M28 (the queue's ``pop`` held at 0 for entry 0) needs a neighbour's word in
the cycle of the lane's own result. At the top lane ``l`` waits ``2l - 1``
cycles, so the top-level testbench cannot reach it. The lane's testbench
drives every wait from 0 to 5, and its ``lane3`` run catches it.

At the top the one survivor of the top's own draw (lane 0's reset
synchronizer stage held at 1) lets lane 0 leave reset one cycle early, while
the broadcast registers are still in reset and idle, so it has no effect
either.


Known weaknesses of the testbench
---------------------------------

Each weakness that the release notes list (Known weaknesses) was read again
for a legal sequence at the top's ports that shows it. Where a fault could be put into the RTL, a copy of
the RTL with the fault was run through all twelve runs of the top-level
testbench (``make bench-probes``, faults listed in
``tests/cases/bench_probes.json``, checked in ``make ci``); the design itself
is unchanged. The runs named are those of the probe check at commit 78d06e1.

=====  ==============================================  ===============================  ===================================================================
ref    weakness                                        runs that catch the probe        why no other run shows it
=====  ==============================================  ===============================  ===================================================================
W1     The stale-done guard: the port side raises a    ``test_mode`` only (446 checks   At 40 MHz the core's done level falls at most three ``clk`` cycles
       request only with the synchronized done level   fail); all eleven runs at        (21.4 ns) after the request falls, two in its synchronizer and one
       low (probe ``stale_done_guard`` removes it)     40 MHz pass                      in the done register, so the port side's synchronizer has sampled
                                                                                        it low at the first ``clk_reg`` edge after the finish and shows it
                                                                                        at the second, the earliest edge at which a new request can start.
                                                                                        After a cut access the port reset lasts at least 400 ns and the
                                                                                        longest core access 229 ns. Only with the port side on ``clk`` does
                                                                                        a stale done meet a new request
W2     Port-side holding registers that reload in      ``test_mode`` only (the cut      The master keeps the bus stable until ``reg_ack`` rises, and after
       every cycle (probe                              write sweep, 2 checks fail)      a port reset at 40 MHz the core has copied the holding registers
       ``port_holding_every_cycle``)                                                    before the next port clock edge can change them; only the filter
                                                                                        write cut by a port reset in test mode changes the bus first
W3     The core's copies of the holding registers      none                             Found by the probe, not listed before. The holding registers change
       reloading in every cycle (probe                                                  only when the port side starts an access, which needs the core's
       ``core_copies_every_cycle``)                                                     done level low: after a whole access the core has finished, and
                                                                                        after a cut one the port reset (400 ns at least) outlasts the
                                                                                        longest core access (229 ns). No legal sequence changes them while
                                                                                        the core is in an access, so no run of the bench can catch this
W4     A register access that the core finished but    ``reset_core`` only (probe       Every register write is idempotent from the state that the core
       whose end the port side had not sampled when    ``core_reset_clears_ack``, the   reset leaves (CTRL, filters, and a readback that changes nothing),
       ``rst_n`` fell is dropped and carried out       earlier port, at commit          so a second execution has no effect that any output shows. The
       again after the reset; once and twice cannot    4f8c0e0)                         probe puts back the earlier port, which also repeated requests that
       be told apart                                                                    had been acknowledged; ``reset_core`` holds requests past their
                                                                                        acknowledge across a core reset, and the other runs lower
                                                                                        ``reg_req`` as soon as ``reg_ack`` rises
W5     The filter RAM keeps its contents over a core   none (no probe: the RAM model    The specification leaves the filters undefined after a core reset,
       reset in simulation, so a missing reload would  keeps its contents, and the      and every reset run reloads them before its next dwell. The bench
       not show                                        bench may not reach inside)      cannot scramble the RAM, because the sign-off's bench may not reach
                                                                                        inside the design
=====  ==============================================  ===============================  ===================================================================
