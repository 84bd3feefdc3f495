Odivelas-DHZ integration notes
==============================

The chip has one instance of ``dhz``. It takes the 30-bit RGB stream from the
tone mapper at its west edge and hands the recovered stream to the output
formatter at its east edge, flop to flop on the shared pixel clock. Software
reaches it over APB at the south edge. The block is delivered as a hard macro
with the views listed at the end of these notes.

Clocks
------

============ =========== ============================ ==================================
Clock        Function    Shift                        Entry
============ =========== ============================ ==================================
``clk``      120 MHz     25 MHz                       middle of the north edge
``pclk``     50 MHz      25 MHz                       middle of the south edge, with APB
============ =========== ============================ ==================================

The two clocks are asynchronous to each other, and the block makes no
assumption about their phase. ``clk`` is also the pixel clock of the tone
mapper and the formatter. Inside the block the insertion delay on ``clk`` is at
most 2.7 ns to every flop and macro clock pin, the same as in those two
neighbours, so the chip balances the three blocks at their clock pins. The
Liberty arcs include this insertion delay.

Both clocks are modelled as driven by ``sg13g2_buf_8`` at the pins. A weaker
driver adds slew and delay that the block's timing does not cover.

Resets
------

``rst_n`` (``clk`` side) and ``presetn`` (``pclk`` side) are active low. Each
asserts asynchronously and is released through a two-flop synchronizer in its
own domain.

============= ================== ==========================================================
Reset         Minimum low        Clears
============= ================== ==========================================================
``rst_n``     4 ``clk`` cycles   pixel pipeline, statistics, refinement, light, coefficient
              (33.3 ns)          set, pending and active banks, status counters
``presetn``   4 ``pclk`` cycles  APB registers (to their reset values)
              (80 ns)
============= ================== ==========================================================

The clock of a reset must run while the reset is released, because the release
goes through the synchronizer. Either reset may be applied alone, in the middle
of traffic, and the other side keeps working.

After ``rst_n`` the output is low from the assertion on. Once released, the
clk side fetches a fresh copy of the committed configuration from the pclk side
and ignores ``vi_sof`` until the copy has arrived (``STATUS.CLK_READY``). This
needs ``pclk`` running and ``presetn`` released. The first whole frame after
that is frame 0.

After ``presetn`` the APB registers read their reset values and the defaults
are sent to the clk side. They take effect at a frame start as after a commit,
and the pixel stream runs on without a break.

Port timing
-----------

The budgets below are the time outside the block. They count from the mean
clock arrival at the block's own port registers, and every minimum delay is 0.

=========================================== ======== ========= ========
Ports                                       Clock    Outside   Inside
=========================================== ======== ========= ========
``vi_valid``, ``vi_sof``, ``vi_eol``,       ``clk``  3.75 ns   4.33 ns
``vi_rgb``
``vo_valid``, ``vo_sof``, ``vo_eol``,       ``clk``  3.35 ns   4.73 ns
``vo_rgb``
``apb_psel``, ``apb_penable``,              ``pclk`` 10 ns     9.4 ns
``apb_pwrite``, ``apb_paddr``,
``apb_pwdata``
``apb_prdata``, ``apb_pready``,             ``pclk`` 10 ns     9.4 ns
``apb_pslverr``
=========================================== ======== ========= ========

The inside figure is the period less the outside budget and the setup
uncertainty (0.25 ns on ``clk``, 0.6 ns on ``pclk``). Inputs are modelled as
driven by ``sg13g2_buf_2`` and outputs as loaded with 20 fF. Every output comes
straight from a register, and no path runs from an input port to an output
port without one.

``rst_n``, ``presetn``, ``test_mode`` and ``scan_en`` are asynchronous or
static inputs. ``test_mode`` and ``scan_en`` must be held low in functional
use. The scan ports are timed in the shift mode only.

Outline and pins
----------------

The outline is a rectangle of 1.25:1 (width to height). In the placed run
(place-1) the die is 1,965.60 x 1,572.48 um, and the core is 1,945.44 x
1,549.80 um inside margins of 10.08 um in x and 11.34 um in y. The LEF gives
the final size, which is fixed at RTL freeze.

================================= ======= ======================================
Pins                              Edge    Place
================================= ======= ======================================
``vi_*``                          west    middle of the height, between the
                                          macro rows
``vo_*``                          east    middle of the height, between the
                                          macro rows
``clk``, ``rst_n``                north   middle
APB, ``pclk``, ``presetn``        south   middle
``test_mode``, ``scan_en``,       south   middle, beside APB
``scan_in``, ``scan_out``
================================= ======= ======================================

Signal pins are on Metal5 or below. The pin order file gives the order along
each edge.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V nominal. The SRAM array
supply is joined to ``VDD`` inside the block. The supply pins are the vertical
TopMetal1 stripes of the block's grid, 2.2 um wide at a pitch of 75.6 um, and
there is no ring. The chip connects its TopMetal2 grid to these stripes. The
block puts nothing on TopMetal2, so the chip may route over it on that layer.
The LEF obstructs Metal1 to TopMetal1 over the whole block.

