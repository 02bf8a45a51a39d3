Lane sign-off
=============

The whole sign-off of the lane (``signoff run signoff/kilkee_lane.toml -j 6
--record``, folder ``build/signoff/kilkee_lane``) ran at commit d05457e on
the routed lane of the lane back-end run (07207db, views of 23 December
23:31) and ended::

  SIGNOFF PASS kilkee_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

It is the lane's fourth whole run. The first three ended FAIL or OPEN on
two items, and the changes in between were made to the constraints and the
benches, not to the layout:

=====================  ===========================  ==============================================
item                   before                       change, and after
=====================  ===========================  ==============================================
hold at fast           -0.241 ns, 62 of 9,117 ends  input minimum by corner (Lane port budgets,
                       (``chain_in_data[5]``)       Hold): +0.009 ns
hold at typical        -0.057 ns, 18 ends           +0.093 ns
mutants, all modules   25 of 30 (bar 26)            lane-level bench as an extra bench: 26 of 30
mutants, control       17 of 20                     17 of 20
=====================  ===========================  ==============================================

Figures of the passing run:

============================  ==================  ========
figure                        value               limit
============================  ==================  ========
setup slack, slow             +0.062 ns           0
setup slack, typical, fast    +0.624, +0.930 ns   0
hold slack, slow              +0.204 ns           0
hold slack, typical, fast     +0.093, +0.009 ns   0
clock latency, skew           1.476 ns, 0.094 ns
clock slew at typical         52.5 ps             150 ps
static IR drop                0.037% (0.44 mV)    1.5%
power, workload               55.6 mW
DRC markers (main and extra)  0                   0
LVS                           clean               clean
lines, branches covered       99.7%, 99.3%        90%
mutants caught                86.7%, 85.0%        85%, 70%
placed cells, utilization     29,368, 55.9%
============================  ==================  ========

Notes of the run that a reader should know:

* The drop is static, fed over the lane's own TopMetal1 supply pins held
  ideal. The top's share is analysed at the top.
* The rtl check is not a full proof: 417 of 14,269 compare points (products
  of the 16-point rotator) rest on 20,000 random cycles.
* Equivalence and the rtl check compare with ``scan_en`` at 0; the chains are
  checked by the scan shift simulation of the routed netlists.
* At a release, extra benches do not count, and the lane's own bench alone
  reaches 83.3% of the mutants over all modules.
