Metal revision to register interface version 3
==============================================

Register interface version 3 (interface notes, Register interface version
3) is ``eco/v3/rtl.patch`` on ``rtl/dwell_control.sv``, applied after the
version 2 patch, with its testbench patch ``eco/v3/tb.patch``. It was made
on the routed compact base of release 1.4 by ``make eco-v3``, which starts
from ``build/compact/eco/kilkee_pc.odb`` and stops unless the DEF beside it
has the MD5 230b720692bcc2df4d5847bb13451ab1 (the guard stops on
``tests/cases/eco_start_other.def`` in ``make ci``). No cell is added,
moved or removed: the patch rewires spare cells and pins of the base, the
rewired nets are routed again, and the finish stage writes the GDS.

The figures below come from the sign-off of the revision in the working
tree of commit d6178d9, which holds the flow of the release (``signoff run
signoff/kilkee_pc_compact_v3.toml``, the layout checks in one run and the
testbench checks in the record run of ``make signoff-v3-record``), unless
another run is named. The base's are from its slack run on the same base.

Logic patch
-----------

The version 3 synthesis (``make synth-v3``) adds one register,
``u_dwell_control.start_held``, and redraws the dwell control's logic; its
netlist is the revision's ``files.synth``. The patch is the readable netlist
``eco/v3/patch.txt``, on the base's nets, named by the pins that drive them.
It uses nine cells of group 19 (``spare_19_dwell_control_*``):

==================================  =========  ===============================================
spare cell                          kind       function
==================================  =========  ===============================================
``flop_0``                          sdfrbpq_1  ``start_held``, on the core reset and chain 0
``inv_0``                           inv_1      start request, from its inverse on ``_209_``
``and_or``                          a21oi_1    no start wanted: neither a request nor a held
                                               start that is not cancelled
``nor_0``                           nor2_1     ``start_held``'s next state: a wanted start
                                               while busy
``inv_1``                           inv_1      ``start_held`` inverted, for the refusal
``nor_1``                           nor2_1     filter open: neither busy nor a held start
``nand_0``                          nand2_1    filter locked: busy or a held start
``mux_0``                           mux2_1     read data bit 5, ``start_held`` under the
                                               STATUS select
``or``                              or2_1      read data bit 8 gains the ID select
==================================  =========  ===============================================

Five pins of the base move: the dwell's start gate (``_210_/B``) to the new
"no start wanted" term, the refusal (``_218_/A1``) to ``start_held``
inverted, the access error (``_216_/A1``) and the filter command
(``_105_/A``) to the filter lock, and the register port's capture of read
data bits 5 and 8 to the new bits. The sign-off's ``equiv`` check proves the
revised netlist equal to the version 3 synthesis (6 of 6 items, with
``scan_en`` at 0), and ``rtl`` equal to the patched RTL (7 of 7).

The first patch took bit 8 from the group's ``tiehi`` through the second
multiplexer. The sign-off then counted one cell added (``cells_added`` 1,
goal 0): a spare tie-high has no pin connected in the base, and the
sign-off's netlist comparison does not see such a cell until a net reaches
it. The group's ``or2`` gives bit 8 the same way that version 2 gives bit 9,
and the count is 0.

Testbench
---------

* ``eco/v3/tb.patch`` gives the top-level testbench the version 3 checks
  from the interface notes, in the existing twelve runs. Every STATUS read
  is held to the bench's account of ``start_held`` beside ``done``. The
  ``registers`` and ``dwell_stop`` runs hold a start behind a drain, refuse
  a second one, cancel one with CTRL.enable 0, refuse filter accesses while
  one is held and check the dwell that a held start begins. ``reset_core``
  and ``reset_port`` cut a transfer with each reset alone while a start is
  held and check the first access after it. The ``test_mode`` run's
  collision sweep reads STATUS cycle by cycle around the end of a drain with
  a start held, finds the one idle cycle and judges CTRL reads, a second
  start, a cancel, a clear of ``done``, a filter write and a start with none
  held from it. Runs that expected a start during the drain to be refused
  now expect it held.
* The function checks of ``signoff/kilkee_pc_compact_v3.toml`` (lock,
  design, bench, coverage, mutants at ``-j 4``, run on commit f92edf2) pass:
  lines 99.849 % and branches 99.643 %, mutants 29 of 30 and 20 of 20 in
  control logic. The one survivor is lane 0's reset synchronizer stage held
  at 1, as at the top's release. The run took 3073 s, most of it in
  Verilator's builds, with another sign-off running on the same machine.
