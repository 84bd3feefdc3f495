Odivelas-DHZ integration notes
==============================

The chip has one instance of ``dhz``. It takes the 30-bit RGB stream from the
tone mapper at its west edge and hands the recovered stream to the output
formatter at its east edge, flop to flop on the shared pixel clock. Software
reaches it over APB at the south edge. The block is delivered as a hard macro
with the views listed at the end of these notes.

The figures of these notes come from run rel-17, ``make signoff`` from a
clean checkout of commit 8187966, unless a section names another run. Its
layout is the one that the block hands to chip integration, and the
delivered views are made from its final database. Release 1.3 is not signed
off yet (its state is in Odivelas-DHZ, Status).

Clocks
------

The block comes in two speed grades from one layout. The 120 MHz grade is
signed off as ``dhz`` and the 150 MHz grade, for 75 fps at the same camera
timing, as ``dhz150``. Outline, pins, function and port budgets are the same
at both grades, and only the functional period of ``clk`` differs.

============ ================== ============ ==================================
Clock        Function           Shift        Entry
============ ================== ============ ==================================
``clk``      120 MHz or 150 MHz 25 MHz       middle of the north edge
``pclk``     50 MHz             25 MHz       middle of the south edge, with APB
============ ================== ============ ==================================

The two clocks are asynchronous to each other, and the block makes no
assumption about their phase. ``clk`` is also the pixel clock of the tone
mapper and the formatter. Inside the block the insertion delay on ``clk`` is at
most 2.7 ns to every flop and macro clock pin, the same as in those two
neighbours, so the chip balances the three blocks at their clock pins. In the
delivered layout (run rel-17) it is 0.779 to 2.358 ns at the slow corner,
with a mean of 1.953 ns at the registers (release 1.2, run rel-9: 1.040 to
2.285 ns). The earliest sinks are the SRAM clock pins. The insertion does
not depend on the grade. The Liberty arcs include this insertion delay.

Each SRAM's clock pin leads its own capture registers by what its read
needs; the insertion script reports it (slow corner, run rel-17):

====== ============ ================= ========= ============= ===========
Macro  Clock (ns)   Capture, earliest Lead (ns) Read slack    Lead needed
====== ============ ================= ========= ============= ===========
GS0    0.798        2.000             1.203     0.386         0.817
GS1    0.779        1.981             1.201     0.386         0.816
GS2    0.844        2.076             1.232     0.429         0.803
GS3    0.916        2.148             1.232     0.424         0.808
GS4    1.252        2.345             1.093     0.301         0.792
ST     1.114        1.957             0.843     1.395         none
RB0    1.820        2.063             0.243     0.738         none
RB1    1.528        1.981             0.453     0.931         none
====== ============ ================= ========= ============= ===========

The leads are inside the block and change nothing at its pins.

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
              (33.3 ns at        set, pending and active banks, status counters
              120 MHz, 26.7 ns
              at 150 MHz)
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

=========================================== ======== ========= ========= =========
Ports                                       Clock    Outside   Inside at Inside at
                                                               120 MHz   150 MHz
=========================================== ======== ========= ========= =========
``vi_valid``, ``vi_sof``, ``vi_eol``,       ``clk``  3.75 ns   4.33 ns   2.67 ns
``vi_rgb``
``vo_valid``, ``vo_sof``, ``vo_eol``,       ``clk``  3.35 ns   4.73 ns   3.07 ns
``vo_rgb``
``apb_psel``, ``apb_penable``,              ``pclk`` 10 ns     9.4 ns    9.4 ns
``apb_pwrite``, ``apb_paddr``,
``apb_pwdata``
``apb_prdata``, ``apb_pready``,             ``pclk`` 10 ns     9.4 ns    9.4 ns
``apb_pslverr``
=========================================== ======== ========= ========= =========

The inside figure is the period less the outside budget and the setup
uncertainty (0.25 ns on ``clk``, 0.6 ns on ``pclk``). The outside budgets do
not shrink at 150 MHz, because the tone mapper and the formatter connect flop
to flop and their clock to output, the chip wire and the skew stay the same.
The block takes the shorter cycle on its own side, where the port registers
sit at the pins.

