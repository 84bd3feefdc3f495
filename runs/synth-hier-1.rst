synth-hier-1: cell count by unit and the window depth
=====================================================

``make unit-cells`` synthesizes the RTL with Yosys, keeping the hierarchy,
and maps it to the slow library without buffering. The flow's own synthesis
is flat and keeps unit names on registers only, so this run gives the counts
by unit.

At ``WINDOW_DEPTH`` 32 the block came to 39,823 cells, of which the window
took 5,105. Each 16 entries move about 2,300 cells, so 48 would add to the
excess and 16 is the depth nearest the planned 31,000. We set 16. The bench
and the full-size test pass at that depth with one pixel a cycle.

============== ========= ==========
Unit           Plan      Measured
============== ========= ==========
window         5,000     2,815
upsample       11,500    11,264
recover        (above)   8,980
refine         4,000     5,936
divider        (above)   610
stats          2,100     1,146
airlight       (above)   1,131
store          1,500     1,211
frame, APB,    2,500     3,510
CDC, luma
rest           500       113
total          27,100    37,458
============== ========= ==========

The plan's total of 34,000 also counted 7,000 cells of clock tree, repair and
ties. The upsample and recovery units carry about 2,950 partial-product bits,
where the plan assumed 2,300, and the refinement keeps about 890 flops of
three-column windows and capture registers. We found no saving that keeps the
arithmetic bit-exact and the latency at 18 cycles, so the specification states
the corrected planned size.
