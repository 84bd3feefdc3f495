rel-16: make signoff of the frame-end fix, both configurations
================================================================

``make signoff THREADS=8`` in a clean clone of commit 9e96e98 (the release
1.3 RTL of a73ee51 with the frame-end fix, and the flow inputs of f0b00c9,
whose ECO gives every SRAM input over 50% of the antenna limit a diode),
under ``/work`` with an empty ``build/`` under ``/var/cache``, started at
11:58 with no commit between its stages. Both configurations give SIGNOFF
PASS, and every own script passes, the strict antenna check among them.
The sign-off command wrote both configurations' figures to
``runs/signoff.csv`` with ``--record``; commit 5109ba7 holds that record and
changes nothing that the flow reads. An earlier start of the same flow
inputs (rel-15, from 01021bd) ended with the session before its sign-off
and left no result.

Flow stages (eight threads)::

  1_synth: done in 56 s
  3_1_global_place: done in 169 s
  3_3_detail_place: done in 41 s
  4_1_clock_tree: done in 139 s
  4_2_timing_repair: done in 76 s
  5_1_global_route: done in 1966 s
  5_2_detail_route: done in 1155 s
  5_3_eco: done in 1422 s
  6_final: done in 51 s

Sign-off command, both configurations on this one layout::

  SIGNOFF PASS dhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS dhz150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own scripts::

  SHIFT PASS
  SCAN PASS
  OUTPUTS PASS
  XPROP PASS
  clk at slow: 5059 sinks, insertion 0.803 to 2.338 ns, spread 1.534 ns
  PASS clock insertion 2.338 ns is within 2.700 ns
  PASS every SRAM's clock leads its capture registers by what its read needs
  PASS start utilization      52.99% (cells 612235 um2 and macros 985392 um2 over the core)
  FLOORPLAN CHECK PASS
  PASS antenna-strict: no marker (/work/rel16/build/dhz/6_final.gds)
  PASS lef/partial_areas              173 pins with partial metal area; wrong: none
  PASS slow/model_against_sta         332 arcs within 0.88 ps of the STA at the model's conditions; off: none
  PASS slow/sta_against_signoff       315 port slacks on 160 ports within 0.00 ps of sign-off; off: none
  PASS fast/model_against_sta         332 arcs within 0.77 ps of the STA at the model's conditions; off: none
  PASS fast/sta_against_signoff       315 port slacks on 160 ports within 0.00 ps of sign-off; off: none
  PASS hand-off views, 0 failed
  SIGN-OFF PASSED: signoff-run check-scan check-xprop check-insertion check-floorplan check-antenna-strict handoff check-handoff

ECO stage. No SRAM capture register skewed and no SRAM input buffered. The
first pass of the antenna margin found 40 pins over their share, 22 of them
SRAM inputs (ST ``A_ADDR[1]`` at 192.34 the highest, against an SRAM pin's
share of 100), and the second one more standard-cell pin; each got one
diode, and no pin was over its share after either round's routing::

  5_2_detail_route extracted: slow setup WNS   0.033 TNS     0.000  hold WNS   0.011 TNS     0.000
  5_2_detail_route extracted: fast setup WNS   1.907 TNS     0.000  hold WNS  -0.010 TNS    -0.022
  SRAM capture registers skewed: 0
  SRAM inputs given a buffer: 0
  port diodes added: 94
  pins judged for antenna margin: 103939 on routed nets, nets not yet routed: 158, over their share: 40
  pins judged for antenna margin: 104264 on routed nets, nets not yet routed: 0, over their share: 1
  pins judged for antenna margin: 104265 on routed nets, nets not yet routed: 0, over their share: 0
  [INFO RSZ-0032] Inserted 16 hold buffers.
  5_3_eco_1 extracted: slow setup WNS   0.073 TNS     0.000  hold WNS   0.113 TNS     0.000
  5_3_eco_1 extracted: fast setup WNS   1.903 TNS     0.000  hold WNS   0.033 TNS     0.000
  [INFO RSZ-0032] Inserted 2 hold buffers.
  final: slow setup WNS   0.073 TNS     0.000  hold WNS   0.113 TNS     0.000
  final: fast setup WNS   1.903 TNS     0.000  hold WNS   0.046 TNS     0.000

The worst setup path at 150 MHz runs from the refinement's phase counter
into its accumulator ``acc_b[17]``, +0.073 ns, the path that was worst in
rel-9; the worst hold path at the fast corner runs from the upsampler's
``slope_r3[15]`` into the window's ``tap1[24]``, +0.046 ns
(``rel-16-worst-paths.txt``).

SRAM leads on the final database (insertion script, slow corner, ns)::

  SRAM                            clock  capture     lead    slack     need
  u_refine.u_rb0.u_macro          1.831    2.075    0.244    0.735   -0.491
  u_refine.u_rb1.u_macro          1.551    2.004    0.453    0.928   -0.475
  u_stats.u_st.u_macro            1.164    2.010    0.846    1.400   -0.554
  u_store.u_gs0.u_macro           0.812    2.013    1.201    0.384    0.817
  u_store.u_gs1.u_macro           0.803    2.003    1.199    0.384    0.815
  u_store.u_gs2.u_macro           0.879    2.115    1.237    0.430    0.807
  u_store.u_gs3.u_macro           0.905    2.142    1.237    0.432    0.805
  u_store.u_gs4.u_macro           1.234    2.327    1.093    0.302    0.791

