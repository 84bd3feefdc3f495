Runs
====

One row for each run that reached a new stage or decided something. Slack is
at the slow corner in ns. Area is the standard-cell area in um2, macros apart
(985,392 um2). Cells are standard cells without fill or physical cells.

============= ====================== ========== ====== ====== ======== ========= ===== ======= =======
Run           Stage reached          Commit     WNS    TNS    Hold     Overflow  DRC   Area    Cells
============= ====================== ========== ====== ====== ======== ========= ===== ======= =======
synth-hier-1  hierarchical synthesis see record n/a    n/a    n/a      n/a       n/a   593,245 37,458
place-1       detailed placement     16384b5    -0.13  -0.25  -0.66    n/a       n/a   737,662 48,842
route-1       first whole sign-off   16384b5    -1.54  n/a    -0.03    0         0     see rec see rec
rel-1         GDS, whole2 sign-off   f690936    -1.63  -87.0  -0.008   0         0     797,899 50,617
route-2       GDS, flow report       see record -0.623 -3.51  0.006    0         0     n/a     50,963
rc-1          global route (stopped) afc03a0    -2.242 -76.59 -0.049   n/a       n/a   610,337 see rec
grid-1        GDS, grid sign-off     see record n/a    n/a    n/a      0         0     n/a     see rec
route-3       GDS, flow report       e1984e2    0.177  0      0.031    0         0     n/a     n/a
rc3           whole sign-off         e1984e2    -0.047 -0.047 0.0195   0         0     801,838 50,770
rel-2         make signoff, ECO      f2c8535    -0.019 -0.019 0.027    0         0     801,918 50,774
eco-3         ECO round 2 (stopped)  see record -0.032 -0.032 0.034    n/a       0     n/a     n/a
eco-4         whole sign-off         e81e1fc    0.162  0      0.059    0         0     801,979 50,781
drc-extra-1   extra DRC rules        e81e1fc    n/a    n/a    n/a      n/a       0     n/a     n/a
rel-3         make signoff, PASS     1841748    0.162  0      0.059    0         0     801,979 50,781
rel-4         make signoff, PASS     46e6453    0.162  0      0.059    0         0     801,979 50,781
antenna-1     strict antenna check   46e6453    n/a    n/a    n/a      n/a       n/a   n/a     n/a
antenna-2     ECO diodes, sign-off   9245960    0.162  0      0.050    0         0     802,012 50,789
drc-extra-2   extra DRC rules        9245960    n/a    n/a    n/a      n/a       0     n/a     n/a
rel-5         make signoff, PASS     9245960    0.162  0      0.050    0         0     802,012 50,789
rel-6         make signoff, release  e2f0875    0.162  0      0.050    0         0     802,012 50,789
antenna-3     ECO margin diodes      see record 0.161  0      0.055    0         0     802,137 50,810
antenna-4     ECO port diodes        4b2a63a    0.176  0      0.055    0         0     802,660 50,906
drc-extra-3   extra DRC rules        4b2a63a    n/a    n/a    n/a      n/a       0     n/a     n/a
rel-7         make signoff, release  4b2a63a    0.176  0      0.055    0         0     802,660 50,906
grade-1       detailed placement     96faafb    -2.02  -336.7 n/a      n/a       n/a   see rec n/a
booth-1       global placement       see record n/a    n/a    n/a      n/a       n/a   see rec n/a
arith-1       global placement       see record n/a    n/a    n/a      n/a       n/a   see rec n/a
grade-2       detailed placement     see record -0.675 -38.2  n/a      n/a       n/a   n/a     n/a
grade-3       detailed placement     see record -0.675 -21.9  n/a      n/a       n/a   n/a     n/a
abc-1         synthesis              see record n/a    n/a    n/a      n/a       n/a   see rec n/a
grade-4       detailed placement     5cbd1bd    -0.675 -20.0  n/a      n/a       n/a   n/a     n/a
abc-2         detailed placement     see record -0.724 -112.5 n/a      n/a       n/a   see rec n/a
route-150-1   ECO round 1 (stopped)  ed2bdbc    -0.377 -4.87  0.044    0         0     n/a     n/a
route-150-2   GDS, flow report       093a868    0.075  0      0.047    0         0     n/a     n/a
rel-8         sign-off, both grades  093a868    0.075  0      0.047    0         0     865,316 54,992
route-150-3   ECO, sign-off dhz150   9e0a277    0.079  0      0.050    0         0     865,460 n/a
monitors-2    mutant tests           see record n/a    n/a    n/a      n/a       n/a   n/a     n/a
rel-9         make signoff, release  2707bcb    0.047  0      0.052    0         0     864,928 55,251
drc-extra-4   extra DRC rules        2707bcb    n/a    n/a    n/a      n/a       0     n/a     n/a
store-bench-1 store unit bench       see record n/a    n/a    n/a      n/a       n/a   n/a     n/a
rel-10        make signoff, rebuild  2707bcb    0.047  0      0.052    0         0     864,928 55,251
area-1        synthesis area tables  see record n/a    n/a    n/a      n/a       n/a   611,131 41,282
leads-1       SRAM lead check fails  see record n/a    n/a    n/a      n/a       n/a   n/a     n/a
trial-13      timing repair          0fc6775    0.00   0      0.05     n/a       n/a   n/a     n/a
rel-11        make signoff, FAIL     0fc6775    0.205  0      0.051    0         0     836,863 50,638
eco-13        ECO and sign-off       4eca422    0.205  0      0.051    0         0     836,936 50,643
rel-12        make signoff, antenna  b549fdc    0.308  0      0.051    0         0     839,160 50,843
drc-extra-5   extra DRC rules        b549fdc    n/a    n/a    n/a      n/a       0     n/a     n/a
eco-14        ECO, antenna (fails)   baffba2    0.308  0      0.051    0         0     see rec see rec
eco-15        ECO (unfinished)       f0b00c9    n/a    n/a    n/a      n/a       n/a   n/a     n/a
frame-end-1   frame-end bench        see record n/a    n/a    n/a      n/a       n/a   n/a     n/a
rel-16        make signoff, PASS     9e96e98    0.073  0      0.046    0         0     849,841 51,691
drc-extra-6   extra DRC rules        9e96e98    n/a    n/a    n/a      n/a       0     n/a     n/a
area-2        ECO downsizing (stop)  see record -0.139 -0.233 0.033    n/a       n/a   n/a     n/a
repro-1       final, slack check     3c196e0    -0.010 -0.010 0.051    0         n/a   n/a     n/a
rel-17        make signoff, PASS     8187966    0.161  0      0.050    0         0     843,767 51,545
drc-extra-7   extra DRC rules        8187966    n/a    n/a    n/a      n/a       0     n/a     n/a
============= ====================== ========== ====== ====== ======== ========= ===== ======= =======

