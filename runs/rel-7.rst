rel-7: release run of 4b2a63a (release 1.1)
============================================

``make signoff THREADS=8`` in a clean clone of commit 4b2a63a, with an empty
build folder. That commit holds the sign-off record of run antenna-4, which
used the same scripts on a copy of rel-6's detailed route, so ``signoff run
--release`` on it compares the figures that this run writes. The release
check ran beside it, and the whole target took 69 minutes.

The detailed route equals rel-6's, and the final database and netlist are
byte for byte those of antenna-4. ``--record`` wrote a ``runs/signoff.csv``
equal to the committed one, so every figure of record ``antenna-3`` for
antenna-4 holds for this run. Its own lines::

  5_3_eco: done in 827 s
  PASS  slack        39 of 39 items passed, 100 s
  PASS  lvs          12 of 12 items passed, 430 s
  PASS  drc          3 of 3 items passed, 493 s
  SIGNOFF PASS dhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SHIFT PASS
  SCAN PASS
  XPROP PASS
  PASS clock insertion 2.507 ns is within 2.700 ns
  FLOORPLAN CHECK PASS
  PASS antenna-strict: no marker (/work/release7/build/dhz/6_final.gds)
  PASS lef/antennas                   94 pins with gate area, 171 with diffusion; differing from the netlist: none; inputs with a gate and no diode: none
  PASS hand-off views, 0 failed
  SIGN-OFF PASSED: signoff-run check-scan check-xprop check-insertion check-floorplan check-antenna-strict handoff check-handoff

``signoff run signoff/dhz.toml --release -j 4`` in a clean clone of 4b2a63a
on the rel-7 layout::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS dhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules, run on their own on the antenna-4 layout with
``extra_rules = true`` (run ``drc-extra-3``, ``--only drc -j 4``)::

  PASS  drc          3 of 3 items passed, 1269 s
        note: density was not checked

The landing check (``.ci/run``) passed on 4b2a63a in a clean clone with an
empty HOME: 10 passed, 0 failed, in 9 minutes 55 seconds.

The worst setup and hold paths of the sign-off run are in
``rel-7-worst-paths.txt`` (``make worst-paths RUN=rel-7``): setup +0.176 ns
at the slow corner from ``u_refine.v[4]`` to ``u_refine.mul_p[22]``, and
hold +0.055 ns at the fast corner into RB1's data input.