Inputs are modelled as driven by ``sg13g2_buf_2`` and outputs as loaded with
20 fF. Every output comes straight from a register, and no path runs from an
input port to an output port without one.

``rst_n``, ``presetn``, ``test_mode`` and ``scan_en`` are asynchronous or
static inputs. ``test_mode`` and ``scan_en`` must be held low in functional
use. The scan ports are timed in both modes, against the clock of their
chain. In the func mode ``scan_in`` and ``scan_out`` have the pixel budgets
(3.75 ns and 3.35 ns outside), and the path from the last flop of each chain
to ``scan_out`` is timed at the functional period. In the shift mode both
have 10 ns outside, a quarter of the 40 ns shift period.

Outline and pins
----------------

The outline is a rectangle of 1.25:1 (width to height), fixed at RTL freeze.
The die is 1,965.60 x 1,572.48 um (3,090,867 um2), and the core is 1,945.44 x
1,549.80 um inside margins of 10.08 um in x and 11.34 um in y. The LEF gives
the same outline.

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

Every input pin that drives a gate has an antenna diode (``sg13g2_antennanp``)
beside it inside the block, so the chip's wire to the pin can be of any
length. The LEF gives each signal pin the gate area and the diffusion area of
the cells on its net, on the pin's layer (``ANTENNAGATEAREA``,
``ANTENNADIFFAREA``), for the chip's own antenna check. Outputs carry the
diffusion of their port buffer. Each signal pin also gives the block's own
metal and cuts on its net, from the pin shape and the routed wire to the port
buffer and diode, layer by layer (``ANTENNAPARTIALMETALAREA``,
``ANTENNAPARTIALCUTAREA``); wire pieces that overlap at a bend count twice,
so the figures err high. The hand-off check holds each pin to at least its
own shape's metal and, where cells are on its net, to some cut area.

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
grid is fixed.

Each TopMetal1 stripe carries the current of its 75.6 um column. The grid is
sized for a bound of 0.38 W at 120 MHz, which scales to about 0.48 W at
150 MHz. Fed only at its north and south ends, a stripe would drop about 34 mV
at the 120 MHz bound and about 43 mV at the 150 MHz bound, more than the
block's whole allowance. The chip's TopMetal2 straps must therefore cross the
block at most 500 um apart, which keeps that part under 4.5 mV at either
grade. At 150 MHz the power of the sustained workload is 54.56 mW at the
typical corner (43.80 mW at 120 MHz), and the block's own static drop is
then at most 0.132% (1.58 mV) on either rail (sign-off run rel-17 of
``dhz150``; 0.106%, 1.27 mV, at 120 MHz). At 150 MHz the clock network
takes 25.64 mW, the registers 20.24 mW, the logic 8.47 mW and the SRAMs
0.21 mW; at 120 MHz 20.61, 16.25, 6.78 and 0.17 mW (record rel-17 gives the
split by unit). Release 1.2 (run rel-9) drew 70.51 mW at 150 MHz and
56.84 mW at 120 MHz. The plan derives the grid, section Power grid.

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
   ``clk`` cycles plus 4 ``pclk`` cycles (180 ns at 120 MHz, 160 ns at
   150 MHz) after the commit completes. A frame that starts between the end
   of the commit's setup phase and that time uses either the old or the new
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
gates open. In the final layout (run rel-17) chains 0 to 8 hold 562 or
563 flops each and chain 9 holds 506, 5,565 scan flops in all. The
hand-off file ``dhz_scan_chains.csv`` gives every chain's flops in shift
order, generated from the final database, and ``make check-scan`` shifts a
pattern through every chain of the final netlist. The sign-off modes are func and shift only,
so capture with ``test_mode`` high is not timed as its own mode and should be
pulsed at the shift rate.

The SRAM BIST ports are tied inactive, and the macros are not on the chains.
The chip tests them through the functional path.

Memory test
-----------

The SRAM BIST ports are tied inactive, so the chip tests the eight macros
through the pixel path. We play frames at the pixel input, program the
registers over APB and compare every output pixel and the status registers
with expected data from the reference model. No test logic is added to the
block. The test has two parts:

* the refinement part, 23 frames of 1280 x 960 that write and read back every
  word of the grid store, the row buffers and the statistics memory that the
  function uses, with both values of every bit that it uses
