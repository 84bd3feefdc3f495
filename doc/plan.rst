Odivelas-DHZ design plan
========================

Odivelas-DHZ removes haze from the camera stream between the tone mapper
(west) and the output formatter (east). We gather dark-channel statistics of
each frame on a grid of nodes 16 pixels apart, refine a transmission map on
that grid with a guided filter, and recover every pixel of the following frame
from the refined grid. The block is one flat level, ``dhz``, on IHP SG13G2,
with eight SRAM macros. One layout is signed off at two speed grades at the
slow corner (1.08 V, 125 C), as ``dhz`` at 120 MHz and as ``dhz150`` at
150 MHz. It has 41,162 logic cells after synthesis and 51,545 standard cells
after placement and repair (run rel-17).

We keep the block flat. A flat OpenROAD run of this size fits the machine, and
one level needs no abstracts and no split of budgets between levels.

The exact arithmetic is in :doc:`specification`, and the ports and registers
are in :doc:`interface`.

Units and data flow
-------------------

Pixels enter at the west edge and leave at the east edge 18 cycles later. The
statistics and the refinement run beside the stream at the rate of grid rows,
and their only way into the pixel path is the grid store.

=================== ================================================= =================
Module              Function                                          Memory
=================== ================================================= =================
``dhz_frame``       input register, frame acceptance, pixel and line
                    counters, format errors, active bank
``dhz_luma``        luma (8 bit, saturated) and dark value of a pixel
``dhz_stats``       dark minimum, luma sum and brightest pixel of      ST, 256x64
                    each node, band accumulators
``dhz_airlight``    brightest dark-channel node, frame-to-frame
                    filter of the atmospheric light
``dhz_refine``      raw transmission, box means, a and b, second box   RB0, RB1, 256x48
                    mean
``dhz_divider``     iterative divider shared by the refinement
``dhz_grid_store``  node store, refinement writes against prefetch    GS0 to GS4, 512x64
                    reads
``dhz_window``      ``WINDOW_DEPTH`` x 32 bits in flops, four read
                    ports, two write ports, prefetch
``dhz_upsample``    range and bilinear weights of four taps,
                    weighted transmission, clamp
``dhz_recover``     reciprocal, gain, recovery of three channels,
                    output register
``dhz_apb``         APB slave and registers on ``pclk``
``dhz_cdc``         hold, pending and status banks, handshakes
                    between ``pclk`` and ``clk``
=================== ================================================= =================

The macros, the clock gates and the synchronizers sit behind the wrappers
``dhz_sram_512x64``, ``dhz_sram_256x64``, ``dhz_sram_256x48``,
``dhz_clock_gate``, ``dhz_sync`` and ``dhz_reset_sync``. The SRAM wrappers tie
the BIST pins inactive and ``A_DLY`` high. The clock-gate wrapper holds one
``sg13g2_slgcp_1`` whose test enable is ``scan_en`` or ``test_mode``.

Every SRAM access is either a read or a write, so ``A_REN`` and ``A_WEN`` are
never both high while ``A_MEN`` is high. While the clk side is in reset, no
SRAM is accessed and the coefficient window takes no entry.

``WINDOW_DEPTH`` is 16, the low end of its range of 16 to 48, set from the
measured size (see Size). It changes area only. Throughput stays at one pixel
per cycle.

Grid and refinement
-------------------

Node (i, j) sits at pixel (16i, 16j), so a 1280 x 960 frame has 81 x 61 nodes
and a 160 x 96 frame has 11 x 7. Each node collects the 16 x 16 pixels nearest
to it, clipped at the frame edge, and node row j is complete after line
16j + 7.

Luma saturates at 255, so the sum of a node's 256 luma values fits 16 bits.
ST holds two banks of 81 band accumulators of 64 bits each. One bank fills
while the refinement reads the other. The statistics own the ST port whenever
they need it, because the stream cannot wait. A refinement read that loses is
repeated in the next cycle.

The refinement works once per node row and trails the statistics by two rows.
When row j completes, it forms the raw transmission of row j, the box means and
a, b of row j - 1, and the second box mean of row j - 2, which it writes to the
store. RB0 keeps the luma and raw transmission of two node rows, and RB1 keeps a
and b of two node rows. Both divisions (dark / A and cov / (var + eps)) go
through the one divider. At about 40 cycles a node, a node row of 81 nodes
needs about 3,300 cycles against a band of 16 lines x 1,600 clocks = 25,600
cycles.

After the last line of a frame, the last two node rows are finished and the
atmospheric light is filtered. This flush sets the minimum vertical blanking,
which the specification gives per frame size. A coefficient set is the grid of
af, bf and node luma together with the light that made it. The set made from
frame n recovers frame n + 1, which is the fixed lag of one frame. After reset
or a change of frame size, frame 0 only measures the light, frame 1 is refined
with it, and frame 2 is the first recovered frame.

Every node of a frame is written once to RB0 and once to RB1, and read twice
from each. The low seven address bits of ST, RB0 and RB1 hold a node column
below NX.

Grid store and window
---------------------

A 64-bit store word holds two horizontally adjacent nodes, each as af (12
bits), bf (12 bits) and luma (8 bits). A node row takes 41 words at linear
address 41j + k, and the macro is the address divided by 512. The full frame
uses 61 x 41 = 2,501 of the 2,560 words.

The store is updated in place. The window reads store row r for the last time
in line 16r + 15, and the refinement writes that row again after line
16r + 39, so 24 lines separate the last read from the next write. Prefetch
reads win the store port. A refinement write waits in a two-entry buffer, and
the refinement stalls while the buffer is full.

A store read takes four cycles from ``pf_valid`` to ``pf_rvalid``. The
request is registered at the macro inputs, the macro samples it, and its data
out is registered as it stands in a capture register beside the macro, since
it arrives 6.4 ns after the clock at the slow corner. Beside each capture
register sits a one-hot hit bit, set when the word came from a read of that
macro. In the fourth cycle ``pf_data`` takes the AND-OR of the five captured
words with their hit bits, so a word whose macro was not read is zero. Only
one read is issued per cycle, and at most one hit bit is set. We first used a
3-bit select register and a 5:1 multiplexer there, whose select fanned out to
320 inputs in both macro rows and missed setup by 1.63 ns on the routes.

The window holds ``WINDOW_DEPTH`` / 2 node columns of each of the two node rows
around the current line, as a ring over columns. A prefetched word fills two
entries through the two write ports. The four read ports give the taps (i, j),
(i + 1, j), (i, j + 1) and (i + 1, j + 1) for i = x / 16. Each tap reads only
its own row (taps 0 and 1 row j, taps 2 and 3 row j + 1) through a
``WINDOW_DEPTH`` / 2-way multiplexer, which is 8-way at 16 entries. The read
takes one cycle from the column register at s1 to the operand register at r2.
We first planned one multiplexer over all entries per tap. A tap never needs
the other row, so the narrower multiplexer is smaller and shorter.

