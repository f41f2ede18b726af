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

The picture is the routed block of run W (`final.odb` of `make signoff`
in a clean clone of commit 11d9306, drawn by `flow/lib/picture.tcl`): the
residual-strip macros in the west column, the path-cost and fourth strip
macro east of the lane spine, the decision macros in two facing pairs, and
the main units' cells highlighted, with the lane-slice registers as
columns in the spine.

## Status

The block is **not signed off**. The last whole run of the sign-off
command is on run T (run S's databases through a fourth routed ECO round
and flavor round at commit a1a6ce5, see [runs/route.rst](runs/route.rst)).
It read `SIGNOFF FAIL`: 26 checks pass, clocks, hold, lvs, drc and every
electrical item included; slack stands open on its row in
`signoff/pending`; and electrical failed only because its pending row no
longer covered any miss, so that row is removed. The own checks on run
T's routed database and netlist pass. Figures in the table come from run
T unless a row names another run, and [runs/signoff.rst](runs/signoff.rst)
holds the sign-off figures of each run.

Setup misses by 8.3 ps at SS on 15 endpoints (57.7 ps in all), all from
`disp_tvalid` into context registers of `u_disp_in`, whose gated clocks
reach them about 90 ps before the port budget's reference; TT and FF pass.
Since run O2 setup went from -79.1 ps to -8.3 ps and hold from -11.2 ps
to a pass (+5.6 ps at FF).

The routed ECO round (`eco_routed.tcl`) times the block on its extracted
wires, repairs clock slew, port skew, slew (from the extraction, since
commit 7e1ee8f), setup and hold there, routes the changed nets, and is
followed by a flavor round that swaps threshold-voltage flavors without
touching a wire. Since commit a1a6ce5 the round first pads, with delay
cells off the failing path, the hold of failing capture registers from
their other starts, so that they can take a clock buffer of their own:
that took run T from run S's -17.1 ps to -8.2 ps on the flow's
extraction. The 15 registers that still fail had passed on the round's
estimate by up to 10 ps, so commit 9739eec counts such registers as
failing too. A fifth round with it (run U, on run T's database) ran,
but the machine was replaced before its figures were read, and its
databases are gone with the build folders of every earlier run.

Runs R, S and T each start from the run before. Run V is `make signoff`
in a clean clone, on the RTL of commit cad1a5d, which takes `disp_tvalid`
off the contexts' data. Its tree stage read -2.5 ps against run P's
-67.8 ps, and after its second routed round and flavor round the flow's
extraction read **setup +0.5 ps (TNS 0) and hold +4.9 ps**, with 5 pins
over the slew limit, against run T's -8.2 ps after four rounds. Those are
the flow's figures, not sign-off's: run V was lost with its machine in its
third round's detailed route, before finish, views or sign-off.

A clean build with five routed rounds takes longer than one working
session here, so since commit 79b6211 the Makefile runs one routed round
and its flavor round by default (`LAST_ROUTED=5_5_vt`; two to five with
`LAST_ROUTED=5_7_vt` to `5_13_vt`), starting on the detailed route's wires;
the estimate-based ECO round before the detailed route is removed, since
on run V it took 63 minutes and moved routed setup only from -81.8 ps to
-76.3 ps while hold went from -61.6 ps to -91.0 ps. Run W is `make
signoff` of that flow in a clean clone with an empty build folder; its
record is in runs/route.rst. Run P, `make signoff` in a clean clone of
commit d49e35b, reproduced the figures of every stage of runs L and N up
to the detailed route (the netlist and the placement byte for byte).

**RTL freeze** is declared at commit 364314b. From then on coverage runs
in CI, and an RTL change needs a reason from a report, a review or a
failing test. Four RTL changes have been made since, each for a miss
read in a report. Commit 16d1c7c opens the four context clock gates of
`rtl/rbd_disp_in.sv` without waiting for `disp_tvalid` and computes the
pending counts for both outcomes of the handshake; commit 6417324 does the
same for the map gate. In both, each register loads in exactly the cycles
it did before. Commit 971e3f8 gives each of the twelve units that take the
core reset its own copy of the synchronizer's last stage, all loaded from
the stage before and so changing at the same edge, clocked on its leaf.
Commit cad1a5d, for run T's sign-off slack (all 15 failing endpoints were
`disp_tvalid` into the 648 context registers of `u_disp_in`), stages the
map's configuration on the map gate in every cycle that a first beat can
be taken, and copies it into the allocated context one cycle after the
handshake, selected by the input register's first beat: `disp_tvalid` no
longer selects the contexts' data, and a context holds the same value one
cycle later than before, long before any unit reads it.
The sign-off command's design, bench, coverage and mutants groups pass on
that RTL (commit cad1a5d: mutants 90% and 80%), as do the deadline test
(215,090 cycles) and the four-state simulation.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 1.0 GHz at SS, 30 ps uncertainty | -8.3 ps WNS, -57.7 ps TNS at SS (15 endpoints, all from `disp_tvalid` into `u_disp_in`); TT +103.0 ps, FF +159.8 ps; run R -20.4 ps, run O2 -79.1 ps | run T, runs/signoff.rst |
| hold | 8 ps uncertainty, SRAM inputs 50 ps | passes at SS, TT and FF in both modes (+5.6 ps at FF, +14.9 ps at SS); run O2 -11.2 ps at FF | run T |
| clocks | port skew 50 ps, clock slew 60 ps at TT | port skew 38.7 ps at SS (at most 50), clock slew 48.8 ps at TT, every item passes | run T |
| electrical | Liberty and SDC limits | every item passes: no pin over 320 ps of slew at any corner (worst 305.1 ps at SS), no capacitance miss; run R had 29 pins over | run T |
| routing | no overflow, then detailed route clean | 0 overflow at global route, 0 DRC markers after the detailed route (34 min on 10 threads) and after each ECO round's route (36 and, on run O5, 39 min; run T's fourth routed round 34 min); sign-off routing: 0 opens and 0 shorts in 182,654 signal nets | runs N, O5 and T, runs/route.rst |
| DRC, LVS | no error beyond a stock block's | both pass (131 of 651 drc windows drawn) | run T |
| throughput | 70 cycles per 1,024-column row | 70 (22 at 256 and 16 columns) | sign-off bench |
| deadline | four 768-row maps in 300,000 cycles | 215,090 cycles, on the RTL and on run T's routed netlist | tests/deadline.sh |
| size | about 50,000 placed instances, ceiling 100,000 | 144,152 at placement and 180,526 routed (taps and fill aside); the sign-off size check passes 133,173 logic cells (buffers and ties aside) at its bar of 150,000 | run T |
| outline | 1.5:1 at 53% starting utilization | die 308.736 x 205.470 um (1.5026:1), core 304.398 x 201.150 um, 52.95% at the floorplan, 59.3% routed (23,949 um2 of cells, 12,146 um2 of macros) | run M, check_floorplan |
| NoC bands | a third of the M7 tracks | 1,608 of 4,824 tracks in six bands, no signal wire in them | run M, check_floorplan |
| SLVT share | at most 28% of cells | 4.33% routed | run T, check_vt |
| scan | 16 chains | 16 chains of 1,498 to 1,499 flops traced, and all 16 shift a pattern on the routed netlist | run T, scripts/scan_shift_test |
| lane slices | every scorer and DP pipeline register at its place | 8,727 of 8,727 at their sites in the routed database | run T, check_slices |
| power | on the workload | 103.0 mW at TT (SRAMs as an estimate); run R 103.0 mW | run T |
| static IR drop | 2% per rail | VDD 1.68%, VSS 1.78% (estimates, with 2.5 mW a macro) | run T |
| coverage | 90% lines and branches | 100% lines, 100% branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 control | 90% and 80% | sign-off mutants |
| gate-level simulation | every run from random and all-ones starts | 24 of 24, the final netlist included | run T, sign-off gatesim |
| four-state | no unknown control output after reset | 1,215 samples on run T's routed netlist, 0 unknown | scripts/four_state_test |