* the light sweep, 324 frames of 1280 x 96 in which each statistics word in
  turn supplies the atmospheric light, so that the ``AIRLIGHT`` register shows
  its brightest-pixel field

The frames and expected data are made by ``tests/cases/gen_memtest.py`` from
the model, and ``make check-memtest`` plays them on the RTL.

Data in the macros
~~~~~~~~~~~~~~~~~~

============ ============================ ================================= ====================================
Macro        Words in use                 Content                           Written, read
============ ============================ ================================= ====================================
GS0 to GS4   2,501 of 2,560 (word 41j+k)  af, bf and L of nodes 2k and      written once a frame by the
                                          2k+1 of node row j                refinement, read on every line of
                                                                            the two bands around row j by the
                                                                            window in the next frame
ST           162 of 256 (0 to 80 and      dmin, ysum, brightest luma and    written at the end of each 16-pixel
             128 to 208)                  RGB of a node, bank = row mod 2   segment of a line, read back by the
                                                                            merge on the next line, read once by
                                                                            the refinement
RB0          162 of 256, bits 16:0        L and P of two node rows          written once per node and row, read
                                                                            twice by the refinement
RB1          162 of 256, bits 35:0        a, b9 and L of two node rows      as RB0
============ ============================ ================================= ====================================

A store word is written in frame n and read in frame n + 1, so only the sets
of frames that are followed by a recovered frame reach the outputs. The
statistics reach the outputs through the next frame's set and through the
light, which ``AIRLIGHT`` shows.

Register settings
~~~~~~~~~~~~~~~~~

============ ============ ============ ==================================================
Register     Refinement   Light sweep  Reason
============ ============ ============ ==================================================
CTRL         0x00000001   0x00000000   recovery on, so the store reaches the pixels, and
                                       off in the sweep, so its frames pass through
FRAME_SIZE   0x03C00500   0x00600500   1280 x 960 uses every store word, and 1280 x 96
                                       every statistics word
FILTER       0x001000FF   0x001000FF   OMEGA 255 gives P its whole range, T0 16 the
                                       least clamp of the denominator
ALPHA        0x00000100   0x00000100   the light of each frame is taken whole
EPS          0x00000040   0x00000040   small, so that a spans its range
RANGE0 to 3  0x8CAAC8FF,  as before    entries 255 down to 6, all different, so that a
             0x4D5A647F,               change of L moves a tap weight
             0x1F2D3C3F,
             0x06090F1C
============ ============ ============ ==================================================

Frames
~~~~~~

Every node of a refinement frame gets its own colour on the 16 x 16 cell
around it, with noise of a few codes on each pixel, drawn afresh in every
frame. The colour of a cell sets the node's luma and dark minimum, and the
noise moves the low bits of the sums. Five kinds of frame make the guided
filter put both values on every bit of af and bf:

* mixed: greys up to a given level beside saturated and random colours
* rising: greys just above the previous frame's light (P = 1) beside brighter
  saturated colours (P = 256), so a is large and positive and b negative
* grey: greys only, so a is negative
* tinted: colours whose third channel is a small fraction of the other two,
  so a is small and negative
* flat: one colour, white or black, so a is zero and L is 255 or 0

Frames 0 and 1 pass through (the first loads the light, the second makes the
first set), and frames 2 to 22 are recovered. Each line has 32 cycles of
horizontal blanking and each frame 16,064 cycles of vertical blanking, the
minimum at this width. The sweep frames use the same blanking.

A light-sweep frame is black except for the cell of one node, which is grey
0x200 or 0x1FF in all three channels. Node (c, 2) selects statistics word c
and node (c, 3) word 128 + c, for c from 0 to 80, and each node gets both
greys. The cell has the only dark minimum above zero, so its brightest pixel
becomes the light. The two greys put every bit of the three channels at 0 and
at 1 above the light's floor of 64.

Procedure
~~~~~~~~~

1. Reset the block and wait for ``STATUS.CLK_READY``.
2. Write the refinement settings, write ``COMMIT`` and wait until
   ``STATUS.BUSY`` clears. The first ``vi_sof`` follows at least 12 ``clk``
   cycles and 4 ``pclk`` cycles later.
