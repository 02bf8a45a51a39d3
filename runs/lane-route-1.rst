Lane: scan, clock tree, route and sign-off
==========================================

The lane was taken from its netlist to a routed, filled and merged GDS with
its abstract and timing views, in a work folder of its own
(``build/lane_backend``, 8 threads), from the lane's synthesis of 23
December 22:17 and the outline of db0d49e (1176.96 x 1209.60 um), with the
back-end flow in ``flow/backend.mk``::

  make -f Makefile -f flow/backend.mk lane-placed lane-cts lane-grt lane-route lane-views
  signoff run signoff/kilkee_lane.toml -j 8 --out build/lane_backend/signoff

The layout signed off here is the second one. The first, on the outline
before db0d49e, missed setup at sign-off by 0.016 ns on ``bc_data[6]``,
whose hold cells had spent the setup margin of 0.05 ns that the flow kept
on nominal wires; with a margin of 0.1 ns setup met. The fill of that
second layout was then made again without TopMetal2, where the top's
straps and its traffic over the lane run.

Scan
----

Every flop was swapped to its scan flop after the floorplan, and the chains
were stitched by location after global placement
(``flow/common/scan_stitch.tcl``). Before the tree, a flop's clock net names
its branch: the clock port's net (3,748 flops) or the output of
``u_magnitude.u_clock_gate.u_cell`` (726 flops). Each branch is walked in
bands of five rows, every other band backwards; the root branch comes
first, so a chain changes branch at most once.

=======  =====  ==============  =================  =================================
chain    flops  lockup latches  flop to flop (um)  ends on
=======  =====  ==============  =================  =================================
0        2,237  0               40,410             ``u_filter_store.word_q[39]``
1        2,237  1               49,618             ``u_magnitude.step[5].root_q[3]``
=======  =====  ==============  =================  =================================

The latch (``scan_lockup_1_0``, ``sg13g2_dllrq_1`` with RESET_B tied high)
stands where chain 1 passes from the root branch into the gated one, open
while the launching clock is low. The reset synchronizer's second stage
follows its first in the chain, so no chain ends on a first stage. The scan
outputs take the buffers that tied them low in the RTL, and each scan input
got a buffer at its pin. The placement's repair built ``scan_en`` a buffer
tree: no net in the lane drives more than 8 pins. A trace of the routed
database from each ``scan_in`` to its ``scan_out`` found both chains whole.

At placement (ideal clocks, slow corner) the lane had 27,298 cells, a cell
area of 501,368 um^2, a utilization of 54.5%, WNS -0.369 ns and TNS
-3.24 ns.

Clock tree and timing repair
----------------------------

