Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults that they could show. A second reading of the plan later added
cases S1 to S4. A later review of the 150 MHz grade (G1 to G6) had one
reviewer with only the requirements, the plan and the sign-off limits of the
two grades. Each fault below is fixed in the specification or the plan, and
the last column names the test or run that covers it.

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

Store read path review
----------------------

The first routed run failed setup on the grid store's read path. A change of
that path was reviewed by a reviewer who had only the requirements, the plan
and the proposal: a fourth stage of per-group merge registers, which added a
cycle of read latency. The review found a simpler change, which we took
instead (R28). Each macro gets a one-hot hit bit, registered beside its
capture register from the read request, and ``pf_data`` takes the AND-OR of
the five captured words with their hit bits. The read latency stays at four
cycles, and no select wire crosses the die.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Item
     - Finding
     - Severity
     - Disposition
     - Covered by
   * - R11
     - The proposal explains the 64 ``pf_data`` endpoints of the 144 that
       failed.
     - major
     - The other endpoints are the frame-start enable of ``cfg_active`` and
       reset-release paths, driven through chains of small buffers over long
       routes. They are repaired on the routes with a margin.
     - run records ``whole3`` and ``rc3``
   * - R12
     - The cause of the slack lost after placement is not shown.
     - major
     - The path report shows one ``o21ai_1`` driving 316 fF of route with a
       4.65 ns slew. Clock arrivals differ by 0.08 ns at its ends.
     - run record ``whole3``
   * - R13
     - A region per macro does not put each capture flop beside its own pin.
     - major
     - Capture registers are placed by connectivity to each macro's
       ``A_DOUT`` pins, and the load of every ``A_DOUT`` pin is checked.
     - sign-off ``electrical`` in run ``rc3``
   * - R14
     - A hit bit taken from the macro enable would merge write-through data.
     - major
     - Hit comes from the read request only. Reads and writes share the
       single port, so a write never falls in a read's cycle.
     - bench ``workload``; full-size test
   * - R15
     - The OR merge holds only while at most one hit bit is set.
     - major
     - A monitor in the full-size test fails on two hit bits at once.
     - full-size test, shown to fail with ``+inject_double_hit``
   * - R16
     - Logic that assumes the read latency is not listed.
     - major
     - The latency does not change (R28).
     - bench, full-size test
   * - R17
     - Hit and valid registers without reset could merge a stale word.
     - minor
     - The hit bits and ``pf_rvalid`` are reset. Data registers are not.
     - bench reset runs; four-state run
   * - R18
     - Short frames read only GS0.
     - minor
     - The full-size test counts reads of each macro and fails if one is
       never read.
     - full-size test
   * - R19
     - The prefetch lead time against the blanking is not derived.
     - minor
     - The latency does not change, so the lead time does not either.
     - bench ``workload`` at 16 cycles of blanking
   * - R20
     - Capture flops beside the pins lose the wire delay that helped hold.
     - minor
     - Hold is repaired at both corners with extracted parasitics.
     - sign-off ``slack`` in run ``rc3``
   * - R21
     - Merge groups of the north row cannot sit beside both macros.
     - minor
     - No merge groups (R28).
     - none needed
   * - R22
     - A south group of GS4 alone merges nothing.
     - note
     - No merge groups (R28).
     - none needed
   * - R23
     - New flops at the far end of GS4 stretch the clock insertion.
     - minor
     - Five hit flops only. Insertion is checked on every run.
     - ``make check-insertion``
   * - R24
     - New scan flops change the chains, and the merge is tested only
       functionally.
     - minor
     - The chains are rebuilt by the flow. The memory test reads every macro.
     - ``make check-scan``; memory test run ``memtest-1``
   * - R25
     - Hit bits are not one-hot during scan.
     - note
     - No functional effect, since a clk reset follows test mode.
     - none needed
   * - R26
     - The plan does not describe the read stages or their latency.
     - minor
     - The plan now gives the four read stages and the merge.
     - plan, grid store and window
   * - R27
     - The extra stage would add about 200 flops.
     - note
     - Five flops are added and 315 multiplexer inputs become AND-OR
       inputs.
     - synthesis cell count
   * - R28
     - A simpler change keeps the latency at four cycles.
     - note
     - Taken, with the hit bits registered beside the capture registers so
       that no gate is added in front of capture.
     - this table

First full pass findings
------------------------

