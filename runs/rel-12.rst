rel-12: release run of the release 1.3 candidate (strict antenna check fails)
=============================================================================

``make signoff THREADS=8`` in a clean clone of commit b549fdc (the release
1.3 RTL, frozen at a73ee51, the clock tree of 0fc6775 and the ECO rule for
SRAM inputs of 4eca422), under ``/work`` with an empty ``build/`` under
``/var/cache``, started at 22:29 with no commit between its stages. Both
configurations give SIGNOFF PASS. Of the own scripts, the strict antenna
check fails on one gate inside GS2, and every other one passes. The
sign-off command wrote both configurations' figures to ``runs/signoff.csv``
with ``--record``; commit 8082583 holds that record and changes nothing else
that the flow or the sign-off command reads.

Flow stages (eight threads)::

  1_synth: done in 104 s
  3_1_global_place: done in 395 s
  3_3_detail_place: done in 75 s
  4_1_clock_tree: done in 293 s
  4_2_timing_repair: done in 109 s
  5_1_global_route: done in 1544 s
  5_2_detail_route: done in 2186 s
  5_3_eco: done in 1814 s
  6_final: done in 137 s

Sign-off command, both configurations on this one layout::

  SIGNOFF PASS dhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS dhz150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  (record: 17 figures were written to runs/signoff.csv, not compared)

Own scripts::

  SHIFT PASS
  SCAN PASS
  OUTPUTS PASS
  XPROP PASS
  clk at slow: 5059 sinks, insertion 0.784 to 2.373 ns, spread 1.589 ns
  PASS clock insertion 2.373 ns is within 2.700 ns
  PASS every SRAM's clock leads its capture registers by what its read needs
  PASS start utilization      52.95% (cells 611155 um2 and macros 985392 um2 over the core)
  FLOORPLAN CHECK PASS
  FAIL antenna-strict: 10 markers in build/dhz/antenna/antenna_strict.lyrdb
  PASS slow/model_against_sta         332 arcs within 0.93 ps of the STA at the model's conditions; off: none
  PASS slow/sta_against_signoff       314 port slacks on 162 ports within 0.00 ps of sign-off; off: none
  PASS fast/model_against_sta         332 arcs within 0.76 ps of the STA at the model's conditions; off: none
  PASS fast/sta_against_signoff       316 port slacks on 163 ports within 0.00 ps of sign-off; off: none
  PASS hand-off views, 0 failed
  SIGN-OFF FAILED: check-antenna-strict

ECO stage. No SRAM capture register skewed; the SRAM input rule of 4eca422
buffered four inputs, among them GS0 ``A_DIN[13]`` at 0.777 ns and
``A_DIN[14]`` at 0.652 ns against the view's 0.5952 ns::

  5_2_detail_route extracted: slow setup WNS   0.308 TNS     0.000  hold WNS  -0.003 TNS    -0.003
  5_2_detail_route extracted: fast setup WNS   1.905 TNS     0.000  hold WNS  -0.021 TNS    -0.021
  SRAM capture registers skewed: 0
  nets given a driving buffer: 3
  eco_pin_drive_1 (sg13g2_buf_4) drives u_refine.u_rb0.u_macro/A_DIN[15], slew 0.541 ns against 0.5952 ns
  eco_pin_drive_2 (sg13g2_buf_4) drives u_refine.u_rb0.u_macro/A_DIN[14], slew 0.542 ns against 0.5952 ns
  eco_pin_drive_3 (sg13g2_buf_4) drives u_store.u_gs0.u_macro/A_DIN[14], slew 0.652 ns against 0.5952 ns
  eco_pin_drive_4 (sg13g2_buf_4) drives u_store.u_gs0.u_macro/A_DIN[13], slew 0.777 ns against 0.5952 ns
  SRAM inputs given a buffer: 4
  [INFO RSZ-0032] Inserted 31 hold buffers.
  5_3_eco_1 extracted: slow setup WNS   0.307 TNS     0.000  hold WNS   0.135 TNS     0.000
  5_3_eco_1 extracted: fast setup WNS   1.996 TNS     0.000  hold WNS   0.039 TNS     0.000
  SRAM capture registers skewed: 0
  nets given a driving buffer: 0
  SRAM inputs given a buffer: 0
  [INFO RSZ-0032] Inserted 3 hold buffers.
  final: slow setup WNS   0.308 TNS     0.000  hold WNS   0.135 TNS     0.000
  final: fast setup WNS   1.996 TNS     0.000  hold WNS   0.051 TNS     0.000

