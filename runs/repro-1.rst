repro-1: rel-16's inputs rebuilt on another machine
====================================================

We ran ``make signoff THREADS=8`` in a clean clone of 3c196e0 (the flow
inputs and RTL of rel-16, 9e96e98) on a machine other than rel-16's, to see
whether the setup miss at 150 MHz reported against that commit shows here.
It does. The flow was stopped after its final stage, and only the slack
check of ``dhz150`` ran on the result::

  FAIL  slack        38 of 39 items passed, 231 s
        fail setup/func/slow_1p08V_125C: -0.01002 ns (at least 0),
        u_refine.phase[2]$_DFFE_PN0P_/Q to u_refine.acc_b[17]$_DFFE_PP_/D;
        1 of 11667 endpoints miss, by 0.01002 ns in all
  figures: period_ns=6.666 setup_slack_ns=-0.01002 hold_slack_ns=0.051162

Synthesis gave the same netlist as rel-16 (612,235 um2 after buffer
removal, 52.99%). The runs part from global placement on, at the same
thread count:

============================== ============== ==============
Point                          rel-16         repro-1
============================== ============== ==============
global route, before repair    -0.949 ns      -0.973 ns
detailed route, extracted      +0.033 ns      -0.016 ns
final, extracted               +0.073 ns      -0.010 ns
============================== ============== ==============

The worst path is the one that rel-16 met by 0.073 ns, from the refinement's
phase counter through its compares into the box-sum adder. The layout
depends on the machine as well as on the inputs and the thread count, so a
margin under about 0.1 ns at 150 MHz does not hold from one machine to the
next. Run rel-17 takes the compares off this path.
