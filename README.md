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

The picture is run Z1's routed block (`build/eco/flow/final.odb`, drawn
by `flow/lib/picture.tcl`): the residual-strip macros in the west column,
the path-cost and fourth strip macro east of the lane spine, the decision
macros in two facing pairs, and the main units' cells highlighted, with
the lane-slice registers as columns in the spine. At this size it is the
same image as run Z's, which the ECO changed by 54 cells.

## Status

The block is **not signed off**, because its size misses the limits'
ceiling of 100,000 cells (172,653 routed cells on run Z1, the pending row
`placed_instances`). The whole sign-off run of run Z1, the ECO of run Z,
read `SIGNOFF PASS` (29 checks passed, none failed; antenna, rebuilt,
levels, faults and record had nothing to judge): its second whole run,
`signoff run signoff/rbd_eco.toml -j 8 --record` in a clean clone of
commit 84fb1d3, from 11:46 to 13:52 here. Its first whole run, started
at commit 1549eda on the same build, read `SIGNOFF FAIL` on one item only: every
setup and hold figure passed, so the pending row for slack was stale, and
commit 84fb1d3 removed it ([runs/signoff.rst](runs/signoff.rst), Run Z1).
The sign-off command does not judge the size row.

`make signoff` in a clean clone of commit 15d621e (run Z2) rebuilt the
same block and read `SIGNOFF PASS` (28 checks passed, none failed), and
every own check passed; it ended with status 0. Its build folder held
only the frozen stages that `make synth finish` had built from empty in
that clone at commit 84a247f, with the same flow, constraints and RTL.
In that clone the lock check had no locked copy to compare with and
reported nothing to judge ([runs/signoff.rst](runs/signoff.rst), Run Z2).

Setup closes at every corner of both modes: +5.3 ps at SS, +122.1 ps at
TT and +167.8 ps at FF in func mode, where run Z, the frozen block, read
-14.1 ps at SS on 24 endpoints. Hold passes at every corner, +1.3 ps at FF
at worst (`u_decision.g_line[1].stage_beat[1]` to `g_line[2].stage_beat[1]`,
a path the ECO did not touch; run Z read +6.2 ps). The ECO delays the
decision unit's read clock by flavor and speeds up the SRAM address paths
that then fail ([runs/eco.rst](runs/eco.rst)).

## The block and how it is built

The block is run Z1, an ECO on the routed database of run Z:

- **Run Z** is the frozen block, the one that `make` builds from `rtl/`,
  `tb/` and `flow/` as they stand: `make synth views` in a clean clone
  of commit 2084ab4 with an empty build folder, through synthesis,
  placement, the clock tree, global and detailed route, one routed ECO
  round, the fix round, their flavor rounds and finish
  ([runs/route.rst](runs/route.rst), Run Z). The flow and RTL of this
  commit build the same database (synthesis reads `design.json` by
  default, as at commit 2084ab4).
- **Run Z1** is `make eco-synth eco-layout FLOW_ROUTE_THREADS=10` on run
  Z's stages in `build/flow` ([runs/eco.rst](runs/eco.rst)). The change
  is `eco/config_copy.patch`, which `make eco-source` applies to a copy
  of `rtl/`, `tb/` and `design.json` in `build/eco/src`. It holds
  `disp_tready` low, before a map's first beat, in the first cycle in
  which the core holds a newly committed configuration, so that the gap
  before the beat is checked against the configuration that the map
  takes, and it extends the `width_change` test with that case.
  `eco/config_copy.tcl` makes the same logic on run Z's fix-round
  database (`5_15_vt`) with three gates in front of `u_disp_in.ready_q`,
  delays the decision unit's read clock by flavor, speeds up the address
  paths that then fail and repairs hold; the fix round's apply step
  (`flow/rbd/eco_fix.tcl`) legalizes the 54 new cells and routes the 102
  nets that changed. A flavor round, finish and views follow in
  `build/eco/flow`.
