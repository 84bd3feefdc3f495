# Odivelas-DHZ

Odivelas-DHZ is the haze-removal engine of an automotive camera processor. It
takes dark-channel statistics of every frame on a 16 x 16 pixel grid, refines
a transmission map on that grid with a guided filter, and recovers each pixel
of the next frame from the refined grid, one pixel a clock at 120 MHz. It is
one flat block, `dhz`, on IHP SG13G2 with eight SRAM macros, between the tone
mapper (west) and the output formatter (east), with an APB port on its own
clock.

![Routed layout, run rel-7](runs/routed.png)

Release 1.1 is commit 4b2a63a. `make signoff` from a clean checkout of it
(run rel-7) gives SIGNOFF PASS, and every part of it passes: scan shift on
the final netlist, the four-state reset run, clock insertion, floorplan and
pins, the strict antenna check, and the hand-off views with their checks.
`signoff run signoff/dhz.toml --release` on that commit and layout also
gives SIGNOFF PASS (30 passed). rel-7 rebuilt the layout of run antenna-4
byte for byte, so the figures below hold for both. Release 1.1 adds to
release 1.0 (commit e2f0875, run rel-6) an antenna diode beside each input
port and beside each gate whose antenna ratio comes within 10% of the limit,
and antenna figures on the LEF pins. Later commits hold only this README, the
documents, the run records and the script that writes the worst-path
excerpt.

## Targets and results

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| clk setup, slow corner, 5% OCV | 8.333 ns, 0.25 ns uncertainty | WNS +0.176 ns | antenna-4, rel-7 | met |
| hold, every corner and mode | 0.05 ns uncertainty | WNS +0.055 ns (fast, func and shift) | antenna-4, rel-7 | met |
| pclk, shift mode | 20 ns, 40 ns | met | antenna-4, rel-7 | met |
| port budgets | in 3.75 ns, out 3.35 ns, APB 10 ns | met; port register skew 0.105 ns (clk), 0.135 ns (pclk) | antenna-4, rel-7 | met |
| clock insertion on clk | at most 2.7 ns | 2.507 ns to the worst sink, slow corner | check-insertion in antenna-4, rel-7 | met |
| register clock-pin slew, typical | at most 150 ps | 93 ps | antenna-4, rel-7 | met |
| slew, capacitance, fanout 8 | Liberty limits | no violation | antenna-4, rel-7 | met |
| static IR drop | 3% per rail | 0.084% (1.01 mV) | antenna-4, rel-7 | met |
| power, sustained workload | reported | 49.91 mW at the typical corner | antenna-4, rel-7 | reported |
| DRC (main deck), LVS, antennas | clean | clean | antenna-4, rel-7 | met |
| DRC, the kit's extra rules | clean | clean | drc-extra-3 on the antenna-4 layout | met |
| antennas, each layer judged by the diffusion joined up to it (own check) | no marker | no marker | antenna-4, rel-7 | met |
| latency, port to port | at most 20 cycles | 18 on the RTL and on the final netlist | antenna-4, rel-7 (bench, gatesim) | met |
| throughput | 1000 pixels per 1000 cycles | 1000 on the RTL and on the final netlist | antenna-4, rel-7 (bench, gatesim) | met |
| grid lag | 1 frame | 1 on the RTL and on the final netlist | antenna-4, rel-7 (bench, gatesim) | met |
| coverage, mutants | sign-off bars | lines 99.19%, branches 99.05%, mutants 96.7%, control 70.0% | antenna-4, rel-7 | met, control at its bar |
| outline | 3,060,000 to 3,125,000 um2, 1.249 to 1.251 | 1965.60 x 1572.48 um, 3,090,867 um2, 1.2500 | antenna-4, rel-7 | met |
| scan | ten chains, by clock domain | 9 on clk (525, 526), 1 on pclk (506), shifted on the final netlist | antenna-4, rel-7 (check-scan) | met |
| size | about 31,000 cells | 42,250 synthesized logic cells, 50,906 placed | antenna-4, rel-7 | over, listed in `signoff/pending` |

The worst setup and hold paths of rel-7 are in `runs/rel-7-worst-paths.txt`.

The size row is the one item listed in `signoff/pending`. WINDOW_DEPTH is at
16, the end of its range, so the frozen RTL is larger than the
specification's estimate; the locked cell count is a ceiling and the size
check passes.