## What is closed and what is open

Closed:

- Specification, interface and integration notes (`doc/`), a bit-exact
  Python model, and the full RTL at 16 lanes, frozen at commit 364314b
  with the three changes above.
- The testbench, coverage, mutants and gate-level simulation, on the
  synthesized and on the final netlist.
- CI within its 20-minute aim: the CI run of commit d49e35b, the first
  with the quick placement of commit 3ebe1c4, passed in 684 seconds, and
  `.ci/run` on a clean clone of commit a14a44a, with an empty HOME and
  beside run V's placement, passed in about 13 minutes.
- `make signoff` from a clean checkout builds the block through synthesis,
  placement, the clock tree, global and detailed routing, with the same
  figures at every stage as the runs that reused earlier databases (run
  P). The ECO rounds and the flavor rounds have run inside `make` (runs M
  to O6), and run V ran two routed rounds and their flavor rounds from a
  clean checkout.
- A routed, filled and streamed block (run T) with hand-off views (LEF
  with the NoC bands open, Liberty and SPEF at SS, TT and FF, each from a
  session of its own, netlist, SDC), and a whole sign-off run on it in both
  modes at every corner. Every check but slack passes on it, hold,
  electrical, clocks, routing, drc and lvs included, as do the own checks.

Open:

- **Setup** misses by 8.3 ps at SS on run T (15 endpoints), all from
  `disp_tvalid` into context registers of `u_disp_in`. Their gated clocks
  reach them about 90 ps before the port budget's reference, and the
  registers that fail had passed on the last round's estimate, so they
  were not given a later clock. Commit cad1a5d takes `disp_tvalid` off
  those registers' data in the RTL. Run V, a clean build of that RTL,
  read +0.5 ps on the flow's extraction after its second routed round,
  with 5 pins over the slew limit; it has not been signed off. Run U (a fifth round that counts registers
  within 10 ps of failing) was lost unread with its machine.
- **Hold** on run V after its second routed round is +4.9 ps on the
  flow's extraction (+0.2 ps after the first); run T signed off at
  +5.6 ps.
- Each ECO round routes every net again. Keeping the unchanged nets' wires
  made millions of markers in the detailed router (runs K and O4).
- **Size**: 180,526 routed cells on run T, against the 100,000 ceiling of
  the limits. By a count of run S's final database, synthesis made
  108,784 logic cells and 24,005 scan flops, hold repair 25,635 buffers,
  placement's repairs 10,086 and scan hold cells about 4,400.
- `make signoff` has not yet run to its end from a clean checkout. Run V
  ran two routed rounds from a clean checkout and was lost in its third;
  runs R to T each start from the run before, at the commits named in
  runs/route.rst. The default build (one routed round) is about six hours
  here: about two and three quarter hours to the detailed route, about an
  hour and a half for the routed round, then finish, views and the
  sign-off run. Where the build folder survives it is resumed from its
  last finished stage.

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
| `make route`, `eco`, `finish`, `views` | detailed route, the ECO rounds on the routed wires (one by default, `5_4_eco.odb`; `LAST_ROUTED=5_7_vt` to `5_13_vt` for two to five, up to `5_12_eco.odb`), a flavor round after each (`5_5_vt.odb` to `5_13_vt.odb`, no routing), `final.odb` and `final.gds`, hand-off views |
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
