rel-17: make signoff with the box-sum selects registered
========================================================

``make signoff THREADS=8`` in a clean clone of commit 8187966 under
``/work``, with an empty ``build/`` under ``/var/cache``, on the machine of
repro-1 (which rebuilt rel-16's commit and missed setup at 150 MHz by
0.010 ns). Commit 8187966 registers the selects of the refinement's box
sums from the next phase, so the adders of ``acc_a`` and ``acc_b`` start
from flops instead of from the phase counter's compares. Everything else
that the flow reads is that of rel-16. Both configurations give SIGNOFF
PASS and every own script passes. The sign-off command wrote both
configurations' figures to ``runs/signoff.csv`` with ``--record``; commit
75738ad holds that record and changes nothing that the flow reads.

Flow stages (eight threads, beside repro-1 for the first two hours)::

  1_synth: done in 82 s
  3_1_global_place: done in 278 s
  3_3_detail_place: done in 57 s
  4_1_clock_tree: done in 196 s
  4_2_timing_repair: done in 89 s
  5_1_global_route: done in 1663 s
  5_2_detail_route: done in 3074 s
  5_3_eco: done in 2662 s
  6_final: done in 76 s

Sign-off command, both configurations on this one layout::

  SIGNOFF PASS dhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS dhz150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own scripts::

  SHIFT PASS
  SCAN PASS
  OUTPUTS PASS
  XPROP PASS
  clk at slow: 5067 sinks, insertion 0.779 to 2.358 ns, spread 1.579 ns
  PASS clock insertion 2.358 ns is within 2.700 ns
  PASS every SRAM's clock leads its capture registers by what its read needs
  PASS start utilization      52.89% (cells 609295 um2 and macros 985392 um2 over the core)
  FLOORPLAN CHECK PASS

The strict antenna check and the hand-off views are given below.

The change
----------

In rel-16 the worst setup path at 150 MHz ran from ``u_refine.phase[3]``
through 1.34 ns of phase compares to the select of the 19-bit adder of
``acc_b[17]``, and met by 0.073 ns. repro-1 shows that another machine
lays out the same inputs differently and misses that path by 0.010 ns. The
selects (enable, load, the zeroing of the upper and lower rows and the four
operand choices) are now the register ``ab_sel``, loaded with
``ab_select(phase_d)`` and reset with the phase counter. The assertion
``a_ab_select`` checks in every bench cycle that ``ab_sel`` equals
``ab_select(phase)``; a copy that loads it from ``phase`` fails the first
workload run with ``Assertion failed in ...u_refine.a_ab_select``.
``make check-bench`` passes, and the sign-off draw gives the same mutant
results as rel-16 (28 of 30, 17 of 20).

The Horner register's selects have the same structure, and at global route
the path from ``u_refine.phase[0]`` into ``horner[35]`` was among the worst
(-0.21 ns estimated). Registering them as well was synthesized three ways
and left out, because each took the synthesized area over the floorplan
check's 53.00%:

=================================== ============ ===========
Change                              Cells, um2   Start
=================================== ============ ===========
none (rel-16, repro-1)              612,235      52.99%
box sums (this run)                 609,295      52.89%
box sums and Horner, registers      619,545      53.23%
the same with the Horner enable     617,018      53.15%
from the phase
box sums and a one-hot Horner       615,386      53.09%
phase register
=================================== ============ ===========

After routing the Horner path meets by 0.219 ns, third in the sign-off
report.

Timing through the flow at 150 MHz (slow corner, ns)::

  point                          repro-1    rel-17
  after repair, placement        -0.152     -0.007
  global route, before repair    -0.973     -0.865
  global route, after repair     -0.317     -0.215
  detailed route, extracted      -0.016     +0.166
  final, extracted               -0.010     +0.161

The repair at global route inserted 1,197 buffers and resized 1,654 cells
in its first pass, and 276 more in its second. The ECO stage skewed no
capture register and buffered no SRAM input. Its first antenna pass found
45 pins over their share, 24 of them SRAM inputs (RB1 ``A_DIN[30]`` at
199.04 the highest), and put one diode on each; no pin was over its share
after either round's routing.

The worst setup path at 150 MHz now runs in the recovery unit, from
``u_recover.half_r13[8]`` to ``gain_r14[2]``, +0.161 ns; the next paths are
+0.187 ns (the same pair into ``gain_r14[1]``) and +0.219 ns (the Horner
path). The worst hold path at the fast corner runs from the upsampler's
``us_denominator[1]`` into the window's ``g_entry[2].word1[35]``, +0.050 ns
(``rel-17-worst-paths.txt``).

