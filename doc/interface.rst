Odivelas-DHZ interface
======================

The block has a pixel stream in and out on ``clk``, an APB slave on ``pclk``
and the scan ports. Every output is driven straight from a register, and no
path runs from an input to an output without one.

Ports
-----

============== ===== ===== ========================================================
Port           Dir   Width Description
============== ===== ===== ========================================================
clk            in    1     pixel clock, 120 MHz or 150 MHz by speed grade
rst_n          in    1     clk-side reset, active low, asynchronous assertion
vi_valid       in    1     input pixel valid
vi_sof         in    1     first pixel of a frame (read with vi_valid)
vi_eol         in    1     last pixel of a line (read with vi_valid)
vi_rgb         in    30    R 29:20, G 19:10, B 9:0
vo_valid       out   1     output pixel valid, 18 cycles after vi_valid
vo_sof         out   1     first pixel of a frame, low when vo_valid is low
vo_eol         out   1     last pixel of a line, low when vo_valid is low
vo_rgb         out   30    recovered pixel, zero when vo_valid is low
pclk           in    1     APB clock, 50 MHz, asynchronous to clk
presetn        in    1     APB reset, active low, asynchronous assertion
apb_psel       in    1     APB select
apb_penable    in    1     APB access phase
apb_pwrite     in    1     APB write
apb_paddr      in    12    byte address, bits 1:0 ignored
apb_pwdata     in    32    write data
apb_prdata     out   32    read data, valid while apb_pready is high
apb_pready     out   1     access completes
apb_pslverr    out   1     access refused, valid while apb_pready is high
test_mode      in    1     test mode: reset synchronizers released, clock gates open
scan_en        in    1     scan shift enable
scan_in        in    10    scan chain inputs, chains 0 to 8 on clk, 9 on pclk
scan_out       out   10    scan chain outputs
============== ===== ===== ========================================================

In functional use ``test_mode`` and ``scan_en`` are tied low and ``scan_in``
is don't care. ``scan_out`` is defined only in test mode. In functional mode
each bit shows the last flop of its chain, and some chains end on flops
without a reset, so ``scan_out`` is not defined after reset and must not be
read then.

APB timing
----------

Every access takes a setup phase and at least one access phase. The slave
decodes the address and registers the read data in the setup phase, so an
ordinary access completes in its first access phase with no wait state. A
commit waits as described below. An access phase whose setup phase the slave
did not see (it was in reset then) gets one wait state. Reserved bits read as
zero and ignore writes.

An access to an address outside the map completes with ``apb_pslverr`` high,
reads zero and changes nothing. A write outside a field's range completes with
``apb_pslverr`` high and leaves the register unchanged. A write to a read-only
register completes without error and changes nothing. A read of ``COMMIT``
returns zero and commits nothing.

Registers
---------

=========== ============= ====== ============ ============================================================
Address     Name          Access Reset        Fields
=========== ============= ====== ============ ============================================================
0x000       ID            RO     0x44485A01   block identifier and version
0x004       CTRL          RW     0x00000001   0 ENABLE (recovery on)
0x008       FRAME_SIZE    RW     0x03C00500   10:0 WIDTH, 25:16 HEIGHT
0x00C       FILTER        RW     0x001A00F3   7:0 OMEGA, 23:16 T0
0x010       ALPHA         RW     0x00000020   8:0 ALPHA
0x014       EPS           RW     0x00001440   19:0 EPS
0x018       RANGE0        RW     0x375A8CFF   entries 0 to 3, 8 bits each, entry 0 in 7:0
0x01C       RANGE1        RW     0x040A1220   entries 4 to 7
0x020       RANGE2        RW     0x01010203   entries 8 to 11
0x024       RANGE3        RW     0x01010101   entries 12 to 15
0x030       COMMIT        WO     n/a          any write commits the configuration
0x040       STATUS        RO     0x00000000   0 BUSY, 1 CLK_READY, 2 RECOVERING, 3 AF_VALID
0x044       FRAME_COUNT   RO     0x00000000   31:0 frames accepted since rst_n
0x048       AIRLIGHT      RO     0x00000000   29:20 R, 19:10 G, 9:0 B of Af, zero while AF_VALID is clear
0x04C       ERRORS        RW1C   0x00000000   0 LINE, 1 SHORT, 2 EARLY, 3 WINDOW
=========== ============= ====== ============ ============================================================

Field ranges, checked on every write:

========== ====================================================
Field      Accepted values
========== ====================================================
WIDTH      160 to 1280, a multiple of 16
HEIGHT     96 to 960, a multiple of 16
OMEGA      0 to 255 (units of 1/256)
T0         16 to 255 (units of 1/256)
ALPHA      0 to 256 (units of 1/256)
EPS        1 to 1,048,575
RANGE      every entry 1 to 255
========== ====================================================

A write to CTRL, FRAME_SIZE, FILTER, ALPHA, EPS or a RANGE register changes only
the APB register. It reaches the pixel path after a commit, at a frame start.
Reading a configuration register returns the written value, committed or not.

STATUS fields:

* BUSY: a configuration transfer to the clk side is under way. It clears at
  most 8 ``clk`` cycles plus 6 ``pclk`` cycles after a commit completes, with
  ``rst_n`` released.
* CLK_READY: the clk side is out of reset and holds a fresh configuration. It
  is set at most 12 ``clk`` cycles plus 10 ``pclk`` cycles after the release
  of ``rst_n``, with ``pclk`` running and ``presetn`` released.
* RECOVERING: the current frame, or in the blanking the last frame, started
  with recovery on. A line or window error later in the frame does not clear
  it.
* AF_VALID: the filtered atmospheric light holds a value

The reset value of STATUS holds only for RECOVERING and AF_VALID. BUSY and
CLK_READY are read directly on the pclk side, so ``presetn`` alone does not
clear them. RECOVERING, AF_VALID, FRAME_COUNT, AIRLIGHT and the error flags
come with the status snapshot.

Requests that meet
------------------

=================================================== ======================================================
Case                                                Outcome
=================================================== ======================================================
configuration write while a transfer is under way   the APB register changes at once; the transfer carries
                                                    the hold bank, which holds the last commit
commit while a transfer is under way                waits with apb_pready low until the transfer ends,
                                                    then loads the hold bank and starts a new transfer
commit while the clk side is in reset               completes at once with apb_pslverr, nothing changes
commit waiting when the clk side enters reset       completes with apb_pslverr, nothing changes
commit and a vi_sof in the same window              see the specification, Configuration: the frame uses
                                                    either the old or the new bank, never a mixture
status read during a status snapshot copy           returns the old or the new value of that register
ERRORS write-1-to-clear in the cycle that the same  the new flag wins, so the flag stays set
flag arrives
statistics and refinement on the ST memory          the statistics win; a refused refinement read is
                                                    retried in the next cycle, and the stream never waits
prefetch and refinement write on the grid store     the prefetch read wins; the write waits in a two-entry
                                                    buffer, and the refinement stalls while it is full
=================================================== ======================================================
