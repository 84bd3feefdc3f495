Odivelas-DHZ specification
==========================

Odivelas-DHZ removes haze from the camera stream between the tone mapper and
the output formatter. It measures dark-channel statistics of every frame on a
grid of nodes 16 pixels apart, refines a transmission map on that grid with a
guided filter, and recovers every pixel of the next frame from the refined
grid. The block is one flat level, ``dhz``, on IHP SG13G2. It comes in two
speed grades from one layout, with ``clk`` at 120 MHz or at 150 MHz, and the
function is the same at both.

This document defines the function exactly. The Python model in
``model/dhz_model.py`` implements it, and the RTL is bit-exact against the
model. Ports and registers are in the interface specification
(``doc/interface.rst``).

Notation
--------

All arithmetic is on integers. ``>>`` is an arithmetic shift right (floor
division by a power of two, also for negative values). ``//`` is floor
division. ``rnd(x, n)`` is ``(x + 2**(n-1)) >> n``, that is rounding half up
after a shift by ``n``. ``clamp(x, lo, hi)`` limits ``x`` to the range. Every
product that is scaled down is rounded with ``rnd``.

Frame and grid
--------------

A frame has width ``W`` and height ``H`` from the active configuration, with
``W`` in 160 to 1280 and ``H`` in 96 to 960, both multiples of 16. Pixel
``(x, y)`` has ``0 <= x < W`` and ``0 <= y < H``, sent in raster order.

The grid has ``NX = W/16 + 1`` columns and ``NY = H/16 + 1`` rows of nodes.
Node ``(i, j)`` sits at pixel ``(16i, 16j)``. A 1280 x 960 frame has 81 x 61
nodes, a 160 x 96 frame 11 x 7.

Pixel ``(x, y)`` belongs to the statistics of node ``((x+8) >> 4, (y+8) >> 4)``.
Interior nodes collect 16 x 16 pixels, edge nodes 8 x 16 or 16 x 8 and corner
nodes 8 x 8. ``count(i, j) = cx(i) * cy(j)`` with ``cx(i) = 8`` for ``i = 0``
or ``i = NX-1`` and 16 otherwise, and ``cy`` alike. Node row ``j`` is complete
after line ``min(16j + 7, H - 1)``.

Pixel values
------------

RGB is 10 bits a channel, packed R in bits 29:20, G in 19:10, B in 9:0. For
each accepted pixel:

* luma ``Y = min(255, (77*R + 150*G + 29*B + 512) >> 10)``, 8 bits
* dark value ``D = min(R, G, B)``, 10 bits

Statistics
----------

For every node of a frame the block collects:

* ``dmin``, the least ``D`` of its pixels (10 bits)
* ``ysum``, the sum of ``Y`` of its pixels (16 bits, at most 65,280)
* the brightest pixel: the ``Y`` and RGB of the first pixel in raster order
  with the greatest ``Y``

The node luma is ``L(i, j) = (ysum + count/2) >> log2(count)``, 8 bits.

Atmospheric light
-----------------

The measured atmospheric light ``Am`` of a frame is the RGB of the brightest
pixel of the node with the greatest ``dmin``. Of several nodes with the same
``dmin`` the first in raster order of nodes wins.

The block keeps a filtered light ``Af`` (three 10-bit channels). At the end of
each frame that completes without error:

* if ``Af`` holds no value since reset or a size change, ``Af = max(Am, AMIN)``
  channel by channel
* otherwise ``Af = max(AMIN, (Af*(256 - ALPHA) + Am*ALPHA + 128) >> 8)``
  channel by channel

``AMIN`` is 64. ``ALPHA`` is 0 to 256 from the configuration. An all-black
frame therefore gives ``Af = (64, 64, 64)`` and no division by zero.

Raw transmission
----------------

The refinement of frame ``n`` uses ``Ar``, the value of ``Af`` at the start of
frame ``n``, and ``Aref = min(Ar.R, Ar.G, Ar.B)``, which is at least 64.
For each node:

* ``q = min(256, ((dmin << 8) + (Aref >> 1)) // Aref)``
* ``P = 256 - rnd(OMEGA * q, 8)``

``P`` is the raw transmission in units of 1/256, from 1 to 256. ``OMEGA`` is
0 to 255 from the configuration.

Guided filter on the grid
-------------------------

The guide is the node luma ``I = L(i, j)``. Box sums run over the 3 x 3 nodes
around ``(i, j)``. A neighbour outside the grid takes the value of the nearest
node inside it (edge replication), so every sum has nine terms:

* ``SI = sum(I)``, ``SP = sum(P)``, ``SII = sum(I*I)``, ``SIP = sum(I*P)``
* ``varN = 9*SII - SI*SI``, which is never negative
* ``covN = 9*SIP - SI*SP``, signed
* ``den = varN + EPS``, where ``EPS`` is 1 to 2**20 - 1 from the configuration
* ``qa = min(2047, ((abs(covN) << 8) + (den >> 1)) // den)``
* ``a = qa`` if ``covN >= 0``, else ``-qa``, signed, units of 1/256
* ``b9 = SP - rnd(a * SI, 8)``, signed, nine times ``b`` in units of 1/256

The sums are kept whole, so rounding never makes the variance negative and
``den`` is at least ``EPS``.

The second pass takes the 3 x 3 box sums of ``a`` and ``b9`` with the same
edge replication:

* ``Sa = sum(a)`` and ``Sb = sum(b9)``
* ``af = clamp((Sa * 116508 + 2**19) >> 20, -2048, 2047)``, about ``Sa/9``
* ``bf = clamp((Sb * 207126 + 2**23) >> 24, -2048, 2047)``, about ``Sb/81``

The grid store keeps ``af``, ``bf`` and ``L`` of every node. A node entry is
32 bits: ``af`` in bits 31:20, ``bf`` in 19:8 and ``L`` in 7:0.

Per-pixel recovery
------------------

For pixel ``(x, y)`` let ``i = x >> 4``, ``j = y >> 4``, ``fx = x & 15`` and
``fy = y & 15``. The four taps are the nodes ``(i, j)``, ``(i+1, j)``,
``(i, j+1)`` and ``(i+1, j+1)``, numbered 0 to 3, all inside the grid.

* bilinear weights ``wb0 = (16-fx)*(16-fy)``, ``wb1 = fx*(16-fy)``,
  ``wb2 = (16-fx)*fy``, ``wb3 = fx*fy``, which add up to 256
* range weight ``R_k = RANGE[abs(Y - L_k) >> 4]`` from the 16-entry range
  table, whose entries are 1 to 255
* tap weight ``w_k = wb_k * R_k`` (16 bits)
* tap transmission ``t_k = rnd(af_k * Y, 8) + bf_k`` (signed, 13 bits)
* ``SW = sum(w_k)``, at least 256
* ``SWT = sum(w_k * t_k)``, signed
* ``den = max(SWT, T0 * SW)``, where ``T0`` is 16 to 255 from the
  configuration, so ``den`` is at least 4,096

The reciprocal of ``den`` uses a 256-entry seed and one Newton step:

* ``e`` is the position of the leading one of ``den``, 12 to 27
* ``m = den << (15 - e)`` if ``e <= 15``, else ``den >> (e - 15)``, so
  ``32768 <= m < 65536``
* ``k = (m >> 7) & 255``
* ``r0 = SEED[k]``, with ``SEED[k] = (2**25 + (513 + 2k) // 2) // (513 + 2k)``
* ``g = rnd(m * r0, 16)``
* ``r1 = min(65535, rnd(r0 * (65536 - g), 15))``

The gain is ``G = min(65535, rnd(SW * r1, e - 4))``, which is ``4096 * 256 *
SW / den`` to within the reciprocal's error. Each channel ``c`` of the output
is

* ``J_c = clamp(rnd((I_c - Ar_c) * G, 12) + Ar_c, 0, 1023)``

where ``I_c`` is the input channel and ``Ar`` is the light that the
coefficient set was made with.

Coefficient sets and the one-frame lag
--------------------------------------

A coefficient set is the grid of ``af``, ``bf`` and ``L`` that the refinement
of one frame writes, together with the light ``Ar`` that it used. The set made
from frame ``n`` recovers frame ``n+1``. The configuration values are taken from different frames. ``OMEGA`` and
``EPS`` are those of frame ``n``, which makes the set, and ``ALPHA`` is that of
the frame whose end updates ``Af``. ``T0``, the range table and ``ENABLE`` are
those of frame ``n+1``, which is recovered. A frame with ``ENABLE`` clear is
still refined and still updates ``Af``.

A frame that starts without a value in ``Af`` is refined with
``Ar = (64, 64, 64)``, and its result is never used.

Frame ``n+1`` is recovered when

* frame ``n`` started with a value in ``Af``, and
* frame ``n`` completed without error, and its refinement finished before the
  start of frame ``n+1``, and
* ``ENABLE`` is set in frame ``n+1``'s configuration.

Otherwise frame ``n+1`` passes through unchanged, with the same latency. After
reset or a change of frame size, frame 0 only measures ``Am`` and loads
``Af``, frame 1 is refined with that value, and frame 2 is the first recovered
frame. A frame with an error loads no ``Af``, so the frame after it passes
through, and the one after that is recovered again if its predecessor was
clean.

Refinement schedule
-------------------

The refinement runs once per node row and lags two rows behind the
statistics. When node row ``j`` completes, the block computes ``L`` and ``P``
of row ``j``, ``a`` and ``b9`` of row ``j-1``, and writes ``af``, ``bf`` and
``L`` of row ``j-2`` to the grid store. After the last line of a frame, rows
``NY-2`` and ``NY-1`` are finished and ``Af`` is updated. This flush must end
before the next ``vi_sof``.

The pixel pipeline reads store row ``r`` for the last time in line ``16r +
15``, and the refinement writes it again after line ``16r + 39``, so the store
is updated in place.

Stream timing
-------------

The pipeline advances every cycle. ``vo_valid``, ``vo_sof`` and ``vo_eol``
follow ``vi_valid``, ``vi_sof`` and ``vi_eol`` exactly 18 cycles later, for
every accepted pixel, and gaps in ``vi_valid`` reappear at the output. When
``vo_valid`` is low, ``vo_sof``, ``vo_eol`` and ``vo_rgb`` are low too. The
throughput is one pixel a cycle with no limit on line length within ``W``.

The input must leave these gaps, counted in cycles with ``vi_valid`` low:

* horizontal blanking of at least 16 cycles between the last pixel of a line
  and the first pixel of the next, so that the coefficient window can fetch
  the first nodes of the line
* vertical blanking of at least ``VBMIN = 64*NX*3 + 512`` cycles between the
  last pixel of a frame and the next ``vi_sof``, for the refinement flush
  (2,624 cycles at 160 x 96 and 16,064 at 1280 x 960)

Frame format and errors
-----------------------

Pixels are accepted only inside a frame. A frame starts with an accepted
``vi_sof``. Until the first ``vi_sof`` after reset, and after a frame has
ended, pixels without ``vi_sof`` are ignored and do not reach the output. The
block checks every accepted frame:

* a line whose ``vi_eol`` does not come on pixel ``W-1``, or that runs past
  ``W`` pixels without one, is a line error
* a ``vi_sof`` before line ``H-1`` has ended is a short frame; the old frame
  ends there, and the new one starts
* a ``vi_sof`` while the refinement flush is still running is an early frame;
  the flush is abandoned and the new frame starts
* an underrun of the coefficient window (horizontal blanking too short) is a
  window error

A line error or window error ends recovery for the rest of the frame. The
pixel at which the error is found (the pixel with the early ``vi_eol``, the
pixel at column ``W-1`` without one, or the pixel whose taps are missing) and
every later pixel of the frame pass through unchanged, with their own marks.
An early ``vi_eol`` ends its line, and the next pixel starts the next line. A
line that runs long ends at its pixel ``W-1``. On line ``H-1`` either one ends
the frame, so the next ``vi_sof`` raises no short-frame error. After a long
line before line ``H-1``, the block ignores further pixels until the next
``vi_sof``, and because that frame never reached its last line, the next
``vi_sof`` also raises a short-frame error. A line cut short by a ``vi_sof``
is no line error. Each error sets its flag in the ``ERRORS`` register. A frame
with a line, short or window error is an errored frame for the sequence above.
An early frame is not an errored frame itself. The frame whose flush it cut
short loses its set and its ``Af`` update, so the early frame passes through
and the one after it can be recovered.

``FRAME_COUNT`` counts accepted frames, the current one included.

Configuration
-------------

Software writes the configuration registers on APB and makes them effective
with a write to ``COMMIT``. The commit copies the registers into the hold bank
and starts a request and acknowledge handshake that copies the hold bank into
the pending bank on the clk side. At every accepted ``vi_sof`` the pending
bank is copied into the active bank, which the frame uses from its first
pixel. A commit therefore takes effect at the first ``vi_sof`` that the block
samples at least 12 clk cycles plus 4 pclk cycles after the commit's access
phase completes. A frame that starts between the end of the commit's setup
phase and that time may use either configuration.

A commit that arrives while a transfer is still under way waits with
``apb_pready`` low until that transfer ends. A commit while the clk side is in
reset completes at once with ``apb_pslverr`` and changes nothing, and so does
a commit that is waiting when the clk side enters reset.

A frame whose active width or height differs from the previous frame's is a
size change. It discards ``Af`` and the coefficient set, and the sequence
restarts at frame 0.

Resets
------

``rst_n`` and ``presetn`` assert asynchronously and are released through a
two-flop synchronizer in their own domain. Each must stay low for at least 4
cycles of its own clock. ``test_mode`` holds both synchronizers released.

``rst_n`` alone clears the clk side: the pixel pipeline, the statistics, the
refinement, ``Af``, the coefficient set, the pending and active banks (to the
defaults) and the status counters. The output is low from the assertion on.
After release the clk side asks the pclk side for a fresh copy of the hold
bank and ignores ``vi_sof`` until that copy has reached the pending bank; the
first accepted frame is then frame 0. The APB registers, ``ERRORS`` and the
hold bank keep their values. While ``rst_n`` is low, ``CLK_READY`` reads 0 from
two pclk cycles after the assertion, and the registers that come with the
status snapshot keep the last one. Until ``CLK_READY`` is set again, a commit
may be refused as in reset.

``presetn`` alone clears the APB registers to their defaults and clears
``ERRORS``. The hold bank has no reset; after release the pclk side loads it
with the defaults as soon as no transfer is under way, and transfers it to the
clk side. The defaults take effect as after a commit, at the first ``vi_sof``
that the block samples at least 12 clk cycles plus 10 pclk cycles after the
release. The pixel stream runs on without a break. The registers that come
with the status snapshot read zero until the next status transfer. A flag
raised during ``presetn``, or in the 20 pclk cycles before it, may be set
after the release.

An APB access whose setup phase fell in the last cycle of ``presetn``'s
synchronizer is answered with one wait state.

``pclk`` may stop while the pixel stream runs. The pixel path runs on, and
from 20 pclk cycles after ``pclk`` restarts, the status registers are again at
most 20 pclk cycles old.

Status
------

The clk side sends a snapshot of its status to the pclk side by a second
handshake, repeated whenever the previous one has ended, so the status
registers are at most 20 pclk cycles old. A snapshot is copied into the status
registers in one pclk cycle, so each register read is whole, but two reads in
sequence may come from different snapshots.

Size
----

The requirements' sheet estimates about 31,000 standard cells placed. The
window depth is 16 entries, the end of its range of 16 to 48 nearest that
estimate, and the count is still above it. The planned size is therefore
corrected from the measured count of release 1.3 (release run rel-12): about
41,300 logic cells after synthesis (41,282, sign-off figure
``logic_cells``) and 50,800 placed (50,843, ``placed_cells``), with the
function whole. By unit, from the same synthesis settings with the hierarchy
kept (record area-1; not optimized across units, so the sum is higher than
the flat count):

=================================== =========
Unit                                Cells
=================================== =========
upsampler                           13,830
recovery                            10,940
refinement with its divider         7,736
coefficient window                  2,227
airlight                            1,340
grid store                          1,304
statistics                          1,288
clock-domain crossing               1,231
luma                                1,103
APB registers                       945
frame timing                        712
top, reset synchronizers, gates     150
sum                                 42,806
=================================== =========

Placement adds about 9,500 cells to the flat netlist: scan and tie cells,
the clock tree, repair, hold buffers and antenna diodes.
