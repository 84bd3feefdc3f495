Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults that they could show. A second reading of the plan later added
cases S1 to S4. Each fault below is fixed in the specification, and the last
column names the test or run that covers it.

Bench runs are the ``+test=`` runs of ``tb/dhz_tb.sv``. Model checks are in
``model/test_model.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After reset the first set is refined with an atmospheric light that no
       frame measured. A reset value of 0 divides by zero, and a one-frame-old
       light below the scene's dark level overflows p.
     - serious
     - Frames 0 and 1 pass through, frame 0 loads ``Af`` directly, frame 1 is
       refined with it, frame 2 is the first recovered frame. ``Af`` is at
       least 64 and ``dark / A`` saturates.
     - bench ``workload`` and ``scenes``; model checks of the sequence, the
       brightening scene and the black frame
   * - R2
     - A configuration copy started at ``vi_sof`` lands after the first
       pixels, and a copy that waits for ``vi_sof`` stalls APB for a frame or
       forever while the camera is stopped.
     - serious
     - A commit moves the hold bank to a clk-side pending bank by a short
       handshake. ``vi_sof`` copies pending to active in one cycle.
     - bench ``commit``
   * - R3
     - An APB access in the first cycle after ``presetn`` ends hangs, and a
       ``vi_sof`` in the first cycle after ``rst_n`` ends is lost while the
       rest of the frame passes.
     - serious
     - The slave answers a missed setup phase with one wait state. Pixel input
       is ignored until the first ``vi_sof`` after the fresh configuration.
     - bench ``reset_edges``
   * - R4
     - Negative, zero or tiny transmissions reach the reciprocal at a hazy
       edge, and a zero range entry makes both sums zero.
     - serious
     - ``den = max(SWT, T0*SW)`` before the reciprocal, ``T0`` at least 16 and
       every range entry at least 1.
     - bench ``scenes`` (hazy edge); model checks of the gain floor and the
       smallest range weight
   * - R5
     - Luma of a saturated pixel rounds to 256 and wraps to 0.
     - minor
     - Luma saturates at 255.
     - bench ``scenes`` (saturated frame); model check of the saturated node
   * - R6
     - A frame size beyond 1280 x 960 mis-addresses the store and the band
       memory.
     - minor
     - Width 160 to 1280 and height 96 to 960 in steps of 16, other writes are
       refused with ``apb_pslverr``.
     - bench ``registers``
   * - R7
     - Statistics and refinement meet on the single ST port with no winner.
     - minor
     - The statistics win, a refused refinement read is retried.
     - assertion in ``dhz_stats``, live in every bench run
   * - R8
     - The cell count does not close at any window depth, because of the
       multipliers, one tie cell per SRAM pin and hold buffers on the SRAM
       inputs.
     - serious
     - Ties are shared, the SRAM clock pins are taken early from the tree, and
       ``WINDOW_DEPTH`` is set from the measured count.
     - cell counts in ``runs/``
   * - R9
     - Clock gates placed as sinks of the balanced tree break the 2.7 ns
       insertion cap.
     - serious
     - The gates sit where the trunk enters the logic band, ahead of the
       balanced tree.
     - clock-tree run (not made yet)
   * - R10
     - The aspect ratio set on the core misses 1.25:1 on the die.
     - minor
     - Die and core are set explicitly.
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Box means kept to 8 fraction bits make the variance of a smooth sky
       negative (-77 LSB for three nodes at 200 and six at 201), so
       ``var + eps`` can be zero or negative.
     - serious
     - Variance and covariance come from whole sums, ``9*SII - SI*SI``, which
       is never negative, and ``eps`` is added in the same scale.
     - model check over random grids and the flat-sky scene; bench ``scenes``
   * - S2
     - A second commit while ``rst_n`` is low holds ``apb_pready`` low until
       the clk side leaves reset, which can deadlock the system.
     - serious
     - The pclk side sees the clk-side reset through a synchronizer, and every
       commit completes at once with ``apb_pslverr`` while it lasts.
     - bench ``commit``
   * - S3
     - ``presetn`` clears the hold bank while the clk side copies it, so the
       pending bank gets a mixture of old and new bits.
     - serious
     - The hold and snapshot banks have no asynchronous reset and are loaded
       only while no transfer is under way.
     - bench ``reset_sweep``
   * - S4
     - A frame that starts soon after ``rst_n`` runs with the reset
       configuration, and the first recovered frame moves with the phase of
       ``pclk``.
     - serious
     - After ``rst_n``, ``vi_sof`` is ignored until the fresh copy has reached
       the pending bank.
     - bench ``reset_edges``
