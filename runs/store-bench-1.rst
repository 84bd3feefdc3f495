store-bench-1: a unit bench of the grid store for the reset survivor
====================================================================

Survivor 106 of the sign-off draw (rel-8 and rel-9, ``u_store.pf_rvalid is
never reset``) showed in our own tests only where a block bench reset fell
while a prefetched word was in flight: 3 of 11 monitor bench runs, by their
seeds (record ``monitors-2``). A flop without its reset there passes the
word's ``pf_rvalid`` into reset, and the window then writes an entry from
``pf_data`` while the clk side is in reset.

``tb/dhz_store_tb.sv`` tests ``dhz_grid_store`` with the kit's SRAM models
from its ports alone, and joins the divider's bench in ``tests/run_unit.sh``
(part of ``make check-bench``, so CI runs it). Its reference model holds the
2,501 words and the two-entry write buffer, which drains only in cycles
without ``pf_valid``. Each ``pf_rvalid`` must come exactly four cycles after
its ``pf_valid``, in order, with the model's word. Each run has two rounds of
40,000 random cycles (bursts of up to ten reads, stalled writes, the same and
neighbouring words, every macro and the top word) and 54 directed resets,
asserted mid-cycle zero to five cycles after a read with one, two or four
reads in flight. While ``rst_n`` is low ``pf_rvalid`` must be 0, no read from
before the reset may answer after release, ``wr_ready`` must be 1, and the
stored words must read back. A run fails if any macro, the top word or a
reset with ``pf_rvalid`` due went unexercised.

Results (Verilator, ``tests/run_unit.sh 1 2``, about 30 s with both builds)::

  store seed=1     BENCH PASS
      FIGURE reads checked 55341 (918 with the word's write buffered, 256 just after a reset), unchecked 0
      FIGURE reads checked per macro 11323 11377 11255 11266 10120, top word 741
      FIGURE writes 19947, stalled cycles 28583, resets 54 (45 with reads in flight, 18 with pf_rvalid due)
  store seed=2     BENCH PASS

Each change below was applied by hand to a copy of the RTL of c98044b and the
unit benches were run on it with ``UNIT_RTL``. The divider's bench passes on
every copy, and the store bench fails on both seeds:

========================================== ============== =============================================================================
Change in ``dhz_grid_store.sv``            Store bench    First error (seed 1)
========================================== ============== =============================================================================
``pf_rvalid`` without reset (survivor 106) 36 errors      ``reset: pf_rvalid 1 just after rst_n fell``
``read_captured`` without reset            21 errors      ``reset: pf_rvalid 1 2 cycles after release, no read issued since the reset``
hit bit set for the next macro's select    55,347 errors  ``data: row 1 word 32 (address 73, GS0) ... gave 0000000000000000``
buffer popped during a read                112,249 errors ``write: wr_ready 1 at edge 28 with 2 writes buffered``
``wr_ready`` only with an empty buffer     61,469 errors  ``write: wr_ready 0 at edge 6 with 1 writes buffered``
========================================== ============== =============================================================================

Survivor 106 now fails on every seed, since 18 resets a run fall with
``pf_rvalid`` due. The sign-off draw applies its mutant to the synthesized
logic, and the hand copy removes the same reset in the RTL. The bench still
does not count in the sign-off draw, which runs only the block bench, so 106
stays a survivor of that draw (28 of 30, control 16 of 20 in rel-9).
