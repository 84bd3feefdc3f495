area-1: synthesized area by unit and class, and the release 1.3 cut
===================================================================

``make area-tables`` (``flow/scripts/area_tables.py``) gives the flow's
synthesized standard-cell area by cell class, from the flat netlist without
the buffers that ABC leaves (the area that the floorplan measures), and by
unit, from the same synthesis settings with the hierarchy kept. The unit
split is not optimized across units, so its total is about 9,000 um2 larger
than the flat one. "Adders" are the XOR and XNOR cells, which carry the
adders and multipliers on this kit, which has no full-adder cell.

Before: the release 1.2 RTL (freeze e11026b, the netlist of rel-9 and
rel-10)::

  By cell class, flat netlist (um2; the total leaves out ABC's buffers)
    flops          5557 cells     272231 um2   42.8%
    adders         6830 cells      99139 um2   15.6%
    muxes           366 cells       6641 um2    1.0%
    logic         26603 cells     228587 um2   36.0%
    inverters      4980 cells      28981 um2    4.6%
    clock gates       2 cells         62 um2    0.0%
    ties              2 cells         15 um2    0.0%
    buffers       47795 cells     457080 um2    nan%
    total         44340 cells     635655 um2

  By unit, hierarchical synthesis (um2, without buffers; flops counted in the flat netlist)
    unit               flops      adders       muxes       logic   inverters clock gates        ties       total   flops
    u_upsample         38015       47044         145       69058        8174           0           7      162444     776
    u_recover          44433       34662         399       53693        6261           0           7      139456     907
    u_refine           45756        8506        1506       45960        4668           0          51      106447     921
    u_window           33851         523        2341       20110        1283           0           7       58115     691
    u_store            31059         377        1161        6976         958           0          80       40612     634
    u_cdc              26944           0        2540        8526         704           0           7       38721     550
    u_stats            13472         798         290        7327        1276           0          22       23185     275
    u_frame            15333         508        2359        2754         642           0           0       21597     313
    u_apb              11218           0          18        7953         715           0           0       19905     229
    u_airlight          7446        2700         562        7025         826           0           7       18567     152
    u_luma              3576        1785           0        6691         849           0           0       12902      73
    top                 1568         348           0         628          65           0           7        2616      32
    u_rst_clk             98           0           0          11          15           0           7         131       2
    u_rst_pclk            98           0           0          11          15           0           7         131       2
    u_gate_grid            0           0           0           0           0          31           0          31       0
    u_gate_pix             0           0           0           0           0          31           0          31       0
    total             272868       97252       11322      236725       26450          62         210      644889    5557

Flops are 43% of the synthesized area. Of the 5,557 flops, 2,863 have an
enable, and the largest groups of them load rarely: the three 195-bit
configuration banks (APB, hold and pending) and the active bank, the 512
bits of window entries, the store's write buffer and the status snapshot.
Each such bit carries a hold path, a multiplexer or its equal in gates.

Other cuts that were measured on the same RTL and not taken:

* Booth encoding of every multiply (``SYNTH_ARGS = -arith_tree -booth``)
  gave 628,274 um2, 7,381 um2 less. The wide multiplies are already split
  into byte products, which leaves Booth little to save, and it would cost
  the stages that hold the multiplies about 0.3 ns (booth-1).
* The upsampler's eight byte products (168 flops at r5) could be carried as
  a carry-save pair, about 110 flops fewer, but r5 has 0.67 ns of slack in
  rel-9 and the compression would add four full-adder levels to it.

Steps, each a flat synthesis of the flow with the RTL changed as named
(area as the floorplan measures it):

=================================================== ========== ===========
RTL                                                 Area (um2) Against 1.2
=================================================== ========== ===========
release 1.2                                         635,655    0
pending and active banks behind gates (390 bits)    625,007    -10,648
window entries, hold bank, snapshot (+775 bits)     613,007    -22,648
store write buffer, statistics word (+216 bits)     611,327    -24,328
APB registers (+194 bits), release 1.3 RTL          611,131    -24,524
=================================================== ========== ===========

The APB step saved less than its 194 bits would suggest: ABC maps the whole
flat netlist again at each step, and the logic outside the changed units
moved by up to 1,000 um2 either way. The gates on ``pclk`` are kept for
their clock power and the hold paths they remove.

After: the release 1.3 RTL (commit c58080b)::

  By cell class, flat netlist (um2; the total leaves out ABC's buffers)
    flops          5557 cells     272231 um2   44.5%
    adders         6818 cells      98965 um2   16.2%
    muxes           326 cells       5915 um2    1.0%
    logic         24030 cells     207438 um2   33.9%
    inverters      4526 cells      25797 um2    4.2%
    clock gates      25 cells        771 um2    0.1%
    ties              2 cells         15 um2    0.0%
    buffers       43200 cells     431579 um2    nan%
    total         41284 cells     611131 um2

  By unit, hierarchical synthesis (um2, without buffers; flops counted in the flat netlist)
    unit               flops      adders       muxes       logic   inverters clock gates        ties       total   flops
    u_upsample         38015       46739         145       69993        8076           0           7      162975     776
    u_recover          44433       34546         454       53840        6124           0           7      139403     907
    u_refine           45756        8767        1488       45857        4699           0          51      106618     921
    u_window           33851         523        2032       11776        1049         247           7       49485     691
    u_store            31059         464        1161        4271         512          62          80       37609     634
    u_cdc              26944           0           0        2918        1764          93           7       31725     550
    u_stats            13472         784         363        6429         953          31          22       22053     275
    u_airlight          7446        2700         562        7025         826           0           7       18567     152
    u_frame            15333         552           0        1665         918          31           0       18499     313
    u_apb              11218           0           0        4854         677         247           0       16996     229
    u_luma              3576        1785           0        6691         849           0           0       12902      73
    top                 1568         348           0         628          65           0           7        2616      32
    u_rst_clk             98           0           0          11          15           0           7         131       2
    u_rst_pclk            98           0           0          11          15           0           7         131       2
    u_gate_grid            0           0           0           0           0          31           0          31       0
    u_gate_pix             0           0           0           0           0          31           0          31       0
    total             272868       97208        6205      215970       26539         771         210      619772    5557

The floorplan of the release 1.3 netlist measures 611,155 um2 of cells and
985,392 um2 of macros over the fixed core, a starting utilization of 52.95%
(at most 612,579 um2 allowed, 53.00%). The floorplan check now fails above
53.00% and more than half a point below it; on rel-9's placement it fails::

  FAIL start utilization      53.77% (cells 635682 um2 and macros 985392 um2 over the core)
  FLOORPLAN CHECK FAIL (1 items)