The worst setup path at 150 MHz is now the read of grid store GS4 into its
capture register ``captured[281]``, +0.308 ns, the read slack that the
insertion script reports for GS4; the worst hold path at the fast corner
runs between two window entry words on a scan chain, +0.051 ns
(``rel-12-worst-paths.txt``).

SRAM leads on the final database (insertion script, slow corner, ns)::

  SRAM                            clock  capture     lead    slack     need
  u_refine.u_rb0.u_macro          1.874    2.122    0.249    0.742   -0.493
  u_refine.u_rb1.u_macro          1.577    2.024    0.447    0.924   -0.477
  u_stats.u_st.u_macro            1.135    1.980    0.845    1.398   -0.553
  u_store.u_gs0.u_macro           0.794    1.998    1.204    0.387    0.817
  u_store.u_gs1.u_macro           0.784    1.989    1.205    0.388    0.817
  u_store.u_gs2.u_macro           0.859    2.094    1.234    0.429    0.805
  u_store.u_gs3.u_macro           0.917    2.147    1.230    0.426    0.804
  u_store.u_gs4.u_macro           1.263    2.361    1.098    0.308    0.789

Strict antenna check
--------------------

``make check-antenna-strict`` (the kit's antenna deck with each metal layer
judged only by the diffusion that joins the gate up to that layer) on the
final GDS::

  MARKER Ant.b_Metal3       cumulative ratio   206.98  polygon: (407.355,1131.585;407.355,1132.57;407.485,1132.57;407.485,1131.585)
  MARKER Ant.b_Metal3       cumulative ratio   206.98  polygon: (407.355,1133.61;407.355,1134.17;407.485,1134.17;407.485,1133.61)
  (the same two gate shapes on Metal4, Metal5, TopMetal1 and TopMetal2)
  FAIL antenna-strict: 10 markers in build/dhz/antenna/antenna_strict.lyrdb

The two shapes are one gate inside GS2 (``u_store.u_gs2.u_macro``, origin
at 10.08, 1088.46 um), beside its pins ``A_BIST_ADDR[5]`` (x = 407.32 um) and
``A_ADDR[5]`` (407.83 um). ``check_antennas`` on the final database reads
the net of ``A_ADDR[5]`` (``net12865``, from ``place12865`` at 541, 1060 um
to the pin and on to ``wire15125`` at 715, 1015 um) at a cumulative ratio of
136.40 on Metal3 at the pin, where the driver does not yet join, and
152.28 on Metal4, where it does (there the limit is that of a protected
gate); the tie net of ``A_BIST_ADDR[5]`` spans 40 um. So the strict reading
of the deck gives 1.52 times what ``check_antennas`` reads from the macro's
abstract, and 136.40 lay under the ECO's share of 140 (70% of the limit)
for an SRAM pin. Sign-off's antenna check and the kit's deck as shipped
pass. The first fix (commit baffba2) judged the margin again after each
round's routing, on the guess that routing had lengthened the net after its
check; run eco-14 kept the same marker and showed the cause above. Commit
f0b00c9 lowers the share of an SRAM pin to 50% (run eco-15).

Against rel-11
--------------

The flow inputs of b549fdc differ from rel-11's (0fc6775) only in the ECO
script. The logs of synthesis to detailed placement are equal but for paths
and times, and the netlist differs only in the source paths of its
attributes. The clock-tree stage built the same trees with the same buffer
counts, but its sink wire lengths and the legalization after it differ in
the second decimal (total displacement 21,962 against 21,961 um, one SRAM
lead 1 ps apart). Global-route repair then met a slightly different start
and inserted 900 buffers and resized 1,297 cells, against 650 and 976 in
rel-11. The run ends 0.103 ns better in setup at 150 MHz, with 2,297 um2
more cell area and 205 more placed cells. The cause of the difference in
the clock-tree stage was not found; rel-10 had repeated rel-9 exactly with
the earlier clock-tree script. So runs repeat exactly through detailed
placement at a fixed thread count, and from the clock-tree stage on they
can differ in small ways.

