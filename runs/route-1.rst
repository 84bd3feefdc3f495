route-1: first routed layout and first whole sign-off run
=========================================================

The first routed layout was made while the back-end stages were written,
from the scripts of commit 16384b5 and early versions of the clock-tree and
route stages. ``signoff run signoff/dhz.toml`` on it (run ``whole1``, 54
minutes on six cores, the kit's extra DRC rules included) gave::

  SIGNOFF FAIL dhz (not signed off): 11 passed; failed: placement, macros,
  grid, routing, drc, lvs; open: gatesim, equiv, rtl, structure, crossings,
  antenna, power, ir, parasitics, slack, clocks, electrical, record

The six failures are all of one kind: placement, macros, grid, routing, DRC
and LVS pass every item of the layout, and fail only because their pending
rows had nothing left under them. DRC (main and extra rules) and LVS are
clean on this first layout.

The open items showed the causes of the next fixes:

* The written netlist could not be read (``Failed to detect width for
  identifier \_167852__7``). A grouped tie cell and its net had the same
  name. Fixed in ``detail_place.tcl`` (commit 6fde4f7), and it took gatesim
  on the final netlist, equivalence, the RTL comparison, structure, crossings,
  power and IR drop with it.
* Six nets broke the antenna ratio (worst 383 against 200). The detailed
  route stage now repairs antennas in rounds before fill.
* 803 nets had no or partial parasitics, among them the tie nets and two
  clock root nets.
* Setup missed by 1.54 ns at the slow corner on 135 endpoints, worst
  ``u_store.select_captured`` to ``u_store.pf_data``, the multiplexer that
  gathers the five store macros' words from both macro rows. Hold missed by
  30 ps on one SRAM ``A_DIN`` pin.
* 20 SRAM ``A_DOUT`` pins drive more than the 64 fF that the SDC allows
  (worst 106.7 fF on GS4), and 119 pins break the slew limit at the slow
  corner.
* Two register clock pins have 169 ps of slew at the typical corner, over the
  150 ps limit.
