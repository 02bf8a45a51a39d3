Top sign-off
============

The whole sign-off of the top (``signoff run signoff/kilkee_pc.toml -j 10
--record``, folder ``build/signoff/kilkee_pc``) ran at commit 7bc3a34 on the
routed top of the top back-end run with its ECO stage
(``build/top_backend/eco``: the routed database of 23 December 23:55 on the
lane views of 23:31, with one net renamed), after the lane's own run had
passed on the same lane GDS. It ended::

  SIGNOFF OPEN kilkee_pc (not signed off): 29 passed; open: ir; not applicable: frozen, rebuilt, faults, record

Six whole runs were made; the earlier ones stopped at, or ended on, the
failures below, each fixed before the next:

=========================================  ==============================================================
failure                                    fix
=========================================  ==============================================================
parasitics and gate simulation of the      the clock mux's test-leg buffer and its net shared a name; an
final netlist: ``clk_mux_leg``             ECO stage on the routed database renames such nets
gate simulation of the synthesized         the bench drove the resets low at time zero, where a random
netlist, 10 of 13 runs                     start sees no edge; they now fall at 1 ns
structure: ``smp_i[0]``, ``smp_q[0]``      at W = 14 rounding never reads bit 0; listed
unread
crossings: ``rst_n`` into the lane         the lanes synchronize it themselves; the end of top chain 1
macros, and ``reg_rdata[19]`` to           is read only while shifting on ``clk``; both listed with
``scan_out[1]``                            their reasons, the chain's end by its register bus, since
                                           another placement ended it on ``reg_rdata[23]``
DRC with the kit's extra rules             had not finished after 55 minutes; the top runs the main
                                           deck alone, as a release does above 10,000 cells
=========================================  ==============================================================

Figures of the last run:

=====================================  ====================  =============
figure                                 value                 limit
=====================================  ====================  =============
setup slack, worst corner              +0.772 ns             0
hold slack, worst corner               +0.070 ns             0
clock latency, skew (top's registers)  2.149 ns, 0.249 ns
clock slew at typical                  48.6 ps               150 ps
port skew                              0.113 ns
static IR drop, VDD                    2.37% (28.4 mV)       1.5%
static IR drop, VSS                    2.16% (25.9 mV)       1.5%
power, workload                        277 mW
DRC markers (main deck)                0                     0
LVS                                    clean                 clean
lines, branches covered                99.8%, 99.6%          90%
mutants caught                         96.7%, 100%           85%, 70%
cells over both levels                 116,295
=====================================  ====================  =============

IR drop
-------

The run feeds each TopMetal2 strap only at its east and west ends, 2 um
inside the die (``signoff/kilkee_pc.sources.toml``), and counts each lane
with the 55.6 mW of its own run. The drop peaks at the clock root in the
middle of the strip::

  fail drop/VDD: 2.3651 % (at most 1.5), 28.4 mV at clk_root (3046.32, 615.632)
  fail drop/VSS: 2.1619 % (at most 1.5), 25.9 mV at clk_root (3046.32, 612.749)

This is the case of the second review (S2): fed from the pins along their
whole length, the straps would have shown far less. Twelve straps a rail,
4 um wide over 6.09 mm, carry the lanes' 240 mW to the middle. Two further
layouts of the top were made to size the straps:

===============================  ===============  ===============================================
layout                           IR drop, VDD     outcome
===============================  ===============  ===============================================
4 um straps (signed layout)      2.37%            DRC and LVS clean
8 um straps                      1.40%            56 DRC markers of TM2.bR: a TopMetal2 line over
                                                  2.5 um wide needs 5 um to a line beside it for
                                                  over 50 um, which the technology LEF does not
                                                  give the router
8 um straps, router kept 5 um    not routed       global routing overflowed over the lanes (1.6%
clear of them                                     of the die above capacity at (3700, 490) um)
===============================  ===============  ===============================================

So wide straps need their clearance in the TopMetal2 track budget, which the
register port and the broadcast already fill over lanes 0 and 1. The layout
that is signed off here keeps the 4 um straps, and the drop stands in
``signoff/pending`` until the straps and the track budget are sized together.

Notes of the run:

* The top is timed with the lane's Liberty views, not flat; the flat timing
  of both levels is a project script (runs record "Flat timing").
* The rtl check is not a full proof: 290 of 13,440 compare points rest on
  20,000 random cycles.
* Density was not checked, and the kit's extra DRC rules were not run at the
  top.
* The top's mutant survivor is lane 0's reset synchronizer releasing one
  edge early, which changes no output.