- `signoff/rbd_eco.toml` judges run Z1 against the same limits, with
  `build/eco/synth/rbd.v` (the patched RTL's synthesis) for `equiv` and a
  `[frozen]` table that keeps run Z's ports, pin shapes, pin order and
  outline.

`make signoff` builds and signs off the block as delivered: the frozen
block to `final.odb` (which the `[frozen]` table reads), the ECO's
synthesis and layout, `signoff run signoff/rbd_eco.toml` and the own
checks on the ECO'd block and the patched RTL. `make frozen-signoff` runs
`signoff/rbd.toml` and the routed checks on the frozen block alone. That
run reads `SIGNOFF FAIL`, because run Z misses setup at SS by 14.1 ps on
24 endpoints, the SRAM reads of `u_decision.g_macro[3]` that the ECO
closes.

No script or patch of an earlier ECO or metal change lies outside the
build: the routed rounds and the fix round are stages of the frozen flow.

The RTL in `rtl/` was frozen at commit 364314b. Five changes have been
made since, each for a failing test or a miss read in a report: commits
16d1c7c and 6417324 open the context and map clock gates without waiting
for `disp_tvalid`, commit 971e3f8 gives each unit that takes the core
reset its own copy of the synchronizer's last stage, commit cad1a5d stages
a map's configuration on the map gate so that `disp_tvalid` no longer
selects the contexts' data, and commit 2084ab4 paces a map's first row by
its own B and holds `disp_tready` low from the first cycle of a core
reset. The ECO's patch is the sixth.

The figures are run Z1's, from its whole sign-off run (the second run,
[runs/signoff.rst](runs/signoff.rst)), the flow and the own checks, at
commit 84fb1d3; the first run and run Z2's `make signoff` (commit
15d621e) gave the same figures.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 1.0 GHz at SS, 30 ps uncertainty | +5.3 ps at SS, +122.1 ps at TT, +167.8 ps at FF; scan shift +251.5 ps at SS; run Z -14.1 ps at SS | run Z1, sign-off slack |
| hold | 8 ps uncertainty, SRAM inputs 50 ps | passes at every corner in both modes: +1.3 ps at FF, +11.5 ps at TT, +14.7 ps at SS | run Z1, sign-off slack |
| clocks | port skew 50 ps, clock slew 60 ps at TT | passes, 16 of 16 items: clock slew 53.3 ps at TT, port skew 31.2 ps at SS (`core_clk`) | run Z1 |
| electrical | Liberty and SDC limits | passes, 13 of 13 items | run Z1 |
| routing | no overflow, then detailed route clean | run Z: 0 overflow at global route and 0 markers after each detailed route; run Z1's route of the 102 changed nets: 0 markers (16 min on 10 threads); sign-off routing passes: 0 opens and 0 shorts in 174,781 signal nets, no net above M7 | runs Z and Z1, runs/route.rst, runs/eco.rst |
| DRC, LVS | no error beyond a stock block's | both pass (131 of 651 drc windows drawn) | run Z1 |
| throughput | 70 cycles per 1,024-column row | 70 (22 at 256 and 16 columns) | sign-off bench |
| deadline | four 768-row maps in 300,000 cycles | 215,090 cycles on the patched RTL and on run Z1's routed netlist | tests/deadline.sh |
| size | about 50,000 placed instances, ceiling 100,000 | 172,653 routed (taps and fill aside; run Z 143,918 at placement); the sign-off size check passes 1.342e+05 logic cells (buffers and ties aside) at its bar of 150,000 | run Z1 |
| outline | 1.5:1 at 53% starting utilization | die 308.736 x 205.470 um (1.5026:1), 52.90% at the floorplan | run Z1, check_floorplan |
| NoC bands | a third of the M7 tracks | 1,608 of 4,824 tracks in six bands, no signal wire in them (174,716 routed signal nets) | run Z1, check_floorplan |
| SLVT share | at most 28% of cells | 4.09% routed (7,059 of 172,653) | run Z1, check_vt |
| scan | 16 chains | 16 chains of 1,508 to 1,509 flops traced, and all 16 shift a pattern on the routed netlist | run Z1, scripts/scan_shift_test |
| lane slices | every scorer and DP pipeline register at its place | 8,727 of 8,727 at their sites in the routed database | run Z1, check_slices |
| power | on the workload | 102.7 mW at TT (SRAMs as an estimate); run X 103.5 mW | run Z1, sign-off power |
| static IR drop | 2% per rail | VDD 1.67%, VSS 1.78% (estimates, with 2.5 mW a macro) | run Z1, sign-off ir |
| coverage | 90% lines and branches | 100% lines (1,356 of 1,356), 100% branches (468 of 468) on the patched RTL | sign-off coverage, runs/bench.rst |
| mutants | 85% of 30, 70% of 20 control | 90% and 80% on the patched RTL, the same survivors as on the frozen RTL | sign-off mutants, runs/bench.rst |
| gate-level simulation | every run from random and all-ones starts | 24 of 24, the final netlist included | run Z1, sign-off gatesim |
| equivalence | final netlist against the synthesized RTL | passes against the patched RTL's synthesis (equiv, rtl); frozen passes (ports, pins, pin order, outline of run Z) | run Z1 |
| four-state | no unknown control output after reset | 1,214 samples on run Z1's routed netlist and on the patched RTL, 0 unknown | scripts/four_state_test |

