# rbd: curb and road-boundary detector

rbd finds the curb or road boundary in the disparity maps of a stereo
driver-assist SoC. It takes disparity on a 256-bit AXI4-Stream, subtracts a
per-map road profile, scores vertical steps in 16 lanes, runs a dynamic
program row by row with a 16-row traceback, and sends one boundary beat per
row on a 64-bit AXI4-Stream. A recursive least-squares fit of a clothoid in
ground coordinates gives one result per map and camera pair, read over
AHB-Lite with an interrupt. The block is flat on ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C) with ten fakeram macros.

![routed rbd](runs/route.png)

The picture is the routed block of run M: the residual-strip macros in the
west column, the path-cost and fourth strip macro east of the lane spine,
the decision macros in two facing pairs, and the main units' cells
highlighted, with the lane-slice registers as columns in the spine.

## Status

The block is **not signed off**. The last whole run of the sign-off
command is on run M, commit a7f261c routed from run L's global route
through the ECO stage, the finish and the hand-off views (see
[runs/route.rst](runs/route.rst) for how its earlier stages were reused).
The verdict was SIGNOFF FAIL: 16 checks pass, 3 stand open (slack, clocks,
electrical), and 9 failed only on their pending rows, which run K's misses
had left and which nothing failed under any more (structure, crossings,
equiv, rtl, gatesim, constrained, power, ir, drc). Those rows are removed
from `signoff/pending`. The 3 open checks stand there with their figures,
and the own checks on run M's routed database all pass. Figures in the
table come from run M in [runs/signoff.rst](runs/signoff.rst) unless the
row names another run.

The reconnected clock pin (commit e7474e4) and the 1.9 um M9 straps
(commit fe6e671) did what they were for. The final netlist passes
gate-level simulation, equivalence, the RTL comparison, crossings and the
scan shift, the power check reads 102.3 mW on the workload, static IR drop
is 1.68% on VDD and 1.78% on VSS, and drc passes. The ECO stage ran inside
`make` for the first time and took hold at FF from -22.9 to -5.3 ps.

Setup misses by 53.3 ps at SS, from `disp_tvalid` through a 30-load buffer
and 127 ps of wire. The flow's own extraction of the same block read
-21.9 ps. The 91 slew misses lie on wires that the ECO stage routed again
after its last repair. Clock slew (158.3 ps at TT on 57 pins) and port
skew (76.5 ps at SS) come from the tree builder. Commit 1274e39 splits the
slow leaves and balances the port registers in the tree stage. On run L's
placement it brings every register clock pin under 60 ps at TT (57.3 ps at
worst) and the port registers within 26 ps of their mean, with estimated
parasitics. Run N carries it, and its whole sign-off run read
`SIGNOFF OPEN`: 25 checks pass and slack, clocks and electrical stand open
on their pending rows. Clock slew fell to 4 pins at 71.8 ps and port skew
at SS to 60.8 ps, but hold came to -54.1 ps at SS, because the ECO stage
routes the clock nets again after timing its hold repair on their old
routes (see [runs/signoff.rst](runs/signoff.rst)). The table keeps run M's
figures where run N's are not given.