The kit's extra DRC rules are left out of the sign-off configuration
(`extra_rules = false`), as at a release of over 10,000 cells, and were run
on their own (record `rel-7`, run drc-extra-3).

`make check-antenna-strict` runs the kit's antenna deck with each metal layer
judged only by the diffusion that joins the gate up to that layer (record
`antenna-1`), and is a part of `make signoff`. It found one standard-cell gate
at 200.03 on the release 1.0 layout. The ECO stage now puts a diode beside
every gate that `check_antennas` reads above 90% of the limit (70% at an SRAM
pin) before its driver joins, and beside every input port, and the check
passes (record `antenna-3`).

## What is here

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dhz` |
| `model/` | bit-exact Python reference model and its self-checks |
| `tb/`, `tests/` | self-checking testbench, model-made vectors, full-size, scan, reset and memory tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's floorplan, grid, placement, clock, routing, ECO and hand-off stages |
| `signoff/` | sign-off configuration with the locked limits, the pending list |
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
| `make ci` | the landing check, the test command of this repository (`.ci/run`), about 10 minutes (9.9 minutes on 4b2a63a, with an empty HOME) |
| `make` | every stage to GDS, then the hand-off views into `build/dhz/handoff` |
| `make signoff` | `make` from a clean build, the sign-off command with `--record`, and the project's checks: scan shift on the final netlist, four-state reset run, clock insertion, floorplan and pins, strict antenna check, hand-off views; fails if any part fails |
| `make handoff`, `make check-handoff` | the hand-off views and their checks |
| `make check-bench` | the eleven bench runs on the RTL with Verilator |
| `make check-fullsize` | four 1280 x 960 frames at camera timing, bit-exact |
| `make check-memtest` | the memory test through the pixel path (about 5 minutes) |
| `make check-function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make place`, `make final` | synthesis through placement, or through the ECO to GDS |
| `make picture` | the layout picture (`PICTURE_DB`, `PICTURE`) |
| `make worst-paths RUN=NAME` | the worst setup and hold path of the sign-off run in `build/signoff/dhz` into `runs/NAME-worst-paths.txt` |
| `make check-antenna-strict` | the kit's antenna deck judged layer by layer on `build/dhz/6_final.gds` (about 10 minutes, one thread) |

Use `THREADS=8` for the flow: runs repeat exactly at a fixed thread count,
and the recorded runs used eight. `build/` may be a link to a folder under
`/var/cache`; a stage runs again only when the content of its inputs changes.
On this machine `make signoff` takes about an hour (69 minutes in run rel-7, with another run beside it).

## Status

RTL freeze is at commit 0177ee9. The outline is fixed in the flow settings
(`DIE_AREA`, `CORE_AREA`), derived in the plan (Floorplan).

Closed: the specification, its reviews, the model, the RTL at full size, the
bench with its three figures on the RTL and the final netlist, coverage and
mutants, the full-size test, the constraints of both modes, the flow from
synthesis through a scripted two-round ECO to GDS, the power grid, the
whole sign-off (SIGNOFF PASS, rel-7), the strict antenna check, the
hand-off views with their checks (antenna figures on the LEF pins among
them), the scan chain order, the memory test through the pixel path, and the
integration notes with the final figures.

Open:

- The size row above.
- The control mutant draw passes at its bar, 14 of 20. Its six survivors (92,
  94, 95, 96, 103 and 109) change no output of the block in any bench run:
  an idle clock gate left open, a window base that moves while no pixel is
  valid, row-buffer accesses outside the grid, and a prefetch flag without
  reset. A second bench top with internal monitors fails on each of them
  (record `mutants-2`), but sign-off's draw runs only the port-level bench,
  so they stay survivors there. Survivor 18 of the other draw (an SRAM read
  enable held high) is of the same kind.
- The south channels' capture registers still take their clock from tree
  buffers in the band rather than roots of their own; the ECO stage moves a
  register whose clock pin exceeds 150 ps to a nearby leaf buffer (plan,
  Clock tree).
- The product registers of the refinement multiplier reach setup through
  useful skew added by the ECO stage (record `eco-4`).
- The LEF gives no partial metal area for the block's own wire from a pin to
  its port buffer.

The block is flat, so the flat-timing script that a hierarchy needs does not
apply.
