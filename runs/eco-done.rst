ECO of the routed top for STATUS.done
=====================================

Version 2 of the register interface adds STATUS bit 4 ``done`` and ID
version 2 (interface notes, STATUS). The RTL change is ``eco/done/rtl.patch``
on ``rtl/dwell_control.sv``; ``rtl/`` and ``tb/`` stay at release 1.1. The
change was made on the routed release 1.1 top by ``make eco-done``, which
starts from ``build/top_backend/eco/kilkee_pc.odb`` and stops unless the DEF
beside it has the MD5 2c6663225cb039eecf6d3e293e6ebc18 (the guard stops on
``tests/cases/eco_start_other.def`` in ``make ci``). No floorplan,
placement, clock tree or full routing step runs again. The lane does not
change.

The figures below come from the fifth release run (``make signoff`` from a
clean clone of commit d96c7b2, runs record "Fifth release run"), which signs
off release 1.1 and then the variant with its own configuration
(``signoff/kilkee_pc_done.toml``, name ``kilkee_pc-done``) and the release
bars, unless another run is named. The run before it, at commit 75d595b,
gave the same layouts and figures.

Since commit ab4daa2 the ECO stage also puts metal fill back beside the new
routes (section Routing). Its routed DEF then has the MD5
f6438d0db5376983fbea0d2d73471c7e in place of the fifth release run's
c4e6ce64933c0787fe1cd31398903b52, and differs from it in 8 fill shapes
alone; cells, wires, parasitics and every figure below are the same, as the
sign-off runs on the new top show (section "Fill put back").

Logic patch
-----------

The patched RTL is synthesized with the top's own settings into
``build/done/synth/kilkee_pc.v``, the variant's ``files.synth``. The patch
itself is the readable netlist ``eco/done/patch.txt``: seven cells on nets of
the released netlist, named by the pins that drive them. Each net's meaning
was traced to registers in the released synthesis and confirmed by the
review (review table, STATUS.done ECO). The sign-off's ``equiv`` check then
proves the ECO'd netlist equal to the resynthesized one, register by
register with ``scan_en`` at 0 (6 of 6 items, every register's next state,
clock and reset), and ``rtl`` equal to the patched RTL.

==============================  ===========  ==============================================  ======================
cell                            kind         function                                        placed at (um)
==============================  ===========  ==============================================  ======================
``eco_done_clear``              nand2_1      not (STATUS write strobe and write data bit 4)  (3567.36, 109.62)
``eco_dwell_end``               nor2b_1      busy and its next state low                     (2804.16, 211.68)
``eco_done_next``               a21o_1       done kept unless cleared, or set at dwell end   (3569.28, 113.40)
``done$_DFF_PN0_``              sdfrbpq_1    the ``done`` register, core reset               (3550.56, 192.78)
``eco_rdata4``                  a21o_1       read data bit 4 gains done under the STATUS     (3583.68, 1111.32)
                                             select
``eco_rdata8``                  nor2b_1      read data bit 8 loses the ID term               (3588.00, 1092.42)
``eco_rdata9``                  or2_1        read data bit 9 gains the ID term               (3587.04, 1099.98)
==============================  ===========  ==============================================  ======================

All cells are ``u_dwell_control.*``. Bit 8's readback term needs
``waiting`` and its ID term ``~waiting``, so the old bit 8 and the ID select
never meet, and one gate removes the ID term. The old read-data gates of bits
4, 8 and 9 still feed the new ones, so the sweep found no dead cell.

Placement, clock, reset and scan
--------------------------------

Each new cell starts on the fan-in cell that the patch names beside it; fill
cells within 12 by 8 um of that spot are taken out, every start cell is
locked, and the legalizer places the seven cells within 2.4 to 5.7 um of
their fan-in. Fill that no new cell covers goes back with its name, master
and place; 38 fill cells stay removed under the new cells, and 6 new ones
close the gaps.

* Clock: the nearest leaf of ``clk``'s tree that can take one more sink,
  ``clknet_leaf_378_clk_top`` (an ``inv_4`` 21.3 um away, the leaf of
  ``overrun``), goes from 6 to 7 sinks. The new register's arrival is
  2.0290 ns (slow) and 0.8488 ns (fast), within 0.2 ps of the leaf's other
  sinks.
