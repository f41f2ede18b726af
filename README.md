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

The picture is the routed block of run O2: the residual-strip macros in the
west column, the path-cost and fourth strip macro east of the lane spine,
the decision macros in two facing pairs, and the main units' cells
highlighted, with the lane-slice registers as columns in the spine.

## Status

The block is **not signed off**. The last whole run of the sign-off
command is on run O2 (commit 794dea1, run N's databases through its first
ECO round, then the round on the routed wires, see
[runs/route.rst](runs/route.rst)). It read `SIGNOFF FAIL`: 25 checks
pass, lvs and routing included, slack and electrical stand open on their
rows in `signoff/pending`, and clocks passes every item and fails only on
its old pending row, now removed. The own checks on run O2's routed
database all pass.
Run N (commit 1274e39) read `SIGNOFF OPEN` with 25 checks passing.
Figures in the table come from run O2 or run N in
[runs/signoff.rst](runs/signoff.rst), as each row names.

On run N, setup misses by 48.0 ps at SS, from `disp_tvalid` into the
context registers of `u_disp_in`. Hold misses by 54.1 ps at SS, because the
first ECO round routes every net again, the clock nets included, after
timing its hold repair on the old routes. Port skew is 60.8 ps at SS
against 50, four register clock pins are over 60 ps of slew at TT (71.8 ps
at worst), and 104 pins are over the 320 ps slew limit at SS.

Commit 2bd2b1d adds a second ECO round (`5_4_eco`), which times the
routed block on its own extraction and repairs clock slew, port skew,
slew, setup and hold there, then routes the changed nets globally and the
block in detail from the guides. The stages now read the SDC again after
the SPEF, because the port budgets count from the clock arrivals when it
is read, and read before the extraction they came 20 ps short of
sign-off's. On run N's first round the new round's run O read setup
-23.6 ps and hold -14.3 ps, but the incremental global route had left
3,135 new nets without guides, the detailed router skipped them, and the
sign-off run stopped at lvs with those nets open. Commit 794dea1 guides
such nets and stops the stage on any unrouted net. Its run O2 (hold
margin 20 ps) routed every net with no marker, and read -78.7 ps of
setup, -11.2 ps of hold and 45 slew misses on the flow's extraction, with
14,338 hold buffers. Sign-off read -79.1 ps, -11.2 ps and 18 slew misses,
and hold at SS, port skew and clock slew pass.
Its worst path passes a slew buffer whose new net was guided on M2 and M3
only (148.8 ps of wire), and 207 of 383 failing paths pass a hold buffer.
Commits db843aa and 72968a8 set the margin back to 12 ps and guide such
nets on M2 to M5; neither has been run. See
[runs/route.rst](runs/route.rst) for runs O and O2.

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
| core clock, setup | 1.0 GHz at SS, 30 ps uncertainty | -79.1 ps WNS, -9.6 ns TNS at SS (383 endpoints, from `disp_tvalid` into `u_disp_in`); run N -48.0 ps (804 endpoints) | run O2, runs/signoff.rst |
| hold | 8 ps uncertainty, SRAM inputs 50 ps | -11.2 ps at FF (4 endpoints into `u_ground`), SS and TT pass; run N -54.1 ps at SS | run O2 |
| clocks | port skew 50 ps, clock slew 60 ps at TT | every port skew and clock slew item passes; run N 60.8 ps and 4 pins at 71.8 ps | run O2 |
| electrical | Liberty and SDC limits | 18 pins over 320 ps of slew at SS (worst 421.1 ps), no capacitance miss; run N 104 pins | run O2 |
| routing | no overflow, then detailed route clean | 0 overflow at global route, 0 DRC markers after the detailed route (34 min on 10 threads) and after each ECO round's route (36 and, on run O2, 42 min) | runs N and O2, runs/route.rst |
| DRC, LVS | no error beyond a stock block's | both pass (131 of 651 drc windows drawn) | run O2 |
| throughput | 70 cycles per 1,024-column row | 70 (22 at 256 and 16 columns) | sign-off bench |
| deadline | four 768-row maps in 300,000 cycles | 215,090 cycles, on the RTL and on run M's routed netlist | tests/deadline.sh |
| size | about 50,000 placed instances, ceiling 100,000 | 144,152 at placement, 176,656 routed on run N and 191,419 on run O2 (taps and fill aside); the sign-off size check passes logic cells at its bar of 150,000 | runs N and O2 |
| outline | 1.5:1 at 53% starting utilization | die 308.736 x 205.470 um (1.5026:1), core 304.398 x 201.150 um, 52.95% at the floorplan, 59.3% routed (23,949 um2 of cells, 12,146 um2 of macros) | run M, check_floorplan |
| NoC bands | a third of the M7 tracks | 1,608 of 4,824 tracks in six bands, no signal wire in them | run M, check_floorplan |
| SLVT share | at most 28% of cells | 4.18% routed | run M, check_vt |
| scan | 16 chains | 16 chains of 1,498 to 1,499 flops traced, and all 16 shift a pattern on the routed netlist | run M, scripts/scan_shift_test |
| lane slices | every scorer and DP pipeline register at its place | 8,727 of 8,727 at their sites in the routed database | run M, check_slices |
| power | on the workload | 103.4 mW at TT; run M 102.3 mW (clock 14.5 mW, leakage 1.6 mW) | run O2 |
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
  ECO rounds have run inside `make` (runs M, N and O2), though not yet
  from a clean checkout.