Within a line the window needs one store word per 16 pixels (two nodes of one
row per word, two rows), well below one read per cycle. The first columns of a line are fetched in the horizontal
blanking, which must be at least 16 cycles. A pixel that needs a column the
window does not hold is a window error, and the frame passes through from there
on.

The window requests a store word of a row only within ``WINDOW_DEPTH`` / 4
words of the word of the last pixel that read its taps in the line (word 0
before the first pixel of a line).

Pixel pipeline
--------------

The pipeline advances every cycle. The valid bit and the sync marks travel with
the data, so the latency is exactly 18 cycles and gaps in ``vi_valid`` reach the
output unchanged. The formatter allows up to 20 cycles, so two cycles are left.

======== ========================================================= ============
Stage    Work                                                      Clock
======== ========================================================= ============
s0       input register at the west pins                           ``clk``
s1       qualified pixel, column and line, active bank at sof      ``clk``
r2       luma and dark value, window read of the four taps         ``clk``
r3       range and bilinear weights, af x Y                        ``clk_pix``
r4       tap weights, tap transmissions                            ``clk_pix``
r5       byte products of weight x transmission of each tap, sum   ``clk_pix``
         of weights
r6       weighted sum of the eight byte products, T0 x sum of      ``clk_pix``
         weights
r7       clamp of the denominator                                  ``clk_pix``
r8       leading one, normalized mantissa, seed lookup             ``clk_pix``
r9       byte products of m x r0                                   ``clk_pix``
r10      g and 65536 - g                                           ``clk_pix``
r11      byte products of r0 x (65536 - g)                         ``clk_pix``
r12      Newton step r1, rounding and saturation                   ``clk_pix``
r13      byte products of the sum of weights x r1, channel         ``clk_pix``
         differences
r14      gain shift, rounding and saturation                       ``clk_pix``
r15      byte products of (I - A) x gain, three channels           ``clk_pix``
r16      add A, rounding, clamp, pass-through select               ``clk_pix``
r17      output register at the east pins                          ``clk``
======== ========================================================= ============

Every wide multiply takes two stages. The first forms the products of the high
and low bytes of one operand, and the second adds them with the rounding and
saturation that follow. At 120 MHz each multiply had a stage of its own, but
at the slow corner a 16 x 16 multiply with its final add took 6.3 to 6.8 ns of
gates, more than the 5.5 ns of gates that a register-to-register stage has at
150 MHz (see Timing budgets). The stages for the split came from work that
needs less than a cycle: the leading one and the seed lookup now share r8, and
the offset and the pass-through select share r16. The latency stays 18 cycles.
The clamp comes before the reciprocal and every range-table entry is at least
1, so the reciprocal never sees zero, a negative value or a value below 4,096.

Per-frame values (the recovery flag, the light of the coefficient set and the
active bank fields) are sampled at r2 or later. The active bank changes at the
edge that moves the sof pixel into s1, so a pixel at s1 must not sample them.

Clocks, resets and test
-----------------------

``clk`` is the pixel clock at 150 MHz (6.666 ns) or 120 MHz (8.333 ns), by
speed grade, and ``pclk`` the APB clock at 50 MHz (20 ns), asynchronous to
each other. In scan shift both run at 25 MHz.

Each reset asserts asynchronously and is released through a two-flop
synchronizer in its own domain. Configuration crosses from ``pclk`` to ``clk``
as a bank held stable under a request and acknowledge handshake, and status
returns the same way. Only the request and acknowledge bits go through
``dhz_sync``. The banks are sampled after the synchronized request arrives, so
their paths are bounded by a maximum delay rather than timed as synchronous.

The clock gates stand in a row where the trunk enters the logic band, each
taking the trunk directly, so that no gate sits inside a balanced tree or
behind another gate. Two stop whole datapaths while they idle:

================ ==================================== ==========================================
Gate             Clocks                               Enable
================ ==================================== ==========================================
``u_gate_grid``  refinement, divider, airlight         ``grid_busy``, ``row_ready``, frame start
                                                       and frame end
``u_gate_pix``   pixel datapath r3 to r16             ``lu_valid`` or ``pix_busy``
================ ==================================== ==========================================

The enables are ORs of register outputs. The gates take the clock about 1.7 ns
before the flops that launch their enables (0.5 ns against 2.2 ns in the budget
below), so the enable path loses that much of its cycle. At 150 MHz it keeps
6.666 - 1.7 - 0.25 - 0.45 (clock to output) - 0.2 (setup) = 4.07 ns, about
3.9 ns after the derate, which is ample for one OR gate.

Since release 1.3 the registers that load rarely have gates of their own in
place of a hold path: each register loads on every edge of its gated clock,
and the gate's enable is the load condition that was the register's enable.
A hold path costs a multiplexer or its equal in gates at every bit (about
27 um2 at synthesis), and the register's clock pin and its part of the tree
toggle in every cycle whether it loads or not.

======================================= ======= ======= ====================================
Registers                               Bits    Gates   Enable
======================================= ======= ======= ====================================
active configuration bank (frame)       195     1       frame start
pending configuration bank (``clk``)    195     1       request taken
status snapshot (``clk``)               68      1       snapshot sent
window entries, two rows of four words  512     8       word arrives for that row and slot
grid store write buffer, two slots      152     2       push into that slot
statistics write word                   64      1       merge cycle
hold configuration bank (``pclk``)      195     1       commit or defaults reload
APB configuration registers (``pclk``)  194     8       write of that register
======================================= ======= ======= ====================================

The ``clk`` gates join the row at the band entry, and each gets a drive
buffer and a root of its own like the two above, so that its registers
arrive with the other register branches. These gates take the trunk
through a row buffer on each side (``clk_gate_row_west``,
``clk_gate_row_east``), and the free branch's feed takes the west one, so
that the band entry drives eight loads: the two datapath gates, whose large
trees are the latest branches, the two rows and the feeds of GS2, GS3, GS4
and ST. With every gate directly on the band entry, its 25 loads were split
into four groups, which made GS4's clock 0.15 ns later, and its capture
registers, which must follow it by the read's lead, reached 2.76 ns at the
clock-tree stage (record trial-13). The branch balance also now adds only
whole delay buffers that keep a branch at or below the latest mean, since
rounding to the nearest buffer let each round raise the target by up to a
buffer's delay. The ``pclk`` gates are sinks of the
``pclk`` tree, each with a tree of its own below it. A gate on a register of
the grid or pixel datapath would sit behind ``u_gate_grid`` or ``u_gate_pix``
and pass the 2.7 ns insertion cap, so those registers keep their hold paths.

In functional mode the grid clock is stopped from the frame start until node
row 0 completes, and from the light update at the end of the flush until the
next frame start, apart from at most four cycles after each of these events.
The pixel clock is stopped once 18 cycles have passed without an accepted
pixel.

