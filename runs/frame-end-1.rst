frame-end-1: the frame-end bench before and after 9e96e98
=========================================================

A frame whose line ``H-1`` ended with an early ``vi_eol`` raised EARLY at the
next ``vi_sof``, however long the vertical blanking. The frame stage raised
its frame end event at the early ``vi_eol``, but the statistics raise the row
event of the last node row only from the segment that closes on column
``W-1`` of line ``H-1``. The refinement started its flush on the frame end
event, waited for a row event that never came, and kept ``flush_busy`` set
until the next frame start, which was then counted as early. An early
``vi_eol`` on an earlier line, or a long line ``H-1``, gave no EARLY.

Closing the last segment at the early ``vi_eol`` would not do, because an
early ``vi_eol`` at a column ``x`` with ``x mod 16`` of 8 to 10 closes a
segment within four cycles of the one before it, which the merge pipeline
cannot take (assertion ``a_segment_spacing``). Commit 9e96e98 raises the
frame end event only when line ``H-1`` reaches column ``W-1``, so the flush of
a frame that ends early never starts. Such a frame has a line error, loads no
``Af`` whether or not its flush runs, and the frame after it passes through,
as before. Frames that miss the row event of an earlier node row already
left the flush unstarted.

``tb/dhz_frame_end_tb.sv`` plays the sequence at 160 x 96 (``VBMIN`` 2,624):
frames 0 and 1, an early frame as control (a ``vi_sof`` 100 cycles after a
frame, which must read EARLY), then for 16 columns (0, 7, 8, 9, 10, 15, 16,
23, 24, 100, 151, 152, 158 and three from the seed) a frame whose line 95
ends early, ``VBMIN`` + 20,000 idle cycles with ``ERRORS`` cleared, and a
normal frame whose ``ERRORS`` is read 30 pclk cycles after its ``vi_sof``.
It also checks STATUS per frame, ``FRAME_COUNT`` and the output marks at 18
cycles. ``tests/run_frame_end.sh`` builds it at window depths 16 and 48, and
``make check-bench`` runs it.

On the RTL of da4c838 (``RTL_DIR`` set to that tree)::

  window_depth=16,seed=3         5.81 s  BENCH FAIL frame end: 16 errors
      ERROR t=970503700 cycle=116451 x=0: ERRORS 00000004 30 pclk cycles after vi_sof, expected 00000000
      ERROR t=1464383700 cycle=175712 x=7: ERRORS 00000004 30 pclk cycles after vi_sof, expected 00000000
  window_depth=48,seed=3         7.80 s  BENCH FAIL frame end: 16 errors
  NOTE control: ERRORS 4 at the early start, 4 after it
  NOTE x=0: ERRORS 1 after the frame, 4 at the next start; 15200 of 15200 pixels recovered

On 9e96e98::

  window_depth=16,seed=3         5.59 s  BENCH PASS
  window_depth=48,seed=3         6.66 s  BENCH PASS

============================== ============= =============
Case                           da4c838       9e96e98
============================== ============= =============
early frame (control)          EARLY         EARLY
line 95 ends early, 16 columns EARLY, 16 of  no EARLY
                               16
the rest of the bench          pass          pass
============================== ============= =============

The bench does not compare recovered pixels with the model (the locked bench
and its vectors do), and it plays no stray pixels after the early ``vi_eol``
and no line errors on lines other than ``H-1``.