A reading of the first full pass (layout ``rel-1`` and its whole sign-off run
``whole2``) listed eight findings. The first is the store read path above
(R11 to R28). The others are below, each with the run, test or record that
answers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Item
     - Finding
     - Severity
     - Disposition
     - Covered by
   * - R29
     - 19 ``A_DOUT`` pins drive more than 64 fF (worst 106.6 fF on GS4), so
       their capture flops are not beside the pins.
     - major
     - Capture registers are placed by connectivity beside each macro's
       ``A_DOUT`` pins. The flow platform's SRAM Liberty writes the limit as
       "6.4e-14", the PDK's SRAM library writes 0.064 (pF); the flow reads a
       rewritten copy with 0.064 and sign-off reads its own copies of the
       PDK's files, so no ``[[timing.macro_pin]]`` entry and no SDC limit
       are needed (SDC, SRAM data outputs).
     - run records ``route-3`` (0 pins over) and ``rel-3``
   * - R30
     - 119 pins break the slew limit at the slow corner, worst 4.66 ns.
     - major
     - No stage after the last repair touched the worst nets. Their wire
       capacitance grew from global route to extraction, because the
       platform estimates Metal5 at 0.086 fF/um and extraction gives about
       0.17. Global route now estimates with 0.17 fF/um and repairs slew and
       capacitance with a 25% margin.
     - run records ``whole3`` and ``route-3`` (0 pins over)
   * - R31
     - 16 clock nets have no full parasitics, two register clock pins see
       170 ps of slew at the typical corner, and the buffer distance of
       400 um has no written reason.
     - major
     - Each hand-built clock buffer drives a net named after it with
       ``_net``, and the final stage stops on a net that shares an
       instance's name. The distance of 400 um is derived in the plan (Clock
       tree) against 200 um. Register clock pins see at most 93 ps.
     - run records ``route-3`` and ``rel-3``; sign-off ``parasitics`` and
       ``clocks``
   * - R32
     - The core grid joins the Metal1 rails straight to TopMetal1, and no IR
       figure exists.
     - major
     - Metal5 straps over the logic band, sized in the plan (Power grid) from
       the block's current. Static drop 0.084% (1.01 mV) with sources at the
       TopMetal1 supply pins.
     - run records ``grid-1`` and ``rel-3``; sign-off ``ir``
   * - R33
     - Seven control mutants survive with explanations but no tests.
     - major
     - A second bench top watches the internal rules that the seven break,
       and fails on each of them. The sign-off draw cannot use it (the bench
       may not reach inside the design), so the control draw stays at 14 of
       20, at its bar. The survivors are listed in the README.
     - run record ``mutants-2``
   * - R34
     - The landing check only checks that tools exist.
     - minor
     - It installs Icarus Verilog from the Debian archive and NumPy by pip
       where they are missing, and passes with an empty ``HOME``.
     - run record ``rel-3`` (landing check, 8 minutes 35 seconds)
   * - R35
     - The size row reads the locked cell count as a plan.
     - minor
     - The row states the specification's planned size (about 31,000 placed
       cells), the synthesized and placed counts, and the reason
       (``WINDOW_DEPTH`` at 16, the end of its range). Since release 1.3 the
       specification (Size) states the corrected planned size from the
       release run's count, by unit; the design is on it, so the row is
       gone, and the README's size row states the sheet's figure as not met.
     - README, specification (Size)

Review of the 150 MHz grade
---------------------------