## What is closed and what is open

Closed:

- Specification, interface and integration notes (`doc/`), a bit-exact
  Python model, and the full RTL at 16 lanes, frozen at commit 364314b
  with the five changes above, and the ECO's patch.
- The testbench, coverage, mutants and gate-level simulation, on the
  patched RTL and on the synthesized and final netlists. Every test checks
  the row pacing at the disparity port, and the reset checks hold
  `disp_tready` and `bnd_tvalid` low from the second core edge after
  `core_rst_n` falls. A read that a fabric reset cuts must return 0 and
  a cut write must have no effect ([runs/bench.rst](runs/bench.rst)).
- Sign-off: `SIGNOFF PASS` on run Z1, with setup and hold met at every
  corner in both modes.
- The build of the frozen block from a clean checkout with an empty build
  folder: run Z (commit 2084ab4) in 5 hours 35 minutes to `final.odb` on
  this machine, each detailed route ending with 0 markers. Run Z2 (commit
  84a247f, the same flow and RTL) built it again in 4 hours 33 minutes to
  `final.odb` and 4 hours 44 minutes to `final.gds`, with every stage
  figure that run Z's record lists the same
  ([runs/route.rst](runs/route.rst), Run Z2). The ECO on its stages took
  about an hour to `final.gds` (09:27 to 10:28 here) and the views 13
  minutes more; in run Z2's `make signoff`, `final.gds` came 53 minutes
  and the views 63 minutes after it started.
- CI: `.ci/run` in a clean clone of commit c330076, with an empty HOME,
  an empty build folder and `SIGNOFF_JOBS=6`, passed in 18 minutes 46
  seconds beside a clean build of the frozen block.

Open:

- **Size**: 172,653 routed cells on run Z1, against the 100,000 ceiling of
  the limits (a pending row). By a count of run S's final database,
  synthesis made 108,784 logic cells and 24,005 scan flops, hold repair
  25,635 buffers, placement's repairs 10,086 and scan hold cells about
  4,400.
- **Hold margin**: +1.3 ps at FF on run Z1, on a path that the ECO did not
  touch. The ECO's hold repair aimed at 8 ps on its estimate.
- **No clean build of the patched RTL**: `make eco-layout` rebuilds run Z1
  only on run Z's stages. A clean build of `rtl/` with the patch folded in
  would be a new layout with its own timing.
- **Flavor round units**: `flow/rbd/vt_routed.tcl` passes its setup margin
  to `find_timing_paths` in seconds where the timer takes ps, and its
  guards read pin slack in ps as seconds, so it acts only on failing
  paths and guards only against negative slack. The frozen flow keeps it,
  since mending it would rebuild run Z's stages; the ECO's script uses ps
  ([runs/eco.rst](runs/eco.rst)).
- **ECO session readings**: after its flavor swaps the ECO's first session
  read -712.3 ps and -768.4 ps of setup, and the setup repair after them
  changed nothing and read +5.2 ps. The cause was not found; the figures
  above come from the extractions of the stages after it and from the
  sign-off runs.
