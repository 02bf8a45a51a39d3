160 MHz grade (release 1.6)
===========================

The 160 MHz grade is release 1.5's compact low-power block with ``clk`` at
6.25 ns (Kilkee-PC specification, 160 MHz grade; plan in the Kilkee-PC
floorplan, 160 MHz grade plan). This record gives the trial that the plan
starts from and each layout pass of both levels, failed ones too.

Trial
-----

Release 1.5's sources (the version 2, 3 and power patches), synthesized with
the grade's SDCs and taken through the released stages with scan and the
banks' gates in: ``make g160-lane-place g160-lane-cts g160-lane-grt`` for the
lane, and ``make g160-trial-compact-place`` (then ``-cts``, ``-grt``) for the
compact top, placed against the low-power lane's views, before the capture
hook existed (grade files as in commit f2ef657 otherwise). Timing at the
slow corner with derates and uncertainty. Before the tree it is read from
each placed database with placement parasitics and ideal clocks; after the
tree and at global route the flow's own report gives it.

Synthesis met the estimate within 0.11 ns at both levels::

   lane: [FLOW-040] 25885 cells, 4483 of them registers, area 688967.8; the clock of 6.25 ns
         is missed by 0.11 ns, by an estimate of the layout
   top:  [FLOW-040] 21111 cells, 3866 of them registers, area 833564.0; the clock of 6.25 ns
         is met with 0.08 ns to spare

Against release 1.5's synthesis at 7.142 ns that is 416 and 332 cells more
(1.6%), and 0.5% and 0.4% more area.

==================  ===============  ===============  ==============  ==========
level               placed           after the tree   global route    hold
                    (failing ends)   and repair                       buffers
==================  ===============  ===============  ==============  ==========
lane                -0.795 (174)     +0.030           +0.102          363
compact top         -2.184 (168)     -0.082 (6)       -0.004 (2)      279
==================  ===============  ===============  ==============  ==========

Before repair the lane's worst ends were its multipliers: rotator 4 of the
inverse transform (-0.80 ns), the filter product's four products (-0.64 to
-0.37 ns), rotator 16 (-0.21 ns) and the banked delay lines of stages 5 and
6 (-0.12 and -0.09 ns). The top's were ``sample_capture``'s saturation into
``write_data`` (-2.18 ns, on wires of 0.11 to 0.17 pF that repair had not yet
buffered), the reset into each lane's ``rst_n`` (-0.72 ns), and the forward
transform's delay lines and rotators (-0.30 ns). The repair after the tree
closed all of them but one class, the maxima RAM's read into
``result_merge.stored_word``::

   [INFO LPN-0116] The worst path runs from u_result_merge.u_max_ram.u_macro/B_CLK to
   u_result_merge.stored_word\[0\]$_DFF_P_/D, with slack -0.082. It needs a period of 6.332 of clk.

At global route the same path was 4 ps short: the RAM's access of 5.581 ns,
two repair inverters (0.12 ns) to a register placed away from the RAM, the
register's 0.320 ns setup and the 0.2 ns uncertainty, with the RAM's clock
0.216 ns later than the register's and 0.182 ns of reconvergence credit.
Global route ended 7 tracks over on 5 gcell edges at the top and 19 on 19
edges in the lane, against 1 and 2 in release 1.5's layouts. The grade's
passes judge that before detailed routing.

Lane passes
-----------

The lane is laid out by ``make g160-lane-views`` at 8 threads, each pass from
placement, with the capture hook before the detailed placer. A pass takes
about two minutes. Passes 1 to 5 changed only the RAM clock hook and the
``chain_in`` budget, as the table says; ``make`` judged each one by
``flow/grade_160/ram_reads.tcl`` on the extracted final layout and by the
sign-off's timing checks alone (``signoff run signoff/kilkee_lane_160.toml
--only slack,clocks,electrical,sdc,constrained``, about 70 s).

