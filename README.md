# Odivelas-DHZ

Odivelas-DHZ is the haze-removal engine of an automotive camera processor. It
takes dark-channel statistics of every frame on a 16 x 16 pixel grid, refines
a transmission map on that grid with a guided filter, and recovers each pixel
of the next frame from the refined grid, one pixel a clock. It is one flat
block, `dhz`, on IHP SG13G2 with eight SRAM macros, between the tone mapper
(west) and the output formatter (east), with an APB port on its own clock.

![Routed layout, run rel-9](runs/routed.png)

Release 1.2 is commit 2707bcb (RTL freeze e11026b), signed off at both
speed grades on one layout: `make signoff` from a clean checkout (run rel-9)
gives SIGNOFF PASS for `signoff/dhz.toml` (the 60 fps product,
`clk` at 120 MHz) and `signoff/dhz150.toml` (the 75 fps product, 150 MHz,
period 6.666 ns), and every own script passes. The outline, pins, macros,
function and 18-cycle latency are those of release 1.1. `signoff run
--release` passes for both configurations on 2707bcb. Later commits add
records only. Release 1.1 (commit 4b2a63a, run rel-7) stays recorded in
`runs/`.

## Targets and results

Figures are from run rel-9, `make signoff` of the release layout (record
`runs/rel-9.rst`), for each configuration on the same layout.

| Target | Required | 150 MHz (`dhz150`) | 120 MHz (`dhz`) | State |
|---|---|---|---|---|
| clk setup, slow corner, 5% OCV | 6.666 / 8.333 ns, 0.25 ns uncertainty | WNS +0.047 ns, TNS 0 | WNS +1.714 ns, TNS 0 | met |
| hold, every corner and mode | 0.05 ns uncertainty | +0.052 ns (fast) | +0.052 ns (fast) | met |
| pclk, shift mode | 20 ns, 40 ns | met | met | met |
| port budgets | in 3.75 ns, out 3.35 ns, APB 10 ns | met; port register skew 0.226 ns (clk), 0.012 ns (pclk) | the same | met |
| clock insertion on clk (own check) | at most 2.7 ns | 2.285 ns to the worst sink, slow corner | the same layout | met |
| register clock-pin slew, typical | at most 150 ps | 64 ps | 64 ps | met |
| slew, capacitance, fanout 8 | Liberty limits | met | met | met |
| static IR drop | 3% per rail | 0.140% (1.68 mV) | 0.112% (1.35 mV) | met |
| power, sustained workload, typical | reported | 70.51 mW at 150 MHz | 56.84 mW at 120 MHz | reported |
| DRC (main deck), LVS, antennas | clean | clean | clean | met |
| antennas, each layer judged by the diffusion joined up to it (own check) | no marker | no marker | the same layout | met |
| latency, port to port | at most 20 cycles | 18 on the RTL and the final netlist | 18 | met |
| throughput | 1000 pixels per 1000 cycles | 1000 | 1000 | met |
| grid lag | 1 frame | 1 | 1 | met |
| coverage, mutants | sign-off bars | lines 99.22%, branches 99.06%, mutants 28 of 30, control 16 of 20 | the same | met |
| outline | 3,060,000 to 3,125,000 um2, 1.249 to 1.251 | 1965.60 x 1572.48 um, 3,090,867 um2, 1.2500 | the same | met |
| starting utilization | 53% | 53.77% (outline held from release 1.1) | the same | over, pending |
| scan | ten chains, by clock domain | 9 on clk (561, 562), 1 on pclk (506), shifted on the final netlist | the same | met |
| size | about 31,000 cells | 44,338 logic cells after synthesis, 55,251 placed, 864,928 um2 | the same | over, pending |

The worst setup path at both grades runs from the refinement's phase
counter into its accumulator `u_refine.acc_b[17]`, and the worst hold path
into a scan input of the refinement's window (`runs/rel-9-worst-paths.txt`).

Each SRAM read is captured by registers beside the macro pins, and the tree
clocks each macro about 1 ns early. GS4's macro clock leads its capture
registers by only about 0.72 ns, and the ECO stage delays 273 of the store's
capture registers by one or two clock buffers (453 buffers) to make up the
rest. No other register is skewed, and the refinement multiplier meets setup
with a cycle of its own. The ECO stage also gives a driving buffer to any
signal net that routing leaves over 95% of the slew limit; the rel-9 layout
had none (record `route-150-3` for the net that rel-8 missed on).

The kit's extra DRC rules, which the sign-off configuration leaves out, ran
on the rel-9 layout with no marker (run drc-extra-4).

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
| `make ci` | the landing check, the test command of this repository (`.ci/run`), 25 minutes with an empty HOME on 5f16557, with the release run beside it |
| `make` | every stage to GDS at 6.666 ns, then the hand-off views into `build/dhz/handoff` |
| `make signoff` | `make`, the sign-off command for both grades with `--record`, and the project's checks: scan shift on the final netlist, four-state reset run, clock insertion, floorplan and pins, strict antenna check, hand-off views; fails if any part fails |
| `make handoff`, `make check-handoff` | the hand-off views (SDC of both grades) and their checks |
| `make check-bench` | the eleven bench runs on the RTL with the internal monitors, and the unit benches of the divider and the grid store, with Verilator |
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
buffers in its hand-built part, the flow to GDS at 6.666 ns, the ECO
stage's driving buffers for slew, the hand-off views with the SDC of both
grades and the LEF's partial antenna areas, and the sign-off of both grades
(rel-9).

Open:

- Starting utilization 53.77% against 53%, since release 1.2 keeps the
  outline of release 1.1 and its RTL adds about 4% of cell area
  (`signoff/pending`).
- The size row: 44,338 logic cells and 55,251 placed (rel-9) against the plan's
  31,000, with `WINDOW_DEPTH` at 16, the end of its range (`signoff/pending`).
- The SRAM clock roots are balanced against the mean register arrival, not
  against each macro's own capture registers, so GS4's read relies on the
  ECO stage's clock buffers on its capture registers.
- Mutant survivors of the sign-off draw (rel-8 and rel-9): 9, 18, 92, 94, 101 and
  106. Each has a test of the project's own that fails on it, outside the
  draw: the divider's unit bench and overflow monitor for 9, the grid store's
  unit bench for 106 (on every seed, record `store-bench-1`), and the monitor
  bench for the others (records `mutants-2` and `monitors-2`). These tests
  reach inside the block or test one unit, so the sign-off draw, which runs
  only the block bench, still counts the six as survivors.

The block is flat, so the flat-timing script that a hierarchy needs does not
apply.
