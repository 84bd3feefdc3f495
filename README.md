# Odivelas-DHZ

Odivelas-DHZ is the haze-removal engine of an automotive camera processor. It
takes dark-channel statistics of every frame on a 16 x 16 pixel grid, refines
a transmission map on that grid with a guided filter, and recovers each pixel
of the next frame from the refined grid, one pixel a clock. It is one flat
block, `dhz`, on IHP SG13G2 with eight SRAM macros, between the tone mapper
(west) and the output formatter (east), with an APB port on its own clock.

![Routed layout, run rel-17](runs/routed.png)

Release 1.2 is commit 2707bcb (RTL freeze e11026b), signed off at both
speed grades on one layout: `make signoff` from a clean checkout (runs rel-9
and rel-10) gives SIGNOFF PASS for `signoff/dhz.toml` (the 60 fps product,
`clk` at 120 MHz) and `signoff/dhz150.toml` (the 75 fps product, 150 MHz,
period 6.666 ns), and every own script passes. `signoff run --release`
passes for both configurations on 2707bcb. Release 1.1 (commit 4b2a63a, run
rel-7) stays recorded in `runs/`.

Main holds the release 1.3 candidate, which is not named a release yet. Its
RTL is the 1.3 freeze (a73ee51), which puts 1,575 rarely loaded register
bits behind clock gates of their own, with two later changes. The frame end
event comes only when line H-1 reaches column W-1 (9e96e98), so a frame
whose last line ends with an early `vi_eol` no longer leaves the refinement
flush waiting and the next frame is not counted as early. The refinement's
box-sum selects are registers loaded from the next phase (8187966), so no
phase compare lies in front of the box-sum adders, which were the worst
setup path at 150 MHz and missed it by 0.010 ns when the previous commit was
built on another machine (record `repro-1`). The clock tree gives each SRAM
the lead over its own capture registers that its read needs, and the ECO
stage buffers SRAM inputs near their slew limit and puts a diode on every
SRAM input over half the antenna limit. Its run rel-17 (`make signoff` from
a clean checkout of 8187966, record commit 75738ad) gives SIGNOFF PASS for
both configurations with every own script passing, the strict antenna check
among them, and `signoff run --release` passes for both on the record
commit. Setup at 150 MHz meets by 0.161 ns. The routed cell area of rel-17
is 21,161 um2 below rel-9's, short of the 23,100 um2 that release 1.3 asks
for (rel-12, on the RTL before both changes, was 25,768 um2 below), so
release 1.3 is not named.

## Targets and results

Release 1.2 figures are from run rel-9 (commit 2707bcb, record
`runs/rel-9.rst`); main's figures from run rel-17 (commit 8187966, record
commit 75738ad, record `runs/rel-17.rst`), for each configuration on its one
layout.

