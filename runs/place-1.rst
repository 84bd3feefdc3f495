place-1: first placement of the full design
===========================================

``make place`` at commit 16384b5 (RTL of commit 87cb09b, ``WINDOW_DEPTH`` 16),
eight threads, 11.4 minutes: synthesis 257 s, floorplan to power grid 20 s,
global placement 325 s, chain stitching 4 s, detailed placement with repair
77 s.

Floorplan
---------

The floorplan stage sizes the core from the synthesized cell area and the
macro area at 53% and sets the die at 1.25:1::

  cells 614659 um2, macros 985392 um2, core 1945.44 x 1549.80 um,
  die 1965.60 x 1572.48 um, aspect 1.2500, utilization 53.07%

The plan's gaps and band grew with the measured area: the north central gap
is 376.5 um, the south gaps 564.5 um and the logic band 677 um. The south
inner macros step by 72.56 um, since RB0 and GS4 differ in height and a level
row would have made the channel above RB0 162.6 um. ``make check-floorplan``
passes every item. Built with ``DIE_ASPECT=1.30`` the same check printed
``FAIL die aspect 2004.96 x 1542.24 um, 1.3000`` and exited with status 2.

Placement
---------

From the detailed-placement report (slow corner, ideal clocks, placement
parasitics)::

  Design area 1723055 um^2 57% utilization.
  Timing Repair Buffer                   5146   40949.19
  Sequential cell                        5232  332390.82
  Multi-Input combinational cell        33688  336324.44
  worst slack max -0.13
  tns max -0.25
  worst slack min -0.66

The worst paths are the tap weight times transmission multiply
(``u_upsample.weight_r4`` to ``product_r5``, -0.13 ns), the active bank into
the refinement's accumulator (``u_frame.cfg_active`` to ``u_refine``, -0.10 ns)
and the refinement's Horner step (0.00 ns). Setup is within the 0.42 ns (5%)
allowed at this stage. The hold misses sit on the SRAM ``A_DIN`` pins and
are left for the clock tree, which takes the macro clocks early.

``signoff run --early`` on this database passes sdc, constrained and
exceptions in both modes. It notes that ``rst_n`` and ``presetn`` are timed by
``set_max_delay`` alone.

Counts
------

============================ =======
Stage                        Cells
============================ =======
synthesis, ABC buffers out   42,879
placed                       48,842
============================ =======

Cells are counted by ``make cell-count`` without fill or physical cells. Ten
chains are stitched: nine on ``clk`` with 525 or 526 flops and one on ``pclk``
with 506.

What was not run
----------------

No clock tree, routing, IR drop, DRC or LVS yet. The scan shift simulation
and the four-state reset simulation are not written yet.
