rel-10: release 1.2 rebuilt from its own commit
===============================================

``make signoff THREADS=8`` in a clean clone of commit 2707bcb (release 1.2),
with an empty ``build/`` under ``/var/cache`` and no commit between its
stages, started at 16:18 and ran to the end of the project's checks. rel-9
had been built from a checkout moved forward between stages; this run shows
that the release rebuilds from its own commit.

Flow stages (eight threads)::

  1_synth: done in 112 s
  3_1_global_place: done in 340 s
  3_3_detail_place: done in 78 s
  4_1_clock_tree: done in 191 s
  4_2_timing_repair: done in 95 s
  5_1_global_route: done in 2085 s
  5_2_detail_route: done in 2430 s
  5_3_eco: done in 2828 s
  6_final: done in 110 s

Sign-off and the own scripts::

  SIGNOFF PASS dhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS dhz150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SHIFT PASS
  SCAN PASS
  XPROP PASS
  clk at slow: 5059 sinks, insertion 1.040 to 2.285 ns, spread 1.244 ns
  PASS clock insertion 2.285 ns is within 2.700 ns
  FLOORPLAN CHECK PASS

Against rel-9, every figure of both sign-off reports is equal (setup,
hold, skew, slew, power, IR drop, areas, cell counts, wire lengths,
coverage, mutants and the rest) except the RTL simulation's wall time. The
synthesized netlist, the final netlist and the final DEF are equal to
rel-9's once the checkout's path is taken out of them, and the final SPEF
differs only in its date line. The GDS differs in 1,100 bytes, which were
not traced; it is streamed from the equal DEF. The stage times differ by
up to 28%, since other runs shared the machine.

The baseline of release 1.3 is therefore rel-9's figures, which the tables
of the release 1.3 records quote.
