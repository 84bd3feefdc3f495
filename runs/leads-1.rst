leads-1: the insertion script's SRAM lead table fails on a short read
=====================================================================

Since release 1.3 the insertion script (``make check-insertion``,
``flow/scripts/clock_insertion.tcl``) also reports, for every SRAM, its
clock pin's arrival, the earliest arrival of its capture registers (those
whose D its ``A_DOUT`` drives, directly or through buffers), the lead
between them, the worst setup slack of the read, and the lead that the read
needs (the lead less that slack), all at the slow corner, and fails if a
lead is below its need.

To see it fail, it ran on rel-9's detailed-route database, before the ECO
stage put its skew buffers on the store's capture registers (``make
check-insertion BUILD=... INSERTION_DB=.../5_2_detail_route.odb``), with
the release 1.3 script::

  SRAM                            clock  capture     lead    slack     need
  u_refine.u_rb0.u_macro          1.635    1.954    0.319    0.744   -0.426
  u_refine.u_rb1.u_macro          1.524    2.204    0.680    1.083   -0.403
  u_stats.u_st.u_macro            1.114    1.852    0.738    1.243   -0.505
  u_store.u_gs0.u_macro           1.056    1.976    0.919    0.083    0.836
  u_store.u_gs1.u_macro           1.068    1.934    0.866    0.032    0.834
  u_store.u_gs2.u_macro           1.112    1.886    0.774   -0.041    0.815 FAIL lead below the read's need
  u_store.u_gs3.u_macro           1.127    2.018    0.890    0.063    0.828
  u_store.u_gs4.u_macro           1.227    1.933    0.706   -0.114    0.820 FAIL lead below the read's need
  FAIL 2 SRAM leads below what their reads need
  make: *** [Makefile:116: check-insertion] Error 1

The grid-store reads need a lead of 0.82 to 0.84 ns over their own capture
registers at 150 MHz after routing, and in rel-9 GS2 and GS4 had less. The
256x48 and 256x64 reads (RB0, RB1, ST) need none. The script also fails
where a macro has no clock arrival, capture register or read path.