* Reset: ``net6399``, the buffered core reset that also resets ``overrun``
  (4 to 5 loads). ``rst_reg_n`` does not reach it.
* Scan: top chain 1, between ``overrun`` and ``start_refused``; the chain
  grows from 1,968 to 1,969 flops, and the scan shift of all ten chains
  through the routed netlists passes with that length. The scan enable net
  ``net6353`` and the ID select net ``net7795`` reach the library's fanout
  limit of 8.

Routing
-------

The global router runs in incremental mode over the 20 nets whose pins
changed (7 new, 13 existing) and the detailed router routes them; it moved
4 neighbouring nets to make way (``_063_``, ``_517_``, ``_536_``,
``u_dwell_control._013_``), so 24 nets of the DEF's NETS section differ from
the release top's, all on Metal1 to Metal5. The sign-off counts 25 nets
rerouted. It counted 24 before the ECO stage removed fill, and the DEF's
special nets are unchanged, so the 25th is taken to be the removed fill; the
sign-off's report does not name the nets. The release top's metal fill, the
finish stage's density fill (132,940 shapes in the DEF's FILLS section and on
datatype 22 of the GDS, Metal1 to TopMetal2; runs record "Stricter antenna
deck and the kit's density rules", section "Fill in the layouts"), stays in
the database, and the detailed router does not keep clear of it: the first
record run's DRC found 61 fill spacing faults (M2Fil.c to M5Fil.c) beside
the new wires. The ECO stage now removes fill on Metal1 to Metal5 that comes
within 0.65 um of a wire near the new routes (90 shapes: 10 on Metal2, 12
on Metal3, 24 on Metal4, 44 on Metal5), and DRC passes. Since commit ab4daa2
it puts the finish stage's fill back in those places (next section).

.. image:: ../doc/images/kilkee_pc_eco_done.png
   :alt: the four ECO regions, new cells in amber, the new nets in red

The picture is made by ``make picture-done`` (``scripts/eco_picture.py``)
from the ECO'd DEF.

Fill put back
-------------

