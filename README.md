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

The picture is the routed block of run K: the residual-strip macros in the
west column, the path-cost and fourth strip macro east of the lane spine,
the decision macros in two facing pairs, and the main units' cells
highlighted, with the lane-slice registers as columns in the spine.

## Status

The block is **not signed off**. The last whole run of the sign-off
command is on run K, `make signoff` from a clean clone of commit 27abef7
(the frozen RTL with the three changes below), routed in detail with 0 DRC
markers and finished to GDS with its hand-off views from the detailed
route, because its ECO stage was stopped (see below). The verdict was
SIGNOFF FAIL: 16 checks pass, 7 fail (structure, crossings, gatesim, equiv,
drc, constrained, and power with an error) and 5 stand open (ir, rtl,
electrical, slack, clocks), each listed in `signoff/pending` with its
figure. Figures in the table come from run K in
[runs/route.rst](runs/route.rst) and [runs/signoff.rst](runs/signoff.rst)
unless the row names another run.

Most of run K's misses have one cause: the tree builder left the clock
pin of one clock gate (`u_dp.g_lane[4].u_stage_gate_10`) on no net, and the
69 registers behind it went unclocked into the routed block. That breaks
structure, crossings, equiv, rtl, constrained, gatesim on the final
netlist, and the workload that power and IR need, and it fails two scan
chains and the four-state run on the routed netlist. Commit e7474e4 makes
the tree stage reconnect any input pin that the tree builder drops and stop
if it cannot. The drc miss is the 4.4 um M9 supply straps against the
kit's 2.0 um maximum; commit fe6e671 lays two 1.9 um straps a rail instead.
Neither has reached a routed block: run L, `make signoff` from a clean
clone of commit fe6e671, started at 02:28, placed the block as run K did
(its placed checks and `signoff run --early` pass), and in its tree stage
the builder dropped the same pin and the stage rejoined it to the cluster
net of the neighbouring gate. Run L reached global routing with 0
overflow markers and -27.7 ps of setup (run K -31.6 ps) and was ended
there, before its detailed route; it has no routed block.

The ECO stage of commit 27abef7 kept the wires of unchanged nets, and the
detailed router then routed every net a second time over them (2.9 million
markers at 60% of its first pass); it was stopped. Commit 3fd03e0 destroys
every signal wire and routes the block again from the ECO's global route. A
first trial of it on run K's routed block was ended by the kernel's
out-of-memory killer (28 GB) during its detailed route, while the sign-off
run worked beside it. A second, of commit 4ef365a (with the setup and slew
repair), ran to its end on a copy of run K's detailed route: 1,875 hold
buffers, 0 overflow, 0 DRC markers after a 60-minute detailed route, and on
the flow's extraction of the finished block -25.8 ps of setup and -6.0 ps
of hold, against -29.5 and -22.9 ps before it. That block has not been
through the sign-off command.