Scan uses ten chains, kept apart by domain. Chains 0 to 8 hold the ``clk``
flops and chain 9 the ``pclk`` flops. The nine ``clk`` chains are balanced by
flop count and stitched in placement order. ``test_mode`` holds both reset
synchronizers released and the clock gates open. The scan ports exist in the
RTL and are tied off there, so the RTL, the netlist and the LEF carry the same
ports.

In place-1 the chains hold 5,232 scan flops (``sg13g2_sdfrbpq_1``). Chains 0
to 8 have 525 or 526 flops each, and chain 9 has 506. On each synchronizer the
first stage sits on the chain right ahead of the second.

Floorplan
---------

The outline is a rectangle of 1.25:1 (width to height) at 53% starting
utilization, counted as standard cells plus macros over the core. We set die
and core explicitly with a small margin and no power ring. The die, not the
core, carries the 1.25:1 ratio, because the die is what the LEF gives the chip.

The macro area follows from the macro sizes.

=========== =================== ============ ===== ============
Macro       Size (um)           Area (um2)   Count Total (um2)
=========== =================== ============ ===== ============
512x64      784.48 x 191.34     150,102      5     750,512
256x64      784.48 x 118.78     93,181       1     93,181
256x48      596.48 x 118.78     70,850       2     141,700
all                                          8     985,392
=========== =================== ============ ===== ============

With the 614,659 um2 of cells from the flow's synthesis (place-1), the core
area is (985,392 + 614,659) / 0.53 = 3,019,000 um2. The die is built at
1,965.60 x 1,572.48 um (1.2500) and the core at 1,945.44 x 1,549.80 um, with
margins of 10.08 um in x and 11.34 um in y. The core snaps to whole rows, so
the starting utilization is 53.07% (place-1). Each 10% of extra cell area adds
about 36 um to the width and 29 um to the height.

The RTL is frozen at commit 0177ee9, the change of the grid store's read merge.
Its synthesis (run rc-1) gives 610,337 um2 of standard cells and 985,392 um2 of
macros. At 53% and 1.25:1 the same derivation gives a core of (985,392 +
610,337) / 0.53 = 3,010,810 um2, and after snapping to rows and sites the same
outline as before: die 1,965.60 x 1,572.48 um (3,090,867 um2, 1.2500), core
1,945.44 x 1,549.80 um from (10.08, 11.34), 52.93% starting utilization. The
flow settings hold these as fixed numbers (``DIE_AREA``, ``CORE_AREA``), so no
later synthesis or repair setting can move them. From freeze on, an RTL change
needs a reason from a report, a review finding or a failing test.

Release 1.0 is commit e2f0875, and ``make signoff`` from a clean checkout of
it (run rel-6) gives SIGNOFF PASS with every part of it passing. Release 1.1
is commit 4b2a63a, which adds antenna diodes at the input ports and at gates
near the antenna limit, and ``make signoff`` from a clean checkout of it (run
rel-7) gives SIGNOFF PASS with every part passing.
Release 1.2 is commit 2707bcb, the 150 MHz grade on a new RTL freeze
(e11026b) and one new layout: ``make signoff`` from a clean checkout (run
rel-9) gives SIGNOFF PASS for ``dhz`` and ``dhz150`` with every part
passing, and ``signoff run --release`` passes for both.

The macros stand in two rows at the north edge and two at the south edge, flush
with the west and east core edges. Each south inner macro sits one 90 um
channel above the outer macro on its own side (ST above RB0, RB1 above GS4).

====== ======== ============ ====== ============ ===============================
Macro  Type     Row          Side   Orientation  Pins face
====== ======== ============ ====== ============ ===============================
GS0    512x64   north outer  west   R0           south, into the north channel
GS1    512x64   north outer  east   R0           south, into the north channel
GS2    512x64   north inner  west   R0           south, into the logic band
GS3    512x64   north inner  east   R0           south, into the logic band
RB0    256x48   south outer  west   MX           north, into the south channel
GS4    512x64   south outer  east   MX           north, into the south channel
ST     256x64   south inner  west   MX           north, into the logic band
RB1    256x48   south inner  east   MX           north, into the logic band
====== ======== ============ ====== ============ ===============================

In R0 the signal pins of these macros lie on the bottom edge on Metal2, so MX
turns them to the north. The macros block Metal1 to Metal4, and Metal5 runs
east to west. No signal can therefore cross a macro from north to south, and
every vertical connection uses a central gap.

Heights of the macro rows, from the core edges inward:

* north: 191.34 + 90 + 191.34 = 472.7 um (outer row, north channel, inner
  row)
* south, east: 191.34 + 90 + 118.78 = 400.1 um (GS4, south channel, RB1)
* south, west: 118.78 + 90 + 118.78 = 327.6 um (RB0, south channel, ST)
* logic band: 1,549.80 - 472.7 - 400.1 = 677 um, from y = 411.46 um to
  1,088.46 um (place-1)

ST therefore stands 72.56 um lower than RB1, and the band reaches down to it at
the west. A level south inner row would have left a channel of 162.6 um above
RB0.

Widths of the central gaps (place-1):

* north rows: 1,945.44 - 2 x 784.48 = 376.5 um
* south rows: 1,945.44 - (596.48 + 784.48) = 564.5 um

Every macro has a 10 um halo, made by cutting the rows. The channels hold the
registers beside the macro pins, in 17 rows each and 20 rows between RB0 and ST
(place-1). Their signals leave through the central gaps. The north gap carries
the registered data and controls of GS0 and GS1 (about 140 signals each) and
the clock trunk. On Metal2 and Metal4 at a pitch of 0.48 um it offers about
1,570 vertical tracks, so these signals need under a fifth of them. In the
channel itself, the 140 signals of one macro run on Metal3 and Metal5, which
give about 420 horizontal tracks across 90 um.

The logic band runs west to east between the inner rows. The input registers
and the statistics are placed at the west, the refinement in the middle beside
both gaps, the window and the upsampler east of the middle, and the recovery
and output registers at the east. The APB registers and the synchronizers sit
in the south central gap beside their pins.

Each SRAM's capture registers are placed against their own macro. The
placement stage finds them by netlist query, as the flops whose D input an
``A_DOUT`` pin drives directly or through one buffer, so no instance name is
written into the scripts. Before global placement every such flop is put in
the first rows beyond the halo, under the pin that feeds it, and held fixed
while the rest of the design is placed. It is released afterwards so that the
legalizer and the resizer may still move and size it.

=========== ================== ===== ===========================
Macro       Capture registers  Rows  Distance from its pin (x)
=========== ================== ===== ===========================
GS0 to GS4  64 each            2     at most 0.47 um
ST          64                 2     at most 0.47 um
RB0         17                 2     at most 0.45 um
RB1         36                 2     at most 0.47 um
=========== ================== ===== ===========================

RB0 and RB1 use only part of their 48 output bits. The registers are 16.8 um
wide and the ``A_DOUT`` pins are about 12 um apart, so two rows hold them.
With them in place the worst ``A_DOUT`` wire is 5.6 fF at placement
(route-3), against 106.6 fF and 19 pins over the 64 fF limit in rel-1.

