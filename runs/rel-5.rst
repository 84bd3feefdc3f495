rel-5: make signoff of 9245960, SIGNOFF PASS with every part passing
====================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` in a clean clone of commit 9245960,
with an empty build folder. The commit adds the ECO stage's
diodes at the SRAM inputs (record ``antenna-1``) to the flow of rel-4. The
flow took 38 minutes to GDS, the whole sign-off run 9 minutes and the
project's own checks 8 more, while other runs shared the machine::

  PASS  slack        39 of 39 items passed, 118 s
  PASS  clocks       16 of 16 items passed, 203 s
  PASS  lvs          12 of 12 items passed, 477 s
  PASS  drc          3 of 3 items passed, 483 s
  SIGNOFF PASS dhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SHIFT PASS
  SCAN PASS
  OUTPUTS PASS
  PASS clock insertion 2.505 ns is within 2.700 ns
  PASS hand-off views, 0 failed
  SIGN-OFF PASSED: signoff-run check-scan check-xprop check-insertion check-floorplan handoff check-handoff

Its final database and netlist are byte for byte those of ``antenna-2``,
which ran the new ECO stage on a copy of rel-4's detailed route, so the
results of that layout below hold for rel-5 too.

=============================== ================== ==================
Figure                          rel-4 (46e6453)    rel-5 (9245960)
=============================== ================== ==================
setup, slow, func               +0.162 ns          +0.162 ns
hold, fast, func                +0.059 ns          +0.050 ns
register clock-pin slew, typ    93 ps              93 ps
port register skew, slow        0.106 ns clk,      0.106 ns clk,
                                0.135 ns pclk      0.135 ns pclk
clock insertion, worst sink     2.505 ns           2.505 ns
power, typical                  49.91 mW           49.91 mW
IR drop                         0.084% (1.01 mV)   0.084% (1.01 mV)
placed cells, cell area         50,781, 801,979    50,789, 802,012 um2
utilization                     59.3%              59.3%
wire length                     2.821 m            2.821 m
DRC, LVS, antenna, routing      clean              clean
strict antenna check (own)      26 markers         8 markers, one gate
                                on 3 nets          at 200.03
gatesim on the final netlist    latency 18, 1000 pixels a kilocycle, lag 1
mutants all, control            96.7%, 70.0%       96.7%, 70.0%
coverage, lines and branches    99.19%, 99.05%     99.19%, 99.05%
=============================== ================== ==================

The hand-off checks give the same figures as rel-4 (arcs within 1.11 ps and
0.84 ps of the STA, port slacks within 0.00 ps of sign-off), and the table of
model slack against sign-off in the integration notes is unchanged.

``signoff run signoff/dhz.toml --release -j 4`` in a clean clone of commit
e2f0875 (this run's sign-off record committed), on this run's layout::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS dhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules, from a scratch copy of the configuration with
``extra_rules = true`` (run ``drc-extra-2``, ``--only drc -j 4``)::

  PASS  drc          3 of 3 items passed, 1111 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist,
          RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked

``make check-antenna-strict`` on the same layout fails on one gate, as record
``antenna-1`` gives; it is not a part of ``make signoff``.
