# Odivelas-DHZ

Odivelas-DHZ is the haze-removal engine of an automotive camera processor. It
takes dark-channel statistics of every frame on a 16 x 16 pixel grid, refines
a transmission map on that grid with a guided filter, and recovers each pixel
of the next frame from the refined grid, one pixel a clock at 120 MHz. It is
one flat block, `dhz`, on IHP SG13G2 with eight SRAM macros, between the tone
mapper (west) and the output formatter (east), with an APB port on its own
clock.

![Placed layout, run place-1](runs/placed.png)

The design is **not signed off**. It is routed at full size (run rel-1) and a
whole sign-off run on it (whole2) fails on setup timing, slew and SRAM output
load, and could not read the final netlist; `signoff/pending` lists each miss.

## Targets and results

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| clk setup, slow corner, 5% OCV | 8.333 ns, 0.25 ns uncertainty | WNS -1.63 ns on 144 endpoints, routed and extracted | whole2 on rel-1, f690936 | open |
| hold, slow and fast | 50 ps uncertainty | -8 ps on one SRAM pin, 170 hold buffers | whole2 on rel-1, f690936 | open |
| pclk | 20 ns, 0.6 ns uncertainty | met at placement | place-1, 16384b5 | open until routed |
| port budgets | in 3.75 ns, out 3.35 ns, APB 10 ns | constrained, early sign-off passes | place-1, 16384b5 | open until routed |
| clock insertion on clk | at most 2.7 ns | 2.444 ns to the worst sink | check-insertion on rel-1, f690936 | met |
| latency, port to port | at most 20 cycles | 18 | bench workload | met |
| throughput | 1000 pixels per 1000 cycles | 1000 | bench workload | met |
| grid lag | 1 frame | 1 | bench workload, full-size test | met |
| die aspect | 1.25:1 | 1965.60 x 1572.48 um, 1.2500 | place-1, 16384b5 | met |
| starting utilization | 53% | 53.07% | place-1, 16384b5 | met |
| scan | ten chains, per domain | 9 on clk (525, 526), 1 on pclk (506) | place-1, 16384b5 | stitched, not simulated |
| size | about 31,000 cells | 42,879 synthesized, 48,842 placed | place-1, 16384b5 | over; planned size corrected |
| static IR drop | 3% per rail | not run, the final netlist was unreadable | whole2 | open |
| DRC, LVS, antennas | clean | clean (main DRC deck) | whole2 on rel-1, f690936 | met |

## What is here

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dhz` |
| `model/` | bit-exact Python reference model and its self-checks |
| `tb/`, `tests/` | self-checking testbench, model-made vectors, full-size test |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's floorplan, placement and back-end stages |
| `signoff/` | sign-off configuration with the locked limits |
| `doc/` | specification, interface, plan, integration notes, design review |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD with ORFS (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, KLayout,
Python 3 with NumPy and the IHP SG13G2 kit in `$PDK_ROOT`. Nothing else is
fetched.

## Use

| Command | Does |
|---|---|
| `make ci` | the landing check, the test command of this repository (`.ci/run`) |
| `make check-bench` | the eleven bench runs on the RTL with Verilator |
| `make check-fullsize` | four 1280 x 960 frames at camera timing, bit-exact |
| `make check-function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis through detailed placement into `build/dhz` |
| `make check-floorplan`, `make check-early` | floorplan and scan targets; early sign-off on the placed database |
| `make unit-cells`, `make cell-count`, `make picture` | cell counts and the layout picture |

`build/` is a link to a folder under `/var/cache`; a clean checkout builds it
from the committed files.

## Status

Closed: the specification and its review, the model, the RTL of every unit at
full size, the bench with its three figures, coverage and mutants, the
full-size test, the constraints for both modes and the flow through placement
on the designed floorplan.

Also done: the clock tree, routing, fill and GDS as scripted stages, a whole
sign-off run, the scan shift simulation through all ten chains, the
four-state reset simulation and the clock-insertion script.

Open: setup closure at the slow corner, slew and SRAM output load, the
netlist checks (gatesim on the final netlist, equivalence, structure,
crossings, power, IR drop) on a rerun with the renamed nets, and RTL freeze.
`signoff/pending` lists each open item with its figure.

The block is flat, so the flat-timing script that a hierarchy needs does not
apply.