The rows that hold the capture registers, and each channel between an outer
macro's pin edge and the inner macro across it, carry soft placement
blockages:

* north channels, west and east: x from 10.08 to 794.56 um and from 1,171.04
  to 1,955.52 um, y from 1,292.76 um to the capture rows at 1,349.46 um
* south channel, west: x from 10.08 to 606.56 um, y from 151.20 to 207.90 um
* south channel, east: x from 1,359.04 to 1,955.52 um, y from 223.02 to
  279.72 um

Global placement keeps other logic out of them, because a net from a channel
to the band has to detour through a central gap round both macros. The
legalizer may still use them, so the tie cells of the macros' BIST and
byte-mask pins, clock buffers and repair buffers sit beside the pins. After
detailed placement the four channels hold 5, 5, 6 and 16 cells (north west,
north east, south west, south east), against 41, 220, 464 and 306 in rel-1
(route-3).

Note that OpenROAD's global placer counts every placement blockage against
each placement region, so fences and blockages cannot be used together. A
fence of 2 to 5 rows per macro failed with GPL-0304 for this reason, which is
why the capture registers are placed by script.

======================== ========== =========================================
Pins                     Edge       Place
======================== ========== =========================================
``vi_*`` (33)            west       middle of the logic band
``vo_*`` (33)            east       middle of the logic band
``clk``, ``rst_n``       north      middle, at the north gap
APB with ``pclk`` (83)   south      middle, at the south gap
test (22)                south      middle, beside APB
======================== ========== =========================================

Power grid
----------

The grid has three levels, and TopMetal2 is left to the chip.

* Metal1 rails, 0.44 um wide, along every row edge.
* Vertical TopMetal1 stripes, 2.2 um wide, one VSS and one VDD every
  75.6 um. The first VSS stripe is centred 13.6 um from the west core edge and
  each VDD stripe 7.2 um east of its VSS stripe. The stripes are the block's
  supply pins. Every rail joins every stripe of its net through a via stack
  (Via1 to TopVia1).
* Horizontal Metal5 straps, 2.0 um wide, in VSS and VDD pairs every 151.2 um
  (40 rows). Each strap joins every stripe of its net through TopVia1.

Metal5 runs east to west like the rails, so a strap cannot cross a rail. Each
pair therefore lies between rails, in the middle of two adjacent rows (centred
1.89 um above a row edge), and the rails' via stacks pass beside it. The straps
reach the rails through the stripes. A strap laid on top of a rail would be
joined to it by one via array along its whole length, and that array closes
Metal2 to Metal4 under the strap.

Each SRAM has a macro grid of Metal5 stripes, 1.8 um wide, one VDD and one VSS
every 20 um. They cross the macro's vertical Metal4 pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) and rise to the TopMetal1 stripes. The core straps
stop at the macro grids.

Current
~~~~~~~

We size the grid for a bound of 0.38 W, about 7.6 times the workload's
power.

================================ ============== ==============================================
Figure                           Value          Source
================================ ============== ==============================================
power, bench workload            49.9 mW        sign-off power run whole3 on rel-1, typical
power, bound                     0.38 W         report_power on rel-1, routed and extracted,
                                                typical, input activity 0.2 propagated
current at the bound             0.32 A         at 1.2 V
area outside the macros          2.03 mm2       3.015 mm2 core less 0.985 mm2 of macros
current density J                0.16 uA/um2    bound over that area
allowed drop                     36 mV          3% of 1.2 V, on each rail
================================ ============== ==============================================

The bound is an overestimate. Activity propagated from the inputs grows
through the arithmetic, and some gates reach tens of transitions a cycle. The
same database gives 0.116 W with an activity of 0.2 on every net.

Each element of the grid at the bound, with resistances and current limits
(DCCURRENTDENSITY) from the technology LEF:

================================= ============ ============ ==========
Element                           Current      Limit        Drop
================================= ============ ============ ==========
TopMetal1 stripe, 75.6 um column  18.5 mA      33 mA        see below
via stack, rail to stripe         90 uA        2 mA         1.6 mV
Metal1 rail between two stacks    45 uA        0.44 mA      0.26 mV
Metal5 strap, to an unfed stripe  0.45 mA      4 mA         1.8 mV
================================= ============ ============ ==========

* A via stack feeds 75.6 um of one rail, which serves 7.56 um of rows, so it
  carries J x 75.6 x 7.56 = 90 uA. Via1 to Via4 have five cuts each at 20 ohm
  and TopVia1 has two at 4 ohm, which gives 18 ohm.
* A rail carries 1.2 uA/um at 0.307 ohm/um. Fed at both ends 75.6 um apart,
  it drops 0.26 mV in the middle.
* The stripe's own drop depends on where the chip feeds it. It carries
  11.9 uA/um at 9.5 mohm/um, so fed at points P apart it drops
  1.14e-7 x P^2 / 8 volts. Fed only at its north and south ends (P = 1,550 um)
  it would drop 34 mV, nearly the whole allowance. The chip's TopMetal2 straps
  must therefore cross the block at most 500 um apart, which keeps this part
  under 3.6 mV.
* A strap carries current only where neighbouring stripes are fed unequally.
  In the worst case we size for, a 151.2 um stripe segment loses its own feed
  and draws J x 75.6 x 151.2 = 1.8 mA from the straps at its two ends, 0.45 mA
  from each side of each strap. A 2.0 um strap (0.052 ohm/um) then drops
  1.8 mV over 75.6 um. The width is set by the TopVia1 array of two cuts at
  each crossing, not by the current.

With the stripes fed along their length, the drop inside the block at the
bound is therefore about 2 mV (0.16%) where the cells are spread evenly.
Clusters of clock buffers and registers draw several times the mean, and the
sign-off run whole3 on rel-1 found 1.36 mV on VDD and 1.46 mV on VSS (0.11%
and 0.12%) at the workload's power, with the earlier grid that had no Metal5
straps. The 3% limit is measured from the TopMetal1 pins.

Metal5 tracks
~~~~~~~~~~~~~

A 2.0 um strap keeps 0.24 um from a signal wire, so each pair closes about 13
of the 360 Metal5 tracks in its 151.2 um, or 3.6% of the layer in the logic
band. The band holds five pairs. The SRAM grid covers 18% of Metal5 over the
macros, and the rest is left to the east-west signals that cross them. A
pitch of 75.6 um would double the straps' share for no drop that the block
needs.

Measured (run grid-1)
~~~~~~~~~~~~~~~~~~~~~

At placement, OpenROAD's analyze_power_grid with an activity of 0.2 on every
net (88 mW, typical corner) gives a mean drop of 0.15 mV on either rail, with
the TopMetal1 pins as sources. Fed only at the stripe ends, the mean rises to
3.8 mV. Removing the Metal5 straps from the same placement changes neither
figure by more than 1%. The worst nodes at placement (18 mV on VDD) sit at the
pixel clock gate, which drives its whole gated clock net before the tree is
built.

