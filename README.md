# Odivelas-DHZ

Odivelas-DHZ is the haze-removal engine of an automotive camera processor. It
takes dark-channel statistics of every frame on a 16 x 16 pixel grid, refines
a transmission map on that grid with a guided filter, and recovers each pixel
of the next frame from the refined grid, one pixel a clock. It is one flat
block, `dhz`, on IHP SG13G2 with eight SRAM macros, between the tone mapper
(west) and the output formatter (east), with an APB port on its own clock.

![Routed layout, run rel-8](runs/routed.png)

The release 1.2 layout (runs route-150-2 and rel-8) is built by commit
093a868 (RTL freeze e11026b). One layout serves two speed grades: the
60 fps product runs `clk` at 120 MHz (configuration `signoff/dhz.toml`) and
the 75 fps product at 150 MHz (`signoff/dhz150.toml`, period 6.666 ns). The
outline, pins, macros, function and 18-cycle latency are those of release
1.1. Release 1.2 is not signed off. The release run rel-8 (the parts of `make
signoff` on the layout of route-150-2, both grades) passes 28 checks of each configuration
and every own script, and fails one: the slew of one routed net (2.663 ns
against 2.507 ns), which `signoff/pending` lists for both grades. Commit
9e0a277 adds slew repair to the ECO stage, so `make` on the head of main
builds a layout that differs from rel-8's in the ECO stage and has not been
signed off.

Setup, hold, port budgets, clocks, DRC, LVS, IR drop, power, equivalence, gate-level
simulation, coverage and mutants pass at both grades.

Release 1.1 (commit 4b2a63a, run rel-7) stays recorded in `runs/`.

## Targets and results

Figures are from run rel-8, `make signoff` of the release layout (record
`runs/rel-8.rst`), for each configuration on the same layout.

| Target | Required | 150 MHz (`dhz150`) | 120 MHz (`dhz`) | State |
|---|---|---|---|---|
| clk setup, slow corner, 5% OCV | 6.666 / 8.333 ns, 0.25 ns uncertainty | WNS +0.075 ns | WNS +1.742 ns | met |
| hold, every corner and mode | 0.05 ns uncertainty | +0.047 ns (fast) | +0.047 ns (fast) | met |
| pclk, shift mode | 20 ns, 40 ns | met | met | met |
| port budgets | in 3.75 ns, out 3.35 ns, APB 10 ns | met; port register skew 0.237 ns (clk), 0.014 ns (pclk) | the same | met |
| clock insertion on clk (own check) | at most 2.7 ns | 2.277 ns to the worst sink, slow corner | the same layout | met |
| register clock-pin slew, typical | at most 150 ps | 66 ps | 66 ps | met |
| slew, capacitance, fanout 8 | Liberty limits | one net at 2.663 ns against 2.507 ns | the same net | **missed**, pending |
| static IR drop | 3% per rail | 0.140% (1.68 mV) | 0.112% (1.34 mV) | met |
| power, sustained workload, typical | reported | 70.60 mW at 150 MHz | 56.92 mW at 120 MHz | reported |
| DRC (main deck), LVS, antennas | clean | clean | clean | met |
| antennas, each layer judged by the diffusion joined up to it (own check) | no marker | no marker | the same layout | met |
| latency, port to port | at most 20 cycles | 18 on the RTL and the final netlist | 18 | met |
| throughput | 1000 pixels per 1000 cycles | 1000 | 1000 | met |
| grid lag | 1 frame | 1 | 1 | met |
| coverage, mutants | sign-off bars | lines 99.22%, branches 99.06%, mutants 28 of 30, control 16 of 20 | the same | met |
| outline | 3,060,000 to 3,125,000 um2, 1.249 to 1.251 | 1965.60 x 1572.48 um, 3,090,867 um2, 1.2500 | the same | met |
| starting utilization | 53% | 53.77% (outline held from release 1.1) | the same | over, pending |
| scan | ten chains, by clock domain | 9 on clk (561, 562), 1 on pclk (506), shifted on the final netlist | the same | met |
| size | about 31,000 cells | 44,338 logic cells after synthesis, 54,992 placed | the same | over, pending |

Every figure is from run rel-8 on the layout of run route-150-2, built from
commit e11026b with the ECO stage of 093a868.

The worst setup and hold paths of rel-8 are in `runs/rel-8-worst-paths.txt`.

