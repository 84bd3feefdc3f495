rel-4: make signoff from a clean checkout of 46e6453
=====================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` in a clean clone of commit
46e6453, with an empty build folder. The commit holds the chain-order fix of
6699ed4, so this is the first clean run in which every part passed, the
hand-off views and their checks among them. The flow took 35 minutes to GDS,
the whole sign-off run 9 minutes and the project's own checks 3 more::

  PASS  slack        39 of 39 items passed, 109 s
  PASS  clocks       16 of 16 items passed, 197 s
  PASS  drc          3 of 3 items passed, 450 s
  PASS  lvs          12 of 12 items passed, 566 s
  SIGNOFF PASS dhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  chain 0  clk length  526  ok   ...   chain 9 pclk length  506  ok
  SHIFT PASS
  SCAN PASS
  OUTPUTS PASS
  PASS hand-off views, 0 failed
  SIGN-OFF PASSED: signoff-run check-scan check-xprop check-insertion check-floorplan handoff check-handoff

Every figure that ``--record`` writes to ``runs/signoff.csv`` equals rel-3's,
so the flow repeats exactly at eight threads from a clean checkout: setup
+0.162 ns (slow), hold +0.059 ns (fast), 50,781 placed cells, 801,979 um2,
2.821 m of wire, 49.91 mW. The hand-off chain order lists ten chains (526,
525 and 506 flops at the ends of the range).

The layout of this run is the one that the antenna probe ``antenna-1`` read.