On the routed layout of grid-1 the straps removed 2.5% of the Metal5 routing
resources of the die. That layout was routed without the timing repairs of the
global-route stage. Global routing ended with no overflow and the router with
no violation, in about as many passes as for rel-1. Sign-off on it passed
grid, routing and the main DRC deck. At the workload's 49.98 mW the static
drop was 1.35 mV on VDD (0.11%) and 1.10 mV on VSS (0.09%), both at clock
buffers, with the TopMetal1 pins as sources.

Clock tree
----------

The clock enters at the middle of the north edge. The trunk runs down the north
gap into the band, where the two clock gates sit, and branches from there to
the flops and the macro clock pins. The north channel is fed straight from the
trunk in the north gap. The tree is built by script, with the gates ahead of
the balanced part so that a gate adds no level below it.

Every flop and macro clock pin must see at most 2.7 ns of insertion delay on
``clk``, to match the tone mapper and the formatter. The budget at the slow
corner is as follows.

============================================== ===========
Segment                                        Delay (ns)
============================================== ===========
pin to band entry, trunk repeaters             0.5
clock gate (``sg13g2_slgcp_1``)                0.5
repeaters and three or four fanout-8 levels    1.2
sum                                            2.2
with the 5% late derate                        2.31
left against the 2.7 ns cap                    0.39
============================================== ===========

The gate figure is the Liberty delay of ``sg13g2_slgcp_1`` at a heavy load
(0.33 to 0.47 ns at 39 to 65 fF), rounded up. The farthest sinks are the
capture registers of GS4 at the east end of the south channel, about 2.3 mm of
route from the pin. They are ungated, so the extra wire uses the time that a
gate takes on other branches. A gate placed below the balanced part, or a tree
with the stock 200 um buffer spacing, misses the cap. These delays are estimates
from the Liberty tables, and the insertion script checks them on the clock-tree
and final databases.

The buffers of the hand-built trunk, the roots, the split and the delay
buffers are named after their place in the tree (``clk_trunk_band``,
``clk_free_root``), and each drives a net of the same name with ``_net``
appended. A net that shares its driver's name is read as a pin of that
instance in SPEF and in the written netlist, which left 16 clock nets without
parasitics in rel-1. The final stage stops if any net shares an instance's
name.

The tree builder inserts repeaters every 400 um on long branches
(``CTS_BUF_DISTANCE_UM``), and the same length bounds unbuffered clock wires
afterwards. The kit's usual 50 to 200 um does not fit a 2 mm block under a
2.7 ns insertion cap. On the same placement (route-3) a distance of 200 um
gave a worst sink arrival of 3.97 ns and a mean of 3.43 ns on the ungated
branch at the clock-tree stage, against 2.63 and 2.42 ns at 400 um, since
every 200 um piece of the trunk and of the SRAM branch gets another buffer
(SRAM clock 2.23 against 1.30 ns). At 400 um the slowest register clock pin
sees 94 ps of slew at the slow corner on estimated wires.

