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

The picture is run Z's routed block (`final.odb`, drawn by
`flow/lib/picture.tcl`): the residual-strip macros in the west column, the
path-cost and fourth strip macro east of the lane spine, the decision
macros in two facing pairs, and the main units' cells highlighted, with
the lane-slice registers as columns in the spine.

## Status

The block is **not signed off**. Commit 2084ab4 mends two faults of
`rtl/rbd_disp_in.sv`, each shown by a failing test
([runs/bench.rst](runs/bench.rst)):

- A map's first row was paced by the B of the map before it. A 64-column
  map that followed a 1,024-column one was taken 7 cycles after the wide
  map's last beat instead of 19, its row minimum met the wide map's last
  traceback walk, and a boundary column of the wide map came out wrong.
  The gap before a map's first beat now comes from the configuration that
  the map takes.
- `disp_tready` stayed high in the first cycle of a core reset, so a beat
  could be taken there and dropped. It is now low from that cycle, as
  `bnd_tvalid` is.

The bench (16 of 16 items), coverage (100% of lines and branches),
mutants (90% and 80%), the deadline test (215,090 cycles) and the
four-state simulation pass on that RTL.

Its layout is run Z: `make synth views` in a clean clone of commit 2084ab4
with an empty build folder, through synthesis, placement, the clock tree,
global and detailed route, one routed ECO round, the fix round, their
flavor rounds, finish and views, with the whole sign-off run started once
finish had written `final.odb` and `final.gds`
([runs/route.rst](runs/route.rst)). Every detailed route ended with 0
markers. Its sign-off run reads setup -14.1 ps at SS on 24 endpoints
(TNS -172.9 ps), all registers of `u_decision` at the end of a read of
the decision macro `g_macro[3]`, whose clock arrives 121 ps after the
capture registers'. The fix round's sizing left that path where it was.
Hold passes in both modes at every corner (+6.2 ps at FF), and lvs, drc,
electrical, ir, power, crossings, equiv, gatesim, bench, coverage,
mutants, clocks and the rest passed; routing had not ended when this
README was written ([runs/signoff.rst](runs/signoff.rst)).

The table gives run Z's figures where its sign-off run, flow or own
checks gave them, and otherwise those of run X, the last whole sign-off
run to its end, whose RTL is the one before commit 2084ab4. Run X read
`SIGNOFF FAIL` with 25 checks passing and setup 1.7 ps short at SS.

The RTL was frozen at commit 364314b. Five changes have been made since,
each for a failing test or a miss read in a report: commits 16d1c7c and
6417324 open the context and map clock gates without waiting for
`disp_tvalid`, commit 971e3f8 gives each unit that takes the core reset
its own copy of the synchronizer's last stage, commit cad1a5d stages a
map's configuration on the map gate so that `disp_tvalid` no longer
selects the contexts' data, and commit 2084ab4 makes the two mends above.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 1.0 GHz at SS, 30 ps uncertainty | -14.1 ps at SS on 24 endpoints, TNS -172.9 ps (`u_decision` registers after reads of `g_macro[3]`); TT +124.1 ps, FF +166.9 ps; run X -1.7 ps | run Z, runs/signoff.rst |
| hold | 8 ps uncertainty, SRAM inputs 50 ps | passes at every corner in both modes: +6.2 ps at FF, +8.7 ps at TT, +14.7 ps at SS | run Z |
| clocks | port skew 50 ps, clock slew 60 ps at TT | passes, 16 of 16 items (run X: clock slew 49.8 ps at TT, port skew 41.8 ps at SS) | run Z |
| electrical | Liberty and SDC limits | passes, 13 of 13 items | run Z |
| routing | no overflow, then detailed route clean | run Z: 0 overflow at global route, 0 DRC markers after the detailed route (55 min on 10 threads), the routed round's route (56 min) and the fix round's route of 58 nets (19 min); run X at sign-off: 0 opens and 0 shorts in 177,125 signal nets | runs Z and X, runs/route.rst |
| DRC, LVS | no error beyond a stock block's | both pass (131 of 651 drc windows drawn) | run Z |
| throughput | 70 cycles per 1,024-column row | 70 (22 at 256 and 16 columns) | sign-off bench |
| deadline | four 768-row maps in 300,000 cycles | 215,090 cycles on the RTL of commit 2084ab4 and on run Z's routed netlist | tests/deadline.sh, run Z |
| size | about 50,000 placed instances, ceiling 100,000 | run Z: 143,918 at placement and 172,599 routed (taps and fill aside); run X: the sign-off size check passes 1.336e+05 logic cells (buffers and ties aside) at its bar of 150,000 | runs Z and X |
| outline | 1.5:1 at 53% starting utilization | die 308.736 x 205.740 um (1.5006:1), core 304.398 x 201.420 um, 53.01% at the floorplan, 24,096 um2 of cells and 12,146 um2 of macros routed | run X, check_floorplan, sign-off |
| NoC bands | a third of the M7 tracks | 1,608 of 4,824 tracks in six bands, no signal wire in them (174,662 routed signal nets) | run Z, check_floorplan |
| SLVT share | at most 28% of cells | 4.05% routed (6,997 of 172,599) | run Z, check_vt |
| scan | 16 chains | 16 chains of 1,508 to 1,509 flops traced, and all 16 shift a pattern on the routed netlist | run Z, scripts/scan_shift_test |
| lane slices | every scorer and DP pipeline register at its place | 8,727 of 8,727 at their sites in the routed database | run Z, check_slices |
| power | on the workload | 103.5 mW at TT (SRAMs as an estimate); run W 103.5 mW | run X |
| static IR drop | 2% per rail | VDD 1.67%, VSS 1.78% (estimates, with 2.5 mW a macro) | run Z |
| coverage | 90% lines and branches | 100% lines (1,355 of 1,355), 100% branches (468 of 468) on the RTL of commit 2084ab4 with a 10-cycle core reset; passes in run Z's sign-off run | sign-off coverage, runs/bench.rst |
| mutants | 85% of 30, 70% of 20 control | 90% and 80% on the RTL of commit 2084ab4; the same survivors in run Z's sign-off run | sign-off mutants, runs/bench.rst |
| gate-level simulation | every run from random and all-ones starts | 24 of 24, the final netlist included | run Z, sign-off gatesim |
| four-state | no unknown control output after reset | 1,214 samples on run Z's routed netlist, 0 unknown | run Z, scripts/four_state_test |

