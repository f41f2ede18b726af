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

The picture is the routed block of run O6 (drawn exactly as run O2's, since
the cells it highlights have not moved since; run R was not drawn): the residual-strip macros in the
west column, the path-cost and fourth strip macro east of the lane spine,
the decision macros in two facing pairs, and the main units' cells
highlighted, with the lane-slice registers as columns in the spine.

## Status

The block is **not signed off**. The last whole run of the sign-off
command is on run R (run O6's databases through a second routed ECO round
and flavor round at commit 43cb2a0, see [runs/route.rst](runs/route.rst)).
It read `SIGNOFF OPEN`: 26 checks pass, clocks, hold, lvs and drc
included, and slack and electrical stand open on their rows in
`signoff/pending`. No check failed. The own checks on run R's routed
database and netlist pass. Figures in the table come from run R unless a
row names another run, and [runs/signoff.rst](runs/signoff.rst) holds the
sign-off figures of each run.

Since run O2, setup went from -79.1 ps to -20.4 ps and hold from
-11.2 ps to a pass. The routed ECO round guides its new nets on M2 to M5
and repairs hold to 12 ps under a 20 ps setup margin, and the flavor round
(`5_5_vt`) swaps cells between the three threshold-voltage flavors on the
routed block, which changes no wire.

Run R runs the routed round a second time on run O6's database
(`5_6_eco`, `5_7_vt`, now in the Makefile). That round first upsizes the
clock buffers of the `u_decision` SRAMs, whose reads failed while their
inputs had slack. Setup now misses by 20.4 ps at SS on 70 endpoints
(0.43 ns), all from `disp_tvalid` into `u_disp_in`, against 25.1 ps on
138 on run O6, and hold passes at every corner (+1.7 ps at FF). 29 pins
are over the slew limit at SS, because the round's `repair_design` works
on wire-load models and does not read the extraction. A step that sizes
the drivers from the extraction (commit 7e1ee8f) brought them all under
320 ps in a session on run R's database. A third routed round with it
(run S, not yet finished or signed off) read -17.1 ps of setup, +10.8 ps
of hold and one slew pin over the limit on the flow's extraction. A
bound on wire length for that repair (run Q) put 5,704 buffers on long
nets and cost 93 ps once routed, so it is off.

Run P, `make signoff` in a clean clone of commit d49e35b, reproduced the
figures of every stage of runs L and N up to the detailed route (the
netlist and the placement byte for byte). It was ended ahead of its ECO
rounds, which would have run that wire-length bound.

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
| core clock, setup | 1.0 GHz at SS, 30 ps uncertainty | -20.4 ps WNS, -0.43 ns TNS at SS (70 endpoints, all from `disp_tvalid` into `u_disp_in`); run O6 -25.1 ps, run O2 -79.1 ps | run R, runs/signoff.rst |
| hold | 8 ps uncertainty, SRAM inputs 50 ps | passes at SS, TT and FF in both modes (+1.7 ps at FF); run O2 -11.2 ps at FF | run R |
| clocks | port skew 50 ps, clock slew 60 ps at TT | port skew 36.2 ps at SS (at most 50), clock slew 49.2 ps at TT, every item passes | run R |
| electrical | Liberty and SDC limits | 29 pins over 320 ps of slew at SS (worst 396.1 ps), 26 at TT, 27 at FF, no capacitance miss | run R |
| routing | no overflow, then detailed route clean | 0 overflow at global route, 0 DRC markers after the detailed route (34 min on 10 threads) and after each ECO round's route (36 and, on run O5, 39 min) | runs N and O5, runs/route.rst |
| DRC, LVS | no error beyond a stock block's | both pass (131 of 651 drc windows drawn) | run R |
| throughput | 70 cycles per 1,024-column row | 70 (22 at 256 and 16 columns) | sign-off bench |
| deadline | four 768-row maps in 300,000 cycles | 215,090 cycles, on the RTL and on run R's routed netlist | tests/deadline.sh |
| size | about 50,000 placed instances, ceiling 100,000 | 144,152 at placement and 180,258 routed (taps and fill aside); the sign-off size check passes logic cells at its bar of 150,000 | run R |
| outline | 1.5:1 at 53% starting utilization | die 308.736 x 205.470 um (1.5026:1), core 304.398 x 201.150 um, 52.95% at the floorplan, 59.3% routed (23,949 um2 of cells, 12,146 um2 of macros) | run M, check_floorplan |
| NoC bands | a third of the M7 tracks | 1,608 of 4,824 tracks in six bands, no signal wire in them | run M, check_floorplan |
| SLVT share | at most 28% of cells | 4.33% routed | run R, check_vt |
| scan | 16 chains | 16 chains of 1,498 to 1,499 flops traced, and all 16 shift a pattern on the routed netlist | run R, scripts/scan_shift_test |
| lane slices | every scorer and DP pipeline register at its place | 8,727 of 8,727 at their sites in the routed database | run R, check_slices |
| power | on the workload | 103.0 mW at TT (SRAMs as an estimate); run O6 102.9 mW | run R |
| static IR drop | 2% per rail | VDD 1.68%, VSS 1.78% (estimates, with 2.5 mW a macro) | run R |
| coverage | 90% lines and branches | 100% lines, 100% branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 control | 90% and 80% | sign-off mutants |
| gate-level simulation | every run from random and all-ones starts | 24 of 24, the final netlist included | run R, sign-off gatesim |
| four-state | no unknown control output after reset | 1,215 samples on run R's routed netlist, 0 unknown | scripts/four_state_test |