- A second fix round on run X's fixed block crashed in `repair_timing`
  (the global router's callbacks, from a pin swap and from a rebuffer),
  not explained.
- **Build time**: the frozen build took 5 hours 35 minutes to finish on
  run Z and 4 hours 33 minutes on run Z2, the ECO about an hour more, and
  the sign-off run 2 hours 4 minutes (run Z1) and 1 hour 23 minutes (run
  Z2).
- **`make signoff` from an empty build folder in one command**: not run to
  its end. Run Z2 ran `make synth finish` from empty at commit 84a247f and
  then `make signoff` at commit 15d621e on those stages, which it kept by
  their content stamps. Whether run Z2's databases equal run Z's and run
  Z1's bit for bit was not checked, since those are not on this machine;
  the printed figures are the same.
- The clock range of the specification (`fabric_clk` no slower than 34
  `core_clk` periods) assumes that results of one camera pair are at
  least 352 core cycles apart, the input's pace for 16-row maps. Once the
  fit's queue has filled, a map of horizon rows might finish sooner; this
  has not been measured.
- Not checked by the bench: that `disp_tready` is high in every cycle
  that no rule holds it low, and the row pacing across a core reset. Of
  the AHB transfers that a fabric reset cuts, the bench does not check
  one whose data phase ends at the third edge after the fall (the
  interface does not say whether it is cut), one cut by a pulse shorter
  than 4 cycles, or a pin change inside an edge's setup window.
  `ahb_hrdata` outside a data phase is not checked, since the interface
  leaves it open.

## Tools

The project needs the installed tools of the `chip` machine: Yosys (with
read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with pytest,
`patch`, and `signoff`, the sign-off command, which judges the design. Only its
verdict SIGNOFF PASS counts as signed off.

## Test command

```
make test
```

It runs the model's tests, checks that the committed cases match the
model, and on the patched RTL and bench of the ECO (`build/eco/src`) runs
`signoff run signoff/rbd_eco.toml --only lock,design,bench,coverage,mutants`,
the deadline test and the four-state simulation (`make eco-function
eco-deadline eco-four-state`). The same checks of the frozen RTL are
`make test-function test-deadline test-four-state`. Beside them, with its
lines marked `flow |`, it synthesizes and places the frozen block, runs the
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
| `make signoff` | the whole rebuild of the delivered block (the frozen block to `final.odb`, then the ECO), `signoff run signoff/rbd_eco.toml` and the own checks on the ECO'd block and the patched RTL |
| `make frozen-signoff` | the whole rebuild of the frozen block, `signoff run signoff/rbd.toml` on it (setup fails at SS) and the own checks, with nothing recorded |
| `make eco-source`, `eco-synth` | the patched copy in `build/eco/src` and its design description, its synthesis `build/eco/synth/rbd.v` |
| `make eco-layout` | the ECO on the frozen block's `5_15_vt.odb` (`build/eco/flow/5_16_eco.odb`), its flavor round (`5_17_vt.odb`), `final.odb`, `final.gds` and the views in `build/eco/flow` |
| `make eco-check` | the own checks on the ECO'd block and RTL (`make eco-signoff` is another name for `make signoff`) |
| `make eco-function`, `eco-deadline`, `eco-four-state` | the function checks, deadline test and four-state simulation on the patched RTL |

Each stage reruns only when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file (the frozen block) |
| eco/ | the ECO's RTL and bench patch and its layout script |
| tb/ | self-checking testbench and SRAM simulation models |
| model/ | Python reference model and its tests |
| tests/ | generated cases, deadline test, four-state bench |
| constraints/ | SDC of the func and shift modes |
| flow/ | synthesis, floorplan, power grid, placement, clock, routing and ECO scripts |
| scripts/ | own checks (floorplan, slices, Vt share, scan shift, four-state) and the ECO's design description |
| signoff/ | sign-off configurations (`rbd.toml` for the frozen block, `rbd_eco.toml` for the ECO) and locked limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | table of runs and run records |
