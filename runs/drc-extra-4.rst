drc-extra-4: the kit's extra DRC rules on the release 1.2 layout
================================================================

``signoff run signoff/dhz.toml --only drc -j 4`` on the layout of run rel-9
(``-D layout=`` its build folder), from a scratch checkout whose
``signoff/dhz.toml`` had ``extra_rules = true``; the committed configuration
leaves them out, as at release 1.1 (run drc-extra-3)::

  PASS  drc          3 of 3 items passed, 2256 s
        gds/wires: 0 shapes of the database are missing from the GDS
        gds/cells: 0 cells differ between the GDS and the database
        deck: ran 862 KLayout rules
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist,
              RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
        note: density was not checked

No marker. The main deck of the sign-off runs has 590 rules; the extra run
adds 272. The kit's density rules were not run.
