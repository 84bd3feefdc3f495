rel-9: release run of release 1.2
=================================

``make signoff`` in a clean clone of commit 5f4953f with an empty build
folder (build time below), fast-forwarded to the later commits of this
release before each stage that they change: 7b629a6 (hand-off LEF) and
abfb2aa (the ECO's driving buffers) landed before the hand-off and ECO
stages ran, and the other commits change only tests and records. The first
pass of the sign-off command failed only on the two pending slew rows, which
then had nothing under them::

  FAIL  electrical   19 of 20 items passed
        fail pending/slew/*: nothing fails under the pending row dhz:electrical:slew/*: remove the row
  SIGNOFF FAIL dhz (not signed off): 28 passed; failed: electrical

Commit 7f01a29 removed the rows, the sign-off command ran again with
``--record`` for both configurations on the same layout, and commit 2707bcb
holds that record. ``make signoff`` then ran again in the same checkout at
2707bcb: every flow stage was up to date, and the sign-off command and every
own script ran.

Flow stages (eight threads)::

  1_synth: done in 113 s
  3_1_global_place: done in 469 s
  3_3_detail_place: done in 97 s
  4_1_clock_tree: done in 238 s
  4_2_timing_repair: done in 140 s
  5_1_global_route: done in 2107 s
  5_2_detail_route: done in 2483 s
  5_3_eco: done in 2916 s
  6_final: done in 122 s

ECO stage::

  5_2_detail_route extracted: slow setup WNS  -0.114 TNS    -7.964  hold WNS  -0.016
  SRAM capture registers skewed: 273
  nets given a driving buffer: 0
  [INFO RSZ-0032] Inserted 25 hold buffers.
  5_3_eco_1 extracted: slow setup WNS  -0.019 TNS    -0.627  hold WNS   0.142
  SRAM capture registers skewed: 180
  nets given a driving buffer: 0
  [INFO RSZ-0032] Inserted 2 hold buffers.
  final: slow setup WNS   0.047 TNS     0.000  hold WNS   0.142 TNS     0.000
  final: fast setup WNS   1.969 TNS     0.000  hold WNS   0.052 TNS     0.000

The global route and detailed route equal route-150-2's closely (after
repair at global route -0.269 ns and TNS -7.77 ns in both; at detailed
route -0.114 against -0.110 ns), since only the thread count differs (eight
against seven).

================================ ====================== ======================
Figure                           ``dhz150`` (150 MHz)   ``dhz`` (120 MHz)
================================ ====================== ======================
setup WNS, TNS, slow, func       +0.047 ns, 0           +1.714 ns, 0
hold WNS, fast                   +0.052 ns              +0.052 ns
port register skew, clk, slow    0.226 ns               0.226 ns
register clock-pin slew, typ     64 ps                  64 ps
electrical (slew, cap, fanout)   pass                   pass
power, workload, typical         70.51 mW               56.84 mW
static IR drop, worst rail       0.140% (1.68 mV)       0.112% (1.35 mV)
cell area                        864,928 um2            864,928 um2
placed cells                     55,251                 55,251
logic cells after synthesis      44,338                 44,338
DRC, LVS, antennas               clean                  clean
latency, throughput, lag         18, 1000, 1            18, 1000, 1
lines, branches                  99.22%, 99.06%         99.22%, 99.06%
mutants, control mutants         28 of 30, 16 of 20     28 of 30, 16 of 20
================================ ====================== ======================

Against rel-8 the slew miss is gone (the router left no such net here) and
the cell area is 388 um2 smaller. Setup at 150 MHz is 0.028 ns lower, and
the worst path has moved from GS4's read to the refinement's accumulator
(``u_refine.phase[3]`` to ``u_refine.acc_b[17]``); the worst hold path runs
into a scan input of the refinement's window (``rel-9-worst-paths.txt``).

``make signoff`` at 2707bcb, the sign-off command and the own scripts::

  SIGNOFF PASS dhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS dhz150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SHIFT PASS
  SCAN PASS
  XPROP PASS
  clk at slow: 5059 sinks, insertion 1.040 to 2.285 ns, spread 1.244 ns
  PASS clock insertion 2.285 ns is within 2.700 ns
  FLOORPLAN CHECK PASS
  PASS antenna-strict: no marker (/work/rel9/build/dhz/6_final.gds)
  PASS lef/antennas                   94 pins with gate area, 171 with diffusion; differing from the netlist: none; inputs with a gate and no diode: none
  PASS lef/partial_areas              173 pins with partial metal area; wrong: none
  PASS slow/sta_against_signoff       274 port slacks on 154 ports within 0.00 ps of sign-off; off: none
  PASS hand-off views, 0 failed
  SIGN-OFF PASSED: signoff-run check-scan check-xprop check-insertion check-floorplan check-antenna-strict handoff check-handoff

The hand-off stages of this pass had been written, from the same commit's
scripts and the same database, by the first pass, which was stopped once
the record was needed; the stage digests matched, so they were not run
again.

``signoff run --release -j 4`` in clean clones of 2707bcb on this layout,
one for each configuration, beside the second pass::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS dhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS dhz150: 30 passed; not applicable: frozen, rebuilt, levels, faults

The landing check (``.ci/run``) passed on 5f16557, whose later commits
change only the pending list and records, in a clean clone with an empty
HOME: 10 passed, 0 failed, in 25 minutes beside the flow.

The kit's extra DRC rules ran on this layout with no marker (record
``drc-extra-4``).
