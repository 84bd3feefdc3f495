eco-13: the SRAM input rule on rel-11's routed database
=======================================================

rel-11 failed sign-off only on the slew at two SRAM data inputs. Commit
4eca422 adds the ECO rule that gives every SRAM input over 90% of its
view's slew limit (0.5952 ns at the slow corner) a ``sg13g2_buf_4`` just
outside the macro's halo in front of the pin. This run checked out 4eca422
in a clone, copied rel-11's build folder to it, and ran the ECO stage from
rel-11's detailed-route database (``make eco`` with the earlier stages
marked as made), the final stage, and the sign-off command for both
configurations (``dhz150`` with ``--out`` of its own, beside ``dhz``). It is
not a release run: the stages up to detailed route are rel-11's, from
0fc6775, and no hand-off views or own scripts ran on it.

ECO stage::

  5_2_detail_route extracted: slow setup WNS   0.203 TNS     0.000  hold WNS  -0.043 TNS    -0.067
  SRAM capture registers skewed: 0
  nets given a driving buffer: 2
  eco_pin_drive_1 (sg13g2_buf_4) drives u_refine.u_rb0.u_macro/A_DIN[15], slew 0.540 ns against 0.5952 ns
  eco_pin_drive_2 (sg13g2_buf_4) drives u_store.u_gs0.u_macro/A_DIN[14], slew 0.619 ns against 0.5952 ns
  eco_pin_drive_3 (sg13g2_buf_4) drives u_store.u_gs2.u_macro/A_DIN[40], slew 0.549 ns against 0.5952 ns
  eco_pin_drive_4 (sg13g2_buf_4) drives u_store.u_gs3.u_macro/A_DIN[10], slew 0.577 ns against 0.5952 ns
  SRAM inputs given a buffer: 4
  [INFO RSZ-0032] Inserted 31 hold buffers.
  5_3_eco_1 extracted: slow setup WNS   0.206 TNS     0.000  hold WNS   0.101 TNS     0.000
  SRAM capture registers skewed: 0
  eco_pin_drive_5 (sg13g2_buf_4) drives u_store.u_gs1.u_macro/A_DIN[5], slew 0.541 ns against 0.5952 ns
  SRAM inputs given a buffer: 1
  [INFO RSZ-0032] Inserted 2 hold buffers.
  final: slow setup WNS   0.205 TNS     0.000  hold WNS   0.101 TNS     0.000
  final: fast setup WNS   1.927 TNS     0.000  hold WNS   0.051 TNS     0.000

The second round found one more input over 90%, on a net that the first
round's routing had changed.

Sign-off::

  PASS  electrical   19 of 19 items passed, 309 s
  SIGNOFF PASS dhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF FAIL dhz150 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
  FAIL  record       14 of 19 items passed
        cell_area_um2 8.3694e+05, recorded as 8.6493e+05; power_mw 53.945, recorded as 70.508;
        setup_slack_ns 0.20487, recorded as 0.0471; synth_cells 84484, recorded as 92135;
        wire_length_um 2.8751e+06, recorded as 2.965e+06

``dhz`` ran inside ``make signoff-run`` with ``--record`` and passes every
check. ``dhz150`` ran without ``--record`` so as to run beside it, and its
record check compares the layout with the committed sign-off record of
release 1.2 (rel-9), which this layout differs from as intended; every
other check of ``dhz150`` passes, electrical among them (19 of 19). The
record of both grades comes with the release run of release 1.3.

Figures against rel-11: ``dhz150`` setup +0.205 ns, hold +0.051 ns at the
fast corner, 53.95 mW at 150 MHz, IR drop 0.129%; ``dhz`` setup +1.872 ns,
43.31 mW at 120 MHz; cell area 836,936 um2 (27,992 um2 below rel-9),
50,643 placed cells, the five new buffers and their hold buffers among them.