The block's static drop is held to 3% of the supply on each rail (36 mV on
``VDD`` and on ``VSS`` at 1.20 V), measured from its own TopMetal1 pins at the
power of the sustained workload. The cells see the chip's drop to those pins
plus the block's own drop, because the two add. The chip must therefore count
the block's 3% as one share of its own budget for the total. If the chip's
total limit is also 3%, the share of each level has to be agreed before either
grid is fixed. The block's power figure comes from the sign-off power run on
the final netlist, which has not been made yet.

Stream behaviour
----------------

``vo_valid``, ``vo_sof`` and ``vo_eol`` follow ``vi_valid``, ``vi_sof`` and
``vi_eol`` exactly 18 cycles later, for every accepted pixel. Gaps in
``vi_valid`` reappear at the output. When ``vo_valid`` is low, the other
outputs are low too. The formatter's fixed sync delay may therefore be set to 18
cycles (the limit is 20).

Frame n is recovered with the coefficients refined from frame n - 1. After
reset, or after a change of frame size, frames 0 and 1 pass through unchanged
with the same latency, and frame 2 is the first recovered frame. After reset the
input is ignored until the first ``vi_sof``, so the output starts with a whole
frame. A line or window error ends recovery for the rest of that frame, and the
frame after an errored frame passes through unchanged. After a line that runs
past the width, the pixels up to the next ``vi_sof`` are dropped. The
specification gives the details (Odivelas-DHZ specification, Frame format and
errors).

The input must leave these gaps, counted in cycles with ``vi_valid`` low:

=================== ====================================== =================
Gap                 Minimum                                At camera timing
=================== ====================================== =================
horizontal          16 cycles between lines                320 cycles
vertical            64 x NX x 3 + 512 cycles before the    about 464,000
                    next ``vi_sof`` (NX = W / 16 + 1)      cycles
=================== ====================================== =================

At 1280 x 960 the vertical minimum is 16,064 cycles, and at 160 x 96 it is
2,624 cycles. The camera timing of 1,600 clocks a line and 1,250 lines a frame
leaves 320 idle cycles a line and 290 idle lines a frame, far above both
minimums. A frame that starts during the flush is reported in ``ERRORS`` and
passes through unchanged.

Configuration
-------------

Software changes the configuration as follows:

1. After reset, wait until ``STATUS.CLK_READY`` is set.
2. Write ``CTRL``, ``FRAME_SIZE``, ``FILTER``, ``ALPHA``, ``EPS`` and the
   ``RANGE`` registers as needed. A value out of range is answered with
   ``apb_pslverr`` and leaves the register unchanged.
3. Write ``COMMIT``. The access may be held with ``apb_pready`` low while an
   earlier transfer finishes. If it completes with ``apb_pslverr``, the clk
   side was in reset and nothing changed, so wait for ``CLK_READY`` and commit
   again.
4. The new configuration is used from the first ``vi_sof`` sampled at least 12
   ``clk`` cycles plus 4 ``pclk`` cycles (180 ns) after the commit completes. A
   frame that starts within that window uses either the old or the new
   configuration, never a mixture.

Writes change only the APB registers until the next commit. A new frame size
restarts the sequence of frames 0, 1 and 2 described above.

Scan
----

Scan is inserted in the flow. There are ten chains, kept apart by clock domain.

================================== ======== =====================================
Chains                             Clock    Ports
================================== ======== =====================================
0 to 8, balanced by flop count     ``clk``  ``scan_in[8:0]``, ``scan_out[8:0]``
9                                  ``pclk`` ``scan_in[9]``, ``scan_out[9]``
================================== ======== =====================================

For shift, ``test_mode`` and ``scan_en`` are high and both clocks run at 25 MHz
at most. ``test_mode`` holds both reset synchronizers released and both clock
gates open. In the placed run (place-1) chains 0 to 8 hold 525 or 526 flops
each and chain 9 holds 506, 5,232 scan flops in all. The scan report of the
final run gives the final lengths. The sign-off modes are func and shift only,
so capture with ``test_mode`` high is not timed as its own mode and should be
pulsed at the shift rate.

The SRAM BIST ports are tied inactive, and the macros are not on the chains.
The chip tests them through the functional path.

Delivered views
---------------

======================= ==========================================================
View                    Content
======================= ==========================================================
GDS                     the full layout
LEF                     outline, pins, obstructions and TopMetal1 supply pins
Liberty, slow           slow corner, 1.08 V, 125 C, func mode
Liberty, fast           fast corner, 1.32 V, -40 C, func mode
netlist                 final Verilog netlist with scan and the eight macros
SPEF                    extracted parasitics of the final layout, per corner
SDC                     one file per mode, func and shift
pin order               the pins of each edge in order
======================= ==========================================================

Each Liberty model is written in a session with one corner, from the func SDC
without the clock pin's driver, so the clock-to-output arcs carry the block's
own insertion and nothing more.