Hold in ``place-1`` is before the clock tree, with ideal clocks. ``rel-1`` is
``make final BUILD=build/rel1`` from a clean build folder; its slack is the
sign-off run's on the extracted layout (the flow's own final report gives
-0.874 ns). DRC counts the main deck's markers.

``route-2`` repeats global and detailed route of ``rel-1``'s clock-tree
database with setup repaired to a 0.4 ns margin at global route. Its slack
is the flow's final report on the extracted layout, fast-corner hold, and no
sign-off ran on it (record ``route-2.rst``).

``route-3`` is the first layout of the frozen RTL, and its slack is the
flow's final report. ``rc3`` is the whole sign-off run on a copy of that
layout (records ``route-3.rst`` and ``rc3.rst``).

``rel-2`` and ``rel-3`` are ``make signoff`` from a clean checkout, and their
slack is the sign-off run's. ``eco-3`` and ``eco-4`` repeat the ECO stage on
rel-2's detailed route (records ``rel-2.rst``, ``eco-3.rst``, ``eco-4.rst``,
``drc-extra-1.rst`` and ``rel-3.rst``).

``rel-4`` and ``rel-5`` are ``make signoff`` from a clean checkout with
every part passing. ``antenna-1`` is the strict antenna check on rel-4's GDS
(26 markers), ``antenna-2`` the new ECO stage on a copy of rel-4's detailed
route with its whole sign-off run, and rel-5 rebuilt that layout exactly
(records ``rel-4.rst``, ``antenna-1.rst`` and ``rel-5.rst``). ``rel-6`` is
the release run of e2f0875 and rebuilt rel-5's layout exactly (``rel-6.rst``).

