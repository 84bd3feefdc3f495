rel-11: release run of the release 1.3 candidate (fails on two SRAM input slews)
================================================================================

``make signoff THREADS=8`` in a clean clone of commit 0fc6775 (the release
1.3 RTL, frozen at a73ee51, with the clock tree of record trial-13), with an
empty ``build/`` under ``/var/cache`` and no commit between its stages,
started at 17:39. Both sign-off runs fail on one check each, the slew at
SRAM data inputs; every other check of both configurations passes, and so
does every own script::

  1_synth: done in 127 s
  3_1_global_place: done in 422 s
  3_3_detail_place: done in 79 s
  4_1_clock_tree: done in 296 s
  4_2_timing_repair: done in 136 s
  5_1_global_route: done in 1470 s
  5_2_detail_route: done in 2093 s
  5_3_eco: done in 2423 s
  6_final: done in 110 s

  FAIL  electrical   13 of 19 items passed
  SIGNOFF FAIL dhz (not signed off): 28 passed; failed: electrical
  SIGNOFF FAIL dhz150 (not signed off): 28 passed; failed: electrical

  slew/func/slow_1p08V_125C  1 pins over; worst u_store.u_gs0.u_macro/A_DIN[14] 0.6184 ns (at most 0.5952)
  slew/func/typ_1p20V_25C    1 pins over; worst u_store.u_gs0.u_macro/A_DIN[14] 0.4809 ns (at most 0.476)
  slew/func/fast_1p32V_m40C  2 pins over; worst u_store.u_gs0.u_macro/A_DIN[14] 0.3841 ns (at most 0.38),
                             u_store.u_gs3.u_macro/A_DIN[10] 0.3823 ns (at most 0.38)
  (the same three in shift mode)

  SHIFT PASS
  SCAN PASS
  XPROP PASS
  clk at slow: 5059 sinks, insertion 0.785 to 2.376 ns, spread 1.592 ns
  PASS clock insertion 2.376 ns is within 2.700 ns
  PASS every SRAM's clock leads its capture registers by what its read needs
  PASS start utilization      52.95% (cells 611155 um2 and macros 985392 um2 over the core)
  FLOORPLAN CHECK PASS
  PASS antenna-strict: no marker (/work/rel11/build/dhz/6_final.gds)
  PASS hand-off views, 0 failed
  SIGN-OFF FAILED: signoff-run

The ECO stage judged slew only at standard-cell pins and left macro pins to
their own limit, and the two nets were routed long across the north
channel and the band top. The ECO stage now gives every SRAM input over 90%
of its view's limit a buffer in front of the pin (commit 4eca422); on this
database it finds these two and two more (record eco-13).

ECO stage, no SRAM capture register skewed in either round (rel-9: 273 and
180)::

  5_2_detail_route extracted: slow setup WNS   0.203 TNS     0.000  hold WNS  -0.043 TNS    -0.067
  SRAM capture registers skewed: 0
  nets given a driving buffer: 2
  [INFO RSZ-0032] Inserted 31 hold buffers.
  5_3_eco_1 extracted: slow setup WNS   0.205 TNS     0.000  hold WNS   0.101 TNS     0.000
  SRAM capture registers skewed: 0
  [INFO RSZ-0032] Inserted 2 hold buffers.
  final: slow setup WNS   0.205 TNS     0.000  hold WNS   0.101 TNS     0.000
  final: fast setup WNS   1.927 TNS     0.000  hold WNS   0.051 TNS     0.000

The worst setup path at 150 MHz runs from the upsampler's denominator
(r7) into the recovery's seed lookup (r8), +0.205 ns, and the worst hold
path at the fast corner between two window entry words on a scan chain,
+0.051 ns (``rel-11-worst-paths.txt``).

SRAM leads on the final database (insertion script, slow corner, ns)::

  SRAM                            clock  capture     lead    slack     need
  u_refine.u_rb0.u_macro          1.861    2.109    0.248    0.742   -0.494
  u_refine.u_rb1.u_macro          1.563    2.010    0.448    0.926   -0.478
  u_stats.u_st.u_macro            1.135    1.978    0.843    1.395   -0.552
  u_store.u_gs0.u_macro           0.785    1.991    1.207    0.387    0.820
  u_store.u_gs1.u_macro           0.797    1.998    1.201    0.386    0.815
  u_store.u_gs2.u_macro           0.853    2.086    1.232    0.428    0.805
  u_store.u_gs3.u_macro           0.911    2.144    1.232    0.427    0.805
  u_store.u_gs4.u_macro           1.267    2.366    1.100    0.310    0.790