## What is closed and what is open

Closed:

- Specification, interface and integration notes (`doc/`), a bit-exact
  Python model, and the full RTL at 16 lanes, frozen at commit 364314b
  with the three changes above.
- The testbench, coverage, mutants and gate-level simulation, on the
  synthesized and on the final netlist.
- CI within its 20-minute aim: the CI run of commit d49e35b, the first
  with the quick placement of commit 3ebe1c4, passed in 684 seconds.
- `make signoff` from a clean checkout builds the block through synthesis,
  placement, the clock tree, global and detailed routing, with the same
  figures at every stage as the runs that reused earlier databases (run
  P). The ECO rounds and the flavor rounds have run inside `make` (runs M
  to O6), though not yet from a clean checkout.
- A routed, filled and streamed block (run R) with hand-off views (LEF
  with the NoC bands open, Liberty and SPEF at SS, TT and FF, each from a
  session of its own, netlist, SDC), and a whole sign-off run on it in both
  modes at every corner. Every check but slack and electrical passes on
  it, hold, clocks, drc and lvs included, as do the own checks.

Open:

- **Setup** misses by 20.4 ps at SS on run R (70 endpoints), all from
  `disp_tvalid` into `u_disp_in`. The port budget of `disp_tvalid` leaves
  its paths about 435 ps once derates and uncertainty are taken, their
  capture clocks cannot be delayed for hold from other starts, and the
  routed round cannot rebuild their buffer tree (`RSZ-0075`).
- **Electrical**: 29 pins over the 320 ps slew limit at SS on run R,
  mostly the loads of one 46-load net. With the slew step of commit
  7e1ee8f, run S's routed block has one pin over on the flow's extraction;
  it has not been signed off.
- Each ECO round routes every net again. Keeping the unchanged nets' wires
  made millions of markers in the detailed router (runs K and O4).
- **Size**: 179,851 routed cells on run O6 and 180,258 on run R, against
  the 100,000 ceiling of the limits.
- `make signoff` has not yet run its ECO rounds, finish, views and
  sign-off run from a clean checkout. Run R's databases up to the first
  routed round are run O6's.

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
| `make route`, `eco`, `finish`, `views` | detailed route, the ECO rounds (`5_3_eco.odb`, then `5_4_eco.odb` and `5_6_eco.odb` on the routed wires), a flavor round after each routed round (`5_5_vt.odb`, `5_7_vt.odb`, no routing), `final.odb` and `final.gds`, hand-off views |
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
