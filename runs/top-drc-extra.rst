Top DRC with the kit's extra rules
==================================

A release of over 10,000 cells leaves the kit's extra DRC rules out, so the
release run checks the top with the main deck alone. The extra rules were run
once on the same layout, in a configuration of their own
(``signoff/kilkee_pc_drc.toml``, ``signoff run signoff/kilkee_pc_drc.toml
--only drc``), with ``patience = 8`` for the strip's size. The layout was the
second clean build of the top (commit 8f6c734), whose routed DEF is the
release run's (MD5 ee7b6ef0ad16ced79e379a1029a443f9). The lane's GDS was
first checked with both decks (``--only drc,lvs`` on the lane), which the
top's run takes as the lane's verdict.

::

   PASS  drc          3 of 3 items passed, 1850 s      (lane, main and extra rules)
   PASS  drc          3 of 3 items passed, 1961 s      (top, main and extra rules)
           note: black boxes, not checked inside: kilkee_lane (passed in build/signoff/kilkee_lane/report.json)
           note: density was not checked
   deck: ran 862 KLayout rules; 0 markers in front, back, wells and extra0 to extra5

The run started at 04:29 and ended at 05:02 (33 minutes) beside other runs
on the same machine. It found no marker. The kit's density rules were not
run, as in every other run of the project.

The top's new layout
--------------------

The third release run changed the top's layout (record "Third release
run"). The extra rules ran once more, the same way (``signoff run
signoff/kilkee_pc_drc.toml --only drc -j 4``, ``patience = 8``), on a clean
build of commit 2ff4fa3 whose routed DEF equals that run's (MD5
2c6663225cb039eecf6d3e293e6ebc18). The lane's GDS is unchanged since the
lane was checked with both decks above, so its verdict stands; in this run
the top took the lane's verdict from that build's release run, which ran
the main deck.

::

   PASS  drc          3 of 3 items passed, 1947 s
           note: black boxes, not checked inside: kilkee_lane (passed in build/signoff/kilkee_lane/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; 0 markers in front, back, wells and extra0 to extra5

It ran from 15:19 to 15:51 (32 minutes) beside other runs and found no
marker.