Sign-off figures against release 1.2 (rel-9, equal to rel-10):

================================ ==================== ====================
Figure                           rel-9 (1.2)          rel-11 (1.3 cand.)
================================ ==================== ====================
setup WNS, slow, 150 MHz         +0.047 ns            +0.205 ns
setup WNS, slow, 120 MHz         +1.714 ns            +1.872 ns
hold WNS, fast                   +0.052 ns            +0.051 ns
clock insertion, worst sink      2.285 ns             2.376 ns
register clock-pin slew, typ     64 ps                88 ps
port register skew, clk          0.226 ns             0.185 ns
power at 150 MHz, typical        70.51 mW             53.94 mW (-23.5%)
power at 120 MHz, typical        56.84 mW             43.31 mW (-23.8%)
static IR drop, worst rail       0.140% (1.68 mV)     0.132% (1.58 mV)
cell area (``cell_area_um2``)    864,928 um2          836,863 um2 (-28,065)
placed cells                     55,251               50,638
logic cells after synthesis      44,338               41,282
starting utilization             53.77%               52.95%
lines, branches                  99.22%, 99.06%       99.22%, 99.04%
mutants, control mutants         28 of 30, 16 of 20   28 of 30, 17 of 20
latency, throughput, lag         18, 1000, 1          18, 1000, 1
================================ ==================== ====================

Power at 150 MHz (``dhz150``, sustained workload, typical corner, func,
routed database after the ECO with extracted parasitics, as sign-off
measures it), by class and by unit (``flow/scripts/power_units.py`` on
sign-off's ``power/instances.tsv``, mW). rel-9::

  unit               clock  register     logic     macro     total
  u_recover           4.03      6.08      3.68      0.00     13.80
  clock trunk        12.17      0.00      0.00      0.00     12.17
  u_upsample          3.40      5.00      3.44      0.00     11.84
  u_store             6.34      3.89      0.06      0.07     10.36
  u_window            3.15      3.74      0.10      0.00      6.99
  u_cdc               0.95      2.35      0.04      0.00      3.34
  u_stats             1.28      1.53      0.21      0.13      3.17
  u_refine            1.35      1.42      0.29      0.00      3.07
  u_frame             0.69      2.15      0.04      0.00      2.88
  u_luma              0.20      0.58      0.49      0.00      1.28
  u_apb               0.18      0.50      0.00      0.00      0.68
  u_airlight          0.10      0.28      0.11      0.00      0.50
  top                 0.03      0.27      0.10      0.00      0.39
  u_rst_clk           0.03      0.01      0.00      0.00      0.04
  u_rst_pclk          0.00      0.00      0.00      0.00      0.00
  total              33.91     27.81      8.58      0.21     70.51
  (mW; 1933 clock network cells)

rel-11::

  unit               clock  register     logic     macro     total
  u_recover           3.88      6.07      3.69      0.00     13.63
  u_upsample          3.38      5.06      3.23      0.00     11.67
  u_store             5.88      3.03      0.08      0.07      9.06
  clock trunk         7.03      0.00      0.00      0.00      7.03
  u_stats             1.75      1.23      0.18      0.13      3.29
  u_refine            1.41      1.42      0.28      0.00      3.12
  u_window            0.75      1.11      0.08      0.00      1.94
  u_frame             0.31      0.89      0.05      0.00      1.26
  u_luma              0.17      0.58      0.48      0.00      1.23
  u_cdc               0.28      0.27      0.02      0.00      0.57
  u_airlight          0.11      0.28      0.11      0.00      0.50
  top                 0.06      0.31      0.10      0.00      0.47
  u_apb               0.09      0.08      0.00      0.00      0.16
  u_rst_clk           0.00      0.01      0.00      0.00      0.01
  u_rst_pclk          0.00      0.00      0.00      0.00      0.00
  total              25.09     20.34      8.30      0.21     53.94
  (mW; 1837 clock network cells)

The clock network fell from 33.91 to 25.09 mW and the registers from 27.81
to 20.34 mW. Most of it is in the units whose rarely loaded registers now
sit behind gates: the window from 6.99 to 1.94 mW, and frame, crossing and
APB together from 6.90 to 1.99 mW. The cells that clock more than one unit
("clock trunk": trunk, feeds, roots above several units) fell from 12.17 to
7.03 mW; this record does not split that change by cause. The store, whose
capture registers lost the 453 skew buffers but gained capture roots with
their delay buffers, fell from 6.34 to 5.88 mW of clock power.