``antenna-3`` and ``antenna-4`` repeat the ECO stage and what follows it on a
copy of rel-6's detailed route, with a diode at every gate near the antenna
limit and then also at every input port; their slack is the sign-off run's
(record ``antenna-3.rst``). ``rel-7`` is the release run of 4b2a63a and
rebuilt antenna-4's layout exactly; ``drc-extra-3`` ran the extra DRC rules
on that layout (``rel-7.rst``).

``grade-1`` to ``grade-4``, ``booth-1``, ``arith-1``, ``abc-1`` and
``abc-2`` are the placements at 6.666 ns that decided the RTL and the
synthesis settings of release 1.2 (records ``grade-1.rst``, ``grade-3.rst``
and ``synth-150.rst``). Their slack is the flow's at the slow corner with
ideal clocks, where the SRAM capture registers read -0.675 ns until the tree
clocks the macros early.

``route-150-1`` and ``route-150-2`` are the layouts of the 150 MHz RTL, the
first stopped in its ECO stage once its last misses were understood (records
``route-150-1.rst`` and ``route-150-2.rst``). ``rel-8`` is the sign-off of
route-150-2 in both configurations; its WNS is that of ``dhz150`` at the slow
corner (``dhz`` has +1.742 ns), and both configurations fail one slew item
(record ``rel-8.rst``).

``monitors-2`` ran the divider's unit bench and the monitor bench on copies
of the RTL with the survivors 9, 101 and 106 of rel-8 applied by hand; each
copy fails (record ``monitors-2.rst``).

``route-150-3`` repeated the ECO stage of 9e0a277 (``repair_design`` on the
extracted parasitics) on a copy of route-150-2's detailed route; sign-off of
``dhz150`` still failed the same slew net and two new capacitance misses on
buffers that the repair added, which led to the ECO's own driving buffers of
abfb2aa (record ``route-150-3.rst``).

``rel-9`` is ``make signoff`` from a clean checkout, built at eight threads
with the ECO stage of abfb2aa, and the release run of release 1.2: both
configurations give SIGNOFF PASS, and ``signoff run --release`` passes on
2707bcb for both. Its WNS is that of ``dhz150`` (``dhz`` has +1.714 ns).
``drc-extra-4`` ran the kit's extra DRC rules on its layout (records
``rel-9.rst`` and ``drc-extra-4.rst``).

``store-bench-1`` ran the new unit bench of the grid store on the RTL and on
hand copies with survivor 106 and four other faults applied; each copy fails
on both seeds (record ``store-bench-1.rst``).

``rel-10`` is ``make signoff`` from a clean checkout of 2707bcb (release
1.2) with no commit between its stages: both configurations give SIGNOFF
PASS and every own script passes, with every sign-off figure equal to
rel-9's (record ``rel-10.rst``).

``area-1`` gives the synthesized area by unit and by cell class before and
after the release 1.3 RTL, and the steps between (record ``area-1.rst``).
Its area is the release 1.3 netlist's as the floorplan measures it, and its
cells the logic cells after synthesis.

``leads-1`` ran the insertion script's new SRAM lead table on rel-9's
detailed-route database, where it fails on GS2 and GS4 (record
``leads-1.rst``).

``trial-13`` ran the release 1.3 candidate from synthesis to timing repair
three times while its clock tree was set (record ``trial-13.rst``); the row
gives the third, whose stages equal rel-11's.

