Lane signed off on its own testbench
====================================

Up to release 1.0 the lane's sign-off judged the lane with the top-level
testbench, at the one timing that the top gives each position. The lane's
interface is wider than that: its queue takes a neighbour's word 0 to 5
cycles after its own result, and the top only ever waits 1, 3 or 5. The
lane-level testbench (``tb/kilkee_lane_tb.sv``) is now the lane's design
bench in ``designs/kilkee_lane.json``, written to the port contract in the
interface notes (Lane ports), and the top-level testbench stays the top's.

Runs in this record: the sign-off command's design, bench, coverage and
mutants checks on the lane at commit 285a8bf with the configuration changed
(before the new runs, 7 runs), its gatesim check, and the record run
(``signoff run signoff/kilkee_lane.toml --record``) on the release layouts of
commit b69e4bc (lane DEF MD5 9f7f5bc3bd48013471c4923424a541be), with the
testbench as committed here. A second power run read the top's workload
over its dwell alone.

The testbench
-------------

Eleven runs, each checking every chain word against the reference model's
results for the lane in its position, and ``chain_out_valid`` in every
cycle. Neighbour words in the single-frame runs are drawn near the lane's
own magnitude, so that ties and both winners occur. The workload run uses
the chain words that lanes 0 to 2 give at the top.

=========================  ====  ==================================================================  =======
run                        lane  what it drives                                                      words
=========================  ====  ==================================================================  =======
``workload``               3     every hypothesis loaded, the whole workload dwell (16 windows, 32    4,110
                                 frames back to back), the neighbour's word 5 cycles late, readback
``lane0``                  0     loads with other lanes' writes, reads between dwells, a new filter  1,289
                                 set, random words on ``chain_in``
``lane1`` to ``lane3``     1-3   waits of 0 to 5, fixed and drifting within a frame, gaps            1,280
``readback``               1     reads of every hypothesis, neighbour words forwarded, a half        340
                                 rewritten and read again
``gaps``                   3     frames back to back and with gaps of 1 to 511 cycles                1,664
``reset`` (seeds 6, 9)     2, 0  resets mid-frame, while results leave, during a load and a          552, 554
                                 readback, one of one cycle; each followed by traffic in the first
                                 cycle taken and an own read one cycle earlier that must be ignored
``test_mode``              2     test mode (scan capture): the reset acts and releases with the pin  399
``clipped``                1     clipped windows, then the saturate case under its own filters       774
=========================  ====  ==================================================================  =======

The reset runs were seen to fail on a bad input: with the testbench's
release delay set to one cycle or to three instead of two (copies of the
testbench, not committed), both reset runs fail: with one cycle on chain
words after a lost write, with three on a chain word from the read that
must be ignored.

All eleven take 0.30 s of simulation together in the record run, against
the 40 s that the sign-off allows. ``scan_en`` is held at 0 in every run.

Results
-------

Record run of the lane:

::

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS kilkee_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================================  ===========================  ===========================
figure                                     top-level testbench          lane's own testbench
                                           (release run 3, b69e4bc)     (record run)
=========================================  ===========================  ===========================
mutants, all modules (bar 26 of 30)        25                           26
mutants, control (bar 14 of 20)            17                           17
survivors, main draw                       M14, M17, M22, M28, M30      M14, M17, M22, M30
survivors, control draw                    M94, M109, M112              M94, M109, M112
lines, branches covered                    99.72%, 99.35%               99.715%, 99.338%
gatesim, synthesized and final netlists    passed                       passed (22 items)
power, typical corner                      55.22 mW                     74.95 mW
static IR drop, straps fed at their ends   0.170% VDD, 0.161% VSS       0.244% VDD, 0.232% VSS
=========================================  ===========================  ===========================

The two ``mutants.csv`` files were compared mutant by mutant. Every lane
mutant that the top-level testbench catches, the lane's testbench catches
alone, and M28 besides (run ``lane3``). The survivors keep their readings in
the review table.

The power figure
----------------

The lane's figure rose by 36%. The cause is the window over which activity
is counted, not the traffic:

=================================================  ========  ==========  ===========  ========
activity                                           flops     logic       filter RAM   total
=================================================  ========  ==========  ===========  ========
top's workload run, whole run, lane 0 (before)     24.77     12.73       1.03         55.22
top's workload run, its dwell only, lane 0         n/a       n/a         n/a          72.80
lane's workload run, its dwell, lane 3 (now)       33.33     19.24       5.52         74.95
=================================================  ========  ==========  ===========  ========

(mW, typical corner; the two delay RAMs draw 8.35 to 8.43 mW each in every
row.) The top's workload run spends 315 of its 382 us loading the filters
through the register port, one word for every few ``clk_reg`` cycles, while
the lanes only clock their registers and RAMs. Over its dwell alone
(315,251 to 381,783 ns) the same run gives lane 0 72.80 mW. The lane's
workload run counts only its dwell, from the first spectrum point to the last
chain word (14,848 to 75,548 ns), so each copy at the top now counts at the
figure of sustained operation. The remaining 3.0% between 72.80 and 74.95 mW
is the position: lane 3 queues every result and compares it with a
neighbour's word, where lane 0 does neither.

The lane's static drop rose with its current, from 0.170% to 0.244% on
``VDD``, against 1.5%.

Not done
--------

* The testbench drives nothing outside the contract (waits over 5,
  decreasing waits, reads that meet chain traffic), so the lane's behaviour
  there is untested; the contract leaves it unspecified.
* ``chain_out_data`` is not judged while ``chain_out_valid`` is low, where
  the contract leaves it unspecified; this is why M14 survives.
* The filter RAM keeps its contents over a reset in simulation, so a missing
  reload would not show; every reset run reloads before its next frame.
* The testbench probes (``make bench-probes``) cover the top-level testbench
  only.
