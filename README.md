# rbd: curb and road-boundary detector

rbd finds the curb or road boundary in the disparity maps of a stereo
driver-assist SoC. It takes disparity on a 256-bit AXI4-Stream, subtracts a
per-map road profile, scores vertical steps in 16 lanes, runs a dynamic
program row by row with a 16-row traceback, and sends one boundary beat per
row on a 64-bit AXI4-Stream. A recursive least-squares fit of a clothoid in
ground coordinates gives one result per map and camera pair, read over
AHB-Lite with an interrupt. The block is flat on ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C) with ten fakeram macros.

![placed rbd](runs/place.png)

The picture is the placed design of run B (below): the residual-strip
macros in the west column, the path-cost and fourth strip macro east of
the spine, the decision macros in two facing pairs, and the main units'
cells highlighted, with the fixed lane-slice registers as columns in the
spine.

## Status

The block is **not signed off**: it is placed, but has no clock tree or
routing yet, so no whole `signoff` run exists. Figures come from the RTL
of commit 1917ddf and the flow of commit 6c96cc0 (run B in
[runs/place.rst](runs/place.rst)), and from the testbench at commit d373d2c.
Timing before the clock tree uses ideal clocks and estimated parasitics.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 1.0 GHz at SS, 30 ps uncertainty | -43.4 ps WNS, -11.4 ns TNS, placed, ideal clocks | runs/place.rst, run B |
| fabric clock, setup | 500 MHz, 60 ps uncertainty | +596.8 ps, placed | runs/place.rst, run B |
| hold at FF | 8 ps uncertainty | not timed (no clock tree); the first tree run read -137.9 ps | runs/route.rst |
| throughput | 70 cycles per 1,024-column row | 70 (22 at 256 and 16 columns) | bench, test=workload and widths |
| deadline | four 768-row maps in 300,000 cycles | 215,090 cycles | tests/deadline.sh |
| size | about 50,000 placed instances, ceiling 100,000 | 138,969 at synthesis, 163,470 placed | runs/synthesis.rst, runs/place.rst |
| outline | 1.5:1 at 53% starting utilization | core 302.1 x 200.3 um, die 1.497:1, 53.10% | runs/place.rst, run B |
| NoC bands | a third of the M7 tracks | 1,596 of 4,788 tracks in six bands | runs/place.rst |
| SLVT share | at most 28% of cells | 1.61% placed | runs/place.rst, scripts/check_vt.tcl |
| scan | 16 chains | 16 chains of 1,473 to 1,474 flops, each shifts a pattern on the placed netlist | runs/place.rst, scripts/scan_shift_test |
| lane slices | every scorer and DP pipeline register at its place | 8,336 of 8,336 placed, at placement | scripts/check_slices.tcl |
| static IR drop | 2% per rail | not measured | |
| coverage | 90% lines and branches | 100% lines, 99.8% branches | signoff, function group |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 15 of 20 | signoff, function group |

## What is closed and what is open

Closed:

- Specification, interface and integration notes (`doc/`), a bit-exact
  Python model, and the full RTL at 16 lanes.
- The testbench: 12 runs pass under `signoff run signoff/rbd.toml --only
  lock,design,bench,coverage,mutants`, with 70 cycles per 1,024-column row.
- The four-state simulation, the deadline test, the scan shift
  simulation of all 16 chains on the placed netlist, and the floorplan,
  slice and Vt checks on the placed database.
- Synthesis with scan flops and clock gates, the floorplan, power grid,
  pins, NoC bands, placement with the lane slices, and scan stitching.

Open:

- Size: the design is 2.8 times the planned 50,000 instances at synthesis
  and places 163,470 instances, above the 100,000 ceiling noted in the
  limits. The fit and ground conversion alone take about 53,000 cells.
- Placed setup misses by 43.4 ps before the clock tree, and the first
  clock tree run was stopped at 378 ps of skew, because the tree builder
  leaves the 495 gated branches unbalanced. Routing, GDS, views, IR drop,
  DRC, LVS and the whole sign-off run have not been run.
- CI takes 52 minutes against the 20-minute aim, because global
  placement of this netlist takes about 28 minutes and placement repair
  about 20. A trial of `.ci/run` on commit 1eccd5b in a fresh clone with
  an empty HOME passed every step and placed the block again at the same
  -43.4 ps as run B.
- Four of the 30 mutants and five of the 20 control mutants survive, each
  with the reason given in [runs/bench.rst](runs/bench.rst), and one branch
  (a hold branch reached only while `scan_en` opens its clock gate) is not
  covered.
- Gate-level simulation, equivalence and the clock-domain crossing check
  need the final netlist and have not been run.

## Tools

The project needs the installed tools of the `chip` machine: Yosys (with
read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with pytest,
and `signoff`, the sign-off command, which judges the design. Only its
verdict SIGNOFF PASS counts as signed off.

## Test command

```
make test
```

It runs the model's tests, checks that the committed cases match the
model, runs `signoff run signoff/rbd.toml --only lock,design,bench,mutants`,
the deadline test and the four-state simulation, then synthesizes and
places the block, runs the floorplan, slice and Vt checks on the placed
database, and `signoff run --early` on it. `.ci/run` installs what it needs
and runs this command.

## Building

| target | result |
|---|---|
| `make synth` | `build/synth/rbd.v` |
| `make floorplan`, `make place` | `build/flow/1_floorplan.odb` to `3_place.odb` |
| `make check-placed` | floorplan, slice and Vt checks |
| `make picture` | `runs/place.png` |
| `make cts`, `global-route`, `route`, `finish`, `views` | later stages, written but not yet run to the end |

Each stage reruns only when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench and SRAM simulation models |
| model/ | Python reference model and its tests |
| tests/ | generated cases, deadline test, four-state bench |
| constraints/ | SDC of the func and shift modes |
| flow/ | synthesis, floorplan, power grid, placement, clock, routing and ECO scripts |
| scripts/ | own checks (floorplan, slices, Vt share, scan shift, four-state) |
| signoff/ | sign-off configuration and locked limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | table of runs and run records |