==========  ===============  ==============  =================  ==================  ==================
pass        RAM clocks       ``chain_in``    sign-off setup /   worst read: delay   lane DEF MD5
                             max (ns)        hold (ns)          128, 64, filter
==========  ===============  ==============  =================  ==================  ==================
1           left as built    4.5             not run            +0.076, +0.159,     6e34fbd7
                                                                +0.078
2           up to 3 stages   4.5             -0.023 / +0.014    +0.209, +0.505,     not kept
                                                                +0.463
3           up to 3 stages   4.3             -0.089 / +0.028    +0.173, +0.267,     not kept
                                                                +0.285
4           left as built    4.3             +0.009 / +0.047    +0.062, +0.165,     7dc63738
                                                                +0.053
5           1 stage          4.3             +0.002 / +0.048    +0.171, +0.271,     36b26aa0
                                                                +0.153
==========  ===============  ==============  =================  ==================  ==================

* Pass 1 placed 104 capture registers 7.6 to 21.8 um from their RAMs (the
  macro's halo keeps them off its edge), but the RAM clocks still stood 0.09
  to 0.20 ns after their registers', and two reads kept less than the plan's
  0.10 ns.
* In pass 2 the hook moved the filter RAM's clock and one delay RAM's three
  stages up. The reads gained 0.13 to 0.39 ns, but the worst paths became
  ``chain_in_data`` into ``u_chain_stage.neighbour_q``: -0.023 ns at slow in
  seven endpoints. That path is the hold repair's delay cells alone
  (``sg13g2_dlygate4sd3_1``, 0.61 ns at slow), so the hold minimum at fast
  and the 1.542 ns share at slow left no room. The budget moved to 4.3 ns
  (Lane port budgets, 160 MHz grade).
* Pass 3 then failed at ``u_filter_store.half_q[1]`` into the filter
  product (-0.089 ns, 12 endpoints). Its clock came 0.27 ns after the
  product register's: the filter RAM's clock pin, three stages up, had added
  its wire to a net above ``half_q``'s leaf.
* Pass 4 left the RAM clocks as built and passed with +0.009 ns, but the
  filter RAM and one delay RAM kept only 0.053 and 0.062 ns.
* Pass 5 moves each late RAM clock one stage: every read keeps 0.15 ns or
  more, and the sign-off's timing passes with +0.002 ns of setup (again at
  ``chain_in_data``, where the hold repair spends what setup leaves) and
  +0.048 ns of hold at fast. A sixth build from the committed files (commit
  7ce0673) gave the same DEF.

The lane's abstract equals the release lane's
(``scripts/abstract_compare.py``: 99 pins and 454 shapes, outline, pin
order, obstructions and supply shapes).

Compact block, pass 1
---------------------

