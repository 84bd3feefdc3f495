antenna-1: antenna ratios judged layer by layer, and diodes at the SRAM pins
=============================================================================

Sign-off's antenna check and the kit's antenna deck both passed rel-3 and
rel-4. The kit's deck counts a gate as protected whenever a diffusion of more
than 0.16 um2 joins its net, also where only a higher metal joins it, which
says nothing of the gate while the lower layers are etched. ``make
check-antenna-strict`` (``flow/scripts/antenna_strict.py``) writes a copy of
the kit's deck at run time, into the build folder, in which each metal layer
is judged with only the diffusion joined up to that layer, runs it on the
merged GDS and fails on any marker.

On the rel-4 layout
-------------------

``python3 flow/scripts/antenna_strict.py build/dhz/6_final.gds dhz ...``
(8 minutes, one thread) failed with 26 markers on three nets, each marker a
gate polygon on one layer::

  MARKER Ant.b_Metal3       cumulative ratio   247.40  polygon: (384.405,297.425;...)
  MARKER Ant.b_Metal4       cumulative ratio   203.76  polygon: (1806.335,405.61;...)
  MARKER Ant.b_Metal4       cumulative ratio   200.03  polygon: (1689.66,558;...)
  FAIL antenna-strict: 26 markers in .../antenna_strict.lyrdb

The kit's deck as shipped gave no marker on the same GDS, and the same
strict copy gave none on the two SRAM layouts alone.

================= ===================== ============ ==================
Gate              Net                   strict deck  check_antennas
================= ===================== ============ ==================
ST, inside, by    ``net11193``          247.40       191.63 at Metal3
``A_ADDR[6]``
RB1, inside, by   ``net12138``          203.76       193.59 at Metal4
``A_DIN[34]``
``place13150/A``  ``u_store.mem_din[40]`` 200.03     199.31 at Metal4
(sg13g2_buf_1)
================= ===================== ============ ==================

The first two gates lie inside the macros, about 40 um from their pins. The
route from the pin climbs to Metal3 or Metal4 before it meets its driver, and
``check_antennas`` reads the macro's part from the LEF abstract (gate area
0.20 um2, Metal2 area 1.79 um2 for each pin), which the layout exceeds: the
deck reads 1.05 to 1.29 times the ratio that ``check_antennas`` reads. For
the standard cell both agree within 0.4%.

Of the 728 nets into SRAM inputs of rel-4 (tie nets among them), nine read
above 140 (70% of the limit) at the SRAM pin in ``check_antennas`` before
their driver joins, the two above among them.

Diodes at the SRAM pins
-----------------------

The ECO stage now reads ``check_antennas -net`` on every routed net into an
SRAM input that a logic cell drives, and puts an ``sg13g2_antennanp`` beside
each pin whose cumulative ratio exceeds 140 before its driver joins. The
detailed placement, the incremental route and the second ECO round follow as
before, and the second round finds the pins protected. The report of each
round is ``reports/5_3_eco*_sram_antennas.txt``.

On a copy of rel-4's build folder, with only the ECO stage and what follows
it run again (run ``antenna-2``, commit 9245960's scripts)::

  diode ant_sram_1 on net12138 at u_refine.u_rb1.u_macro/A_DIN[34], cumulative ratio 193.59
  diode ant_sram_5 on net11193 at u_stats.u_st.u_macro/A_ADDR[6], cumulative ratio 191.63
  SRAM input nets judged for antenna margin: 510, not yet routed: 2
  diode ant_sram_5 on net11193, 14.5 um from the SRAM pin
  SRAM input nets judged for antenna margin: 512, not yet routed: 0     (second round)

Nine diodes went in, 14 to 20 um from their pins, on ST (four address bits),
RB1 (two data bits) and GS0 (three data bits). The sign-off run on that
layout passed (29 checks), and the strict deck then gave 8 markers, all on
the standard-cell gate::

  MARKER Ant.b_Metal4       cumulative ratio   200.03  polygon: (1689.66,558;...)
  FAIL antenna-strict: 8 markers in .../antenna_strict.lyrdb

=============================== ================== ==================
Figure                          rel-4              antenna-2
=============================== ================== ==================
strict antenna markers          26 on 3 nets       8 on 1 net
setup, slow, func               +0.162 ns          +0.162 ns
hold, fast, func                +0.059 ns          +0.050 ns
cell area                       801,979 um2        802,012 um2
power, typical                  49.91 mW           49.91 mW
=============================== ================== ==================

What stays open
---------------

``place13150/A`` reads 200.03 in the strict deck against the limit of 200,
and 199.31 in ``check_antennas``. The rule of the ECO stage covers SRAM pins
only: reading every one of the 49,899 signal nets takes about 6.5 minutes a
round, and was not tried in this release. ``make check-antenna-strict``
therefore fails on the release layout, and is not one of the parts of ``make
signoff``. The two SRAM gates judged inside the macros rely on the kit's
SRAM layout being the one that the deck reads.
