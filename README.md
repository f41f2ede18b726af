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

The block is **not signed off**. Run C of the full netlist has its clock
trees and overflowed in global routing; run E, the frozen RTL with the
lane registers fixed before global placement, is placed. Nothing has been
routed in detail, so no GDS exists and no whole `signoff` run has been
made. Figures come from run C (RTL of commit 1917ddf, placement flow of
commit 57041fd, clock tree of commit feca247) and run E (RTL of commit
364314b, flow of commit 7f3ad0a), both in [runs/route.rst](runs/route.rst),
and from the testbench and RTL of commit 364314b. Timing before routing
uses estimated parasitics.

**RTL freeze** is declared at commit 364314b. From then on coverage runs
in CI, and an RTL change needs a reason from a report, a review or a
failing test. The frozen RTL differs from run C's RTL by the shared
multiplier package, by carry-row bits and shift registers that synthesis
had already removed, and by the assertion guards of the testbench's random
starts ([runs/random_start.rst](runs/random_start.rst)); it synthesizes to
138,917 cells.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 1.0 GHz at SS, 30 ps uncertainty | +1.3 ps placed (run E); -55.7 ps WNS, -2.6 ns TNS after the clock tree and repair (run C) | runs/route.rst |
| fabric clock, setup | 500 MHz, 60 ps uncertainty | +563.0 ps placed | runs/route.rst, run C |
| hold | 8 ps uncertainty, SRAM inputs 50 ps | -113.0 ps WNS, -11.1 ns TNS after repair (scan inputs at SS) | runs/route.rst, run C |
| routing | no overflow, then detailed route clean | 1,366,282 overflow at global route (run C); 9,604 before rip-up on run E's placement; detailed route not run | runs/route.rst |
| throughput | 70 cycles per 1,024-column row | 70 (22 at 256 and 16 columns) | bench, test=workload and widths |
| deadline | four 768-row maps in 300,000 cycles | 215,090 cycles | tests/deadline.sh |
| size | about 50,000 placed instances, ceiling 100,000 | 138,917 at synthesis (frozen RTL); 141,513 placed (run E); 179,287 after the clock tree (run C) | runs/synthesis.rst, runs/route.rst |
| outline | 1.5:1 at 53% starting utilization | die 306.432 x 204.660 um, core 302.076 x 200.340 um (1.497:1), 53.12% with 19,999.8 um2 of cells and 12,145.6 um2 of macros (frozen RTL) | runs/route.rst, run E floorplan |
| NoC bands | a third of the M7 tracks | 1,596 of 4,788 tracks in six bands | runs/place.rst |
| SLVT share | at most 28% of cells | 2.2% after the clock tree (run C), 65 cells placed (run E) | runs/route.rst |
| scan | 16 chains | 16 chains of 1,473 to 1,474 flops, each shifts a pattern on the placed netlist of run B | runs/place.rst, scripts/scan_shift_test |
| lane slices | every scorer and DP pipeline register at its place | 8,336 of 8,336 fixed at their sites after the clock tree | flow/lib/closure.tcl check_slices |
| static IR drop | 2% per rail | not measured | |
| coverage | 90% lines and branches | 100% lines, 99.8% branches | signoff, function group |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 15 of 20 | signoff, function group |
| gate-level simulation | every run from random and all-ones starts | with the current bench, 60 of 60 on the netlist of RTL 1917ddf and 48 of 48 on that of the RTL's reset changes before the multiplier package was merged; not yet run on the frozen RTL's netlist | runs/random_start.rst |

## What is closed and what is open

Closed:

- Specification, interface and integration notes (`doc/`), a bit-exact
  Python model, and the full RTL at 16 lanes, frozen at commit 364314b.
- The testbench: 12 runs pass under `signoff run signoff/rbd.toml --only
  lock,design,bench,coverage,mutants`, from zero, random and all-ones
  starts, with 70 cycles per 1,024-column row.
- The four-state simulation, the deadline test, the scan shift
  simulation of all 16 chains on the placed netlist, and the floorplan,
  slice and Vt checks on the placed database. The floorplan check also
  judges routed wires above M7 and in the NoC bands, seen to fail on
  `tests/cases/bad_routing.tcl`.
- Synthesis with scan flops and clock gates, the floorplan, power grid,
  pins, NoC bands, placement with the lane slices, scan stitching, and the
  clock trees with the SRAM clock pins on the register tree.
- On run B's placed netlist, `signoff` passes structure, crossings, size
  and equivalence with the entries in `signoff/rbd.toml`.

Open:

- No routed database. Global routing of runs C and D overflowed in the
  lane spine (1.37 million of total overflow, M2 and M3 at 93% and 89%
  usage), because the lane registers were fixed at their sites after
  global placement had put their logic elsewhere: 8,532 nets crossed the
  worst lane cut against 1,123 at global placement. The flow now fixes
  them before global placement. Run E, the frozen RTL placed that way,
  meets setup at placement (+1.3 ps) with 141,513 cells at 54%
  utilization, and its placement reads 9,604 of total overflow at global
  route before any rip-up iteration. Its clock tree, built last, reads
  -104.2 ps setup and -104.9 ps hold after repair; its global route has
  not run.
  Detailed routing, fill, GDS, the hand-off views, IR drop, power, DRC,
  LVS, the whole sign-off run in both modes and the own checks on the
  routed database have not run. `make signoff` is written but has not
  been run from a clean checkout.
- Timing after the clock tree misses by 55.7 ps (setup, mostly the enables
  of `u_disp_in`'s context and map gates, which follow `disp_tvalid` in
  the cycle) and 113.0 ps (hold at SS on scan inputs, between gated and
  ungated branches of `core_clk` about 190 ps apart).
- Size: 2.8 times the planned 50,000 instances at synthesis, 179,287
  instances after the clock tree, above the 100,000 ceiling of the limits.
- CI takes about 52 minutes against the 20-minute aim (trial of
  `.ci/run` on commit 1eccd5b), and coverage now adds about two minutes.
- Four of the 30 mutants and five of the 20 control mutants survive, each
  with the reason given in [runs/bench.rst](runs/bench.rst), and one branch
  (a hold branch reached only while `scan_en` opens its clock gate) is not
  covered.
- The `rtl` check on run B's placed netlist failed from random starts
  before the bench and RTL changes of commit 364314b; it has not been run
  again.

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
model, runs `signoff run signoff/rbd.toml --only lock,design,bench,coverage,mutants`,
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
| `make cts`, `global-route` | `4_cts.odb`, `5_1_global_route.odb` |
| `make route`, `finish`, `views` | detailed route, `final.odb` and `final.gds`, hand-off views (not yet run on the full netlist) |
| `make check-routed` | floorplan, slice, Vt and scan shift checks on the routed database |
| `make signoff` | the whole rebuild, the sign-off command and the own checks |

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