The patch session lists the 90 shapes that it takes out
(``build/done/eco/fill_windows.txt``). The fill session, after the filler
cells, runs the finish stage's ``density_fill`` once in each shape's box
grown by the rules' fill-to-fill spacing of 1.2 um, with the platform's
``fill.json`` (the one the top's finish stage reads) cut to that shape's
layer by ``flow/eco/fill_rules.py``. Only Metal1 to Metal5 get a rules file,
so TopMetal1 and TopMetal2 keep every shape. The fill keeps the rules' 1.0
um to every wire, the new routes among them, and 1.2 um to the fill that
stayed, and the session stops if any kept shape were lost.

Of the 90 windows, 8 take a shape (1 on Metal3, 6 on Metal4, 1 on Metal5),
each within 1.2 um of a removed shape's place and shifted away from the new
wire; the other 82 leave no room for a 2 by 5 um shape at those spacings,
since the new wire runs through them and the fill that stayed hems them in.
(Trials on the same database: windows grown by 3 um take 9 shapes, by 6 um
15, reaching into space that held no fill before the ECO.)

======================================  =========  =========  =========  =========  ========
fill shapes, routed DEF                 Metal2     Metal3     Metal4     Metal5     all
======================================  =========  =========  =========  =========  ========
release 1.1 top                         16,419     21,823     21,708     44,685     132,940
removed beside the new routes           10         12         24         44         90
put back                                0          1          6          1          8
ECO'd top, f6438d0d (commit ab4daa2)    16,409     21,812     21,690     44,642     132,858
======================================  =========  =========  =========  =========  ========

Metal1 (3,864), TopMetal1 (3,004) and TopMetal2 (21,437) keep every shape.
``make eco-done NUM_CORES=2`` took 24 s with the code of commit ab4daa2, and
a second build with ``NUM_CORES=4`` in another folder (20 s, at commit
525e8c8) gave the same DEF to the byte; beside the fifth release run's DEF
(built on 8 threads), the new one has the 8 shapes and the FILLS count, and
no other line differs. The 80 um2 of fill move no global density by 0.01
point (``flow/eco/fill_census.py``: Metal3 26.98%, Metal4 29.06%, Metal5
33.70% with fill, as before).

The sign-off of the new top (``signoff run signoff/kilkee_pc_done.toml
--only frozen,placement,routing,antenna,drc,lvs,parasitics,slack,electrical,levels,goals
-j 2``, 17 min 18 s) passed every check it ran but goals, where the two
bench goals had no figure, since the bench was not run; the ECO's 9 goals
passed. Frozen: all 11 items, cells_added 7, cells_removed 0, cells_resized
0, cells_moved 0, nets_rerouted 25 as before; DRC (main deck) 0, LVS clean,
router violations 0; setup at slow +0.813918 ns in ``func`` and +18.48251
ns in ``shift`` and ``capture``, hold at fast +0.039895 ns (+0.03991 in
``shift``), wire 1,542,201 um and 180,947 vias, each as in the table below.
The extracted parasitics equal the fifth release run's line for line, so
the sign-off's extraction does not see the fill.

A whole sign-off of the new top with the release bars followed, with the
work tree of commit ab4daa2 (``signoff run signoff/kilkee_pc_done.toml
--release -j 3``, 04:08 to 05:03, 54 min 32 s, beside the kit's extra DRC
rules and other sessions' runs): SIGNOFF PASS for ``kilkee_pc-done``, 32
passed, rebuilt and faults not applicable; all 11 goals and the 23 record
items pass. Its figures are the fifth release run's: setup +0.813918 ns
(slow), +2.654296 (typical), +2.865338 (fast) in ``func``, hold +0.039895 ns
at fast, power 354.443 mW, IR drop 0.178%, lines and branches 99.848% and
99.639%, mutants 29 of 30 and 20 of 20, 3,856 registers, nets_rerouted 25.

Timing of the new paths
-----------------------

From ``make eco-done-timing`` (``flow/eco/report.tcl``, extracted, one
corner a session):

=======================================================  ===========  ===========
path                                                     slow (ns)    fast (ns)
=======================================================  ===========  ===========
setup, capture_idle through ``dwell_end`` into done      +3.247       +5.460
setup, done to ``rdata_hold[4]``                         +4.792       +6.067
setup, busy through ``eco_rdata8`` to ``rdata_hold[8]``  +2.690       +5.236
hold, ``access_wdata[4]`` into done                      +0.930       +0.352
hold, done to ``start_refused`` (scan hop)               +1.244       +0.447
hold, done to itself                                     +1.494       +0.552
=======================================================  ===========  ===========

Slew of dwell_end
-----------------

``dwell_end`` runs 936 um (routed) from ``eco_dwell_end``, a ``nor2b_1``
beside its fan-in at (2804.16, 211.68), to its one load, ``eco_done_next``
(``a21o_1``, B1) beside the ``done`` register at (3569.28, 113.40); wire
capacitance 0.103 pF nominal. ``make eco-done-slew``
(``flow/eco/net_slew.tcl``, one session of the layout tool a corner, 2 s each) reads the
ECO'd top with the sign-off's extracted parasitics
(``parasitics/CORNER.spef`` of the sign-off of the new top, equal line for
line to the fifth release run's; they carry the sign-off's 1.12 and 0.88
capacitance scale at slow and fast) and the slew checks as timing makes
them. The SDC sets no transition limit, so each pin's limit is the
Liberty's, 2.5074 ns. Slews are the worse of rise and fall, in ns:

==========  ==========  ==========  ==========  ================  ================  ==============
corner      driver Y    load B1     limit       ``done`` D        other nets of     ``nor2b_2``
                                                (after a21o)      749 to 1123 um:   instead, at B1
                                                                  median, highest
==========  ==========  ==========  ==========  ================  ================  ==============
slow        1.5039      1.5062      2.5074      0.1677            0.674, 1.276      0.770
typical     0.8695      0.8728      2.5074      0.0995            0.399, 0.761      0.451
fast        0.4917      0.4963      2.5074      0.0584            0.235, 0.453      0.262
==========  ==========  ==========  ==========  ================  ================  ==============

The slew meets its limit at every corner (60% of it at slow), and the
sign-off's electrical check passes. It is nevertheless out of line with the
nets of its length: the top has 76 other signal nets within a fifth of its
length (749 to 1123 um, clock nets aside), and every one of them has a
smaller worst slew at every corner, with a median of under half of
``dwell_end``'s. The nearest are ``u_dwell_control._025_`` (``nor2_2``,
another net that the ECO rerouted, 1.276 ns at slow), ``net5255``
(``buf_1``, 1.189 ns) and ``_151_`` (``sdfrbpq_1``, 1.124 ns); 47 of the 76
have a driver of size 1. The ten longest signal nets of the top, 2.3 to 2.7
mm, are driven by the flow's buffers and stay lower still:

==========  ===========  ==================  ============================
net         routed (um)  driver              worst slew, slow / typ / fast
==========  ===========  ==================  ============================
net5264     2,703.8      ``buf_4``, 4 loads  0.527 / 0.316 / 0.193
net5420     2,637.1      ``buf_4``, 2 loads  0.643 / 0.407 / 0.273
net5241     2,483.9      ``buf_4``, 4 loads  0.528 / 0.331 / 0.218
net5414     2,483.9      ``buf_4``, 2 loads  0.458 / 0.285 / 0.186
net5364     2,479.0      ``buf_4``, 4 loads  0.528 / 0.318 / 0.197
net5234     2,448.6      ``buf_8``, 4 loads  0.308 / 0.198 / 0.137
net5483     2,391.7      ``buf_8``, 1 load   0.233 / 0.142 / 0.091
net5283     2,377.6      ``buf_4``, 4 loads  0.583 / 0.388 / 0.281
net5220     2,334.6      ``buf_4``, 4 loads  0.584 / 0.380 / 0.265
net5643     2,313.1      ``buf_2``, 1 load   1.271 / 0.760 / 0.463
==========  ===========  ==================  ============================

Proposed, not applied: make ``eco_dwell_end`` a ``sg13g2_nor2b_2`` in
``eco/done/patch.txt``. On the same wire and parasitics (``replace_cell`` in
the report's session, nothing written) its slew at B1 falls to 0.770 ns at
slow, 0.451 typical and 0.262 fast, near the band's median. Placing the gate
beside its load instead would move the 936 um onto its two inputs,
``u_dwell_control._071_`` (driven by a ``nand3_1``, 14 um, its other load
beside it) and ``_258_`` (``busy``'s output, which also feeds two buffers
near it), so two weak drivers would take the long wire and more of release
1.1's nets would be rerouted. Either change needs the ECO and the checks of
section "Fill put back" run again; neither was made here. The slew reaches
only the ``a21o_1`` before the register, whose D pin sees 0.168 ns at slow,
and the path through it keeps +3.247 ns of setup at slow.

Frozen layout
-------------

The sign-off's ``frozen`` check compares the ECO'd top with the release 1.1
routed DEF: ports, pins, pin order, outline and placement have no change,
the clock tree only the new register (listed under ``except``), and TopVia1,
TopMetal1, TopVia2 and TopMetal2 keep every shape (supply grid and trunk).
Figures: cells_added 7 (goal 50 at most), cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 25 (goal 150 at most). Fill cells are not
counted. All 11 items pass, and all 11 goals of the configuration pass.

Before and after
----------------

Both columns come from the fifth release run: release 1.1 from the
sign-off of ``signoff/kilkee_pc.toml``, release 1.2 from that of
``signoff/kilkee_pc_done.toml``, both beside the same lane and with the
release bars. Slack in ns, setup at slow (1.08 V, 125 C) and hold at fast
(1.32 V, -40 C) unless named.

==========================================  ==================  ==================
figure                                      release 1.1         release 1.2
==========================================  ==================  ==================
verdict                                     SIGNOFF PASS, 31    SIGNOFF PASS, 32
                                            passed              passed
cells after synthesis (logic cells)         20,201 (19,615)     20,091 (19,527)
registers                                   3,855               3,856
placed cells (fill aside)                   25,204              25,211
cell area                                   443,782.3 um2       443,905.7 um2
wire length                                 1,539,788 um        1,542,201 um
vias                                        180,840             180,947
setup, ``func``, slow                       +0.813903           +0.813918
setup, ``func``, typical                    +2.654297           +2.654296
setup, ``func``, fast                       +2.865338           +2.865338
setup, ``shift`` and ``capture``, slow      +18.482524          +18.482510
hold, ``func``, fast                        +0.039895           +0.039895
hold, ``shift``, fast                       +0.039911           +0.039910
hold, ``capture``, fast                     +0.039895           +0.039895
hold, ``func``, slow                        +0.112909           +0.113209
hold, ``func``, typical                     +0.134730           +0.134730
flat, both levels, setup slow, ``func``     +0.172              +0.172
flat, both levels, hold fast, every mode    +0.040              +0.040
clock skew at registers, ``shift``          0.295458            0.295457
``clk`` mean arrival, ``func``, slow        2.065306            2.065463
tap spread, slow and fast                   0.1 ps, 0.0 ps      0.1 ps, 0.0 ps
hold buffers, share of cell area            1.16%               1.16%
power at the workload, typical              354.439 mW          354.443 mW
static IR drop, ``VDD``                     0.178%              0.178%
DRC (main deck), LVS, router violations     0, clean, 0         0, clean, 0
lines and branches covered                  99.847%, 99.639%    99.848%, 99.639%
mutants, all and control                    29 of 30, 20 of 20  29 of 30, 20 of 20
scan chain 1                                1,968 flops         1,969 flops
==========================================  ==================  ==================

Every slack that the goals hold moved by less than 0.1 ps. The worst paths
of the top are those of release 1.1; the new paths' own slacks are in the
next section. Synthesis of the patched RTL gives 110 fewer cells than
release 1.1's, but the routed top keeps release 1.1's netlist and gains
seven; the ``equiv`` check proves the two equal. The tap spread counts 3,786
top registers (3,785 before). The flat rows read the lane's and the top's
routed netlists and parasitics together (``make signoff-done-flat-timing``).

The top's Liberty views change only in figures. The largest change is the
``scan_en`` setup constraint, which rises by up to 19.7 ps at slow (11.296
to 11.315 ns at the smallest slews; 12.7 ps typical, 7.4 ps fast), since
``net6353`` gained the new register's scan enable; every other arc moves by
3.4 ps or less. The abstract (LEF) is the same file to the byte, and every
view of the lane is unchanged.

Testbench
---------

The patched top-level testbench (``eco/done/tb.patch``) fails every one of
its 12 runs on the released dwell control (``make done-bench-probes``,
probe ``release_rtl``). The first failures:

::

   run/test=workload: BENCH FAIL 382025.5 ns [workload] STATUS 0x00000000 after the dwell ended, done not set
   run/test=registers,seed=1: BENCH FAIL 1500.5 ns [registers] ID: 0x0002 reads 0x4b50010e, expected 0x4b50020e
   run/test=reset_core,seed=3: BENCH FAIL 376698.6 ns [reset_core] ID read 0x4b50010e in the core reset at step 0
   run/test=test_mode,seed=7: BENCH FAIL 799.9 ns [test_mode] ID in test mode: 0x0002 reads 0x4b50010e, expected 0x4b50020e

Six faulty copies of the patched dwell control (done set at the start, the
clear winning the collision, done set by a refused start, any STATUS write
clearing it, a new start clearing it, ID version 1) each fail exactly the
runs listed in ``tests/cases/done_bench_probes.json``. The collision of a
write of 1 with the setting cycle is reached only by the cycle-exact sweep
of the ``test_mode`` run, where the port runs on ``clk``.

Not done or still weak
----------------------

* ``dwell_end`` is driven by a ``nor2b_1`` over 936 um. Its slew, 1.506 ns
  at slow against a limit of 2.507 ns, passes the sign-off's electrical
  check but is the highest of the top's signal nets of that length (section
  "Slew of dwell_end"); a ``nor2b_2`` would halve it, and was not applied.
* Of the 90 fill shapes removed beside the new routes, 8 go back (commit
  ab4daa2); the other windows have no room under the fill rules. The
  block's density rests on the chip's fill as before.
* The collision checks run in test mode only; in functional mode the
  register port's crossing puts reads about 200 ns apart.