On the final database every register that an SRAM's ``A_DOUT`` drives,
directly or through a buffer, is clocked from a leaf of that SRAM's
capture root (``clk_capture_gs4_root_net`` and the rest, RB0 and RB1 on
their roots of the grid clock), none is on a band tree buffer, and the
layout has no ``clk_skew_*`` buffer. The refinement multiplier's product
registers (``mul_p``) are clocked from the grid tree's leaves. The LEF's
partial metal areas include each pin's routed wire: ``vi_rgb[0]``, a
Metal3 pin of 0.144 um2, gives 2.084 um2 on Metal3 and 3.168 um2 on Metal2,
and the hand-off check passes.

Against rel-12
--------------

The RTL differs from rel-12's by one gate in ``dhz_frame`` and the ECO by
the SRAM pins' antenna share (70% to 50%). Synthesis gave 41,195 logic
cells and 612,235 um2, against 41,282 and 611,155 um2, so the start is at
52.99% against 52.95%. Setup at global route before repair read -0.949 ns
on 633 endpoints; the first repair pass inserted 1,346 buffers and resized
1,620 cells (rel-12's record: 900 and 1,297) and left -0.270 ns, the
second resized 193 more. The routed cell area is 849,841 um2, 10,681 um2
more than rel-12 and 15,087 um2 below rel-9's 864,928 um2, so the release
1.3 goal of 23,100 um2 below rel-9, which rel-12 met with 2,668 um2 to
spare, is missed here. Setup at 150 MHz is +0.073 ns against rel-12's
+0.308 ns.

Sign-off figures
----------------

================================ ==================== ==================== ====================
Figure                           rel-9 (1.2)          rel-12               rel-16
================================ ==================== ==================== ====================
setup WNS, slow, 150 MHz         +0.047 ns            +0.308 ns            +0.073 ns, TNS 0
setup WNS, slow, 120 MHz         +1.714 ns            +1.975 ns            +1.740 ns, TNS 0
hold WNS, fast                   +0.052 ns            +0.051 ns            +0.046 ns
clock insertion, worst sink      2.285 ns             2.373 ns             2.338 ns
register clock-pin slew, typ     64 ps                96 ps                95 ps
port register skew, clk          0.226 ns             0.195 ns             0.264 ns
power at 150 MHz, typical        70.51 mW             54.00 mW             54.35 mW (-22.9%)
power at 120 MHz, typical        56.84 mW             43.36 mW             43.63 mW (-23.2%)
static IR drop, worst rail       0.140% (1.68 mV)     0.130% (1.56 mV)     0.127% (1.52 mV)
cell area (``cell_area_um2``)    864,928 um2          839,160 um2          849,841 um2 (-15,087)
placed cells                     55,251               50,843               51,691
logic cells after synthesis      44,338               41,282               41,195
synthesized area, utilization    635,682 um2, 53.77%  611,155 um2, 52.95%  612,235 um2, 52.99%
lines, branches                  99.22%, 99.06%       99.22%, 99.04%       99.22%, 99.04%
mutants, control mutants         28 of 30, 16 of 20   28 of 30, 17 of 20   28 of 30, 17 of 20
latency, throughput, lag         18, 1000, 1          18, 1000, 1          18, 1000, 1
strict antenna check             pass                 fails (GS2)          pass
================================ ==================== ==================== ====================

The IR drop is that of ``dhz150``; ``dhz`` gives 0.101% (1.22 mV). The
mutant survivors are those of rel-12: 9, 18, 93, 95 and 107.

Power at 150 MHz (``dhz150``, sustained workload, typical corner, func,
routed database after the ECO with extracted parasitics, as sign-off
measures it), by class and by unit (``flow/scripts/power_units.py`` on
sign-off's ``power/instances.tsv``, mW)::

  unit               clock  register     logic     macro     total
  u_recover           4.04      6.06      3.78      0.00     13.89
  u_upsample          3.34      5.02      3.47      0.00     11.83
  u_store             5.84      3.05      0.09      0.07      9.04
  clock trunk         6.75      0.00      0.00      0.00      6.75
  u_stats             1.63      1.23      0.18      0.13      3.17
  u_refine            1.40      1.42      0.29      0.00      3.11
  u_window            0.98      1.10      0.08      0.00      2.16
  u_frame             0.31      0.90      0.06      0.00      1.27
  u_luma              0.22      0.56      0.48      0.00      1.26
  u_cdc               0.33      0.27      0.02      0.00      0.62
  u_airlight          0.13      0.29      0.11      0.00      0.53
  top                 0.11      0.28      0.11      0.00      0.50
  u_apb               0.10      0.08      0.00      0.00      0.17
  u_rst_clk           0.02      0.01      0.00      0.00      0.04
  u_rst_pclk          0.00      0.00      0.00      0.00      0.00
  total              25.20     20.28      8.66      0.21     54.35
  (mW; 1857 clock network cells)

At 120 MHz (``dhz``): clock 20.25, registers 16.27, logic 6.94, macros
0.17, total 43.63 mW.

Release runs
------------

``signoff run --release -j 4`` in clean clones of the record commit 5109ba7
under ``/work``, one for each configuration, on this layout (``-D layout=``
its build folder)::

  PASS  lock         3 of 3 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS dhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS dhz150: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules ran on this layout with no marker (record
``drc-extra-6``).
