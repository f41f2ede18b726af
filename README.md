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

The picture is the routed block of run X (`final.odb`, drawn by
`flow/lib/picture.tcl`; at this size it is the same file as run W's): the
residual-strip macros in the west column, the path-cost and fourth strip
macro east of the lane spine, the decision macros in two facing pairs, and
the main units' cells highlighted, with the lane-slice registers as
columns in the spine.

## Status

The block is **not signed off**. The last whole run of the sign-off
command is on run X: the fix round of commit 4ae1f31 on run W's routed
block, then `make signoff` in the same clone and build folder, which left
synthesis to the routed rounds as they were (their inputs unchanged) and
ran finish, GDS, views, the sign-off command and the own checks (see
[runs/route.rst](runs/route.rst)). It read `SIGNOFF FAIL`: 25 checks pass,
lvs, drc, routing, power and ir included; slack stands open on its row in
`signoff/pending`; clocks and electrical failed only because nothing
failed under their pending rows any more, and those rows are now removed.
Figures in the table come from run X unless a row names another run, and
[runs/signoff.rst](runs/signoff.rst) holds the sign-off figures of each
run.

What is left is setup at SS: -1.7 ps on one endpoint, an SRAM read of
`u_decision.g_macro[2]` into `u_traceback.column[1]`, of which 69 ps is
one wire from OR3x4 `_159664_`. Hold passes at every corner in both
modes (+0.5 ps at FF), clock slew is 49.8 ps at TT (at most 60), no pin
is over the slew limit, and `bnd_tvalid` has its output buffer. Run Y,
the same round with its setup repair limited to sizing (no pin swaps,
no buffering), read setup +0.6 ps and hold +0.6 ps on the flow's
extraction after its flavor round, on the same block; it has no sign-off
run. Sizing alone is the fix round's default since commit bf7455e, and
`make fix` at that commit repeated run Y's edits and figures exactly.

Run W, `make signoff` in a clean clone of commit 11d9306 with an empty
build folder, built the block from the RTL to GDS and views with one
routed ECO round and ran the sign-off command, all in one `make`; it
missed setup by 2.8 ps on 7 endpoints and hold by 6.3 ps at FF, clock
slew reached 63.5 ps at TT, 7 pins exceeded the slew limit, and
`bnd_tvalid` had no output buffer. Each routed round repairs on the
previous route's extraction and then routes every net again, so nothing
repaired what the last route changed. The fix round (`eco_fix.tcl`,
commit 4ae1f31) follows the last routed round: it chooses a few edits on
the extraction (output buffers for logic-driven ports, clock-leaf splits,
slew resizing and halfway buffers, setup sizing, hold delay cells),
applies them in a session of its own, legalizes only the changed cells
and routes only the changed nets over every other net's wires. On run W's
block it routed its 104 changed nets with 0 markers in 15 minutes, and
the whole round with its flavor round took 42 minutes. A clean `make
signoff` of commit 4ae1f31 or later, with the fix round in it, has not
been run; run X reused run W's stages up to the routed round under
matching stamps. Later commits change the fix round: its setup repair
sizes only, as in run Y, unless `FLOW_FIX_SIZING_ONLY=0` gives run X's
round, and `FLOW_FIX_WIRE_PS`, off unless set, buffers long wires of
failing paths. Run X's figures come from commit 4ae1f31.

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

Runs R, S and T each start from the run before. Run V, `make signoff` in
a clean clone on the RTL of commit cad1a5d, read setup +0.5 ps and hold
+4.9 ps on the flow's extraction after its second routed round, and was
lost with its machine in its third round.

A clean build with five routed rounds takes longer than one working
session here, so since commit 79b6211 the Makefile runs one routed round
and its flavor round by default (`LAST_ROUTED=5_5_vt`; two to five with
`LAST_ROUTED=5_7_vt` to `5_13_vt`), starting on the detailed route's wires;
the estimate-based ECO round before the detailed route is removed, since
on run V it took 63 minutes and moved routed setup only from -81.8 ps to
-76.3 ps while hold went from -61.6 ps to -91.0 ps. Run W is `make
signoff` of that flow in a clean clone with an empty build folder. It
took 7 hours 3 minutes on this machine (03:47 to 10:50 for the sign-off
run), of which 1 h 50 min to the tree, 1 h 31 min for global and
detailed route, 1 h 36 min for the routed round, 33 min for its flavor
round, finish and views, and 1 h 31 min for the
sign-off run. Run P, `make signoff` in a clean clone of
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
| core clock, setup | 1.0 GHz at SS, 30 ps uncertainty | -1.7 ps WNS and TNS at SS (1 endpoint, a `u_decision` SRAM read into `u_traceback.column[1]`); TT +106.3 ps, FF +154.2 ps; run W -2.8 ps on 7 endpoints, run T -8.3 ps | run X, runs/signoff.rst |
| hold | 8 ps uncertainty, SRAM inputs 50 ps | passes at every corner in both modes: +0.5 ps at FF, +9.0 ps at TT, +19.4 ps at SS; run W -6.3 ps at FF | run X |
| clocks | port skew 50 ps, clock slew 60 ps at TT | passes: clock slew 49.8 ps at TT, port skew 41.8 ps at SS; run W 63.5 ps of clock slew | run X |
| electrical | Liberty and SDC limits | passes: worst slew 290.2 ps at SS (at most 320), capacitance within limits, every output port buffered; run W had 7 slew pins and `bnd_tvalid` unbuffered | run X |
| routing | no overflow, then detailed route clean | 0 overflow at global route, 0 DRC markers after the detailed route (47 min on 10 threads), the routed round's route (44 min) and the fix round's route of 104 nets (15 min); sign-off routing: 0 opens and 0 shorts in 177,125 signal nets | runs W and X, runs/route.rst |
| DRC, LVS | no error beyond a stock block's | both pass (131 of 651 drc windows drawn) | run X |
| throughput | 70 cycles per 1,024-column row | 70 (22 at 256 and 16 columns) | sign-off bench |
| deadline | four 768-row maps in 300,000 cycles | 215,090 cycles, on the RTL and on run X's routed netlist | tests/deadline.sh, run X |
| size | about 50,000 placed instances, ceiling 100,000 | 145,415 at placement and 174,997 routed (taps and fill aside); the sign-off size check passes 1.336e+05 logic cells (buffers and ties aside) at its bar of 150,000 | run X |
| outline | 1.5:1 at 53% starting utilization | die 308.736 x 205.740 um (1.5006:1), core 304.398 x 201.420 um, 53.01% at the floorplan, 24,096 um2 of cells and 12,146 um2 of macros routed | run X, check_floorplan, sign-off |
| NoC bands | a third of the M7 tracks | 1,608 of 4,824 tracks in six bands, no signal wire in them | run X, check_floorplan |
| SLVT share | at most 28% of cells | 3.39% routed (5,925 of 174,997) | run X, check_vt |
| scan | 16 chains | 16 chains of 1,508 to 1,509 flops traced, and all 16 shift a pattern on the routed netlist | run X, scripts/scan_shift_test |
| lane slices | every scorer and DP pipeline register at its place | 8,727 of 8,727 at their sites in the routed database | run X, check_slices |
| power | on the workload | 103.5 mW at TT (SRAMs as an estimate); run W 103.5 mW | run X |
| static IR drop | 2% per rail | VDD 1.66%, VSS 1.84% (estimates, with 2.5 mW a macro) | run X |
| coverage | 90% lines and branches | 100% lines, 100% branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 control | 90% and 80% | sign-off mutants |
| gate-level simulation | every run from random and all-ones starts | 24 of 24, the final netlist included | run X, sign-off gatesim |
| four-state | no unknown control output after reset | 1,215 samples on run X's routed netlist, 0 unknown | run X, scripts/four_state_test |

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
- `make signoff` from a clean checkout (run W, commit 11d9306, with an
  empty build folder) builds the block from the RTL through synthesis,
  placement, the clock tree, global and detailed routing, one routed ECO
  round and its flavor round, finish, GDS and hand-off views (LEF with
  the NoC bands open, Liberty and SPEF at SS, TT and FF, each from a
  session of its own, netlist, SDC), runs the whole sign-off command in
  both modes at every corner, and then the own checks. Its stages up to
  the routed round's repairs gave the same figures in two tries. Since
  commit 4ae1f31 the Makefile adds the fix round and its flavor round
  before finish; run X ran them and everything after them under `make`.
- On run X's block every check but slack passes: lvs, drc, routing,
  power, ir, clocks, electrical, placement, size, equiv, rtl, gatesim and
  the rest, as do the own checks (floorplan, slices, Vt share, scan
  shift, four-state and deadline), run by the same `make signoff`.
  Hold, clock slew, slew and the output buffer of `bnd_tvalid`, open on
  run W, are closed by the fix round.

Open:

- **Setup** misses by 1.7 ps at SS on one endpoint (run X), an SRAM read
  of `u_decision.g_macro[2]` into `u_traceback.column[1]`, with 69 ps in
  one wire from OR3x4 `_159664_` to AO21x2 `_159666_`. The fix round's
  setup repair read +6.4 ps on its estimate, but its 7 pin swaps and the
  resized cell's nets were routed again, and the flavor round after it
  started at -13.2 ps and ended at -1.7 ps. With sizing alone (run Y,
  now the default) the same block read setup +0.6 ps and hold +0.6 ps on
  the flow's extraction after the round; finish, views and a sign-off
  run of that block have not been run. The wire-buffer option
  (`FLOW_FIX_WIRE_PS`) found no such wire in its one trial, which puts its
  reading of the path in doubt.
- **Hold** passes with +0.5 ps at FF on run X, and reads +0.6 ps on run
  Y's extraction: thin margins.
- A second fix round on run X's fixed block crashed in `repair_timing`
  (the global router's callbacks, from a pin swap and from a rebuffer);
  the one round of the Makefile starts from the routed round's block,
  where the same calls ran.
- **Clean build**: no clean `make signoff` has run with the fix round;
  run X reused run W's stages up to `5_5_vt` under stamps that matched
  their inputs, with synthesis giving the same netlist, and run Y ran in
  a scratch folder on run W's block.
- **Size**: 174,997 routed cells on run X, against the 100,000 ceiling of
  the limits. By a count of run S's final database, synthesis made
  108,784 logic cells and 24,005 scan flops, hold repair 25,635 buffers,
  placement's repairs 10,086 and scan hold cells about 4,400.
- **Build time**: run W's `make signoff` took over 7 hours here, close to
  a working session's length; the fix round adds about 40 minutes.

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