``rel-11`` is ``make signoff`` from a clean checkout of 0fc6775, the release
run of the release 1.3 candidate. Both configurations fail sign-off on the
slew at two SRAM data inputs and pass every other check; the own scripts
that ran pass (record ``rel-11.rst``). Its WNS is that of ``dhz150``
(``dhz`` has +1.872 ns).

``eco-13`` repeated the ECO stage, the final stage and sign-off on rel-11's
routed database with the SRAM input rule of 4eca422: ``dhz`` gives SIGNOFF
PASS, and ``dhz150`` passes every check except the record, which it
compared with release 1.2's committed record since it ran without
``--record``. Not a release run (record ``eco-13.rst``).

``rel-12`` is ``make signoff`` from a clean checkout of b549fdc, the release
run of the release 1.3 candidate. Both configurations give SIGNOFF PASS, and
``signoff run --release`` passed on its record commit 8082583 for both, but
the strict antenna check fails on one gate inside GS2 (206.98 against 200);
every other own script passes (record ``rel-12.rst``). Its WNS is that of
``dhz150`` (``dhz`` has +1.975 ns). It differs from rel-11 from the
clock-tree stage on although the flow inputs differ only in the ECO script.

``drc-extra-5`` ran the kit's extra DRC rules on rel-12's layout (record
``drc-extra-5.rst``).

``eco-14`` repeated the ECO stage, the final stage, the strict antenna check
and sign-off of ``dhz150`` on rel-12's routed database with the post-route
antenna margin of baffba2. The strict antenna check kept rel-12's marker,
which showed that the SRAM abstract understates that input's ratio by 1.52
rather than that routing had changed it; commit f0b00c9 lowers the share of
an SRAM pin (record ``eco-14.rst``).

``eco-15`` repeats the ECO stage on rel-12's routed database with the SRAM
pins' antenna share of f0b00c9; it had not ended when its record landed
(record ``eco-15.rst``), and its strict antenna check never finished, since
the machine that held its database was replaced. rel-16 shows the share on
a layout of its own.

``frame-end-1`` is the frame-end bench on the RTL before and after the fix of
9e96e98: every case raises EARLY before it, and both window depths pass
with it (record ``frame-end-1.rst``).

``rel-16`` is ``make signoff`` from a clean checkout of 9e96e98, the frame-end
fix on the release 1.3 RTL with the flow inputs of f0b00c9. Both
configurations give SIGNOFF PASS and every own script passes, the strict
antenna check among them; its record commit is 5109ba7. Its WNS is that of
``dhz150`` (``dhz`` has +1.740 ns). Its routed cell area is 15,087 um2
below rel-9's, short of the release 1.3 goal, and ``signoff run --release``
passed on its record commit for both (record ``rel-16.rst``).

``drc-extra-6`` ran the kit's extra DRC rules on rel-16's layout (record
``drc-extra-6.rst``).

``area-2`` repeated rel-16's ECO stage on its routed database with a
downsizing pass after each round's hold repair, to win back the area that
rel-16 lacks. It lost setup at 150 MHz (-0.139 ns after the first round)
and was stopped in the second round, and the flow does not use it (record
``area-2.rst``).

``repro-1`` rebuilt rel-16's inputs (commit 3c196e0) with ``make signoff``
on another machine, stopped after the final stage, and ran the sign-off
slack check of ``dhz150`` on it: setup at 150 MHz misses by 0.010 ns on the
refinement's phase counter into ``acc_b[17]``, which rel-16 met by 0.073 ns
(record ``repro-1.rst``).

``rel-17`` is ``make signoff`` from a clean checkout of 8187966, which
registers the refinement's box-sum selects from the next phase, on the
machine of repro-1. Both configurations give SIGNOFF PASS and every own
script passes, the strict antenna check among them; its record commit is
75738ad. Its WNS is that of ``dhz150`` (``dhz`` has +1.828 ns). Its routed
cell area is 21,161 um2 below rel-9's, short of the release 1.3 goal, and
``signoff run --release`` passed on its record commit for both (record
``rel-17.rst``).

``drc-extra-7`` ran the kit's extra DRC rules on rel-17's layout (record
``drc-extra-7.rst``).