3. Play the 23 refinement frames and compare every output pixel with the
   expected data. In each frame, after its third line, read ``STATUS``,
   ``FRAME_COUNT``, ``AIRLIGHT`` and ``ERRORS`` and compare them.
4. After the last frame's vertical blanking, read ``AIRLIGHT`` and
   ``ERRORS``.
5. Write the sweep settings, commit as in step 2, and play the 324 sweep
   frames. Each passes through unchanged. In each frame read ``AIRLIGHT``,
   which must show the grey of the frame before in all three channels, and
   read it once more after the last frame.

The refinement part takes 29,337,696 cycles and the sweep 46,002,816 cycles,
set by the frames and their blanking alone, plus a few microseconds of APB
accesses. That is 244.5 ms and 383.4 ms (627.8 ms in all) at 120 MHz, and
195.6 ms and 306.7 ms (502.3 ms in all) at 150 MHz. Longer blanking leaves
every result unchanged and only lengthens the test.

What shows a fault
~~~~~~~~~~~~~~~~~~

=========================== ========================================================= ==============
Fault                       Effect                                                    Seen at
=========================== ========================================================= ==============
store bit of af or bf       tap transmission of one node, in the pixels of the four   ``vo_rgb``
                            cells around it (32 x 32 pixels) of the next frame
store bit of L              range weight of that node's taps                          ``vo_rgb``
ST bit of dmin or ysum      P or L of one node, then a and b of its 3 x 3             ``vo_rgb``,
                            neighbours and af and bf of a 5 x 5 patch. dmin can also  ``AIRLIGHT``
                            move the light
ST bit of the brightest RGB the light, when the word holds the light's node           ``AIRLIGHT``
RB0 or RB1 bit              a and b of the nodes that read it, then af and bf         ``vo_rgb``
address decoder             a node gets the data of another node or of an older       ``vo_rgb``,
                            frame. Every cell is drawn afresh, so the data differ.    ``AIRLIGHT``
=========================== ========================================================= ==============

A stuck bit changes the output only where the arithmetic carries it. Low bits
of af, L and ysum show only at pixels where they move a rounding or a
range-table index, but every interior node is a tap of 1,024 pixels in each of 21
recovered frames. Of thirteen stuck bits planted in the eight macros (run
memtest-1), twelve were caught, down to bit 0 of L, ysum and a. The one
missed sits in the brightest-luma field, as the list below expects.

``ERRORS`` must read zero throughout. A memory fault does not set a flag, so
a set flag means that the frame timing was wrong.

The functional path writes each word in a fixed order once per frame or line,
so the test finds stuck bits and address faults. It is not a March test and
does not claim coupling or retention faults.

Coverage
~~~~~~~~

Run memtest-1 counted every access at the SRAM wrapper ports. A write counts
when its frame's set is used by a recovered frame, a read when its data feed
a checked output. Bits are counted over all words and the whole width, and
the last column repeats the count over the bits that the function uses.

====== ============= ================== ================== ====================
Macro  Words read    Bits read at 0     Bits read at 1     Used bits read at
       back                                                0 and 1
====== ============= ================== ================== ====================
GS0    512 of 512    32,768 of 32,768   32,384 (98.8%)     all of 32,384
GS1    512 of 512    32,768 of 32,768   32,384 (98.8%)     all of 32,384
GS2    512 of 512    32,768 of 32,768   32,352 (98.7%)     all of 32,352
GS3    512 of 512    32,768 of 32,768   32,384 (98.8%)     all of 32,384
GS4    453 of 512    28,992 (88.5%)     28,608 (87.3%)     all of 28,608
ST     162 of 256    10,368 (63.3%)     10,364 (63.3%)     all of 10,368 and
                                                           10,364
RB0    162 of 256    7,776 (63.3%)      2,754 (22.4%)      all of 2,754
RB1    162 of 256    7,776 (63.3%)      5,832 (47.5%)      all of 5,832
====== ============= ================== ================== ====================

Every word read back was also written in a counted frame, with the same
counts on write.

Not reached
~~~~~~~~~~~