A tree wire that must detour round a macro can break the 150 ps limit at
the typical corner. In release 1.1 the capture registers of the two south
channels were fed from tree buffers in the band, and one of GS4's saw 237 ps
of clock slew after routing (sign-off run rc3 on route-3) until the ECO stage
moved it to another leaf buffer. Release 1.2 gave each south channel a root
of its own. Since release 1.3 the capture registers of every SRAM, those
whose D its ``A_DOUT`` drives directly or through buffers, take a root of
their own beside them (``clk_capture_gs4_root``, ``clk_grid_capture_rb0_root``),
fed from the end of the SRAM's own feed, so that each macro takes one load
on the trunk. The capture roots are balanced with the other register roots
first (section SRAM leads below).
The tree builder moves the driver of each root net it is given onto the
centre of the root's sinks, and clones it where the sinks spread. In
release 1.1 that left the trunk, the free branch and the grid gate's drive
as wires of 520 to 650 um, which ``repair_clock_nets`` then split with
buffers of its own inside the hand-built part (``wire14989``, ``wire14995``
and ``wire14996`` on rel-7's worst path). Every register root is now placed
at the centre of its sinks and held fixed while the tree is built, and the
route from each source to its root gets ``sg13g2_buf_16`` repeaters
(``*_feed_N``) at equal spacing of at most 340 um, 0.85 of the tree's
400 um. No repair buffer is left on a hand-built net. Each SRAM clock pin
has its own root beside the pin (section SRAM leads).

SRAM leads
~~~~~~~~~~

An SRAM's read takes 6.4 ns from its clock pin at the slow corner, so the
pin must lead the macro's own capture registers by about 1 ns at 150 MHz,
and it must lead the registers that drive its inputs by about 1 ns for the
macro's input hold (section SRAM hold). In release 1.2 the SRAM roots were
balanced against the mean arrival of all register branches, and the capture
registers sat in the large band and north trees. Those arrived earlier than
the mean, so after routing GS4 led its capture registers by only 0.72 ns and
every grid-store macro's read was short by up to 0.11 ns; the ECO stage then
put 453 clock buffers in front of 273 capture registers (run rel-9).

Since release 1.3 the clock-tree script sets each SRAM's lead over its own
capture registers from the read's timing, at the slow corner on the placed
tree:

1. The SRAM root is delayed by whole ``sg13g2_buf_4`` steps (0.14 ns) as
   long as it still leads the register branches by 1.0 ns and its read keeps
   a margin of 0.3 ns, which covers what routing costs a read after the
   placement estimate.
2. A read still under that margin delays the SRAM's capture roots instead,
   by as many steps as it lacks.

So the lead is built in the tree, and the ECO stage is expected to skew no
capture register (it keeps the step as a guard and the record gives its
count). The insertion script reports each SRAM's clock arrival, the earliest
arrival of its capture registers, the lead between them, the worst setup
slack of its read and the lead that the read needs (the lead less that
slack), and fails if a lead is below its need. On rel-9's detailed-route
database, before the ECO's skew buffers, it fails on the grid-store macros
(record leads-1). RB0 and RB1 sit 1.3 to 1.6 mm from the grid gate and lead
the register branches by less than 1.0 ns, which hold repair makes up on
their inputs.

Parasitic estimates
~~~~~~~~~~~~~~~~~~~

The platform's layer capacitances come from small designs. In this block
Metal5 carries the dense east-west runs over the macros, and the extraction
of rel-1 gave it about 0.17 fF/um (0.15 to 0.19 by net group) against the
platform's 0.086 fF/um. Nets routed mostly on Metal5 therefore read 1.8 times
their global-route capacitance once extracted, and a gate that met its slew
limit at global route missed it by up to 2.1 ns after routing. Global route
therefore estimates with 0.17 fF/um on Metal5. With that value the median
long net matches extraction, and one in ten still reads 20 to 30% more, so
slew and capacitance are repaired at global route with a 25% margin, and
setup with the 0.4 ns margin.

SRAM hold
~~~~~~~~~

The SRAM inputs need a long hold time. From the Liberty tables, at about
0.1 ns of clock slew and a sharp data edge:

============= ============================ ==============================
Pin           Hold, slow 1.08 V 125 C      Hold, fast 1.32 V -55 C
============= ============================ ==============================
A_DIN         1.03 to 1.09 ns              0.40 to 0.42 ns
A_ADDR        0.89 to 0.92 ns              0.36 to 0.38 ns
A_MEN, A_WEN  0.45 to 0.47 ns              0.20 to 0.23 ns
============= ============================ ==============================

The upper figures are the 256x48 macros. A scan flop (``sg13g2_sdfrbpq_1``)
gives at least 0.31 ns from clock to output at the slow corner and 0.15 ns at
the fast corner. Rather than add two delay cells to each of the 573 SRAM inputs
(1,146 cells), we take the macro clock pins from an earlier point of the tree.
The early margin E that hold needs at the slow corner is

    E = 1.09 + 0.05 - 0.95 x 0.31 + 0.05 = 0.90 ns

where 0.05 ns is the hold uncertainty, 0.95 the early derate on the launch and
the last 0.05 ns the derate on the clock branches that the two pins do not
share. We set E to 1.0 ns at the slow corner, which leaves 0.1 ns. Clock buffers
are about twice as fast at the fast corner (``sg13g2_buf_8`` 0.12 against
0.24 ns at the same load), so E there is about 0.5 ns against a need of
0.42 + 0.05 - 0.95 x 0.15 + 0.03 = 0.36 ns. The slow corner binds. RB0 and RB1
take their early clock from the grid gate's branch. Note that the SRAM fast view
is characterized at -55 C and the cell fast view at -40 C.

The early clock costs the SRAM inputs 1.0 ns of setup time and gives the same
to the capture of the SRAM outputs.

Speed grades
------------

The block ships in two speed grades from one layout. The 60 fps product runs
``clk`` at 120 MHz and the 75 fps product at 150 MHz, both with the same
1280 x 960 frame and 1,600 x 1,250 clocks per frame. The sign-off limits give
the 150 MHz period as 6.666 ns, rounded down, since a limit's period is the
longest allowed. We build the layout at 6.666 ns and sign it off twice, as
``dhz`` with the 120 MHz limits and as ``dhz150`` with the 150 MHz limits. A
layout that meets ``dhz150`` meets every timing bound of ``dhz``, because
the two differ only in the functional period of ``clk``.

The pixel budgets stay at 3.75 ns in and 3.35 ns out at both grades. The tone
mapper and the formatter connect flop to flop, so their clock to output, the
chip wire and the tree skew do not shrink with the period. The port registers
sit at the pins, so 6.666 - 3.75 - 0.25 = 2.67 ns inside is ample. APB, shift
mode, the insertion cap, uncertainties, OCV, IR drop and layers are the same
at both grades.

The SDC takes the period of ``clk`` from ``CLK_PERIOD_NS`` (8.333 ns when it
is unset). The flow and ``dhz150`` set 6.666 ns, ``dhz`` leaves it unset. The
crossing bounds stay at 8.333 ns. A bank is loaded at least two ``clk``
cycles before the synchronized request samples it, so 8.333 ns is within the
time that it has to settle at 150 MHz too.

On the release 1.1 layout, 475 setup endpoints had less than 1.667 ns of slack
at the slow corner, so they fail at 6.666 ns. A synthesis at 6.666 ns and its
placement (run grade-1) put the misses in four places, and we cured each at
its cause:

* The refinement multiplier had 7.7 ns of operand select and multiply in one
  cycle. Its operands now have registers of their own, so the select and the
  multiply each take a cycle, and every product is used two cycles after the
  phase that selects its operands. The node step grows from 35 to 38 cycles,
  and the lanes use the products and the divider's quotient at the phases in
  the table below. The useful-skew buffers that the ECO stage put on the
  product registers are gone.
* The refinement's lane flags (``a_on``, ``b_new``, ``c_fresh`` and the
  rest) compared ``k`` and ``v`` with the frame size in front of every
  accumulator select. They are now registered from the next step position.
  Only the first cycle of a frame sees the old frame's size in them, and the
  work of the old frame is abandoned in that cycle.
* The divider compared the dividend with the divisor behind the dividend's
  adder. The overflow flag is now decided in the first iteration from the
  registered operands. The quotient is read only once it is valid.
* In the pixel path each wide multiply had a stage of its own, and the four
  16 x 16 multiplies of the reciprocal and the gain took 6.3 to 6.8 ns of
  gates. Every wide multiply now spans two stages (see Pixel pipeline). The
  latency stays at 18 cycles, so the formatter's fixed sync delay and the
  bench's latency check hold for both grades.

==================== ======== ================================================
Refinement phase     Cycle    Work
==================== ======== ================================================
statistics read      0        waits for the ST grant
row buffer reads     1, 2     upper and middle rows; divider start for P at 2
column sums          3 to 11  products selected at 4 to 9, used at 6 to 11
window shift         12       lane B column into its three-column window
box sums             13 to 15 SI, SP, SII, SIP over three columns
variance, covariance 16 to 19 SI x SI selected at 16, SI x SP at 17, EPS at 19
P                    20       OMEGA x quotient selected at 18
divider start for a  21       quotient valid at 34
a, b9                34 to 37 a x SI selected at 35, b9 at 37
==================== ======== ================================================

Lane C (second box mean, Horner steps, store word) keeps its phases. With 38
cycles a node, three flush rows of a 160 x 96 frame take 3 x 15 x 38 = 1,710
cycles and of a 1280 x 960 frame 3 x 85 x 38 = 9,690 cycles, both inside the
vertical blanking that the specification requires.

The selects of the box sums (``acc_a``, ``acc_b``) are registers loaded
from the next phase, so the box-sum adders start from a flop rather than
from the phase counter's compares (1.34 ns at the slow corner from the
counter's output to the select of the 19-bit adder in rel-16, whose worst
setup path at 150 MHz it was). They reset with the phase counter, and the
assertion ``a_ab_select`` checks in every bench cycle that they equal the
decode of the phase.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers, so the
insertion delay does not consume them. The port registers must stay close to
that mean.

==================== ============== ============== ==========================================
Path                 150 MHz        120 MHz        Derivation
==================== ============== ============== ==========================================
``clk``              6.666 ns       8.333 ns       setup uncertainty 0.25 ns, hold 0.05 ns,
                                                   5% OCV early and late on cells and nets
``pclk``             20 ns          20 ns          setup uncertainty 0.6 ns, hold 0.05 ns
shift mode           40 ns          40 ns          on both clocks
pixel input          2.67 ns        4.33 ns        period - 3.75 (outside) - 0.25, to the
                                                   input registers
pixel output         3.07 ns        4.73 ns        period - 3.35 (outside) - 0.25, from the
                                                   output registers
APB                  9.4 ns         9.4 ns         20 - 10 (outside, each way) - 0.6
SRAM inputs          4.43 ns        6.1 ns         period - 0.25 - 1.0 (early clock) - 0.45
                                                   (clock to output) - 0.54 (``A_MEN``
                                                   setup), for logic and wire, before derate
