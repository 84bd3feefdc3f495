antenna-3, antenna-4: antenna margin at every gate, diodes at the input ports
=============================================================================

The release layout (rel-5, rebuilt by rel-6) passed sign-off's antenna check
and the kit's deck, but the strict reading of the deck (``make
check-antenna-strict``, record antenna-1) still failed on one standard-cell
gate::

  MARKER Ant.b_Metal4       cumulative ratio   200.03  polygon: (1689.66,558;...)
  FAIL antenna-strict: 8 markers in .../antenna_strict.lyrdb

The ECO stage judged only the nets into SRAM inputs, one ``check_antennas
-net`` call each. A single ``check_antennas -verbose`` over the whole block
takes 5.6 s and writes every pin's ratio on every layer (138 MB). Read from
it, the rel-6 layout has 4 standard-cell gates above 190 before their driver
joins and 20 above 180, the worst being ``place13150/A`` at 199.31, the gate
that the deck reads at 200.03.

Changes
-------

- The ECO stage reads the verbose report once a round and puts a diode
  beside every input whose cumulative ratio, before its driver joins,
  exceeds 70% of the limit at an SRAM pin (as before) or 90% at a
  standard-cell pin. The margin of 10% covers the 0.4% by which the deck
  and ``check_antennas`` differ on standard cells. The report of each round
  is ``reports/5_3_eco*_antenna_margin.txt``.
- Each input port that drives a gate gets a diode beside its pin
  (``ant_port_*``). The chip's wire to the pin is judged at the chip, and the
  abstract gave no figure for it.
- The LEF now gives every signal pin the gate and diffusion area of the cell
  pins on its net (``ANTENNAGATEAREA``, ``ANTENNADIFFAREA`` on the pin's
  layer). ``make check-handoff`` recomputes both from the netlist and the
  cells' LEF and fails on a difference over 0.0001 um2, or on an input with a
  gate and no diode.

Runs
----

Both runs repeat the ECO stage and what follows it on a copy of rel-6's
detailed route at eight threads. antenna-3 has only the new margin rule,
antenna-4 the port diodes as well, with the scripts of the release commit.

In the first round 29 margin diodes went in, the same in both runs: the nine
SRAM pins of antenna-2 and 20 standard-cell gates, 1.1 to 4.2 um from their
pins. The second round found none, and no net into an input was left
unrouted::

  diode ant_margin_24 on u_store.mem_din\[40\] at place13150/A, cumulative ratio 199.31
  pins judged for antenna margin: 105995 on routed nets, nets not yet routed: 47, diodes added: 29
  port diodes added: 94
  pins judged for antenna margin: 106030 on routed nets, nets not yet routed: 44, diodes added: 0

The 44 to 47 nets without wires have no input at all (unused SRAM outputs and
the two unused APB address bits). The count now leaves them out.

The strict deck then passed on both layouts (about 9.5 minutes each)::

  PASS antenna-strict: no marker (/work/ant4/build/dhz/6_final.gds)

=============================== ============ ============ ============
Figure                          rel-6        antenna-3    antenna-4
=============================== ============ ============ ============
strict antenna markers          8 on 1 net   0            0
sign-off                        PASS, 29     PASS, 29     PASS, 29
setup, slow, func               +0.162 ns    +0.161 ns    +0.176 ns
hold, fast, func                +0.050 ns    +0.055 ns    +0.055 ns
port register skew, clk, pclk   0.106, 0.135 n/a          0.105, 0.135
clock insertion, worst sink     2.505 ns     n/a          2.507 ns
placed cells                    50,789       50,810       50,906
cell area                       802,012 um2  802,137 um2  802,660 um2
power, typical                  49.91 mW     49.91 mW     49.91 mW
IR drop                         0.084%       0.084%       0.084%
=============================== ============ ============ ============

In antenna-4 the clock insertion, floorplan, scan shift and four-state
checks passed as well, and the hand-off check passed with the new antenna
figures.

Seen to fail
------------

The new LEF check failed on the rel-6 views, whose inputs have no diode::

  FAIL lef/antennas  94 pins with gate area, 77 with diffusion; differing from the netlist: none;
       inputs with a gate and no diode: apb_paddr[10] apb_paddr[11] apb_paddr[2] ... and 88 more

and on a copy of that LEF with the gate area 0.1807 raised to 0.1907 and one
diffusion area lowered::

  FAIL lef/antennas  ... differing from the netlist: apb_paddr[10](ANTENNAGATEAREA 0.1907, netlist 0.1807) ...

What stays open
---------------

The LEF gives no partial metal area for the block's own wire from a pin to
its port buffer. The SRAM gates that the deck judges inside the macros rely
on the kit's SRAM layout being the one that the deck reads.