The one miss is a routing effect: detailed routing left a store AND-OR
gate (`sg13g2_nand3_1`) driving 198 fF into `u_store.pf_data[22]`, and the
ECO stage repaired setup and hold but not slew on the extracted parasitics.
Its setup slack is +0.60 ns. Commit 9e0a277 adds slew and capacitance repair
to the ECO stage; its layout was being built when this release was recorded
and has no sign-off run yet.

Each SRAM read is captured by registers beside the macro pins, and the tree
clocks each macro about 1 ns early. GS4's macro clock leads its capture
registers by only 0.72 ns, and the ECO stage delays 277 of the store's
capture registers by one or two clock buffers to make up the rest (record
`route-150-2`). No other register is skewed, and the refinement multiplier
now meets setup with a cycle of its own.

The kit's extra DRC rules were not run on this layout (the sign-off
configuration leaves them out, as at release 1.1, run drc-extra-3).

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
| `make ci` | the landing check, the test command of this repository (`.ci/run`), 28 minutes with an empty HOME on f7bca71, with the release run beside it |
| `make` | every stage to GDS at 6.666 ns, then the hand-off views into `build/dhz/handoff` |
| `make signoff` | `make`, the sign-off command for both grades with `--record`, and the project's checks: scan shift on the final netlist, four-state reset run, clock insertion, floorplan and pins, strict antenna check, hand-off views; fails if any part fails |
| `make handoff`, `make check-handoff` | the hand-off views (SDC of both grades) and their checks |
| `make check-bench` | the eleven bench runs on the RTL with the internal monitors, and the divider's unit bench, with Verilator |
| `make check-fullsize` | four 1280 x 960 frames at camera timing, bit-exact |
| `make check-memtest` | the memory test through the pixel path (about 5 minutes) |
| `make check-function` | `signoff run --only lock,design,bench,coverage,mutants` for `dhz` and `--only lock,design,bench` for `dhz150` |
| `make check-early` | the early sign-off run of both grades on the placed database |
| `make place`, `make final` | synthesis through placement, or through the ECO to GDS |
| `make picture` | the layout picture (`PICTURE_DB`, `PICTURE`) |
| `make worst-paths RUN=NAME` | the worst setup and hold path of the sign-off run in `SIGNOFF_OUT` (`build/signoff/dhz` unless given) into `runs/NAME-worst-paths.txt` |
| `make check-antenna-strict` | the kit's antenna deck judged layer by layer on `build/dhz/6_final.gds` (about 10 minutes, one thread) |

`THREADS` (default 8) sets the flow's threads and the sign-off command's
jobs. Runs repeat exactly at a fixed thread count, so the default is the
count of the release rebuild; the flow of route-150-2 used seven. `build/`
may be a link to a folder under `/var/cache`; a stage runs again only when
the content of its inputs changes.

## Status

The RTL freeze of release 1.2 is commit e11026b; release 1.1's was 0177ee9.
The outline is fixed in the flow settings (`DIE_AREA`, `CORE_AREA`), as
derived in the plan (Floorplan) at the release 1.1 freeze, and release 1.2
keeps it.

Closed: the 150 MHz grade's RTL (refinement multiplier with operand
registers and a 38-cycle node step, registered lane flags, divider overflow
in the first iteration, every wide pixel multiply over two stages at the same
18-cycle latency, the weighted sum in carry-save form), the `dhz150`
configuration and its SDC period, the review of the grade (G1 to G6), the
clock tree with roots of its own for the south channels and no repair
buffers in its hand-built part, the flow to GDS at 6.666 ns, and the
hand-off views with the SDC of both grades.

Open:

- The slew miss above, in `signoff/pending` for both grades. Release 1.2 is
  not signed off until a run of the layout of 9e0a277 or later passes.
- Starting utilization 53.77% against 53%, since release 1.2 keeps the
  outline of release 1.1 and its RTL adds about 4% of cell area
  (`signoff/pending`).
- The size row: 44,338 logic cells and 54,992 placed against the plan's
  31,000, with `WINDOW_DEPTH` at 16, the end of its range (`signoff/pending`).
- The SRAM clock roots are balanced against the mean register arrival, not
  against each macro's own capture registers, so GS4's read relies on the
  ECO stage's clock buffers on its capture registers.
- Mutant survivors of the sign-off draw (rel-8): 9, 18, 92, 94, 101 and
  106. Each has a test of the project's own that fails on it, outside the
  draw: the divider's unit bench and overflow monitor for 9, the monitor
  bench for the others (records `mutants-2` and `monitors-2`). Mutant 106,
  like 109 of release 1.1, shows only where a bench reset falls during a
  prefetch read.

The block is flat, so the flat-timing script that a hierarchy needs does not
apply.