==================================== ============================ ==============================================
Part                                 Size                         Reason
==================================== ============================ ==============================================
GS4 words 453 to 511 (store words    59 words                     the 81 x 61 grid needs 2,501 words
2,501 to 2,559)
upper half of store word 41j + 40    32 bits of 61 words, at 1    node 80 is the last of a row, so the half of
                                                                  node 81 is written as zero and no tap reads it
ST, RB0, RB1 addresses 81 to 127     94 words each                81 columns in two banks
and 209 to 255
RB0 bits 47:17, RB1 bits 47:36       at 1                         written as zero and not read into the datapath
ST bit 53 (ysum bit 15) in words 0,  4 bits, at 1                 edge nodes are 8 pixels wide, so the sum stays
80, 128 and 208                                                   below 32,768
ST bits 37:30 (brightest luma)       162 words, read at 0 and 1   the field only picks the brightest pixel of a
                                                                  node, which reaches an output only as the
                                                                  light. In the sweep each cell has one colour,
                                                                  so a stuck bit picks a pixel of that colour
==================================== ============================ ==============================================

A stuck-at-1 in a bit that is always written as zero and never read into the
datapath does not change the function, and the test cannot see it.

Delivered views
---------------

The views are built from the final routed database by ``make handoff``, into
``build/dhz/handoff`` (``BUILD`` names another build). They are not
committed. Each step runs again only when its inputs change, and
``make check-handoff`` checks the result.

=============================== ==========================================================
File                            Content
=============================== ==========================================================
``dhz.gds``                     the full layout, with the cells' and macros' own layouts
``dhz.lef``                     outline, signal pins with antenna figures, supply pins and obstructions
``dhz_slow.lib``,               timing model at the slow (1.08 V, 125 C) and fast
``dhz_fast.lib``                (1.32 V, -40 C) corners, func mode, for both grades
``dhz.v``                       final Verilog netlist with scan and the eight macros
``dhz_func_slow.sdc``,          constraints of each mode as sign-off applies them at
``dhz_func_fast.sdc``,          120 MHz, one file per corner
``dhz_shift_slow.sdc``,
``dhz_shift_fast.sdc``
``dhz150_func_slow.sdc``,       the same at 150 MHz
``dhz150_func_fast.sdc``,
``dhz150_shift_slow.sdc``,
``dhz150_shift_fast.sdc``
``dhz_slow.spef``,              extracted parasitics of the final layout, per corner
``dhz_fast.spef``
``dhz_pins.csv``                every pin with its edge, layer, position and order
``dhz_scan_chains.csv``         every scan flop with its chain and its place in shift order
=============================== ==========================================================

Layout and abstract
~~~~~~~~~~~~~~~~~~~

The final stage streams the GDS with the kit's cell and SRAM layouts merged
in. The hand-off step compares every cell of the stream with the same cell in
the kit's GDS, shape count and extent, and copies the file only if all of
them agree and nothing is drawn on TopMetal2 or TopVia2.

The LEF is written by ``write_abstract_lef -bloat_occupied_layers``. Every
layer that the block draws on (Metal1 to Metal5 and TopMetal1) is obstructed
over the whole outline, so the chip may route over the block on TopMetal2
only. The signal pins sit on the die edge, on Metal2 at the north and south
edges and on Metal3 at the east and west edges. ``VDD`` and ``VSS`` are the
26 TopMetal1 stripes of each net.

