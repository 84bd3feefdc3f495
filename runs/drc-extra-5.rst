drc-extra-5: the kit's extra DRC rules on the release 1.3 layout
================================================================

``signoff run signoff/dhz.toml --only drc -j 4`` on the layout of run
rel-12 (``-D layout=`` its build folder), from a scratch checkout of
b549fdc whose ``signoff/dhz.toml`` had ``extra_rules = true``; the committed
configuration leaves them out, as at releases 1.1 and 1.2 (runs drc-extra-3
and drc-extra-4)::

  PASS  drc          3 of 3 items passed, 3508 s
        gds/wires: 0 shapes of the database are missing from the GDS
        gds/cells: 0 cells differ between the GDS and the database
        deck: ran 862 KLayout rules
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist,
              RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
        note: density was not checked

No marker. The main deck of the sign-off runs has 590 rules; the extra run
adds 272. The kit's density rules were not run. The run shared the machine
with rel-12's sign-off runs, hence its length.

A first start of this check on eco-13's layout was stopped unfinished once
rel-12 was seen to differ from rel-11 from the clock-tree stage on (record
rel-12), so that eco-13's layout is not the release layout.