SRAM read, 512x64    0.44 ns        2.1 ns         period + 1.0 - 0.25 - 1.05 x 6.45 (clock
                                                   to ``A_DOUT``) - 0.2 (setup), for the
                                                   wire to a capture register with no logic
                                                   in front
SRAM read, 256x48    about 1.65 ns  about 3.3 ns   as above, clock to ``A_DOUT`` 5.30 ns
SRAM read, 256x64    about 1.77 ns  about 3.4 ns   as above, clock to ``A_DOUT`` 5.19 ns
window read          6.42 ns        8.08 ns        period - 0.25, for the column register,
                                                   slot lookup, buffered select, 8-way
                                                   multiplexer and operand register. About
                                                   4 ns is expected from the Liberty delays
clock insertion      2.7 ns         2.7 ns         at most, on ``clk`` to every flop and
                                                   macro clock pin
==================== ============== ============== ==========================================

A register-to-register stage at 150 MHz has
6.666 - 0.25 - 0.45 (clock to output) - 0.2 (setup) = 5.77 ns, which leaves
about 5.5 ns of gates after the 5% late derate. The pixel pipeline and the
refinement were checked against this figure.

``apb_prdata`` is registered in the setup phase, and ``apb_pready`` and
``apb_pslverr`` come from registers, so the 9.4 ns inside the block carries
only wire and buffering. Without the early clock the SRAM read would keep about
1.1 ns for the wire at 120 MHz and miss by about 0.56 ns at 150 MHz.

The flow platform's SRAM Liberty writes the ``A_DOUT`` max_capacitance as
6.4e-14, where the PDK's own SRAM library writes 0.064 (pF). The resizer stops
on the platform's value, so the flow reads copies of those files made under
``build/`` with 0.064. Sign-off reads the PDK's library, which needs no
correction, so neither the SDC nor the sign-off settings carry an entry for
these pins.

Placement (place-1) was timed at the slow corner with ideal clocks and
estimated parasitics.

=============== ========= =====================================================
Check           place-1   Worst paths
=============== ========= =====================================================
setup WNS       -0.13 ns  ``u_upsample`` weight r4 to product r5 (w x t
                          multiply), ``u_frame`` active bank to ``u_refine``
                          accumulator, ``u_refine`` phase to Horner
setup TNS       -0.25 ns
hold WNS        -0.66 ns  SRAM ``A_DIN`` pins, before the clock tree
=============== ========= =====================================================

Closure
~~~~~~~

Release 1.2 is built at 6.666 ns (runs route-150-2 and rel-9). After
routing and extraction only the SRAM reads of GS4 are short, by about
0.11 ns on some hundred capture registers, because the macro's clock pin
leads its registers by 0.72 ns instead of 1.0 ns (section Clock tree). The
ECO stage mends the last misses on the routed database, in two rounds, each
on a fresh extraction scaled per corner as sign-off scales it:

* a register clock pin over 150 ps of slew moves to a nearby leaf buffer of
  its net (none needed it in rel-9, since the south channels have roots of
  their own),
* an SRAM capture register under the 0.2 ns setup margin from its macro,
  whose own paths have over 1 ns to spare, whose D pin holds by over 0.5 ns
  and whose clock arrives before 2.5 ns, gets one clock buffer in front of
  its clock pin, about 0.1 ns at the slow corner (273 registers in the first
  round and 180 in the second in rel-9). No other register is skewed. The
  refinement multiplier, which needed six such buffers in release 1.1, has a
  cycle of its own. Since release 1.3 the tree builds each SRAM's lead over
  its capture registers (section SRAM leads), and the layouts of rel-16 and
  rel-17 have no skew buffer.
* an SRAM input over 90% of its view's slew limit at the slow corner (0.5952
  ns) gets a ``sg13g2_buf_4`` just outside the macro's halo in front of the
  pin. rel-11 failed sign-off on two such inputs (GS0 ``A_DIN[14]``,
  0.618 ns), which the earlier rule left to the macro's own limit; on its
  routed database the rule finds those two and two more. In rel-17 no SRAM
  input needs the buffer, and the worst reads 0.515 ns at sign-off (GS3
  ``A_DIN[54]``).
* a signal net with a standard-cell pin over 95% of the slew limit, or over
  a capacitance limit, gets a ``sg13g2_buf_4`` beside its driver that takes
  over its loads. In route-150-2 one store AND-OR output, a
  ``sg13g2_nand3_1`` driving 198 fF over 380 um, broke the slew limit
  (2.663 against 2.507 ns). ``repair_design`` did not mend it in this
  session, since it judges its buffers on wire-load models once the SPEF is
  read, and it added two capacitance misses (record route-150-3). In rel-9
  no net needed the buffer.
* setup is sized without pin swaps, buffer removal or cloning, whose changed
  nets no longer fit the extracted parasitics, and hold gets delay cells.
* an input whose cumulative antenna ratio exceeds 70% of the limit at an
  SRAM pin, or 90% at a standard-cell pin, before its driver joins gets a
  diode beside the pin. The macro abstracts understate the metal and gate
  inside the macro, and the kit's deck reads standard-cell gates up to 0.4%
  above ``check_antennas`` (records antenna-1 and antenna-3). In rel-12 the
  strict reading of the deck gave 206.98 behind GS2's ``A_ADDR[5]``, where
  ``check_antennas`` read 136.40, 1.52 times less, so since commit f0b00c9
  the share of an SRAM pin is 50%. Since commit baffba2 the margin is also
  judged again after each round's detailed route, and diodes are added and
  routed until no pin is over its share (records rel-12 and eco-14). In
  rel-17, 24 of the 45 margin diodes sit on SRAM pins, no pin is over its
  share after routing, and the strict antenna check passes.
* every input port that drives a gate gets a diode beside its pin, so that
  the chip's wire to the pin cannot charge the gates behind it.

The flow's final report gives setup +0.047 ns at the slow corner and hold
+0.052 ns at the fast corner, and sign-off (run rel-9, release 1.2) reads
the same: setup +0.047 ns at 150 MHz (+1.714 ns at 120 MHz), from the
refinement's phase counter into its accumulator, hold +0.052 ns, and no
electrical miss.

Size
----

We count cells without fill and physical cells. The hierarchical Yosys
synthesis (synth-hier-1, ``make unit-cells``) maps each unit to the slow
library without buffering. The planned figures are those of the first size
estimate, with the window at 16 entries, and some cover a group of units.