Sign-off figures
----------------

================================ ==================== ==================== ====================
Figure                           rel-9 (1.2)          rel-11 (1.3 cand.)   rel-12 (1.3)
================================ ==================== ==================== ====================
setup WNS, slow, 150 MHz         +0.047 ns            +0.205 ns            +0.308 ns, TNS 0
setup WNS, slow, 120 MHz         +1.714 ns            +1.872 ns            +1.975 ns, TNS 0
hold WNS, fast                   +0.052 ns            +0.051 ns            +0.051 ns
clock insertion, worst sink      2.285 ns             2.376 ns             2.373 ns
register clock-pin slew, typ     64 ps                88 ps                96 ps
port register skew, clk          0.226 ns             0.185 ns             0.195 ns
power at 150 MHz, typical        70.51 mW             53.94 mW             54.00 mW (-23.4%)
power at 120 MHz, typical        56.84 mW             43.31 mW             43.36 mW (-23.7%)
static IR drop, worst rail       0.140% (1.68 mV)     0.132% (1.58 mV)     0.130% (1.56 mV)
cell area (``cell_area_um2``)    864,928 um2          836,863 um2          839,160 um2 (-25,768)
placed cells                     55,251               50,638               50,843
logic cells after synthesis      44,338               41,282               41,282
synthesized area, utilization    635,682 um2, 53.77%  611,155 um2, 52.95%  611,155 um2, 52.95%
lines, branches                  99.22%, 99.06%       99.22%, 99.04%       99.22%, 99.04%
mutants, control mutants         28 of 30, 16 of 20   28 of 30, 17 of 20   28 of 30, 17 of 20
latency, throughput, lag         18, 1000, 1          18, 1000, 1          18, 1000, 1
electrical                       pass                 two SRAM input slews pass
================================ ==================== ==================== ====================

The IR drop is that of ``dhz150``; ``dhz`` gives 0.104% (1.25 mV). The
mutant survivors are those of rel-11: 9, 18, 93, 95 and 107.

Power at 150 MHz (``dhz150``, sustained workload, typical corner, func,
routed database after the ECO with extracted parasitics, as sign-off
measures it), by class and by unit (``flow/scripts/power_units.py`` on
sign-off's ``power/instances.tsv``, mW)::

  unit               clock  register     logic     macro     total
  u_recover           3.87      6.07      3.72      0.00     13.66
  u_upsample          3.38      5.06      3.25      0.00     11.69
  u_store             5.87      3.03      0.08      0.07      9.05
  clock trunk         7.02      0.00      0.00      0.00      7.02
  u_stats             1.74      1.23      0.18      0.13      3.29
  u_refine            1.41      1.42      0.29      0.00      3.12
  u_window            0.75      1.11      0.08      0.00      1.94
  u_frame             0.31      0.89      0.05      0.00      1.26
  u_luma              0.17      0.58      0.48      0.00      1.23
  u_cdc               0.28      0.27      0.02      0.00      0.57
  u_airlight          0.11      0.28      0.11      0.00      0.50
  top                 0.06      0.31      0.11      0.00      0.48
  u_apb               0.09      0.08      0.00      0.00      0.16
  u_rst_clk           0.00      0.01      0.00      0.00      0.01
  u_rst_pclk          0.00      0.00      0.00      0.00      0.00
  total              25.08     20.34      8.37      0.21     54.00
  (mW; 1837 clock network cells)

At 120 MHz (``dhz``): clock 20.16, registers 16.33, logic 6.70, macros
0.17, total 43.36 mW. rel-9's split at 150 MHz was clock 33.91, registers
27.81, logic 8.58, macros 0.21, total 70.51 mW (record rel-11 gives it by
unit).

Release runs
------------

``signoff run --release -j 4`` in clean clones of 8082583 under ``/work``,
one for each configuration, on this layout (``-D layout=`` its build
folder)::

  PASS  lock         3 of 3 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS dhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS dhz150: 30 passed; not applicable: frozen, rebuilt, levels, faults

A first start of these two runs in clones under ``/var/cache`` was stopped
at once: there the sign-off command found no locked limits beside the
checkout and marked its lock check not applicable.

The kit's extra DRC rules ran on this layout with no marker (record
``drc-extra-5``).