The tree builder ran with clusters of eight, 160 um between buffers and a
skew bound of 0.15 ns; the clock pin is on the east edge at 604.8 um, the
lane's mid-height. Timing repair ran after the tree with the SDC read
again (port budgets against the registers' mean arrival), at the slow and
fast corners, with margins of 0.1 ns for setup and hold.

=======================================  =================  =================
figure (routed, extracted)               slow               fast
=======================================  =================  =================
insertion, clock pin to registers, mean  1.445 ns           0.624 ns
least to most                            1.355 to 1.493 ns  0.596 to 0.644 ns
spread at registers                      0.138 ns           0.048 ns
=======================================  =================  =================

The insertion is below the planned 2 to 2.5 ns: the trunk and the top's own
branch follow the lane's views, which carry it. The tree has 1,234 buffers
and inverters in 11 levels. ``u_magnitude``'s clock gate sits 0.6 to 0.8 ns
ahead of the last registers, which report_clock_skew counts as skew (1.1 ns
at slow); sign-off reads 0.094 ns between registers.

Hold cells: 489, 6,546 um^2, 1.26% of the cell area.

Global route
------------

After the router's extra passes 2 tracks overflowed on 2 gcell edges, each
with free tracks left; the tightest area, at (950, 677) um, was at 100% of
what detailed routing can fill, and no part of the die above it. The
global route was 1,495,895 um long. Setup slack after the repair at global
route was +0.100 ns. 69 antenna diodes stand beside the input pins, since
the abstract carries no antenna values for the top's wires, and
``check_antennas`` found no fault after global route.

Detailed route, fill and GDS
----------------------------

Detailed routing ended with 0 violations; 28 antenna faults were repaired
and routed again to none. The rows were filled with ``sg13g2_fill_1`` and
``_2`` alone, metal fill covers Metal1 to TopMetal1, and the GDS was merged
with the kit's two SRAM layouts. Cell area 521,116 um^2 without fill,
utilization 55.9% with the RAMs.

=======================  ==========  ==============
timing (own extraction)  slow        fast
=======================  ==========  ==============
setup WNS / TNS (ns)     +0.046 / 0  +0.926 / 0
hold WNS / TNS (ns)      +0.207 / 0  -0.235 / -7.67
=======================  ==========  ==============

Views
-----

``build/kilkee_lane/final`` holds ``kilkee_lane.odb``, ``.def``, ``.gds``,
``.lef`` (pins on the east edge on Metal3, supply pins on TopMetal1, antenna
values) and ``kilkee_lane_slow``, ``_typ`` and ``_fast.lib``, each written in
a session of its own from ``constraints/kilkee_lane_views.sdc``, from the
routed database with extracted wires at the nominal rules. These are the
paths of the lane's ``[[macro]]`` at the top.

Sign-off
--------

The whole run on the final GDS ended::

  SIGNOFF OPEN kilkee_lane (not signed off): 27 passed; open: mutants, slack;
    not applicable: frozen, rebuilt, levels, goals, faults
  figures: ... cell_area_um2=5.2112e+05 wire_length_um=1.0226e+06 power_mw=55.615
    period_ns=7.142 setup_slack_ns=0.061532 hold_slack_ns=-0.24107

==========================  ===========================================
figure                      sign-off
==========================  ===========================================
setup WNS, slow             +0.062 ns (``bc_tag[2]``), met at every corner
hold WNS, fast / typ        -0.241 ns (62 ends) / -0.057 ns (18 ends)
hold WNS, slow              +0.204 ns
clock latency, slow         1.476 ns
clock skew, port skew       0.094 ns, 0.039 ns
clock slew, typical         52.5 ps
IR drop                     0.037% (limit 1.5%)
DRC, LVS, routing, antenna  0 markers, clean, 0 violations, clean
power                       55.6 mW
==========================  ===========================================

Both open items stand in ``signoff/pending``:

* slack: every hold miss is an input path from ``bc_*`` or ``chain_in_*`` to
  its input register. The -0.55 ns minimum of the port budgets was sized
  on the slow corner's insertion, but it binds at the fast one, where it
  asks about 0.7 ns of path from pin to register. Cells are about 2.6
  times slower at slow, so that path costs about 1.8 ns there, more than
  the 5.0 and 5.4 ns maximum budgets leave (setup on these ports is met
  by 0.06 to 0.08 ns). A later clock at the input registers costs hold
  at about the same rate as it gives setup back, so it does not help
  either. The hold repair therefore stops where setup would break. At the fast corner the lane, as laid out, would meet a
  minimum of about -0.3 ns.
* mutants: 83.3% caught (25 of 30), at least 85. The lane is tested
  through the top's bench, which leaves the filter RAM's enable held on,
  the negative clamps of inverse stages 7 and 8, ``chain_stage``'s pop
  held off and ``frame_tracker``'s ``out_valid`` without its reset alive.

Not checked: flat timing across both levels, the views against the layout,
the kit's density rules (the run left them out), the strict antenna deck at
the top, and whether the chains shift a pattern (signoff does not trace
them; the trace above is structural only). The views use the nominal
extraction rules, where sign-off takes the capacitance 12% up at slow and
down at fast.