| Target | Required | 1.2, 150 MHz (rel-9) | 1.2, 120 MHz (rel-9) | main, 150 MHz (rel-17) | main, 120 MHz (rel-17) | State |
|---|---|---|---|---|---|---|
| clk setup, slow corner, 5% OCV | 6.666 / 8.333 ns, 0.25 ns uncertainty | WNS +0.047 ns, TNS 0 | WNS +1.714 ns, TNS 0 | WNS +0.161 ns, TNS 0 | WNS +1.828 ns, TNS 0 | met |
| hold, every corner and mode | 0.05 ns uncertainty | +0.052 ns (fast) | +0.052 ns | +0.050 ns (fast) | +0.050 ns | met |
| pclk, shift mode | 20 ns, 40 ns | met | met | met | met | met |
| port budgets | in 3.75 ns, out 3.35 ns, APB 10 ns | met; port register skew 0.226 ns | the same | met; port register skew 0.138 ns | the same | met |
| clock insertion on clk (own check) | at most 2.7 ns | 2.285 ns | the same layout | 2.358 ns | the same layout | met |
| SRAM lead over its capture registers (own check) | at least what its read needs | not checked; 453 ECO skew buffers on 273 capture registers | the same | 1.09 to 1.23 ns on the grid store against 0.79 to 0.82 ns needed; no skew buffer | the same | met |
| register clock-pin slew, typical | at most 150 ps | 64 ps | 64 ps | 83 ps | 83 ps | met |
| slew, capacitance, fanout 8 | Liberty limits | met | met | met (no SRAM input needed the ECO's buffer) | met | met |
| static IR drop | 3% per rail | 0.140% (1.68 mV) | 0.112% (1.35 mV) | 0.132% (1.58 mV) | 0.106% (1.27 mV) | met |
| power, sustained workload, typical | 1.3: at most 63.45 mW at 150 MHz | 70.51 mW | 56.84 mW | 54.56 mW | 43.80 mW | met |
| DRC (main deck), LVS, antennas | clean | clean | clean | clean | clean | met |
| strict antenna check (own) | no marker | none | the same layout | none | the same layout | met |
| latency, port to port | at most 20 cycles | 18 | 18 | 18 | 18 | met |
| throughput, grid lag | 1000 pixels per 1000 cycles, 1 frame | 1000, 1 | 1000, 1 | 1000, 1 | 1000, 1 | met |
| coverage, mutants | sign-off bars | lines 99.22%, branches 99.06%, mutants 28 of 30, control 16 of 20 | the same | lines 99.22%, branches 99.04%, mutants 28 of 30, control 17 of 20 | the same | met |
| outline | 3,060,000 to 3,125,000 um2, 1.249 to 1.251 | 1965.60 x 1572.48 um, 3,090,867 um2, 1.2500 | the same | the same outline | the same | met |
| starting utilization | at most 53.00% | 53.77% | the same | 52.89% (609,295 um2 of synthesized cells) | the same | met in 1.3 |
| routed cell area (1.3) | 23,100 um2 below rel-9 | 864,928 um2 | the same | 843,767 um2 (21,161 less) | the same | missed in rel-17 (rel-12 met it, 839,160 um2) |
| scan | ten chains, by clock domain | 9 on clk, 1 on pclk, shifted on the final netlist | the same | the same chains (562 or 563 flops on clk, 506 on pclk), shifted | the same | met |
| size | about 31,000 cells (sheet); corrected plan about 41,300 after synthesis, 50,800 placed | 44,338 logic cells, 55,251 placed | the same | 41,162 logic cells, 51,545 placed | the same | over the sheet, on the corrected plan |

Power at 150 MHz in rel-17 splits into 25.64 mW of clock network, 20.24 of
registers, 8.47 of logic and 0.21 of macros (rel-9: 33.91, 27.81, 8.58 and
0.21); at 120 MHz into 20.61, 16.25, 6.78 and 0.17 mW. The split by unit
is in `runs/rel-17.rst`, the synthesized area by unit and cell class in
`runs/area-1.rst`. In rel-17 the worst setup path at 150 MHz runs in the
recovery unit from `half_r13` into `gain_r14`, +0.161 ns, with the
refinement's Horner register third at +0.219 ns, and the worst hold path
from an upsampler register into a window entry
(`runs/rel-17-worst-paths.txt`).

The kit's extra DRC rules, which the sign-off configuration leaves out, ran
on the rel-17 layout with no marker (run drc-extra-7).

## What is here

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dhz` |
| `model/` | bit-exact Python reference model and its self-checks |
| `tb/`, `tests/` | self-checking testbench, model-made vectors, full-size, scan, reset and memory tests |
| `constraints/` | SDC for the `func` and `shift` modes; the period of `clk` comes from `CLK_PERIOD_NS` (8.333 ns when unset) |
| `designs/` | the design description of the 150 MHz configuration |
| `flow/` | ORFS synthesis settings and the project's floorplan, grid, placement, clock, routing, ECO and hand-off stages |
| `signoff/` | sign-off configurations of both grades with the locked limits, the pending list |
| `doc/` | specification, interface, plan, integration notes, design review |
| `runs/` | run table, run records, sign-off record and the layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS from it counts. It also needs OpenROAD with ORFS
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy and the IHP SG13G2 kit in `$PDK_ROOT`. The landing check
installs Icarus Verilog and NumPy where they are missing.

## Use

| Command | Does |
|---|---|
| `make ci` | the landing check, the test command of this repository (`.ci/run`), 16 minutes with an empty HOME on cd8274e, beside a flow run |
| `make` | every stage to GDS at 6.666 ns, then the hand-off views into `build/dhz/handoff` |
| `make signoff` | `make`, the sign-off command for both grades with `--record`, and the project's checks: scan shift on the final netlist, four-state reset run, clock insertion, floorplan and pins, strict antenna check, hand-off views; fails if any part fails |
| `make handoff`, `make check-handoff` | the hand-off views (SDC of both grades) and their checks |
| `make check-bench` | the eleven bench runs on the RTL with the internal monitors, the unit benches of the divider and the grid store, and the frame-end bench (line H-1 ended by an early `vi_eol`, then a normal frame, and an early frame as control) at window depths 16 and 48, with Verilator |
| `make check-fullsize` | four 1280 x 960 frames at camera timing, bit-exact |
| `make check-memtest` | the memory test through the pixel path (about 5 minutes) |
| `make check-function` | `signoff run --only lock,design,bench,coverage,mutants` for `dhz` and `--only lock,design,bench` for `dhz150` |
| `make check-early` | the early sign-off run of both grades on the placed database |
| `make place`, `make final` | synthesis through placement, or through the ECO to GDS |
| `make picture` | the layout picture (`PICTURE_DB`, `PICTURE`) |
| `make worst-paths RUN=NAME` | the worst setup and hold path of the sign-off run in `SIGNOFF_OUT` (`build/signoff/dhz` unless given) into `runs/NAME-worst-paths.txt` |
| `make area-tables` | synthesized area by cell class (the flow's netlist) and by unit (the same settings with the hierarchy kept) into `build/dhz/reports/area_tables.txt` |
| `make check-antenna-strict` | the kit's antenna deck judged layer by layer on `build/dhz/6_final.gds` (about 10 minutes, one thread) |

`THREADS` (default 8) sets the flow's threads and the sign-off command's
jobs. On one machine, runs repeat exactly through detailed placement at a
fixed thread count, so the default is the count of the release rebuild; the
flow of route-150-2 used seven. From the clock-tree stage on, two runs of
the same inputs can differ in small ways: rel-12 left rel-11 there by 1 ps
in one SRAM lead, and ended 0.103 ns better in setup with 2,297 um2 more
cell area after global-route repair (record `rel-12`; cause not found).
Another machine lays the same inputs out differently after synthesis:
repro-1 rebuilt rel-16's commit at eight threads with the same synthesized
netlist and ended 0.083 ns worse in setup at 150 MHz (-0.010 against +0.073
ns), so a setup margin of that size is not a property of the design.
`build/` may be a link to a folder under `/var/cache`; a stage runs again
only when the content of its inputs changes.

## Status

The RTL freeze of release 1.3 is commit a73ee51, and main's RTL adds the
frame-end fix of 9e96e98 and the registered box-sum selects of 8187966;
release 1.2's freeze was e11026b and release 1.1's 0177ee9. The outline is
fixed in the flow settings (`DIE_AREA`, `CORE_AREA`), as derived in the plan
(Floorplan) at the release 1.1 freeze, and every later release keeps it.

Done on main for release 1.3 (figures of rel-17): the baseline rebuild of
release 1.2 from its own commit (rel-10, every sign-off figure equal to
rel-9's); the area and power tables by unit and class (`make area-tables`,
`flow/scripts/power_units.py`); clock gates for 1,575 rarely loaded register
bits, which with the later RTL changes gives a synthesized area of 609,295
um2 (52.89% at the start, the floorplan check failing above 53.00% and more
than half a point below) and takes the power at 150 MHz from 70.51 to 54.56
mW; each SRAM's capture
registers on a root of their own and each SRAM's lead set from its read's
slack, reported and checked by the insertion script (seen to fail on
rel-9's routed database, record `leads-1`), so that the ECO stage skews no
capture register; an ECO buffer in front of each SRAM input over 90% of its
view's slew limit (rel-11 failed sign-off on two such inputs); a diode on
each SRAM input over 50% of the antenna limit (rel-12 failed the strict
antenna check behind GS2's `A_ADDR[5]`, where the macro's abstract
understates the ratio by a factor of 1.52; rel-17 passes it with 24 of its
45 margin diodes on SRAM pins); no spare cells; the review rows A1 to A7;
SIGNOFF PASS for both configurations in rel-17 with every own script
passing, and `signoff run --release` passing on both; the frame-end bench
in `make check-bench` (record `frame-end-1`); the box-sum selects
registered, with the assertion `a_ab_select`, which fails on a copy that
loads them one cycle late (record `rel-17`). In rel-17 no SRAM capture
register and no other register has a skew buffer.

Open:

- Release 1.3 is not named. The routed cell area of rel-17, 843,767 um2, is
  21,161 um2 below rel-9's, against the goal of 23,100 um2. rel-12, on the
  RTL before the frame-end fix, met the goal with 839,160 um2, 2,668 um2 to
  spare. In rel-17 the repair at global route inserted 1,197 buffers and
  resized 1,654 cells in its first pass, against 900 and 1,297 in rel-12
  (records `rel-16`, `rel-17`), so the margin does not survive a change of
  one gate. A downsizing pass in the ECO stage on rel-16's routed database
  (run area-2, not in the flow) lost setup at 150 MHz, so the area has to
  be won before routing. `signoff run --release` passes for both
  configurations on rel-17's record commit.
- Setup at 150 MHz meets by 0.161 ns in rel-17 on the machine where rel-16's
  commit missed by 0.010 ns (repro-1). It was not rebuilt on a third
  machine, and paths within 0.06 ns of the worst remain in the recovery
  unit and the refinement's Horner register, whose selects still come from
  the phase counter's compares: registering them too took the synthesized
  area over 53.00% in all three forms tried (record `rel-17`).
- A margin diode that the router joins above the layer that is over the
  share does not lower the ratio, and the ECO stage fails when a pin is
  still over its share after three passes (eco-15 reached the third; rel-16
  needed two, rel-17 one).
- Size: 41,162 logic cells and 51,545 placed (rel-17) against the sheet's
  estimate of about 31,000, with `WINDOW_DEPTH` at 16, the end of its
  range. The specification (Size) and the plan state the corrected planned
  size of about 41,300 and 50,800 from rel-12's count, by unit, and the
  design is on it, so the list of pending rows is empty; the sheet's figure
  is not met.
- Mutant survivors of the sign-off draw in rel-17: 9, 18, 94, 96 and 109
  (the faults that were 9, 18, 93, 95 and 107 in rel-16 and 9, 18, 92, 94
  and 106 in rel-9; rel-9's 101,
  `scan_en` stuck at 1 in the gates' test enable, is now caught). Each has a
  test of the project's own that fails on it, outside the draw: the
  divider's unit bench and overflow monitor for 9, the grid store's unit
  bench for 109 (on every seed, record `store-bench-1`), and the monitor
  bench for the others (records `mutants-2` and `monitors-2`). These tests
  reach inside the block or test one unit, so the sign-off draw, which runs
  only the block bench, still counts the five as survivors.
- The frame-end bench does not compare recovered pixels with the model, and
  plays no stray pixels after an early `vi_eol` and no line error on lines
  other than H-1 (record `frame-end-1`).
- The cause of the small differences between two runs of the same inputs
  from the clock-tree stage on (rel-11 and rel-12), and of the larger ones
  between two machines (repro-1), is not known.

The block is flat, so the flat-timing script that a hierarchy needs does not
apply.
