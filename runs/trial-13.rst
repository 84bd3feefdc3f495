trial-13: clock tree of the release 1.3 candidate, three tries
==============================================================

The release 1.3 RTL (25 clock gates, 16 of them on ``clk``) and the new
clock-tree script (each SRAM's capture registers on a root of their own,
each SRAM's lead set from its read's slack, section SRAM leads of the plan)
were run from synthesis to timing repair in a working checkout, eight
threads, and judged with the insertion script on the timing-repair
database (placement parasitics). The stages up to detailed placement are
those of the release run.

First try: every gate directly on the band entry. The band entry then had
25 loads (16 gates, the free branch's feed, four SRAM feeds and four capture
feeds), which the fanout split put behind four buffers, the SRAM feeds
among them. GS4's clock came 0.15 ns later than in rel-10 (1.47 against
1.32 ns), so its capture registers, which follow it by the read's lead,
reached 2.761 ns, over the 2.7 ns cap::

  clk at slow: 5059 sinks, insertion 0.970 to 2.761 ns, spread 1.791 ns
  worst sink u_store.captured[304]$_DFF_P_/CLK

Second try: the gates behind two row buffers and each capture root on its
SRAM's feed. GS4's clock came back to 1.34 ns, but the branch balance, which
rounded each branch's delay buffers to the nearest whole one, raised its
target by a buffer's overshoot in each round (2.27 to 2.35 ns), and the row
buffer made the two datapath gates later too: register means of 2.30 to
2.48 ns and sinks up to 2.678 ns at the clock-tree stage.

Third try (commit 0fc6775): the two datapath gates on the band entry, the
other gates and the free branch's feed on the two rows, so the band entry
drives eight loads, and the balance adding only whole buffers that keep a
branch at or below the latest mean. Register means 2.07 to 2.17 ns; after
timing repair setup WNS 0.00 ns and TNS 0 (rel-10 at the same stage:
-0.18 ns, -7.19 ns), hold +0.05 ns::

  SRAM                            clock  capture     lead    slack     need
  u_refine.u_rb0.u_macro          1.949    2.211    0.262    0.750   -0.488
  u_refine.u_rb1.u_macro          1.624    2.070    0.446    0.919   -0.473
  u_stats.u_st.u_macro            1.231    2.083    0.852    1.397   -0.546
  u_store.u_gs0.u_macro           0.832    2.044    1.212    0.391    0.820
  u_store.u_gs1.u_macro           0.841    2.051    1.210    0.390    0.820
  u_store.u_gs2.u_macro           0.889    2.131    1.242    0.434    0.808
  u_store.u_gs3.u_macro           0.899    2.139    1.239    0.431    0.808
  u_store.u_gs4.u_macro           1.351    2.459    1.108    0.311    0.797
  PASS every SRAM's clock leads its capture registers by what its read needs
  clk at slow: 5059 sinks, insertion 0.832 to 2.498 ns, spread 1.666 ns

The delay buffers of the third try (clock-tree log): GS0 and GS1 one each
ahead of the SRAM root, GS4 three ahead of its capture root; no other SRAM
or capture root needed one.