SRAM leads on the final database (insertion script, slow corner, ns)::

  SRAM                            clock  capture     lead    slack     need
  u_refine.u_rb0.u_macro          1.820    2.063    0.243    0.738   -0.495
  u_refine.u_rb1.u_macro          1.528    1.981    0.453    0.931   -0.478
  u_stats.u_st.u_macro            1.114    1.957    0.843    1.395   -0.552
  u_store.u_gs0.u_macro           0.798    2.000    1.203    0.386    0.817
  u_store.u_gs1.u_macro           0.779    1.981    1.201    0.386    0.816
  u_store.u_gs2.u_macro           0.844    2.076    1.232    0.429    0.803
  u_store.u_gs3.u_macro           0.916    2.148    1.232    0.424    0.808
  u_store.u_gs4.u_macro           1.252    2.345    1.093    0.301    0.792

Sign-off figures
----------------

================================ ==================== ==================== ====================
Figure                           rel-9 (1.2)          rel-16               rel-17
================================ ==================== ==================== ====================
setup WNS, slow, 150 MHz         +0.047 ns            +0.073 ns            +0.161 ns, TNS 0
setup WNS, slow, 120 MHz         +1.714 ns            +1.740 ns            +1.828 ns, TNS 0
hold WNS, fast                   +0.052 ns            +0.046 ns            +0.050 ns
clock insertion, worst sink      2.285 ns             2.338 ns             2.358 ns
register clock-pin slew, typ     64 ps                95 ps                83 ps
port register skew, clk          0.226 ns             0.264 ns             0.138 ns
power at 150 MHz, typical        70.51 mW             54.35 mW             54.56 mW (-22.6%)
power at 120 MHz, typical        56.84 mW             43.63 mW             43.80 mW (-22.9%)
static IR drop, worst rail       0.140% (1.68 mV)     0.127% (1.52 mV)     0.132% (1.58 mV)
cell area (``cell_area_um2``)    864,928 um2          849,841 um2          843,767 um2 (-21,161)
placed cells                     55,251               51,691               51,545
logic cells after synthesis      44,338               41,195               41,162
synthesized area, utilization    635,682 um2, 53.77%  612,235 um2, 52.99%  609,295 um2, 52.89%
lines, branches                  99.22%, 99.06%       99.22%, 99.04%       99.22%, 99.04%
mutants, control mutants         28 of 30, 16 of 20   28 of 30, 17 of 20   28 of 30, 17 of 20
latency, throughput, lag         18, 1000, 1          18, 1000, 1          18, 1000, 1
================================ ==================== ==================== ====================

The IR drop is that of ``dhz150``; ``dhz`` gives 0.106% (1.27 mV). The
mutant survivors are 9, 18, 94, 96 and 109, the faults that were 9, 18, 93,
95 and 107 in rel-16 (the draw numbers them after the RTL's points). The
routed cell area is 1,939 um2 short of release 1.3's goal of 23,100 um2
below rel-9.

Power at 150 MHz (``dhz150``, sustained workload, typical corner, func,
routed database after the ECO with extracted parasitics, as sign-off
measures it), by class and by unit (``flow/scripts/power_units.py`` on
sign-off's ``power/instances.tsv``, mW)::

  unit               clock  register     logic     macro     total
  u_recover           3.74      6.06      3.68      0.00     13.48
  u_upsample          3.41      5.01      3.46      0.00     11.88
  u_store             5.92      3.04      0.07      0.07      9.10
  clock trunk         7.70      0.00      0.00      0.00      7.70
  u_refine            1.43      1.44      0.29      0.00      3.17
  u_stats             1.52      1.23      0.18      0.13      3.07
  u_window            0.84      1.09      0.07      0.00      2.00
  u_frame             0.28      0.89      0.05      0.00      1.22
  u_luma              0.20      0.58      0.44      0.00      1.22
  u_cdc               0.28      0.27      0.02      0.00      0.57
  u_airlight          0.11      0.28      0.11      0.00      0.50
  top                 0.09      0.26      0.10      0.00      0.44
  u_apb               0.09      0.08      0.00      0.00      0.16
  u_rst_clk           0.03      0.01      0.00      0.00      0.04
  u_rst_pclk          0.00      0.00      0.00      0.00      0.00
  total              25.64     20.24      8.47      0.21     54.56
  (mW; 1846 clock network cells)

At 120 MHz (``dhz``): clock 20.61, registers 16.25, logic 6.78, macros
0.17, total 43.80 mW.

Release runs
------------

``signoff run --release -j 4`` in clean clones of the record commit 75738ad
under ``/work``, one for each configuration, on this layout (``-D layout=``
its build folder)::

  PASS  lock         3 of 3 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS dhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS dhz150: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules ran on this layout with no marker (record
``drc-extra-7``). The strict antenna check found no marker (``PASS
antenna-strict: no marker``), and the hand-off views pass their checks
(``PASS hand-off views, 0 failed``; the figures are in the integration
notes).