``make g160-compact-grt`` and then ``g160-compact-eco`` at 6 threads, around
the pass 5 lane, from commit 7ce0673. The top was judged at global route
before the detailed route: worst setup +0.202 ns at slow with global-route
parasitics, no failing endpoint, 5 tracks over on 4 gcell edges (release
1.5's pass had 1 on 1). Every RAM read kept 0.20 ns or more. The capture
hook moved 135 registers (28 at each delay and window RAM, 23 at the maxima
RAM), and the RAM clock hook moved four read clocks one stage up (the
forward delay RAM of stage 1 stood 0.032 ns late and stayed)::

   RAM clock u_result_merge.u_max_ram.u_macro/B_CLK: 0.110 ns later than its registers,
     moved from clknet_leaf_101_clk_top to clknet_6_9__f_clk_top

The detailed route closed with 0 violations, and the flow's repair on the
routed wires left setup +0.196 ns and hold +0.071 ns. Routed DEF MD5
4f3503b61a4e023b4cb877a5e5bfdb58. The sign-off's timing checks alone
(``--only slack,clocks,electrical,sdc,constrained``) passed with setup
+0.199 ns at slow and hold +0.066 ns at fast, 25,346 endpoints timed. On the
extracted final layouts the reads keep:

==================================  ==========  ==========================  ===========
RAM                                 worst read  clock against registers     registers
                                    (ns)        (ns)                        from RAM
==================================  ==========  ==========================  ===========
lane inverse delay, stage 8 (128)   +0.171      -0.033 to +0.028            10 to 14 um
lane inverse delay, stage 7 (64)    +0.271      +0.006 to +0.044            10 to 14 um
lane filter RAM                     +0.153      +0.002 to +0.051            8 to 19 um
top forward delay, stage 1 (128)    +0.198      +0.121 to +0.187            10 to 22 um
top forward delay, stage 2 (64)     +0.272      +0.027 to +0.096            10 to 18 um
top maxima RAM                      +0.289      +0.067 to +0.129            11 to 22 um
top window RAM 0                    +0.260      +0.036 to +0.094            10 to 18 um
top window RAM 1                    +0.246      +0.058 to +0.111            8 to 16 um
==================================  ==========  ==========================  ===========

(``make g160-ram-reads``.) The floorplan targets pass 28 of 28, with every
band cell within 260.7 um of a spare group's centre; hold buffers are 0.91%
of the top's cell area (323 cells) and 1.18% of the lane's (483); the tap
spread is 0.2 ps at slow and 0.0 ps at fast; the lane's views give 2.107 ns
of insertion at slow (release 1.5's 1.460 ns), and the top's registers lie
at 2.658 to 2.949 ns against the lanes' 2.815 ns.

The lane in the compact feed (``signoff run signoff/kilkee_lane_160_compact.toml
--only power,ir``) draws 74.773 mW at its workload at 6.25 ns and drops
0.902%, within 1.5%.

Sign-off of both levels
-----------------------

Both levels ran the whole sign-off with ``--record`` on the layouts above
(lane DEF 36b26aa0, block DEF 4f3503b6), from commit 7ce0673's flow with the
grade's workload named at 6.25 ns (commit 740c85a), and wrote their rows of
``runs/signoff.csv`` (``make signoff-g160-record``). Both passed every check
that a record run makes, and the ninth release run (commit 68b4711) then
passed both with the release bars on the same DEFs (runs record "Ninth
release run")::

   SIGNOFF PASS kilkee_lane-160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kilkee_pc-compact-160: 30 passed; not applicable: frozen, rebuilt, faults, record

=============================  ==========================  ==========================
figure                         lane                        block
=============================  ==========================  ==========================
setup, slow                    +0.002 ns                   +0.199 ns
hold, fast                     +0.048 ns                   +0.066 ns
power at the workload, typ     74.773 mW (goal 75.4)       350.691 mW (goal 354.4)
static drop, own feed          0.254% / 0.242%             0.224% / 0.200%
                               (strip feed)
mutants, all and control       28/30, 18/20                29/30, 19/20
lines and branches covered     99.72%, 99.35%              99.85%, 99.65%
latency, workload run          lane port contract          1,103 cycles (goal 1,300),
                               unchanged (testbench)       window 512 cycles
DRC (main deck) and LVS        clean, 862 rules with       clean, 590 rules
                               the extra ones
router violations              0                           0
=============================  ==========================  ==========================

The lane's locked testbench passes all eleven runs at ``+period_ns=6.25``,
so no check of the lane is held by its latency, and the lane needs no
stand-in test.

The block's own checks, each as ``make signoff`` runs it:

* Flat timing in the four compact positions (``make signoff-g160-flat-timing``):
  setup +0.128 ns at slow (``func``), hold +0.071 ns at fast in ``func`` and
  +0.051 ns in ``shift`` and ``capture``; every lane port within the grade's
  budgets, ``chain_in`` of lane 2 arriving at 3.805 ns against 4.3 ns;
  registers of both levels 2.797 to 2.982 ns at slow (skew 0.185 ns in
  ``func``, 0.262 ns in ``shift``) and 1.127 to 1.247 ns at fast.
* Tap spread 0.2 ps at slow, 0.0 ps at fast; hold buffers 0.91% of the top's
  cell area and 1.18% of the lane's; floorplan targets 28 of 28; clock entry
  slew 0.199, 0.119 and 0.071 ns; scan shift of the ten chains (1,943,
  1,969 and 8 of 2,241 or 2,242 flops); four-state check of the final
  netlists; views written and read back; the lane's abstract equal to the
  release lane's.
* Drop with the lanes' current (``make signoff-drop-g160``): top cells
  0.220% ``VDD`` and 0.209% ``VSS``, lanes' feed points 0.010% and 0.008%,
  lane in the compact feed 0.902% and 0.854%, sum 0.912% and 0.862%.

Power
-----

By group (``make signoff-g160-breakdown``, mW at the workload, typical):

=====================  ========  ========  ==========  ==========
group                  lane 1.5  lane 1.6  top 1.5     top 1.6
                                           (own)       (own)
=====================  ========  ========  ==========  ==========
clock tree and wires   7.087     8.515     6.843       7.761
clock gates            0.093     0.107     0.090       0.105
registers              24.363    27.866    16.979      19.245
combinational          10.748    12.718    4.548       5.269
RAM macros             22.392    25.566    16.845      19.220
total                  64.683    74.773    45.305      51.600
block                                      304.038     350.691
=====================  ========  ========  ==========  ==========

Registers, RAMs and the top's tree rise by 13 to 14%, the ratio of the
clocks (1.143). The lane's combinational power rises 18%: the group has
987 more cells (synthesis at 6.25 ns gave 500 of them, repair and hold
buffers the rest), and the flow's repair and hold buffers draw 3.24 mW
against 2.33 mW. The lane's tree rises 20%: it is built of
fewer, larger buffers (954 cells against 1,238, insertion 2.26 ns against
1.46 ns), whose internal power rose from 3.07 to 4.30 mW. By unit the
largest are again the two delay RAMs (9.63 mW each, 8.43 in release 1.5),
the filter RAM (6.30, 5.53) and the inverse transform's logic (7.85, 6.69).

Review cases
------------

The plan's review (Design review, 160 MHz grade (release 1.6)) worked its
cases by reading and by one timing run. Its figures, for the record:

* The RAMs' slow access is 5.29 to 5.32 ns at light load, 5.56 to 5.59 ns
  with the 5% derate, so a read keeps 0.10 to 0.17 ns with its register at
  the pin and no skew.
* Release 1.5's routed lane timed at 6.25 ns with its slow parasitics (the
  reviewer's own run): the filter RAM's read misses by 0.158 ns; the delay
  RAM of stage 7 keeps 0.049 ns with its register at the pin, because the
  RAM's clock arrives 0.169 ns after the register's. Release 1.5's top,
  from its sign-off slacks less 0.892 ns: maxima RAM -0.046 ns, window RAMs
  +0.17 to +0.20 ns, forward delay RAMs +0.15 to +0.19 ns.
* Every read in the RTL goes straight into a register (seven read paths).
* Nanosecond figures at 6.25 ns: ``rst_n``'s synchronizer 12.5 ns and its
  clear 75 ns, ``rst_reg_n``'s needs 343.75 ns of its 400 ns, the
  crossing's 5 ns bound plus setup and skew 5.65 ns; the testbench's reset
  sweep during a filter read reaches 269 ns instead of 304 ns.
* Scaled drops at 160/140: lane 0.900% and 0.847%, top 0.206% and 0.188%,
  sum 0.910% and 0.855%. The measured figures are 0.902%, 0.854%, 0.224%,
  0.200%, 0.912% and 0.862%.

Nothing was simulated and no flat timing ran in the review; both came with
the record runs.