+------------------------------------+-----------+----------------------+
| Unit                               | Planned   | synth-hier-1         |
+====================================+===========+======================+
| ``dhz_window``, 16 entries         | 2,500     | 2,815                |
+------------------------------------+-----------+----------------------+
| ``dhz_upsample``                   | 12,000    | 11,264               |
+------------------------------------+           +----------------------+
| ``dhz_recover``                    |           | 8,980                |
+------------------------------------+-----------+----------------------+
| ``dhz_refine``                     | 4,000     | 5,936                |
+------------------------------------+           +----------------------+
| ``dhz_divider``                    |           | 610                  |
+------------------------------------+-----------+----------------------+
| ``dhz_stats``                      | 2,100     | 1,146                |
+------------------------------------+           +----------------------+
| ``dhz_airlight``                   |           | 1,131                |
+------------------------------------+-----------+----------------------+
| ``dhz_grid_store``                 | 1,500     | 1,211                |
+------------------------------------+-----------+----------------------+
| ``dhz_luma``                       | not       | 736                  |
|                                    | counted   |                      |
+------------------------------------+-----------+----------------------+
| ``dhz_frame``                      | 2,500     | 849                  |
+------------------------------------+           +----------------------+
| ``dhz_apb``                        |           | 919                  |
+------------------------------------+           +----------------------+
| ``dhz_cdc``                        |           | 1,742, plus six      |
|                                    |           | 2-cell synchronizers |
+------------------------------------+-----------+----------------------+
| top, with two reset synchronizers  | not       | 99 + 8               |
| and two clock gates                | counted   |                      |
+------------------------------------+-----------+----------------------+
| block                              | 24,600    | 37,458 and 8 macros  |
+------------------------------------+-----------+----------------------+

The planned 12,000 for upsample and recover includes the pixel delay line that
they carry. The planned block figure leaves out the 7,000 cells first planned
for the clock tree, repair and ties, which this synthesis does not make. At 32
entries the same synthesis gave 39,823 cells, with 5,105 in the window
(synth-hier-1), so each 16 entries of depth move the count by about 2,400. We
set ``WINDOW_DEPTH`` to 16, the end of its range nearest the planned 31,000,
and the count is still above it. The two main causes are these:

* upsample and recover hold about 2,950 partial-product bits, not 2,300
* the refinement keeps about 890 flops of three-column windows and capture
  registers

The flow's synthesis (place-1) gives 42,879 standard cells once ABC's buffers
are removed, ties included, with a cell area of 614,659 um2. Placement adds
5,146 repair buffers, and the tie grouping below adds 817 tie cells, for
48,842 placed cells and no physical cells (place-1). The corrected planned
size is therefore about 43,000 cells after synthesis and 49,000 placed, with
the function whole. The clock tree and hold repair will add to the placed
count.

Tie cells are grouped so that each serves up to 8 neighbouring loads within
100 um, which gives 677 tie-high and 142 tie-low cells in place-1. Most
tie-high loads are the reset pins of flops that have no reset.

Corrected size at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sheet's estimate is about 31,000 standard cells. With ``WINDOW_DEPTH``
at 16, the end of its range, the release 1.3 RTL gave 41,282 logic cells
after synthesis and 50,843 placed cells (sign-off figures ``logic_cells``
and ``placed_cells`` of run rel-12), so the corrected planned size is about
41,300 cells after synthesis and 50,800 placed, as the specification (Size)
states. The layout of rel-17 has 41,162 and 51,545, within 2% of it. By
unit, from the same
synthesis settings with the hierarchy kept (``make area-tables``, record
area-1; not optimized across units, so its total is higher):

=================================== ========= ==================
Unit                                Cells     Area (um2)
=================================== ========= ==================
``dhz_upsample``                    13,830    162,975
``dhz_recover``                     10,940    139,403
``dhz_refine`` with its divider     7,736     106,618
``dhz_window``                      2,227     49,485
``dhz_airlight``                    1,340     18,567
``dhz_grid_store``                  1,304     37,609
``dhz_stats``                       1,288     22,053
``dhz_cdc``                         1,231     31,725
``dhz_luma``                        1,103     12,902
``dhz_apb``                         945       16,996
``dhz_frame``                       712       18,499
top, reset synchronizers, gates     150       2,940
sum                                 42,806    619,772
=================================== ========= ==================

Placement adds about 9,500 to 10,500 cells to the flat netlist: scan and tie cells,
the clock tree, repair, hold buffers and antenna diodes.

Area and power recovery (release 1.3)
-------------------------------------

The 150 MHz pipeline of release 1.2 filled the fixed outline to 53.77% at
the start. Release 1.3 is a new RTL freeze (a73ee51) and one new layout on
the outline, pins, macros, function and latency of release 1.2, to be
signed off in both configurations, and recovers area and power at their
cause. Its first release run (rel-11) failed sign-off only on the slew at
two SRAM data inputs, which the ECO stage now buffers (section Closure). The
current layout is that of run rel-17, ``make signoff`` from a clean checkout
of 8187966, whose RTL raises ``ev_frame_end`` only when line H-1 reaches
column W-1 and registers the refinement's box-sum selects (section
Speed grades). It gives SIGNOFF PASS in both configurations, and the
project's strict antenna check passes on it (section Closure). Release 1.3
is not signed off yet.

The area by unit and cell class (record area-1) showed flops at 43% of the
synthesized area, and 2,863 of the 5,557 flops with a load enable, each bit
with a hold path. The largest groups load rarely: the four 195-bit
configuration banks, the 512 bits of window entries, the store's write
buffer, the status snapshot and the statistics write word. These 1,575 bits
now have clock gates of their own (section Clocks, resets and test) and no
hold path. That took the synthesized area from 635,682 to 611,155 um2, a
starting utilization of 52.95% on the fixed outline, and it stops the clock
of those registers in every cycle where they do not load. Booth encoding
of the multiplies would have saved only about 7,400 um2 on this RTL, whose
wide multiplies are already split into byte products, and is not used.

Each SRAM's clock leads its own capture registers by what its read needs,
built in the tree (section SRAM leads), so the ECO stage skews no capture
register. The figures of the layout are in the runs table (rel-17).

The routed cell area is 843,767 um2, 21,161 um2 below rel-9's 864,928 um2.
The release 1.3 goal of at least 23,100 um2 below rel-9 (Design review,
Review of the area and power recovery) is therefore missed on rel-17. The
earlier layout of rel-12 met it at 25,768 um2. The difference lies mainly
in more repair at global route, with 1,197 buffers inserted and 1,654 cells
resized in the first pass against 900 and 1,297 in rel-12; the synthesized
area is 609,295 um2 against rel-12's 611,155 um2.

The power of the sustained workload at 150 MHz is 54.56 mW, 22.6% below
rel-9's 70.51 mW (43.80 mW at 120 MHz). The clock network takes 25.64 mW
against 33.91 mW in rel-9, and the registers 20.24 against 27.81 mW. Setup
at 150 MHz is +0.161 ns (+1.828 ns at 120 MHz), in the recovery unit from
``half_r13`` into ``gain_r14``. The path from the refinement's phase
counter into ``acc_b``, which was the worst in rel-9 and rel-16, no longer
has the phase compares in it. On another machine rel-16's commit missed it
by 0.010 ns (record repro-1), so a margin of less than about 0.1 ns at
150 MHz does not carry from one machine to the next.
