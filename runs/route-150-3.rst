route-150-3: the ECO stage with repair_design on route-150-2's detailed route
=============================================================================

The ECO stage of commit 9e0a277, which runs ``repair_design -slew_margin 5
-cap_margin 5`` before setup and hold repair, on a copy of route-150-2's
detailed route (``make final`` with eight threads), then ``signoff run
signoff/dhz150.toml -j 6`` on the result without ``--record``.

The flow's own lines::

  5_2_detail_route extracted: slow setup WNS  -0.110 TNS    -7.781  hold WNS  -0.011
  [INFO RSZ-0034] Found 2 slew violations.
  [INFO RSZ-0035] Found 7 fanout violations.
  [INFO RSZ-0036] Found 1 capacitance violations.
  [INFO RSZ-0038] Inserted 7 buffers in 10 nets.
  5_3_eco_1 extracted: slow setup WNS  -0.192 TNS    -1.733  hold WNS   0.147
  [INFO RSZ-0034] Found 1 slew violations.
  [INFO RSZ-0035] Found 4 fanout violations.
  [INFO RSZ-0038] Inserted 5 buffers in 6 nets.
  final: slow setup WNS   0.079 TNS     0.000  hold WNS   0.147 TNS     0.000
  final: fast setup WNS   1.976 TNS     0.000  hold WNS   0.050 TNS     0.000

Sign-off::

  FAIL  electrical   13 of 19 items passed
        fail slew/func/slow_1p08V_125C: 3 pins over; worst u_store.pf_data[22]$_DFF_P_/D 2.664 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout19520/X 337.8 fF (at most 300), fanout19519/X 308.3 fF
        fail capacitance/func/typ_1p20V_25C: 1 pins over; worst fanout19520/X 303.9 fF (at most 300)
  PASS  slack        39 of 39 items passed
  SIGNOFF FAIL dhz150 (not signed off): 28 passed; failed: electrical, record

(``record`` failed only because this older checkout had no committed
``runs/signoff.csv`` row for ``dhz150``.)

============================ ============== ==============
Figure                       route-150-2    route-150-3
============================ ============== ==============
setup WNS, slow (sign-off)   +0.075 ns      +0.079 ns
hold WNS, fast (sign-off)    +0.047 ns      +0.050 ns
slew misses, slow            3 pins, 1 net  3 pins, 1 net
capacitance misses           none           2 pins (slow), 1 (typical)
cell area (sign-off)         865,316 um2    8.6546e5 um2
power at 150 MHz             70.60 mW       70.62 mW
============================ ============== ==============

Diagnosis
---------

The net was not repaired. In the ECO session, after the extracted
parasitics are read, ``repair_design`` warns ``EST-0027 no estimated
parasitics. Using wire load models``: it finds the violation on the SPEF but
judges its fixes on wire-load models, which see no long wire to fix. The
same session's STA, on the SPEF, reads the driver ``_136059_/Y``
(``sg13g2_nand3_1``) at 2.662 ns, with 0.19 pF of wire from (1310, 1057) to
its two loads at (1139, 1268), about 380 um away.

``repair_design`` also split seven nets of nine or ten loads for the
fanout limit of eight (sign-off passes these nets, and counts fanout
without the antenna diodes). Its new buffers ``fanout19519`` and
``fanout19520`` then drove 308 and 338 fF once routed, above their 300 fF
limit.

Fix
---

Commit abfb2aa replaces ``repair_design`` in the ECO stage. The stage reads
the slow-corner violators on the SPEF with the cells' slew limit lowered to
95% (2.382 ns) and their own capacitance limits, and gives each such signal
net a ``sg13g2_buf_4`` beside its driver that takes over all its loads. Macro
pins keep their own limits. On this detailed route, in a scratch session
with the stage's code and the SPEF, it found the one net and inserted one
buffer::

  macro pin left to its own limit: u_store.u_gs1.u_macro/A_DIN[6]  0.60  0.61  -0.01 (VIOLATED)
  eco_drive_1 (sg13g2_buf_4) drives the 2 loads of _051899_: u_store.pf_data[22]$_DFF_P_/D  2.38  2.66  -0.28 (VIOLATED)
  nets given a driving buffer: 1

After the insertion the nand3_1 drives 2 um of wire to the buffer, and the
buffer drives the 380 um to the register and its diode.