- A routed, filled and streamed block (run M) with hand-off views (LEF with
  the NoC bands open, Liberty and SPEF at SS, TT and FF, each from a session
  of its own, netlist, SDC), and a whole sign-off run on it in both modes
  at every corner. Structure, crossings, equivalence, power, IR drop, drc
  and lvs pass on it, as do the own checks.

Open:

- **Setup** misses by 79.1 ps at SS on run O2 and by 48.0 ps on run N, on
  paths from `disp_tvalid` into `u_disp_in`.
- **Hold** misses by 11.2 ps at FF on 4 endpoints of run O2.
- **Electrical**: 18 pins over the 320 ps slew limit at SS on run O2.
- Each ECO round routes every net again, so its repairs are timed on
  routes that then change. No way was found to keep the unchanged nets'
  wires through the detailed router.
- **Size**: 176,656 routed cells on run N and 191,419 on run O2, against
  the 100,000 ceiling of the limits.
- **CI**: the last CI run passed in 2,753 seconds against the 20-minute
  aim. Commit 5c3379f runs the flow's checks beside the function tests,
  which took 10 minutes on 4 jobs here.
- Runs M to O2 reuse earlier runs' databases under rewritten stamps; a
  clean rebuild at the current commit has not been run, and no run has
  yet used the ECO round of commits db843aa (hold margin 12 ps) and
  72968a8 (box guides on M2 to M5).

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
`signoff run --early` on it. This placement is a quick one, in
`build/ci/flow`, without the placer's timing and routability passes and
without setup repair, so its databases never stand for the flow's. It
took 12 minutes here, synthesis and the early sign-off run included.
`.ci/run` installs what it needs and runs this command.

## Building

| target | result |
|---|---|
| `make synth` | `build/synth/rbd.v` |
| `make floorplan`, `make place` | `build/flow/1_floorplan.odb` to `3_place.odb` |
| `make check-placed` | floorplan, slice and Vt checks |
| `make picture` | `runs/place.png` (`PICTURE_DB`, `PICTURE_OUT` for another database) |
| `make cts`, `global-route` | `4_cts.odb`, `5_1_global_route.odb` |
| `make route`, `eco`, `finish`, `views` | detailed route, the two ECO rounds (`5_3_eco.odb`, then `5_4_eco.odb` on the routed wires), the flavor round (`5_5_vt.odb`, no routing), `final.odb` and `final.gds`, hand-off views |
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