Release 1.2 adds a 150 MHz grade from the same layout. G1 to G3 come from
the review of the grade's plan and limits, before any design work. The
changed architecture (the refinement's longer node step and the pixel
multiplies over two stages) was reviewed as G4 to G6 once its RTL had been
written and before its layout, so r14's single carry chain (G4) and the end
of the general useful-skew rule (G5) were already in the RTL and the flow
when the findings came in.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Pixel budgets scaled with the period are too kind to the chip. The
       neighbours connect flop to flop, so with 3.75 ns outside and the block
       allowed 6.667 - 3.000 - 0.25 = 3.417 ns inside, the chip path needs
       7.417 ns against 6.667 ns. The output side misses by 0.67 ns in the
       same way.
     - serious
     - ``dhz150`` locks 3.75 ns in and 3.35 ns out, as at 120 MHz. The port
       registers sit at the pins, so 2.67 ns inside is ample.
     - sign-off run rel-9 of ``dhz150``, port budgets in func at the slow
       corner
   * - G2
     - The locked period was rounded up. 1,600 x 1,250 x 75 gives 150 MHz, a
       period of 6.6667 ns, and a limit of 6.667 ns would pass a block that is
       good only to 149.993 MHz.
     - minor
     - The limit is 6.666 ns.
     - rel-9, period check of ``dhz150``
   * - G3
     - "The same layout" can only be a new layout. On the release 1.1 layout
       475 endpoints fail at 6.667 ns, and the cure adds pipeline registers,
       so the RTL, the netlist and the views of the 120 MHz product change
       too.
     - minor
     - Release 1.2 is a new RTL freeze and one new layout, signed off in both
       configurations, and both products take it. Release 1.1 stays
       recorded.
     - ``make signoff`` of the release 1.2 commit with both configurations
       (rel-9), and the bench's latency figure on the RTL and the final
       netlist (sign-off ``gatesim``)
   * - G4
     - The plan checked stages against 6.4 ns (period less uncertainty)
       instead of the 5.77 ns from register to register, about 5.5 ns of
       gates after derate. The r8 merge (leading one, shift, 256-entry seed)
       and r14 (add of two byte products, gain shift, rounding, saturation)
       were therefore not shown to fit. The reviewer's estimates were 5.3 to
       5.7 ns for r8, 5.9 to 6.3 ns for r14 and 5.0 to 5.4 ns for the
       refinement multiply.
     - serious
     - The plan states the 5.5 ns gate budget. The rounding half
       (``2**(n-1)``) is now formed from the exponent in r13, and r14 adds it
       with the two byte products, so r14 has one carry chain,
       ``(x + 2**(n-1)) >> n``, which equals the specification's rounding.
       Every stage was measured at placement with ideal clocks (run grade-4:
       r8 seed 0.00 ns, r14 +0.04 ns, refinement multiply -0.01 ns), and the
       paths near zero are left to sizing after the clock tree.
     - run record ``grade-3`` and sign-off ``slack`` in run rel-9
   * - G5
     - The ECO stage's useful-skew rule could push GS4's capture registers
       over the 2.7 ns insertion cap at 150 MHz. The 512x64 read leaves about
       0.44 ns, less about 0.15 ns of derate on unshared branches. The
       capture registers then meet every condition of the rule, and one
       0.09 ns buffer on a register at 2.63 ns gives 2.72 ns.
     - minor
     - The refinement multiplier, the only path that used the rule, has a
       cycle of its own, and the rule is gone. The ECO stage delays only an
       SRAM capture register that misses the margin from its macro, and only
       if its clock arrives before 2.5 ns, so one buffer keeps it under the
       cap (run route-150-1 found GS2's capture registers 0.056 ns short).
     - insertion check on the final database of rel-9
   * - G6
     - The minimum vertical blanking was derived from the 35-cycle flush and
       is not derived again for 38 cycles. At 160 x 96 the flush grows from
       1,575 to 1,710 cycles, plus the light filter.
     - minor
     - The plan gives the flush at 38 cycles (1,710 and 9,690 cycles), inside
       the specification's minimum (2,624 and 16,064 cycles), which is
       unchanged.
     - every bench run, whose vectors use the specified minimum vertical
       blanking (and early frames in bench ``errors``), and the full-size
       test

The reviewer also worked these cases, which did not fail:

* Band time: a node row takes 15 x 38 = 570 cycles against a band of
  16 x 176 = 2,816 at 160 x 96, and 85 x 38 = 3,230 against 25,600 at
  1280 x 960.
* Multiplier schedule: operands are selected at 4 to 9, 16, 17, 18 and 35,
  and each product is read once, at 6 to 11, 18 to 20 and 37.
* Divider: busy from 2 to 15 for P, read at 18, and from 21 to 34 for a, read
  at 34.
* Stale lane flags at an early frame: the work of the first cycle is
  abandoned, and the grid clock's cycles after a frame start refresh the
  flags long before row 0 completes.
* T0 and the light: the last pixel of the old frame samples T0 at r6 and the
  light at r13 and r15. The bank changes with one cycle to spare at 16 cycles
  of blanking.
* Stage delays: r16 about 3.4 ns, the byte-product stages about 4.8 ns and
  r10 about 4.2 ns.
* SRAM reads leave 0.44 ns (512x64), 1.65 ns (256x48) and 1.77 ns (256x64)
  for the wire, and the SRAM inputs have 4.43 ns.
* The window read takes about 4 ns against 6.42 ns, and the clock-gate enable
  has 4.07 ns.
* Crossing bounds: two ``clk`` cycles, 2 x 6.666 = 13.33 ns, are at least
  8.333 ns plus 0.25 ns and the setup time.
* Ports: 2.67 ns inside on the inputs and 3.07 ns on the outputs.
* Hold does not depend on the period. The early margin E is 1.0 ns against
  the 0.90 ns needed at the slow corner, and 0.5 ns against 0.36 ns at the
  fast corner.
* The insertion delay does not depend on the period.
* Power grid at 1.25 times the power bound: 23 mA in a stripe against its
  33 mA limit.
* The limits of the two grades differ only in the functional period of
  ``clk``.

Review of the area and power recovery
-------------------------------------

Release 1.3 recovers at 150 MHz the area and power that the grade added, on
the outline, pins and macros of release 1.2. A1 to A7 come from the review
of the plan's section on release 1.3, before any design work.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The utilization target alone can be met without recovering area. The
       612,579 um2 ceiling is on the synthesized netlist, and rel-9 adds
       10,913 cells after synthesis, so a netlist mapped smaller and slower
       passes 53.00% while placement repair puts the area back. A check
       bounded at half a point round 53% also passes 53.49%, 14,800 um2
       short of the cut.
     - serious
     - The floorplan check fails above 53.00% and more than half a point
       below it (it fails on rel-9's placement at 53.77%), and the routed
       layout's standard-cell area must fall by at least 23,100 um2 from
       rel-9's 864,928 um2 as well.
     - floorplan check on the release 1.3 placement, and the sign-off figure
       ``cell_area_um2`` against rel-9 (record area-1 and the release run
       rel-12: 52.95% at the start, 839,160 um2, 25,768 um2 below rel-9)
   * - A2
     - New clock gates can break the 2.7 ns insertion cap. A gate adds about
       0.45 ns; on a sink at rel-9's 2.285 ns, or behind a band gate, it
       reaches 2.74 ns or more.
     - serious
     - Every new gate sits in the row at the band entry beside the two
       existing gates, takes the trunk directly, and gets its own drive
       buffer and root, so its registers arrive with the other register
       branches. No gate sits behind another, and the registers of the grid
       and pixel datapaths keep their hold paths.
     - insertion script on the release 1.3 layout (rel-12: 2.373 ns)
   * - A3
     - Removing the ECO skew reopens the SRAM read unless the lead is
       stated. Balanced with no lead, a 512x64 read has 0.44 - 1.0 = -0.56 ns
       of wire at 150 MHz; with GS4's 0.72 ns lead and no skew buffers its
       read has 0.16 ns less than it needs, the shortfall that took 453
       buffers in rel-9.
     - serious
     - Each SRAM's capture registers have a root of their own, and the tree
       script sets each SRAM's lead over them from its read's slack (plan,
       section SRAM leads). The insertion script reports each SRAM's lead
       and the lead its read needs, and fails below it (it fails on rel-9's
       detailed-route database, record leads-1). The buffers that build the
       leads are clock-network cells and count in the power figure.
     - insertion script's lead table, and the ECO stage's count of skewed
       capture registers, in the release run (rel-12: leads 1.10 to 1.23 ns
       on the grid store against 0.79 to 0.82 ns needed, none skewed)
   * - A4
     - Spare cells conflict with the requirements, which say that every
       cell serves the function. About 550 spares would take 4,000 to
       7,500 um2 outside the utilization count, and spare flops sit outside
       the scan chains and either load the tree or stay unclocked.
     - serious
     - Release 1.3 has no spare cells, as no earlier release had.
     - none needed
   * - A5
     - Booth encoding's loss needs a stage to land in: booth-1 lost 0.3 ns on
       a multiply in one stage, and at rel-9's +0.047 ns that stage would
       fail by about 0.25 ns.
     - minor
     - Booth encoding goes only where a stage has that slack. On the release
       1.2 RTL, whose wide multiplies are already split into byte products,
       Booth mapping of every multiply saved only about 7,400 um2 at
       synthesis (record area-1), so release 1.3 takes its cut from clock
       gates instead and keeps the multiplies as they are.
     - record area-1
   * - A6
     - The power goal was rounded the kind way and its database not named:
       70.51 x 0.9 = 63.459 mW, so 63.5 mW allows a 9.94% cut, and a figure
       from a placed database without the final tree would show a clock
       saving that is not real.
     - minor
     - The goal is at most 63.45 mW, measured as rel-9 measured it: the
       sign-off power figure of ``dhz150`` on the routed database after the
       ECO, with extracted parasitics, the same workload and the same
       activity source.
     - sign-off power figure of ``dhz150`` with the breakdown before and
       after (``flow/scripts/power_units.py``; rel-12: 54.00 mW)
   * - A7
     - The cut was limited to the cells of the 150 MHz split, which added
       about 23,100 um2, the whole cut, so the split would have had to cost
       nothing net.
     - minor
     - The cut may come from any unit, and it is chosen from the area of
       each unit and cell class (``make area-tables``): flops are 43% of the
       synthesized area, and the hold paths of 1,575 rarely loaded register
       bits in the configuration, window, store, statistics and APB units
       go.
     - record area-1
