area-2: area recovery by downsizing in the ECO stage (stopped, setup lost)
==========================================================================

rel-16 missed the release 1.3 goal for the routed cell area by 8,013 um2
after more repair at global route than rel-12 (record ``rel-16``). This run
tried to win the area back on rel-16's own routed database: the ECO stage of
5109ba7 with one change, a downsizing pass on paths with slack after the
hold repair of each round, then hold repair again::

  repair_timing -recover_power 100 -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

It ran as ``make final -o route THREADS=4`` on a copy of rel-16's build
folder (stages up to detailed routing equal to rel-16's), and the change
was never committed to the flow.

The first round downsized 1,544 cells, 5,042 um2 by the resizer's count,
but the resized cells moved in legalization and 3,537 nets had to be routed
again, which took three antenna passes (19, then 15 pins over their share).
On the fresh extraction setup at 150 MHz was lost::

  5_2_detail_route extracted: slow setup WNS   0.033 TNS     0.000  hold WNS   0.011 TNS     0.000
  [INFO RSZ-0141] Resized 1544 instances.
  area recovery: 1834428 um2 to 1829386 um2
  pins judged for antenna margin: 94917 on routed nets, nets not yet routed: 3537, over their share: 19
  pins judged for antenna margin: 104287 on routed nets, nets not yet routed: 0, over their share: 15
  5_3_eco_1 extracted: slow setup WNS  -0.139 TNS    -0.233  hold WNS   0.149 TNS     0.000
  5_3_eco_1 extracted: fast setup WNS   1.841 TNS     0.000  hold WNS   0.033 TNS     0.000

The second round's setup repair upsized 93 cells back (+0.083 ns on its
own estimate, worst first on ``u_upsample.weight_sum_r5[14]``), downsized
841 more, and its antenna pass then found 145 pins over their share. The
run was stopped there, without a final database or sign-off.

============================== ================= =====================
Figure                         rel-16            area-2, first round
============================== ================= =====================
setup WNS, slow, 150 MHz       +0.073 ns         -0.139 ns (extracted)
hold WNS, fast                 +0.046 ns         +0.033 ns
cells downsized                none              1,544
design area at round start     1,834,428 um2     1,833,358 um2
============================== ================= =====================

Downsizing on the routed database judges slack on the old wires, and the
moves and new routes that it causes then take the slack away, so the gain
does not hold at 150 MHz. Area for release 1.3 has to be won before
routing (synthesis and the repair at global route), not in the ECO stage.