* ``make v3-bench-probes`` runs the version 3 testbench on the version 2
  dwell control and on nine faulty copies of the version 3 one
  (``tests/cases/v3_bench_probes.json``), and every probe fails exactly the
  runs listed for it. ``make v3-bench-probes-wrong`` sees the judge fail on a
  wrong listing.

Spares used and left
--------------------

==============================  ======  ===========  =====
kind                            groups  used         left
==============================  ======  ===========  =====
``sdfrbpq_1``                   46      1            45
``nand2_1``, ``nor2_1``         92      1, 2         89
``inv_1``                       46      2            44
``and2_1``, ``or2_1``           46      0, 1         45
``a21oi_1``, ``o21ai_1``        46      1, 0         45
``mux2_1``                      46      1            45
``buf_2``, ``tiehi``            46      0            46
usable spares                   368     9            359
==============================  ======  ===========  =====

All nine are cells of group 19, beside the dwell control, which keeps a
flip-flop, a nand2, an and2, an o21ai, a multiplexer, a buffer and a
tie-high for the next fix. The ECO script refuses a spare that is used
twice or an input of a used spare that stays on its tie net; ``make
eco-v3-tied-bad`` sees it stop on ``tests/cases/v3_patch_tied_input.txt``,
the patch with the bit 5 multiplexer's select left out (``S`` of
``spare_19_dwell_control_mux_0`` "is still tied low"). It also stops if any cell of the base
moved or changed its master; that check was not seen to fail.

Routing
-------

The ECO destroys the wires of every net whose pins changed, 21 nets
(among them the four tie nets of the group, which lose loads), and routes
them again with the base's other wires in place, with no violation. Metal
fill of the base stood over the spares' pins, which no wire kept clear, and
the detailed router found no access to a multiplexer's output in the first
trial (``DRT-0073``); the script now removes fill within 2 um of a spare in
use before routing. Fill within spacing of the new wires goes too, and the
fill session puts fill back in every window where its rules leave room.

``scripts/layer_changes.py`` on the two routed DEFs (22 nets' routing
differs: the 21 and ``_195_``, a broadcast register's output, which the
router moved to make room):

===========  ==============  =============  =======
layer        before (um)     after (um)     change
===========  ==============  =============  =======
Metal2       203.4           311.8          +108.4
Metal3       278.3           814.0          +535.7
Metal4       317.3           399.2          +81.9
Metal5       399.2           362.8          -36.5
Via1         68              76             +8
Via2         59              82             +23
Via3         8               14             +6
Via4         2               2              0
fill Metal3  20,780 shapes   20,772         -8
fill Metal5  40,359 shapes   40,357         -2
===========  ==============  =============  =======

TopVia1, TopMetal1, TopVia2 and TopMetal2 keep every shape, and Metal1
keeps its wires (the lengths count the changed nets only). The sign-off
counts 23 nets rerouted (goal at most 40); the 23rd is not named by its
report.

Before and after
----------------

The base's column is its record run (``make signoff-compact-record`` on the
base as released), the revision's its sign-off of the layout.

==============================  ===================  ===================
figure                          compact base         metal revision
==============================  ===================  ===================
setup, func, slow               +0.334310 ns         +0.334311 ns
setup, shift and capture, slow  +18.537984 ns        +18.537984 ns
hold, fast, every mode          +0.056329 ns         +0.056329 ns
cells added, moved, removed     n/a                  0, 0, 0
cell area                       453,504 um2          453,504 um2
wire length                     1,264,516 um         1,265,205 um
vias                            177,210              177,247
static drop, ``VDD``, ``VSS``   0.258%, 0.236%       0.258%, 0.236%
power at the workload           359.4 mW             359.4 mW
frozen                          n/a                  7 of 7
==============================  ===================  ===================

No path through the patch sets the worst slack at either corner, and power
and drop do not move.

Picture
-------

.. image:: ../doc/images/kilkee_pc_eco_v3.png
   :alt: the nine spare cells of group 19 in use, amber, and the 21 nets routed again

``make picture-v3`` (``scripts/eco_picture.py``) draws the revision from its
routed DEF. The picture of release 1.4 showed an earlier trial (10 spare
cells, 22 nets, a tie-high of group 16 and cells of group 17). It is now
drawn from the released revision's routed DEF, whose MD5
``472c2bc61c70fba472442ac6fe1b3f90`` is that of the seventh release run's
revision: 9 cells of group 19, 21 nets, 8 of them new. Labels drop the
group's prefix ``spare_19_dwell_control_``.