**RTL freeze** is declared at commit 364314b. From then on coverage runs
in CI, and an RTL change needs a reason from a report, a review or a
failing test. Three RTL changes have been made since, each for a miss
read in a report. Commit 16d1c7c opens the four context clock gates of
`rtl/rbd_disp_in.sv` without waiting for `disp_tvalid` and computes the
pending counts for both outcomes of the handshake; commit 6417324 does the
same for the map gate. In both, each register loads in exactly the cycles
it did before. Commit 971e3f8 gives each of the twelve units that take the
core reset its own copy of the synchronizer's last stage, all loaded from
the stage before and so changing at the same edge, clocked on its leaf.
The sign-off command's design, bench, coverage and mutants groups pass on
that RTL.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 1.0 GHz at SS, 30 ps uncertainty | -53.3 ps WNS, -15.3 ns TNS at SS (853 endpoints, from `disp_tvalid` into `u_disp_in`); run K -32.1 ps before any ECO | run M, runs/signoff.rst |
| hold | 8 ps uncertainty, SRAM inputs 50 ps | -5.3 ps at FF (7 endpoints, into a scan input of `u_traceback`), scan shift -2.4 ps at TT; run K -22.9 ps | run M, after the ECO |
| clocks | port skew 50 ps, clock slew 60 ps at TT | port skew 76.5 ps at SS, clock slew 158.3 ps on 57 pins | run M |
| electrical | Liberty and SDC limits | 91 pins over 320 ps of slew at SS (worst 481.5 ps), one output at 23.93 fF over 23.04 fF | run M |
| routing | no overflow, then detailed route clean | 0 overflow at global route, 0 DRC markers after the detailed route (45 min on 10 threads) and after the ECO's route (40 min) | run M, runs/route.rst |
| DRC, LVS | no error beyond a stock block's | both pass (131 of 651 drc windows drawn) | run M |
| throughput | 70 cycles per 1,024-column row | 70 (22 at 256 and 16 columns) | sign-off bench |
| deadline | four 768-row maps in 300,000 cycles | 215,090 cycles, on the RTL and on run M's routed netlist | tests/deadline.sh |
| size | about 50,000 placed instances, ceiling 100,000 | 144,152 at placement, 173,977 routed (taps and fill aside); the sign-off size check passes 133,173 logic cells at its bar of 150,000 | run M |
| outline | 1.5:1 at 53% starting utilization | die 308.736 x 205.470 um (1.5026:1), core 304.398 x 201.150 um, 52.95% at the floorplan, 59.3% routed (23,949 um2 of cells, 12,146 um2 of macros) | run M, check_floorplan |
| NoC bands | a third of the M7 tracks | 1,608 of 4,824 tracks in six bands, no signal wire in them | run M, check_floorplan |
| SLVT share | at most 28% of cells | 4.18% routed | run M, check_vt |
| scan | 16 chains | 16 chains of 1,498 to 1,499 flops traced, and all 16 shift a pattern on the routed netlist | run M, scripts/scan_shift_test |
| lane slices | every scorer and DP pipeline register at its place | 8,727 of 8,727 at their sites in the routed database | run M, check_slices |
| power | on the workload | 102.3 mW at TT (clock 14.5 mW, leakage 1.6 mW) | run M |
| static IR drop | 2% per rail | VDD 1.68%, VSS 1.78% | run M |
| coverage | 90% lines and branches | 100% lines, 100% branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 control | 90% and 80% | sign-off mutants |
| gate-level simulation | every run from random and all-ones starts | 24 of 24, the final netlist included | run M, sign-off gatesim |
| four-state | no unknown control output after reset | 1,215 samples on run M's routed netlist, 0 unknown | scripts/four_state_test |

## What is closed and what is open

Closed:

- Specification, interface and integration notes (`doc/`), a bit-exact
  Python model, and the full RTL at 16 lanes, frozen at commit 364314b
  with the three changes above.
- The testbench, coverage, mutants and gate-level simulation, on the
  synthesized and on the final netlist.
- `make signoff` from a clean checkout builds the block through synthesis,
  placement, the clock tree, global and detailed routing (run K). The
  ECO stage has run inside `make` (run M), though not yet from a clean
  checkout.
- A routed, filled and streamed block (run M) with hand-off views (LEF with
  the NoC bands open, Liberty and SPEF at SS, TT and FF, each from a session
  of its own, netlist, SDC), and a whole sign-off run on it in both modes
  at every corner. Structure, crossings, equivalence, power, IR drop, drc
  and lvs pass on it, as do the own checks.

Open:

- **Setup** misses by 53.3 ps at SS on run M (see above).
- **Hold** misses by 5.3 ps at FF on 7 endpoints and by 2.4 ps in scan
  shift at TT on one.
- **Clocks**: port skew 76.5 ps against 50 ps, and 57 clock pins over
  60 ps of slew at TT on run M; run N (commit 1274e39) 60.8 ps and 4 pins
  at 71.8 ps.
- **Hold on run N**: -54.1 ps at SS, from the clock nets that the ECO
  stage routes again after its hold repair.
- **Electrical**: 91 pins over the 320 ps slew limit at SS and one output
  over its capacitance limit, on routes that no repair has seen.
- **Size**: 173,977 routed cells against the 100,000 ceiling of the limits.
- **CI**: the last CI run (commit a7f261c) passed in 3,216 seconds against
  the 20-minute aim.
- Runs M and N reuse run L's databases under rewritten stamps; a clean
  rebuild at the current commit has not been run.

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
the deadline test and the four-state simulation. Beside them, with its
lines marked `flow |`, it synthesizes and places the block, runs the
floorplan, slice and Vt checks on the placed database, and
`signoff run --early` on it. `.ci/run` installs what it needs and runs
this command.

## Building

| target | result |
|---|---|
| `make synth` | `build/synth/rbd.v` |
| `make floorplan`, `make place` | `build/flow/1_floorplan.odb` to `3_place.odb` |
| `make check-placed` | floorplan, slice and Vt checks |
| `make picture` | `runs/place.png` (`PICTURE_DB`, `PICTURE_OUT` for another database) |
| `make cts`, `global-route` | `4_cts.odb`, `5_1_global_route.odb` |
| `make route`, `eco`, `finish`, `views` | detailed route, the two ECO rounds (`5_3_eco.odb`, then `5_4_eco.odb` on the routed wires), `final.odb` and `final.gds`, hand-off views |
| `make check-routed` | floorplan, slice, Vt, scan shift, four-state and deadline checks on the routed database |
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