**RTL freeze** is declared at commit 364314b. From then on coverage runs
in CI, and an RTL change needs a reason from a report, a review or a
failing test. Three RTL changes have been made since, each for a miss
read in a report. Commit 16d1c7c opens the four context clock gates of
`rtl/rbd_disp_in.sv` without waiting for `disp_tvalid` and computes the
pending counts for both outcomes of the handshake; commit 6417324 does the
same for the map gate. In both, each register loads in exactly the cycles
it did before. Commit 971e3f8 gives each of the twelve units that take the
core reset its own copy of the synchronizer's last stage, all loaded from
the stage before and so changing at the same edge, clocked on its leaf
(run E's port-skew miss of 489 ps is 62.3 ps on run K). The sign-off
command's design, bench, coverage and mutants groups pass on that RTL.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 1.0 GHz at SS, 30 ps uncertainty | -32.1 ps WNS, -9.1 ns TNS at SS (705 endpoints, from `disp_tvalid` into `u_disp_in`); run E -105.2 ps | run K, runs/signoff.rst |
| hold | 8 ps uncertainty, SRAM inputs 50 ps | -22.9 ps at FF (166 endpoints, worst at a decision SRAM address pin), -14.2 ps at SS; scan shift the same | run K, before any ECO |
| clocks | port skew 50 ps, clock slew 60 ps at TT | port skew 62.3 ps, clock slew 133.9 ps on 50 pins | run K |
| routing | no overflow, then detailed route clean | 0 overflow at global route, 0 DRC markers and 0 antenna violations after detailed route (36 min 42 s on 10 threads) | run K, runs/route.rst |
| DRC, LVS | no error beyond a stock block's | lvs passes; drc fails on 46 M9 straps over 2.0 um (131 of 651 windows drawn) | run K |
| throughput | 70 cycles per 1,024-column row | 70 (22 at 256 and 16 columns) | sign-off bench |
| deadline | four 768-row maps in 300,000 cycles | 215,090 cycles, on the RTL and on run K's routed netlist | tests/deadline.sh |
| size | about 50,000 placed instances, ceiling 100,000 | 144,152 at placement, 171,162 routed (taps and fill aside) | run K |
| outline | 1.5:1 at 53% starting utilization | die 308.736 x 205.470 um (1.5026:1), 52.95% at the floorplan, 59% after the global-route repairs | run K, check_floorplan |
| NoC bands | a third of the M7 tracks | 1,608 of 4,824 tracks in six bands, no signal wire in them | run K, check_floorplan |
| SLVT share | at most 28% of cells | 3.93% routed | run K, check_vt |
| scan | 16 chains | 16 chains of 1,498 to 1,499 flops traced; 14 shift a pattern on the routed netlist, chains 5 and 6 fail through the unclocked registers | run K, scripts/scan_shift_test |
| lane slices | every scorer and DP pipeline register at its place | 8,727 of 8,727 at their sites in the routed database | run K, check_slices |
| power | on the workload | not judged on run K (the workload fails on its netlist); run E 100.4 mW | run E, runs/signoff.rst |
| static IR drop | 2% per rail | not judged on run K; 13.1% and 12.3% on run E's earlier grid | runs/signoff.rst |
| coverage | 90% lines and branches | 100% lines, 99.8% branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 control | 90% and 75% | sign-off mutants |
| gate-level simulation | every run from random and all-ones starts | 12 of 24 on run K: the synthesized netlist passes, the final netlist fails every test | run K, sign-off gatesim |

## What is closed and what is open

Closed:

- Specification, interface and integration notes (`doc/`), a bit-exact
  Python model, and the full RTL at 16 lanes, frozen at commit 364314b
  with the three changes above.
- The testbench, coverage, mutants and gate-level simulation of the
  synthesized netlist under the sign-off command.
- `make signoff` from a clean checkout builds the block through synthesis,
  placement, the clock tree, global and detailed routing (run K, 2 hours
  29 minutes to the detailed route on 8 and 10 threads).
- A routed, filled and streamed block (run K) with hand-off views (LEF with
  the NoC bands open, Liberty and SPEF at SS, TT and FF, each from a session
  of its own, netlist, SDC), and a whole sign-off run on it in both modes
  at every corner.

Open:

- **The lost clock pin** of run K (above): fixed in the tree stage by
  commit e7474e4, not yet laid out; until then the functional checks of
  the final netlist fail.
- **Setup** misses by 32.1 ps at SS on run K. On the routed block the worst
  paths come from skew between the tree's branches (a `u_fit` path launched
  at 700 ps and captured at 517 ps, decision SRAM reads launched at 709 ps
  and captured at 583 ps) more than from logic depth, and one net of 21
  loads takes 180 ps of wire. `repair_timing -setup` crashed on the routed
  block (signal 11 in the global router's callback) while the routing
  layers were set; without them, in a scratch session on run K's detailed
  route, it took setup from -29.5 to -5.4 ps on the flow's extraction (new
  nets without parasitics, so an estimate), and `repair_design` mended 88
  slew misses. Commit 4ef365a puts both into the ECO stage, not yet run to
  its end. The tree builder's `-balance_levels` changed nothing after the
  tree on run K's placement.
- **Hold** misses by 22.9 ps at FF before any ECO; the ECO trial of commit
  4ef365a on run K's route left -6.0 ps on the flow's extraction, not yet
  judged by the sign-off command.
- **Clocks**: port skew 62.3 ps against 50 ps, and 50 clock pins over 60 ps
  of slew at TT (worst 133.9 ps in `u_traceback`).
- **Electrical**: 96 pins over the 320 ps slew limit at SS.
- **drc**: the M9 straps, changed in commit fe6e671; IR drop on that grid
  has not been measured.
- **Power and IR** were not judged on run K; the last figures are run E's.
- **Size**: 171,162 routed cells against the 100,000 ceiling.
- **CI**: the last CI run (commit 27abef7) passed in 2,962 seconds against
  the 20-minute aim.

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
| `make picture` | `runs/place.png` (`PICTURE_DB`, `PICTURE_OUT` for another database) |
| `make cts`, `global-route` | `4_cts.odb`, `5_1_global_route.odb` |
| `make route`, `eco`, `finish`, `views` | detailed route, hold ECO (`5_3_eco.odb`), `final.odb` and `final.gds`, hand-off views |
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
