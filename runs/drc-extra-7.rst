drc-extra-7: the kit's extra DRC rules on the layout of rel-17
==============================================================

``signoff run signoff/dhz.toml --only drc -j 4`` on rel-17's final database
and GDS, from a scratch checkout of 8187966 whose ``signoff/dhz.toml`` had
``extra_rules = true``; the committed configuration leaves them out, as at
every release::

  PASS  drc          3 of 3 items passed, 2788 s
        gds/wires: 0 shapes of the database are missing from the GDS
        gds/cells: 0 cells differ between the GDS and the database
        deck: ran 862 KLayout rules
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist,
              RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
        note: density was not checked

No marker. The kit's density rules were not run. The run shared the machine
with rel-17's own checks and both release runs, hence its length.
