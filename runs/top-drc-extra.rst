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

The ECO'd top (release 1.2)
---------------------------

Release 1.2's top, the release 1.1 top changed by ``make eco-done``, ran the
extra rules once too, in a configuration of its own that points at the
variant's files (``signoff/kilkee_pc_done_drc.toml``, commit b7535ee, with
``patience = 8`` as above). The layout was the fifth release run's (commit
d96c7b2; routed DEF MD5 c4e6ce64933c0787fe1cd31398903b52), from a copy of
its GDS and DEF kept while the ECO was rebuilt (``signoff run
signoff/kilkee_pc_done_drc.toml -D eco=build/signoff_h/eco_c4e6 --only drc
-j 2``). The lane's GDS is the one checked with both decks above, and the
top took the lane's verdict from the fifth release run.

::

   PASS  drc          3 of 3 items passed, 5439 s
           note: black boxes, not checked inside: kilkee_lane (passed in build/signoff/kilkee_lane/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   deck: 862 KLayout rules (front 41, back 540, wells 9, extra 272); 0 markers in any

It ran from 03:19 to 04:50 (90 min 40 s, against 32 min for release 1.1's
top) beside the stricter antenna and density decks on the same GDS and a
sign-off run of the new top, while other sessions kept the machine's load
near 10. After 5 minutes of preparation the main deck's parts ran from
03:24 to 03:35 and the extra rules, on one core, from 03:24 to 04:49. It
found no marker. The ECO of commit ab4daa2 (DEF
MD5 f6438d0db5376983fbea0d2d73471c7e) adds 8 fill shapes to this layout and
nothing else; the main deck passes on it (runs record "ECO of the routed top
for STATUS.done", section "Fill put back"), and the extra rules were not run
on it again.