The writer gives no antenna figures, so the hand-off step adds them to each
signal pin: the sums of ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` over the
cell pins on the pin's net, taken from the cells' LEF (94 inputs with a
gate, 171 pins with diffusion in run rel-17).

In ``dhz_pins.csv`` the pins of an edge are numbered from its south-west end,
with x rising on the north and south edges and y rising on the east and west
edges. Positions are the pin centres in um from the block's origin. The
supply stripes are listed with ``face`` as their edge.

Timing models
~~~~~~~~~~~~~

Both models are written from the 120 MHz func SDC. Their arcs (setup and hold
at the port registers, clock to output with the tree's insertion) do not
depend on the period, so the chip uses the same two models at either grade,
with its own clock definition.

Each model is written by ``write_timing_model`` in an OpenROAD session that
loads only its own corner's libraries and parasitics. With both corners in
one session, the fast model takes the slow corner's clock-to-output delays
(2.67 ns in place of 1.12 ns on ``vo_rgb``). The func SDC is read without its
``set_driving_cell`` lines, because the writer would count the driving cell
into every arc.

The writer also drops the derates, the port delays and the port loads. The
models therefore hold nominal delays of the block at each corner:

- setup and hold at every timed input, as one value for a rising and one for
  a falling input, relative to the clock at the block's clock pin,
- clock-to-output at every output as a table of load, which includes the
  clock insertion and must be read at the total net capacitance including the
  pin's own capacitance (the block's wire to the pin),
- clock insertion as clock tree path arcs, and pin capacitances,
- the outline's area (3,090,866.7 um2) in place of the cells' sum, which the
  writer gives.

``apb_paddr[1:0]`` are not read inside the block and have no arcs.
``scan_en`` and ``test_mode`` are held low in func mode and have none either.
``rst_n`` and ``presetn`` have a setup arc from their 8.333 ns bound and no
hold arc.

Clock insertion in the models (run rel-17):

======== ================== ==================
Clock    Slow, min to max   Fast, min to max
======== ================== ==================
``clk``  0.71 to 2.21 ns    0.31 to 0.98 ns
``pclk`` 0.66 to 0.95 ns    0.29 to 0.43 ns
======== ================== ==================

The ``pclk`` insertion is longer than in release 1.2 (0.44 to 0.58 ns at
the slow corner, run rel-9), since the APB registers that load rarely now
sit behind a clock gate of their own.

The models carry no on-chip variation of the block's own clock tree and
paths. Under the port budgets of these notes, a model gives more slack than
sign-off does. The figures below are the model's slack less the worst
sign-off slack of each port (run rel-17). A positive
figure means the model is optimistic.

================= ================== ================== ================== ==================
Ports             Slow setup         Slow hold          Fast setup         Fast hold
================= ================== ================== ================== ==================
pixel inputs      +233 to +257 ps    +202 to +228 ps    +101 to +108 ps    +94 to +101 ps
pixel outputs     +62 to +72 ps      -4 to +5 ps        +23 to +27 ps      -0.2 to +4 ps
APB inputs        +149 to +318 ps    +93 to +163 ps     +63 to +127 ps     +42 to +66 ps
APB outputs       +99 to +113 ps     -44 to -33 ps      +33 to +37 ps      -11 to -7 ps
scan inputs       +72 to +256 ps     +134 to +229 ps    +35 to +105 ps     +53 to +99 ps
scan outputs      +94 to +141 ps     -6 to +52 ps       +33 to +47 ps      +2 to +20 ps
================= ================== ================== ================== ==================

The chip must hold this margin at the block's ports when it times them with
the models, or time them flat with the netlist, the SPEF and the SDC of each
corner, which gives sign-off's figures.

Parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit gives this flow one nominal set of OpenRCX extraction rules. Sign-off
extracts with it and scales the capacitance by 1.12 at the slow corner and by
0.88 at the fast corner, with the resistance unchanged. The SPEF views are
extracted once with the same rules and scaled the same way (``adjust_rc``).
The kit's min, nominal and max rule sets for its other flow are not used,
because sign-off does not use them.

Each SDC is the mode's SDC as sign-off reads it, with the clock tree built,
written back by ``write_sdc``. A port budget counts from the register nearest
the mean clock arrival, and that register is named in the file, so the file
needs none of the project's scripts. The register differs between corners,
so each mode has one file per corner.

Checks
~~~~~~

``make check-handoff`` runs four STA sessions, one per corner for each of two
conditions, and then compares. ``HANDOFF_SIGNOFF`` names the output folder of
a sign-off run on the same database (default ``build/signoff/dhz``).

====================== =============================================================
Check                  Passes when
====================== =============================================================
GDS                    every cell matches the kit's layout, nothing on TopMetal2
LEF and pin table      the LEF's signal pins equal the netlist's ports and the
                       table's rows, with the same direction, and each pin's shape
                       lies on the table's edge and layer at its position. The
                       table's order follows the positions, the supply pins are
                       on TopMetal1 only, Metal1 to Metal5 and TopMetal1 are
                       obstructed and TopMetal2 is free
LEF antenna figures    each signal pin's gate and diffusion areas equal the sums
                       over the cell pins that the netlist joins to its port,
                       within 0.0001 um2, and every input with a gate has a
                       diode. Each pin's partial metal area on its own layer is
                       at least its shape's, only the block's layers are named,
                       and a pin with cells on its net has cut area
Liberty                every port is present with a capacitance, ``clk`` and
                       ``pclk`` are clocks with insertion arcs, the area is the
                       outline's
model against STA      every arc is within 3 ps of an STA of the same database,
                       SPEF and SDC without driving cells and derates (the
                       writer's conditions), and every arc has a path
STA against sign-off   with driving cells and derates kept, every port slack
                       is within 3 ps of sign-off's, and the sign-off run judged
                       the same database (a port slack is the worst slack of
                       the endpoints whose worst path starts or ends at the port)
====================== =============================================================

The last two checks tie the models to sign-off through one STA in which only
the driving cells and the derates differ. The check also writes the model's
slack against sign-off for each port, which gives the table above.

Results on run rel-17:

========================= =================================== ===================================
Check                     Slow                                Fast
========================= =================================== ===================================
model against STA         332 arcs, worst 0.82 ps             332 arcs, worst 0.97 ps
STA against sign-off      312 slacks on 159 ports, 0.00 ps    312 slacks on 159 ports, 0.00 ps
========================= =================================== ===================================

Both tables above come from the views of run rel-17: the insertion from the
Liberty's clock tree path arcs, and the slack by port class from the check's
per-port listing (``check/model_against_signoff_CORNER.tsv``), whose widest
figures are setup +62.3 to +318.4 ps and hold -44.0 to +228.5 ps at the slow
corner, and setup +22.8 to +126.8 ps and hold -10.9 to +100.5 ps at the fast
corner. Release 1.2's views (run rel-9) gave setup +57.8 to +310.8 ps and
hold -24.0 to +223.2 ps at the slow corner.

Each check was seen to fail on a bad input:

- a GDS with one cell's layout cleared, and one with a shape on TopMetal2,
- a LEF with one pin moved to another edge and one pin removed, and a pin
  table with the order of two rows swapped,
- a LEF with one gate area raised by 0.01 um2 and one diffusion area lowered,
  and the release 1.0 views, whose inputs have no diode (record antenna-3),
- a LEF with one pin's cut areas removed and another's partial metal area
  lowered below its shape's,
- a fast model written with both corners loaded (2,369 ps off),
- the nominal SPEF in place of the slow one (250 ps off),
- a sign-off run on an earlier database (whole2).

The check reads the 120 MHz func SDC of each corner. The shift SDC files and
the 150 MHz files are written but not timed by it. The 150 MHz files come from
the same constraints with the period of ``clk`` set to 6.666 ns, which the
shift mode does not use.

Not checked
-----------

The release sign-off (run rel-17) judges the one layout in both
configurations, ``dhz`` and ``dhz150``. These parts lie outside what its
checks and the project's own scripts cover:

- The SRAM macros are the kit's black boxes in DRC and LVS, and only their
  pins and the metal around them are checked.
- The kit's density rules were not run. The extra DRC rules are left out of
  the sign-off configuration, as at a release of this size. They ran on the
  layout of rel-17 with no marker (run drc-extra-7).
- Equivalence and the RTL comparison hold ``scan_en`` and ``test_mode`` at 0,
  do not compare ``scan_out``, and rest 8 of 18,997 compare points (the
  luma bits of ``u_luma``) on 20,000 random cycles rather than a proof
  (run rel-17).
- Capture with ``test_mode`` high is not timed as a mode of its own.
- Power comes from activity without cell delays, so glitch power is left out.
  The IR drop is static, with ideal supplies at the block's TopMetal1 pins.
- Crossings are checked for structure. Gray coding, pulse widths and data
  stability across them are left to the testbench.
- The timing models carry no on-chip variation (section Timing models).
- Antennas: sign-off's check, the kit's antenna deck and the project's
  stricter reading of it (each metal layer judged only by the diffusion that
  joins the gate up to that layer, ``make check-antenna-strict``) all run on
  the final layout. The gates that the deck judges inside the SRAMs rely on
  the kit's SRAM layout being the one that it reads.
