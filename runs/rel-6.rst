rel-6: release run of e2f0875 (release 1.0)
============================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` in a clean clone of commit
e2f0875, with an empty build folder. That commit is 9245960 with the sign-off
record of rel-5, so ``signoff run --release`` on it compares the figures
that the run writes. Other runs shared the machine, and the flow took 40
minutes to GDS.

The final database and netlist are byte for byte those of rel-5 (and of
antenna-2), and ``--record`` wrote a ``runs/signoff.csv`` equal to the
committed one, so every figure of record ``rel-5`` holds for this run. Its own
lines::

  PASS  slack        39 of 39 items passed, 147 s
  PASS  clocks       16 of 16 items passed, 273 s
  PASS  lvs          12 of 12 items passed, 597 s
  PASS  drc          3 of 3 items passed, 721 s
  SIGNOFF PASS dhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SHIFT PASS
  SCAN PASS
  OUTPUTS PASS
  PASS clock insertion 2.505 ns is within 2.700 ns
  PASS hand-off views, 0 failed
  SIGN-OFF PASSED: signoff-run check-scan check-xprop check-insertion check-floorplan handoff check-handoff

``signoff run signoff/dhz.toml --release -j 4`` in a clean clone of e2f0875
on the same layout::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS dhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

The landing check (``.ci/run``) passed on 4c630a5, which adds only records
and documents to e2f0875, in a clean clone with an empty HOME: 10 passed, 0
failed, in 9 minutes 11 seconds.