## What is closed and what is open

Closed:

- Specification, interface and integration notes (`doc/`), a bit-exact
  Python model, and the full RTL at 16 lanes, frozen at commit 364314b
  with the five changes above.
- The testbench, coverage, mutants and gate-level simulation, on the
  synthesized and on the final netlist. Every test checks the row pacing
  at the disparity port, and the reset checks hold `disp_tready` and
  `bnd_tvalid` low from the second core edge after `core_rst_n` falls.
- CI within its 20-minute aim: the CI run of commit d49e35b, the first
  with the quick placement of commit 3ebe1c4, passed in 684 seconds, and
  `.ci/run` on a clean clone of commit a14a44a, with an empty HOME and
  beside run V's placement, passed in about 13 minutes.
- The build from a clean checkout with an empty build folder: run Z
  (commit 2084ab4) built the block through synthesis, placement, the
  clock tree, global and detailed routing, one routed ECO round, the fix
  round that routes only the nets it changes, their flavor rounds and
  finish, each detailed route ending with 0 markers, in 5 hours 35
  minutes to `final.odb` on this machine. Run W (commit 11d9306, without
  the fix round) ran the same way through the views, the whole sign-off
  command and the own checks.
- On run X's block, the RTL before commit 2084ab4, every check but slack
  passed: lvs, drc, routing, power, ir, clocks, electrical, placement,
  size, equiv, rtl, gatesim and the rest, as did the own checks
  (floorplan, slices, Vt share, scan shift, four-state and deadline).

Open:

- **Setup** on run Z misses by 14.1 ps at SS at sign-off (TNS
  -172.9 ps, 24 endpoints), all `u_decision.line_match` and
  `queue_match` registers after reads of the decision macro
  `g_macro[3]`. That macro's clock comes from a leaf buffer 21.2 um away
  (BUFx12, 98.8 ps) and arrives 121 ps after the capture registers'
  clock behind the `u_decision.read_clock` gate. The fix round repairs
  setup by sizing alone, which did not move the worst path, and has no
  clock step; the routed round's clock step delayed none of these
  registers.
- **Run Z's sign-off run**: routing had not ended when this README was
  written, so the run has no verdict here. Run Z's own checks (floorplan, slices, Vt
  share, scan shift, four-state and deadline) passed.
- A second fix round on run X's fixed block crashed in `repair_timing`
  (the global router's callbacks, from a pin swap and from a rebuffer),
  not explained.
- **Size**: 172,599 routed cells on run Z, against the 100,000 ceiling of
  the limits. By a count of run S's final database, synthesis made
  108,784 logic cells and 24,005 scan flops, hold repair 25,635 buffers,
  placement's repairs 10,086 and scan hold cells about 4,400.
- **Build time**: the build with the fix round took 5 hours 35 minutes
  to finish on run Z, and the sign-off run takes about 1 hour 35 minutes
  more, close to a working session's length.
- The clock range of the specification (`fabric_clk` no slower than 34
  `core_clk` periods) assumes that results of one camera pair are at
  least 352 core cycles apart, the input's pace for 16-row maps. Once the
  fit's queue has filled, a map of horizon rows might finish sooner; this
  has not been measured.
- Not checked by the bench: that `disp_tready` is high in every cycle
  that no rule holds it low, and the row pacing across a core reset.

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
| `make route`, `eco`, `fix`, `finish`, `views` | detailed route, the ECO rounds on the routed wires (one by default, `5_4_eco.odb`; `LAST_ROUTED=5_7_vt` to `5_13_vt` for two to five, up to `5_12_eco.odb`), a flavor round after each (`5_5_vt.odb` to `5_13_vt.odb`, no routing), the fix round that routes only the nets it changes and its flavor round (`5_14_fix.odb`, `5_15_vt.odb`), `final.odb` and `final.gds`, hand-off views |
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
