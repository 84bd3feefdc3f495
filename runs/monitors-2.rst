monitors-2: tests for the control and divider survivors of release 1.2
======================================================================

Sign-off run ``rel-8`` (``dhz``, draw of the default seed) left five
survivors: 9, 18, 92, 94 and 101 in the ``all`` and ``control`` draws, and
106. Mutants 18, 92 and 94 are those of release 1.1, which the monitor bench
already fails on (record ``mutants-2``). This record gives the tests for the
other three.

======= ======================================================= =============================
Mutant  Change (from ``mutants/mutants.csv`` of rel-8)          Test that fails on it
======= ======================================================= =============================
9       ``count == QW`` inverted as the condition of the        new unit bench
        divider's overflow update                               ``dhz_divider_tb``, and the
                                                                new overflow monitor
101     ``scan_en`` stuck at 1 in ``scan_en | test_mode``, the  grid and pixel clock monitors
        clock gates' test enable
106     ``u_store.pf_rvalid`` never reset                       window-write-in-reset monitor
======= ======================================================= =============================

Why no port sees mutant 9
-------------------------

The divider sets ``overflow`` when the dividend's bits above the 12 quotient
bits are at least the divisor. The raw quotient's top bit is then 1, since
the first trial subtraction cannot go negative, so the raw quotient exceeds
every limit (at most 2047) and saturates anyway. The flag therefore never
changes the quotient, and the eleven block runs never start an overflowing
division (the monitor counts 0 overflows in 9,059 divisions). The mutant only
shows in the flag itself.

Tests
-----

``tb/dhz_divider_tb.sv`` (``tests/run_unit.sh``, part of ``make
check-bench``) runs 4,000 divisions a seed, alternating overflowing and
fitting ones with random limits and idle gaps. It checks each quotient at
``valid`` against min(floor(N / D), limit), and the overflow flag in every
cycle from the first iteration's update to the next start.

``tb/dhz_monitor_tb.sv`` gains the same flag rule on ``u_refine.u_div``
inside the block bench, and prints the number of divisions and overflows.

Each mutant was applied by hand to a copy of the RTL of this commit, and the
benches were repeated on each copy (run ``monitors-2``). The unchanged copy
passes all eleven block runs and both unit seeds::

  mutant 9, unit bench       divider seed=1  BENCH FAIL (4036 errors)
    ERROR overflow flag 1 at count 11 for N 14634806805 D 1803722, expected 0
  mutant 9, block bench      10 of 11 runs fail
    ERROR ... divider overflow flag 1 in cycle 1747, count 11, where its operands give 0
  mutant 101, block bench    11 of 11 runs fail
    ERROR ... pixel clock edge in cycle 2, 18 cycles after the last pixel
    ERROR ... grid clock edge in cycle 351, where the refinement has no work (before node row 0 completes)
  mutant 106, block bench    3 of 11 runs fail (reset_clk seeds 1 and 4, reset_both seed 3)
    ERROR ... coefficient window written in cycle 85939 while the clk side is in reset

The quotient check was seen to fail too, on a copy whose remainder update
flips its lowest bit (``N 2740 D 36 limit 113: quotient 78, expected 76``).

Limits
------

In the block bench, mutant 9 shows only because the mutated flag is updated
while the divider idles, from the remainder left by reset, and the first
division then reads it; the unit bench is the test that decides it. Mutant
106, like mutant 109 of release 1.1, shows only where a reset falls while a
prefetched word is on its way, so it depends on the reset runs' seeds.

None of these tests counts in the sign-off draw: the unit bench has another
top than the block, and the monitors reach inside ``dut``, which the design
check refuses for the sign-off bench (record ``mutants-2``). The draw of
rel-8 passes both bars (28 of 30, control 16 of 20) with these survivors.
