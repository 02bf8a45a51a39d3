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
