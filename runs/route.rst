Clock tree and routing of rbd
=============================

This record covers the stages after placement: the clock trees, timing
repair at the slow and fast corners, global and detailed routing, fill,
the final database and GDS, and the hand-off views. You run them in order
with ``make cts``, ``make global-route``, ``make route``, ``make finish``
and ``make views``. Each stage reads the database of the one before it from
``build/flow/`` and restarts only when the content of its inputs changes,
as the placement stages do. The flow runs on 8 threads and times the block
at SS for setup and at FF for hold, both corners loaded in one session.

=======================  ==========================  ==============================================
target                   script                      main outputs in ``build/flow/``
=======================  ==========================  ==============================================
``make cts``             ``flow/lib/cts.tcl``        ``4_cts.odb``
``make global-route``    ``flow/lib/route.tcl``      ``5_1_global_route.odb``, ``5_1_congestion.rpt``
``make route``           ``flow/lib/route.tcl``      ``5_2_route.odb``, ``5_2_route_drc.rpt``
``make finish``          ``flow/lib/finish.tcl``     ``final.odb``, ``final.def``, ``final.gds``
``make views``           ``flow/lib/views.tcl``      ``views/``: LEF, netlist, SDC, Liberty and
                                                     SPEF of each corner
=======================  ==========================  ==============================================

Clock tree
----------

``flow/rbd/clock.tcl`` builds ``core_clk`` from its south pin and
``fabric_clk`` out to the register file with BUFx4, BUFx8 and BUFx12
(BUFx12 at the root) and sink clustering. Before the tree is built, the
clock pins of the ten SRAMs are disconnected, because the tree builder
would otherwise give them a macro tree of their own. Once the tree stands,
each SRAM clock pin is connected to the nearest leaf buffer of its own tree
that drives registers. Clock wires are estimated on M5 (``set_wire_rc
-clock -layer M5``) rather than at the platform's 51 ohm/um.

After the tree the stage sets ``::clock_tree_built`` and reads
``constraints/func.sdc`` again, so that the port budgets count from the
trees' mean arrival, and propagates the clocks. It then repairs slew and
capacitance, setup at SS, and hold at FF with a 10 ps margin. The delay
cells (HB1xp67 to HB4xp67) are freed for hold repair only, because every
SRAM input needs 50 ps of hold. Hold is repaired a second time with
``scan_en`` and ``scan_mode`` held at 1, since the functional SDC leaves
the scan chains untimed. The stage ends with legalization and stops if a
slice register of ``u_score`` or ``u_dp`` is not at the site that
``build/flow/slices.tsv`` gives it, or is no longer fixed.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7, with 25% of every layer
held back in global routing. The M7 NoC bands are routing obstructions
from the floorplan, and nothing is routed on M8 or M9. The global step
routes with up to 30 rip-up iterations, sorts the overflow markers into
spine, macro pin edges and elsewhere (``flow/lib/congestion.tcl``),
repairs setup and hold on global-route parasitics, reroutes the changed
nets incrementally, and writes the overflow and setup figures to
``5_1_global_route.figures``. The detailed step reads them and refuses to
start with any overflow or with setup worse than -50 ps. The kit's
technology LEF has no antenna rules, so ``repair_antennas`` and
``check_antennas`` run but place no diodes.

The finishing stage fills every row with the fill cells of all three
flavors (no decaps, whose M1 can break spacing to routed wires), writes
``final.odb`` and ``final.def``, times the block on extracted parasitics,
estimates static IR drop at TT, and streams ``final.gds`` with KLayout from
the DEF, the platform's layer map and the cell GDS files. Cells stay
instances. The fakeram macros have no layout in the kit and stay empty
cells.

The views stage writes one Liberty model per corner, each in a session with
that corner alone, from a copy of the SDC without ``set_driving_cell``. A
driving cell would add about 25 ps to every arc of the model.

Runs
----

Scripts on a stand-in placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scripts were first run on a copy of an earlier placed database of a
stand-in netlist (44,746 cells, the ten macros under their real names,
plain flip-flops). The clock tree stage completed:

.. code-block:: text

   FLOW 10 SRAM clock pins detached
   [INFO CTS-0099]  Sinks 11739
   [INFO CTS-0102]  Path depth 6 - 7
   FLOW u_strip.g_bank\[0\].u_sram.u_macro/clk on clkbuf_leaf_47_core_clk, 6.5 um away
   worst slack max 75.5
   worst slack min -82.7
   [INFO RSZ-0046] Found 1034 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2655 hold buffers.
   worst slack max 73.7
   worst slack min -0.4

Each SRAM clock pin arrived within 2 to 9 ps of a register on the same leaf
at SS, so the macros sit on the register tree as intended. Global routing
of that database was stopped after 12 of its 30 rip-up iterations, which
had taken 15 minutes, to free the threads for the placement of the real
netlist. Its overflow was not read. The finishing stage and the SS views
were run on a copy of the clock tree database without wires: fill placed
488,555 cells, the GDS was streamed with both fakeram cells reported empty
and no orphan cells, and the LEF abstract, netlist, SDC and SS Liberty
were written. That first IR estimate read 3.0% on VDD and 3.1% on VSS, but
against 0.63 V taken from the SS libraries; the stage now sets 0.7 V for
TT.

Placement of the full netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two faults in the placement stages stopped the full netlist before the
clock tree could start.

The congestion report at global placement routed the synchronous reset
net and ``scan_en`` before any buffering:

.. code-block:: text

   [WARNING GRT-0281] Net _130866_ has a large fanout of 23716 terminals.
   [WARNING GRT-0281] Net scan_en has a large fanout of 24094 terminals.
   [INFO GRT-0102] Start extra iteration 4/30

Each rip-up iteration took over five minutes. The report now skips nets
above 1,000 pins and stops after 5 iterations, and the stage writes its
database before the report. The map then read no overflow:

.. code-block:: text

   Total          7707449       1786526           23.18%             0 /  0 /  0
   FLOW spine 95.9 um wide: worst lane cut crossed by 1106 nets against 5661 vertical tracks on M3, M5 and two thirds of M7
   FLOW overflow markers: 0 in the spine, 0 at macro pin edges, 0 elsewhere

The slice script then placed 180 registers on top of taps, which
legalization cannot move:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (180).
   [ERROR DPL-0033] detailed placement checks failed.

Tapcell leaves its taps LOCKED, and the script stepped only around FIRM
cells. It now steps around both. Scan stitching ran after global placement
as planned:

.. code-block:: text

   SCAN 16 chains, 20965 core and 2615 fabric flops, 4 lockup latches
   SCAN chain lengths 1474 1474 1474 1474 1474 1474 1474 1474 1474 1474 1474 1474 1473 1473 1473 1473

Setup repair at placement started from 1,478 failing endpoints and
ended 1.8 ps short on core_clk, with 153,931 cells at 58% utilization and
0.8% of them SLVT:

.. code-block:: text

      0* |    0 |    0 |   0 | 0 |   0 | +0.0% | -249.943 | -50810.7 | -104583.4 | 1478 | u_dp.g_lane\[0\].cost_q\[15\]/D
   final |  229 | 2083 | 729 | 0 | 101 | +0.1% |    0.015 |   -800.0 |       0.0 |    0 | u_score.g_lane\[12\].shifted_q\[13\]/D
   FLOW worst setup slack to core_clk registers: -1.8 ps
   Design area 34908 um^2 58% utilization.

The placed database still has 24,272 pins over the 320 ps slew limit at
SS, each by about 1 ps or less. The clock tree stage repairs slew again.

Clock tree of the full netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder made 499 clock nets, one above and one below each clock
gate, with 3,737 buffers in all. The SRAM clock pins found leaves of the
ungated register tree (``core_clk_regs``) only 9 to 62 um away, because
that tree has just 353 sinks. Before any repair the stage printed:

.. code-block:: text

   Clock core_clk
     655.5 source latency u_core_reset.reset_sync/CLK ^
    -297.9 target latency u_ground.u_convert_gate.u_cell/CLK ^
   FLOW after the tree setup WNS -324.9 ps TNS -66387.2 ps, hold WNS -137.9 ps TNS -99273.1 ps
      0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -304.793 | -20025.1 | -71227.1 | 2314 | u_fit.u_math_gate.u_cell/ENA

The worst setup endpoint is the enable of the clock gate of the fit's
multipliers (``u_fit.math_clk``, 1,908 sinks). Its clock pin sits at the
top of its own subtree, about 300 ps ahead of the registers that launch
its enable, so the gating check loses that much. Gate sizing cannot
recover it. The gated and the free branches of ``core_clk`` are not
balanced against each other, and the gating checks of the large gates
need either a clock pin delayed by a buffer after the tree (useful skew,
one leaf net at a time) or the gate cloned near its enable logic.

Setup repair on this tree printed no progress line in its first 15
minutes, and hold repair would have followed from -138 ps on that skew, so
the run was stopped before it wrote ``4_cts.odb``. The tree has to be
balanced first.

A second tree was built on run B's placement (``build/flow_b``) with
``-balance_levels`` added, and timed right after the tree, without repair:

.. code-block:: text

   Clock core_clk
     715.5 source latency u_traceback.emit_valid/CLK ^
    -334.5 target latency u_ground.u_emit_stage_gate.u_cell/CLK ^
      30.0 clock uncertainty
      -9.4 CRPR
   --------------
     401.6 setup skew

Balancing the levels made the register latency longer (715 ps against
656 ps) and left the clock-gate pins where they were, so it does not help.
The cause is structural: with 495 clock gates on 23,600 flops, every gate
sits at the top of its subtree, and each enable path loses that subtree's
insertion delay. The next run needs the enables of the large gates formed
a cycle earlier or the large gates split (``u_fit.math_clk`` alone has
1,908 sinks), and a shorter tree (an own trunk with BUFx12 on M5 to the
gates). ``-balance_levels`` was not kept in ``flow/rbd/clock.tcl``.

Clock tree trials on run B
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree was then taken apart on run B's placement with trial runs that
build the tree and time it without repair (``build/cts_d*``, 4 threads
each). The worst paths after the first tree showed two causes that a
better balance alone would not have removed.

The core reset's last retiming register (``u_core_reset.reset_sync``)
drives every synchronous reset and every clock-gate enable. It sat on a
leaf of the ungated register tree, which the latency balancer had pushed
back with a chain of up to twelve BUFx12 delay buffers, and launched at
603 ps, while the clock pins of the gates it enables arrive at about
300 ps. Its paths cross the die in about 900 ps:

.. code-block:: text

     0.00  603.09 ^ u_core_reset.reset_sync/CLK (SDFHx1_ASAP7_75t_L)
    ...
    17.44 1507.21 ^ u_ground.u_convert_gate.u_cell/ENA (ICGx1_ASAP7_75t_L)
                  1308.01 ^ u_ground.u_convert_gate.u_cell/CLK
    -277.75   slack (VIOLATED)

The register is now clocked from the first branching net of the tree
after the clock port's buffers (``clock_from_root`` in
``flow/rbd/clock.tcl``), about 80 ps from the port. Its input comes from
the retiming register beside it, and its scan output gets hold buffers in
the hold repair.

The SRAM clock pins hung on the nearest register leaf overloaded it, and
``u_decision.g_macro[3]`` was clocked at 675 ps against 472 ps at the
registers that read its data, 200 ps lost on the macro's read path. Each
macro now gets a BUFx12 beside its pin edge, fed from the net above that
leaf.

=====================================  ==========  ==========  ==========
trial on run B, after the tree         setup WNS   setup TNS   hold WNS
=====================================  ==========  ==========  ==========
first tree (stopped run)               -277.8 ps   -98.9 ns    -145.2 ps
reset register from the root           -214.7 ps   -86.6 ns    -309.4 ps
and SRAM buffers                       -176.6 ps   -81.6 ns    -322.7 ps
and gates over 64 registers cloned     -418.9 ps   -93.9 ns    -277.8 ps
gates over 48, reset tree rebuilt      -617.9 ps   -276.2 ns   -137.1 ps
=====================================  ==========  ==========  ==========

Cloning each large clock gate into copies of at most 48 or 64 registers,
placed at the centre of their groups, put the gate pins lower in the tree
but fanned the enables out to up to 40 copies. The fit's enable is
combinational (``dispatch_update``), and its fan-out cost more than the
clock gained, so cloning was left out. Rebuilding the reset's buffer trees
by location without repair was worse still and was left out too. The
hold figures of the second and third rows include the reset register's
own scan output, which the repair fixes.

One trial ran the whole clock tree stage with the reset change on run B:
setup repair took 40 minutes and ended at -52.8 ps, with 74 endpoints
failing, all but a few on the enables of ``u_disp_in``'s context and map
gates, which follow ``disp_tvalid`` within the cycle.

Run C
~~~~~

Run C is the full netlist of commit 1917ddf's RTL placed with the current
constraints and flow, and taken through the clock tree and routing. Its
placement (flow of commit 57041fd) ended at -21.7 ps on ``core_clk`` and +563.0 ps
on ``fabric_clk`` with 162,457 cells, 59% utilization and 1.3% SLVT. The
clock tree stage (``flow/rbd/clock.tcl`` of commit feca247) printed:

.. code-block:: text

   FLOW after the tree setup WNS -180.2 ps TNS -52742.6 ps, hold WNS -419.8 ps TNS -106467.7 ps
   final | 272 | 2969 | 406 | 21 | 236 | +0.1% | -53.436 | -1531.4 | -1143.6 | 225 | u_disp_in.g_context\[3\].u_gate.u_cell/ENA
   final |  23 | 12618 | 0 | +2.5% | -113.620 | -11266.146 | u_disp_in.row_gap_q[2]/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   FLOW after repair setup WNS -55.7 ps TNS -2577.0 ps, hold WNS -113.0 ps TNS -11061.9 ps
   Design area 37402 um^2 62% utilization.
   FLOW SLVT cells: 3956 of 179287 (2.2%)

Hold repair inserted 12,618 buffers and stopped with 1,184 endpoints
failing, the worst -113 ps at SS. They are scan inputs of registers on
the ungated register tree captured from gated neighbours: the ungated
leaves arrive about 190 ps after the gated ones, because the balancer
delays the whole ungated tree and its leaves are unevenly loaded
(``clkbuf_leaf_19_core_clk_regs``, 138 ps). The hold repair in scan shift
reported only 4 endpoints, because OpenSTA passes no clock edge through a
clock gate whose test enable is held at 1, so the gated registers were
untimed there.

The functional SDC holds ``scan_en`` by case analysis, and no repair had
buffered it: global routing met it as one net of 24,094 pins. The global
route step now lifts the case analysis for one ``repair_design``, which
added 1,805 buffers, before it routes.

Global routing of run C was first started with 30 rip-up iterations. Each
round of two iterations took the double-spacing rule off more clock nets
(75, 66, 61 and so on, 488 by the time the run was stopped after 38 minutes),
and a second start with 10 and then 2 iterations a round went the same way
for another hour, so both were stopped before they wrote a database. The
congestion was then read from the clock tree database with no rip-up
iteration, once as built and once with the rule taken off every clock
net:

.. code-block:: text

   M2             1252001       1164068           92.98%            50 /  1 / 421975
   M3             1782974       1583943           88.84%             1 / 89 / 567611
   M5             1460113        681177           46.65%             2 / 26 / 129095
   M7              744010        283263           38.07%             1 / 16 / 38525
   Total          7680476       5153451           67.10%            90 / 135 / 1366282
   FLOW spine 95.9 um wide: worst lane cut crossed by 8532 nets against 5661 vertical tracks on M3, M5 and two thirds of M7
   FLOW overflow markers: 14111 in the spine, 757 at macro pin edges, 5132 elsewhere
   FLOW at global route setup WNS -139.3 ps TNS -45375.9 ps, hold WNS -92.4 ps TNS -15076.3 ps

Without the rule the figures hardly moved (14,281 markers in the spine,
1,354,688 of total overflow), so the rule is not the cause, although
removing it round by round is what took the router's time; the tree is now
built without it. The cause is the order of the placement steps. At global
placement the worst lane cut was crossed by 1,123 nets; the slice script
then fixed the 8,336 lane registers at their sites in lane order, after
global placement had put their logic near where the placer had left them,
and 8,532 nets crossed that cut at global route. The placement stage's
own comment had noted the long nets into the fixed slice registers. The
slice registers are now placed and fixed before global placement
(``flow/lib/global_place.tcl``), so that the placer puts each lane's logic
beside its registers; run E is the first run so.

Runs D and E, frozen RTL
~~~~~~~~~~~~~~~~~~~~~~~~

Run D is the frozen RTL (commit 364314b, 138,917 cells at synthesis) with
the same placement order as run C and the clock tree without the spacing
rule. It placed at -20.4 ps with 162,985 cells, and after the clock tree
and repair it read -34.9 ps of setup and -96.8 ps of hold (13,434 hold
buffers). Its global route with 5 rip-up iterations confirmed run C's
congestion:

.. code-block:: text

   Total          7698799       5930881           77.04%            64 / 59 / 1381001
   FLOW spine 95.9 um wide: worst lane cut crossed by 8989 nets against 5661 vertical tracks on M3, M5 and two thirds of M7
   FLOW overflow markers: 9934 in the spine, 803 at macro pin edges, 9263 elsewhere

Run E is the frozen RTL with the lane registers fixed before global
placement (flow of commit 7f3ad0a). Its floorplan printed:

.. code-block:: text

   FLOW netlist: 138917 instances, cells 19999.8 um2, macros 12145.6 um2
   FLOW outline: die 306.432 x 204.660 um, core 302.076 x 200.340 um, aspect 1.4973, utilization 53.12%

 Global placement read 2,181 nets across
the worst lane cut and one overflow marker, and placement repair, which
had added 24,349 buffers in run C, added 227:

.. code-block:: text

   FLOW spine 95.9 um wide: worst lane cut crossed by 2181 nets against 5661 vertical tracks on M3, M5 and two thirds of M7
   FLOW overflow markers: 1 in the spine, 0 at macro pin edges, 0 elsewhere
   [INFO RSZ-0038] Inserted 227 buffers in 94 nets.
   final | 2 | 85 | 4 | 1 | 3 | +0.0% | 0.052 | -800.0 | 0.0 | 0 | u_decision.queue_match\[1\]\[2\]/D
   FLOW worst setup slack to core_clk registers: 1.3 ps
   FLOW worst setup slack to fabric_clk registers: 522.3 ps
   Design area 32705 um^2 54% utilization.

The congestion of run E's placement was read the same way as run C's,
from a copy of ``3_place.odb`` with the scan enable buffered and no rip-up
iteration:

.. code-block:: text

   M2             1253788        487976           38.92%             4 /  0 / 565
   M3             1789250        848271           47.41%             0 / 26 / 3317
   M5             1464801        294095           20.08%             0 / 25 / 3142
   M7              746156         43866            5.88%             0 / 13 / 1211
   Total          7698561       2487012           32.30%            15 / 66 / 9604
   FLOW spine 95.9 um wide: worst lane cut crossed by 2281 nets against 5661 vertical tracks on M3, M5 and two thirds of M7
   FLOW overflow markers: 289 in the spine, 254 at macro pin edges, 1311 elsewhere
   FLOW at global route setup WNS -41.5 ps TNS -6171.3 ps, hold WNS -12.1 ps TNS -2390.8 ps

The total overflow fell from 1,366,282 to 9,604 before any rip-up
iteration, and the wire demand from 5.15 to 2.49 million. Run E has no
clock tree yet; its tree and routing are the next runs.

Run D's global step also showed a fault of the flow: with no overflow
repair asked for, ``repair_antennas`` ran on a kit without a diode cell
and left no global routes for the parasitics estimate after it
(``EST-0005``). The step now skips the antenna repair where the kit has no
diode cell. Run D's setup at global route, on the detoured routes of the
congested spine, read -1,195.2 ps.

Run E meets setup at placement with 141,513 cells, 21,472 fewer than
run D, at 54% utilization against 59%, and 65 SLVT cells. Its placement
stage took 5 minutes against 23 for run D. Runtimes in the table run from
one stage database to the next.

On run E's placed database the slice check found all 8,336 registers in
place, the Vt check passed, the floorplan check passed 44 of 44 items, and
``signoff run signoff/rbd.toml --early build/flow_e/3_place.odb`` passed
lock, placement, exceptions, constrained and sdc (SIGNOFF PARTIAL), the
same steps that CI runs on its own placement.

Run E's clock tree stage (``flow/rbd/clock.tcl`` of commit cbb0dea, no
spacing rule) ran last and printed:

.. code-block:: text

   FLOW after the tree setup WNS -189.8 ps TNS -74016.3 ps, hold WNS -313.9 ps TNS -107594.2 ps
   final | 15 | 1566 | 123 | 38 | 66 | +0.1% | -105.223 | -1967.9 | -6544.1 | 735 | u_disp_in.u_map_gate.u_cell/ENA
   final |  1 | 12737 | 0 | +2.8% | -104.730 | -25931.340 | u_ground.emit_pointer[5]/SI
   FLOW after repair setup WNS -104.2 ps TNS -6443.2 ps, hold WNS -104.9 ps TNS -25566.4 ps
   Design area 34510 um^2 57% utilization.
   FLOW SLVT cells: 1155 of 158285 (0.7%)

Setup after the tree is worse than run C's (-104.2 against -55.7 ps), again
on the enables of ``u_disp_in``'s map and context gates from
``disp_tvalid``, and hold still misses on scan inputs between gated and
ungated branches.

Run E's tree, read in full
~~~~~~~~~~~~~~~~~~~~~~~~~~

The paths and clock arrivals of ``build/flow_e/4_cts.odb`` were read in a
separate session (both corners, placement parasitics, clock wires on M5).
The registers' clock arrival at SS spreads widely, and the clock gates sit
well ahead of the registers that they feed:

=================  =======  ========  ========  ========  ========
clock pins         count    min (ps)  p5 (ps)   mean      max (ps)
=================  =======  ========  ========  ========  ========
scan flops         23,599   92        427       580       698
clock gates        495      251       343       508       594
=================  =======  ========  ========  ========  ========

The 92 ps register is ``u_core_reset.reset_sync``, which the tree stage
clocks from the root on purpose. The tree builder balances the gated
branches against the free ones by strings of delay buffers (up to 15
``delaybuf`` cells ahead of ``clkbuf_regs_0_core_clk``), and the mean
arrival of 580 ps comes from the deepest gated branches.

The worst hold path ran from ``u_ground.g_ring[35].disparity[6]``, behind
the ring's road gate and clocked at 517 ps, to the scan input of
``u_ground.emit_pointer[5]``, clocked at 698 ps on a free branch: 181 ps
of skew against 33 ps of data path. Repair had put one hold buffer there
and given up. Hold repair judges the setup margin at the net's driver, and
the flop's output also feeds functional logic whose setup is tight, so no
more delay could go on that net. Of the 1,503 scan inputs that still
missed hold, 124 shared their net with other loads and the rest sat behind
hold buffers that did. The new step ``isolate_scan_inputs``
(``flow/lib/closure.tcl``) gives each scan input that misses hold a delay
cell (HB2xp67) of its own, after which repair can delay that net alone. A
trial on a copy of run E's tree (``si_isolate.tcl``, scratch) printed:

.. code-block:: text

   FLOW before setup WNS -110.9 ps TNS -9597.5 ps, hold WNS -104.9 ps TNS -23700.3 ps
   isolated 1503 SI pins, 124 on shared nets (8 s)
   FLOW after isolation setup WNS -108.5 ps TNS -8221.7 ps, hold WNS -67.2 ps TNS -7750.5 ps
       final |       0 |    3853 |            0 |    +0.8% |  10.000 |   0.000 | u_decision.g_line[10].stage_slot[0]/D
   FLOW after hold repair setup WNS -108.5 ps TNS -8228.7 ps, hold WNS 7.1 ps TNS 0.0 ps

The clock tree stage and the global step now call it ahead of their hold
repairs.

The worst setup paths end on clock-gate enables. ``disp_tvalid`` reaches
``u_disp_in.u_map_gate`` at 1,374 ps: the port budget of 450 ps counts from
the registers' mean arrival (630.5 ps on this path's reference pin), and
the gate's clock pin arrives at 340 ps, 290 ps ahead of that mean. The
path itself is short (an AND3, a NOR2, an inverter and four buffers,
294 ps from the port to the gate), and the gate's setup time at SS is 47 ps,
so the miss (-110.9 ps) comes from the gate's early clock. The second
kind starts at ``u_core_reset.reset_sync``: clocked from the root at 92 ps,
its reset reaches registers clocked 500 ps later, so hold repair put
twelve buffers on the shared reset net, and the branch to
``u_decision.g_line[0].u_line_gate`` then misses setup by 89.0 ps.
Neither is solved; each needs the gated branches' latency brought closer
to the free ones, or the enables registered in the RTL.

Run E's global route
~~~~~~~~~~~~~~~~~~~~

The first global step on run E stopped in its repair with ``[ERROR
GRT-0228] Horizontal edge usage exceeds the maximum allowed. (326, 297)
usage=65535 limit=3300``: during ``repair_timing`` under incremental
global routing, an edge count went below zero. The step now repairs on
placement parasitics, legalizes, and routes the whole block globally a
second time. It ran by hand on run E's tree (``FLOW_BUILD=build/flow_e
FLOW_ROUTE_STEP=global openroad -no_init -exit flow/lib/route.tcl``),
because the tree stage's scripts had changed since that tree was built, in
22 minutes:

.. code-block:: text

   M2             1253794        537170           42.84%             0 /  0 /  0
   M3             1789250        861610           48.15%             0 /  0 /  0
   M7              746156         67247            9.01%             0 /  0 /  0
   Total          7698567       2645374           34.36%             0 /  0 /  0
   FLOW at global route setup WNS -122.9 ps TNS -45979.7 ps, hold WNS -107.6 ps TNS -25515.0 ps
   FLOW 1516 scan inputs given a delay cell of their own
   FLOW after global-route repair setup WNS -77.8 ps TNS -40153.9 ps, hold WNS -50.1 ps TNS -825.3 ps
   FLOW after global-route repair in scan shift setup WNS -47.4 ps TNS -229.2 ps, hold WNS 1.4 ps TNS 0.0 ps
   Design area 35483 um^2 59% utilization.
   FLOW SLVT cells: 1626 of 165606 (1.0%)

Global routing left no overflow. Setup repair works on placement
parasitics, which read the worst path 9 ps better than the global routes
do, so 40 ns of setup TNS remain on global-route parasitics. The detailed
step was started with ``FLOW_ROUTE_SETUP_LIMIT=-100`` and
``FLOW_ROUTE_THREADS=10``, to be measured rather than signed off.

Run E's detailed route
~~~~~~~~~~~~~~~~~~~~~~

The detailed step (``FLOW_BUILD=build/flow_e FLOW_ROUTE_STEP=detail
FLOW_ROUTE_SETUP_LIMIT=-100 FLOW_ROUTE_THREADS=10 openroad -no_init -exit
flow/lib/route.tcl``, commit f1d35a4) routed the block clean in 33 minutes
with a peak of 25.6 GB. The first start stopped at once with ``DRT-0509``,
because ``detailed_route`` no longer takes the layer flags; the layers
come from ``set_routing_layers`` in ``set_implementation_limits``.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 39327.     (iteration 0, 9 min 40 s)
   [INFO DRT-0199]   Number of violations = 5791.
   [INFO DRT-0199]   Number of violations = 3529.
   [INFO DRT-0199]   Number of violations = 83.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1529960 um.
   Total number of vias = 1712789.
   [INFO ANT-0002] Found 0 net violations.
   FLOW detailed route: 0 DRC markers

No wire runs on M8 or M9 (0 um on each).

Results
-------

=========================  =========  ==========  =========  ===========  =====  ===========  =========
stage                      WNS (ps)   TNS (ns)    hold (ps)  overflow     DRC    area (um2)   runtime
=========================  =========  ==========  =========  ===========  =====  ===========  =========
stand-in, clock tree       +73.7      0.0         -0.4       not run      --     20,334       6 min
A, placement               -1.8       -0.010      not timed  0 [#]_       --     34,908       42 min
A, after the tree          -324.9     -66.4       -137.9     --           --     --           8 min
C, placement               -21.7      --          not timed  0 [#]_       --     35,572       48 min
C, clock tree, repaired    -55.7      -2.6        -113.0     --           --     37,402       28 min
C, global route, no        -139.3     -45.4       -92.4      1,366,282    --     --           9 min
rip-up iteration [#]_
D, placement               -20.4      --          not timed  --           --     35,557       50 min
D, clock tree, repaired    -34.9      -1.5        -96.8      --           --     37,444       35 min
D, global route, 5         --         --          --         1,381,001    --     --           15 min
iterations
E, placement               +1.3       0.0         not timed  1 [#]_       --     32,705       30 min
E, global route, no        -41.5      -6.2        -12.1      9,604        --     --           3 min
rip-up iteration [#]_
E, clock tree, repaired    -104.2     -6.4        -104.9     --           --     34,510       36 min
=========================  =========  ==========  =========  ===========  =====  ===========  =========

.. [#] At global placement, before buffering, with the reset and scan enable nets left out.
.. [#] The same, on run C's global placement; the lane registers were fixed after it.
.. [#] Read on a copy of ``4_cts.odb`` after the scan enable's buffering, without repair.
.. [#] At global placement, with the lane registers already fixed.
.. [#] Read on a copy of ``3_place.odb`` after the scan enable's buffering, ideal clocks.

Runs H and I: make signoff from clean clones
---------------------------------------------

Both runs are ``make signoff`` in a fresh clone with an empty build folder,
with ``FLOW_ROUTE_SETUP_LIMIT=-250`` (so that a block short of setup is
still routed and measured) and ``FLOW_ROUTE_THREADS=10``.

Run H (commit abd45d3, then b24f8a8) rebuilt synthesis, floorplan, global
placement and placement. Placement reported 332 input port buffers kept,
every supply pin connected and +0.7 ps of setup with ideal clocks. The
synthesized netlist of commit abd45d3, built twice in separate clones,
had the same SHA-256 both times. The tree stage was stopped once to take
the SLVT swap (commit b24f8a8) and then failed in its hold repair with
RSZ-3009 at ``disp_tdata[242]``: the port buffers that placement keeps
with dont_touch were the port nets' only loads. The run was ended;
commit 4a92a5c frees the port buffers from the tree stage on and keeps
buffers in setup repair with ``-skip_buffer_removal``. ``make signoff``
had then gone on to the routed checks and started the flow again, which
the target no longer does.

Run I (commit 4a92a5c, RTL with the change of commit 16d1c7c) was
started at 15:57 and figures in the table below are read from its stage
logs in ``build/flow/``:

=============================  ==========  ==========  ===========  ============================
stage                          WNS (ps)    TNS (ns)    hold (ps)    note
=============================  ==========  ==========  ===========  ============================
placement, ideal clocks        -6.3        --          not timed    144,965 cells, 0.6% SLVT
after the tree                 -128.3      -62.2       -331.9
after setup repair             -66.3       -3.05       --           worst ``u_disp_in.u_map_gate``
and the SLVT swap                                                   enable; 5,564 SLVT (3.7%)
tree stage, after hold repair  -106.4      -10.8       -67.9        166,847 cells; hold worst at
                                                                    an SRAM address pin
global route                   -138.2      -32.4       -98.9        0 overflow markers
after global-route repair,     -172.6      -76.1       -53.3        0 overflow; 171,425 cells,
routed again                                                        3.5% SLVT
=============================  ==========  ==========  ===========  ============================

The repairs of the global-route step work on placement parasitics, where
they left -79.2 ps and -20.4 ns; the global routes then read -172.6 ps.
The worst path runs from ``disp_tvalid`` (450 ps after the trees' mean
arrival, 794.4 ps at SS on the global routes) to a register of
``u_disp_in.g_context[3]`` clocked at 620.8 ps, 174 ps ahead of that mean.
Run I's tree reached 737 ps of latency against run E's 645 ps. On a copy
of run I's global route, an SLVT swap on the global-route parasitics took
TNS from -76.1 to -64.2 ns (1,901 cells, 4.6% SLVT) and left the worst
path as it was; the global step now does that swap.
Detailed routing of run I took 40 min 42 s on 10 threads (peak 27.6 GB)
and ended with 0 DRC markers, 0 antenna violations and no wire on M8 or
M9. The ECO stage then read, on its own extraction, -168.0 ps and
-58.5 ns of setup and -59.3 ps of hold; its SLVT swap (1,520 cells) took
TNS to -53.3 ns and left the worst path; its hold repair inserted 2,952
buffers, and it destroyed and rerouted the wires of 28,415 nets. Its
detailed route was running when this record was written.

Run J's tree stage read -190.5 ps and -88.2 ns after the tree with the
reset copies on their leaves (hold -145.8 ps, against -331.9 ps on run I),
and -51.0 ps and -7.4 ns after setup repair and the SLVT swap (2,296
cells), the worst path now ending at a data input of
``u_disp_in.g_context[2]`` rather than at a clock-gate enable.

The tree stage's hold repair started from 10,775 failing endpoints
(-371.9 ps at ``u_decision.queue_valid[1][0]/D``, a synchronous reset
launched by the root-clocked ``u_core_reset.reset_sync``) after 4,989
scan inputs had been given delay cells of their own. The tree stage ran
from about 16:50 to 18:48, most of it in that hold repair.

SLVT swap
~~~~~~~~~

``repair_timing`` swaps threshold voltage cell by cell along the worst
path and ran out of passes on this block: on run F's global route it had
swapped 218 cells, with 1,116 endpoints still failing and 0.8% of the
cells SLVT against the 28% the limits allow. ``swap_failing_paths_to_slvt``
(``flow/lib/closure.tcl``) swaps every combinational cell on every failing
setup path to its SLVT twin, in rounds; registers, clock gates, delay
cells, ties and dont_touch cells stay. On a copy of run F's global route
(global-route parasitics, SS and FF) it gave:

=========================  ==========  ==========  ===========
read                       WNS (ps)    TNS (ns)    cells swapped
=========================  ==========  ==========  ===========
before                     -161.1      -53.4       --
after four rounds          -134.7      -1.57       6,479
=========================  ==========  ==========  ===========

The 12 endpoints left all start at ``disp_tvalid`` and end at the context
clock gates' enables of ``u_disp_in`` and at ``output_pending_q`` and
``fit_pending_q``. That trial swapped the delay cells too, and hold fell
from -54.4 to -237.7 ps; the committed proc leaves the delay cells (HB*)
alone. The flavors share footprint and pin shapes, so the ECO treats a
flavor-only swap as an unchanged cell and keeps its wires.

Run J (commit 971e3f8, all three RTL changes, reset copies on their
leaves) was started at 19:14 the same way. Its placement reported +1.2 ps
of setup with ideal clocks and every supply connected, and on it the
floorplan check (16 of 16 chains traced), the slice check (8,727 of 8,727),
the Vt check and ``signoff run --early`` (lock, placement, exceptions,
constrained and sdc pass) all passed. Its tree stage was running when
this record was written.

Skew and the enables
~~~~~~~~~~~~~~~~~~~~

On run F's global route, the registers' clock arrival at SS ran from
411 ps (5th percentile, the fabric clock's registers near 420) to 668 ps
(95th), median 626 ps. Of 579 failing ``u_fit`` endpoints, 361 would have
passed with no skew between launch and capture, and 166 of 451 in
``u_dp``: skew is part of the miss and logic depth the rest. The clock
gates of ``u_disp_in`` sit about 250 ps ahead of their registers, so an
enable that waits for ``disp_tvalid`` (450 ps of input delay) misses at the
gate. Commits 16d1c7c and 6417324 open the context gates and the map gate
on ``ready_q`` and ``map_first`` and keep the exact load condition inside.

Reset synchronizer on its leaf
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a copy of run I's placement, with the tree built without clocking
``u_core_reset.reset_sync`` from the root and with setup repair and the
SLVT swap but no hold repair:

=================================  ==========  ==========  ============================
read                               WNS (ps)    hold (ps)   worst setup
=================================  ==========  ==========  ============================
root-clocked (run I's tree stage)  -66.3       -331.9      ``u_disp_in.u_map_gate``
on its leaf                        -108.8      -162.4      ``u_fit.u_math_gate`` enable
=================================  ==========  ==========  ============================

On its leaf every hold path from ``reset_sync`` meets by 110 ps or more
(run E's tree stage started its hold repair at -317.8 ps on such a path
and inserted 12,737 hold buffers in all; how many sit on the reset nets
was not counted), and the port-skew miss would go, but the reset then
misses setup at three clock gates (``u_fit.u_math_gate`` -108.8 ps,
``u_decision.g_line[0].u_line_gate`` -24.9 ps, ``u_cdc.u_send_gate``
-3.0 ps). Commit 971e3f8 makes the last stage one flop per unit, all
loaded from the stage before, and drops the root clocking; run J is its
first layout.

Run K: make signoff from a clean clone, routed
----------------------------------------------

Run K is ``make signoff`` in a fresh clone of commit 27abef7 (all three RTL
changes, the reset copies, and the SLVT swap on the global routes) on a new
machine with an empty build folder, with ``FLOW_ROUTE_SETUP_LIMIT=-250`` and
``FLOW_ROUTE_THREADS=10``, started at 21:59. Synthesis and the floorplan took
5 minutes, global placement 24, placement 8, the tree stage 43, the global
route step 26 and the detailed route 37 minutes (10 threads, peak 27.5 GB).
Figures are read from the stage logs in ``build/flow/``:

=============================  ==========  ==========  ===========  ============================
stage                          WNS (ps)    TNS (ns)    hold (ps)    note
=============================  ==========  ==========  ===========  ============================
placement, ideal clocks        +1.2        0           not timed    144,152 cells, 0.0% SLVT
after the tree                 -190.5      -88.2       -145.8
after setup repair             -51.0       -7.36       --           worst ``u_disp_in.g_context[2]``
and the SLVT swap                                                   data input; 2.4% SLVT
tree stage, after hold repair  -108.2      -16.7       -67.7        166,175 cells, 679 hold
                                                                    buffers
global route                   -108.0      -13.3       -68.5        0 overflow markers
after global-route repair      -58.1       -15.7       -22.8        on the global routes
after the SLVT swap on the     -31.6       -4.14       -45.0        2,960 cells swapped;
global routes                                                       171,162 cells, 3.9% SLVT
detailed route, extracted      -29.5       -1.03       -22.9        0 DRC markers, 0 antenna
                                                                    violations
=============================  ==========  ==========  ===========  ============================

The reset copies took the tree stage's hold repair from run I's -371.9 ps
start and two hours to -121.7 ps and 43 minutes, and the global routes now
read close to the detailed route (-31.6 against -29.5 ps), where run I lost
93 ps between its placement-parasitic repair and its global routes.

On the detailed route, after the ECO's SLVT swap (204 cells, -24.2 ps and
-0.56 ns), the worst path runs from ``u_fit.cycle[1]``, clocked at 700.3 ps,
to ``u_fit.operand_a[1][30]``, clocked at 517.2 ps: 183 ps of skew, and one
net (``place13978``, 21 loads) takes 180 ps of wire delay. The next eleven
end at ``u_decision.queue_match`` and ``line_match``, launched by the
decision SRAM ``g_macro[3]`` at 708.8 ps and captured at 583.1 ps. Setup on
the routed block is a matter of the tree's skew between the gated and free
branches more than of logic depth. In a scratch session on that block,
``repair_timing -setup`` crashed (signal 11 in the global router's callback
from ``dbInst::swapMaster``), as on run E; an upsize by ``swapMaster`` from
Tcl (``place13978`` to BUFx12f) ran and gained 2.1 ps, since the delay is in
the wire.
In a second scratch session on the same block, with the sign-off dont-use
list but without ``set_routing_layers`` and the layer adjustment (which
start the global router's callbacks), ``repair_design`` found 88 slew
misses and inserted 61 buffers, and ``repair_timing -setup`` then ran to
its end: -29.5 ps and -1.03 ns became -5.4 ps and -0.057 ns, on the flow's
extraction with no parasitics on the new nets. Commit 4ef365a puts both
into the ECO stage ahead of the hold repair.

The ECO stage of commit 27abef7 (SLVT swap, 1,865 hold buffers, 25,883 nets
with new pins) kept the wires of the other nets and ran a whole global
route before the detailed route. The router then routed every net a second
time, over its kept wires: its track assignment took 755,495 vertical
wires, as many as the route stage's 746,758, and its first pass reached
2,926,821 markers at 60%, at 35 GB. The stage was stopped at 01:01.
Commit 3fd03e0 destroys every signal wire before the ECO's global route, so
that its detailed route is the route stage's task again. Run K was then
finished from ``5_2_route.odb`` (``FLOW_FINISH_FROM=5_2_route``), its three
timing views were written one session a corner, and the sign-off command
was run on it by hand with ``--record``; its record is
``runs/signoff.rst``.

A trial of commit 3fd03e0's ECO on a copy of run K's detailed route, on 8
threads, repaired hold (1,865 buffers), destroyed the wires of 173,225 nets
and routed the block globally with 0 overflow markers; its detailed route
was at 60% of the first pass with 20,962 markers (the route stage's own
pattern) when the kernel's out-of-memory killer ended it at 28 GB, with the
sign-off run and a scratch session of the tree stage working beside it. The
stage has still not run to its end.

A scratch session of the tree builder on run K's placement with
``-balance_levels`` added read -190.5 ps and -88.2 ns after the tree, as
without it; the registers' clock arrival there ran from 404 ps (5th
percentile) to 661 ps (95th), median 628 ps.

Run L: make signoff from a clean clone of commit fe6e671
--------------------------------------------------------

Run L is ``make signoff`` in a fresh clone of commit fe6e671 (the reconnect
of lost inputs in the tree stage, and the M9 straps of two 1.9 um a rail),
with the same settings as run K, started at 02:28. Its placement reported
+1.2 ps of setup with ideal clocks and 144,152 cells, as run K's did (the
M9 straps do not reach placement), and on it the floorplan check (44 of 44),
the slice check, the Vt check and ``signoff run --early`` (lock, placement,
constrained, exceptions and sdc) passed. In its tree stage the tree builder
again dropped the clock pin of ``u_dp.g_lane[4].u_stage_gate_10``, and the
stage joined it to ``delaynet_114_core_clk``, the net that the builder had
given to ``u_dp.g_lane[4].u_minimum_gate`` and ``u_dp.g_lane[3].u_stage_gate_12``
(read on run K's tree). The stage's message gives the distance to that
neighbour as 0.0 um, where run K's placement has the two gates 0.27 um
apart; why has not been read. On run L's ``4_cts.odb`` no input pin of
any cell is unconnected (run K's had this one), and the gate is on
``delaynet_114_core_clk`` with its two neighbours. The tree stage, 43
minutes as in run K, read:

=============================  ==========  ==========  ===========
read                           WNS (ps)    TNS (ns)    hold (ps)
=============================  ==========  ==========  ===========
after the tree                 -190.5      -88.3       -145.8
after setup repair and the     -22.5       -0.47       --
SLVT swap
after hold repair              -77.2       -21.2       -68.4
=============================  ==========  ==========  ===========

against run K's -51.0 ps after its swap and -108.2 ps after hold repair.
Its global-route step (26 minutes) found 0 overflow markers and read
-72.7 ps at global route, -49.2 ps after repair (hold -14.8 ps) and
-27.7 ps and -1.57 ns after the SLVT swap on the global routes (hold
-28.6 ps; scan shift +25.5 ps setup and +0.9 ps hold), against run K's
-31.6 ps and -4.14 ns. Run L was then ended at 04:12, before its detailed
route, so that the ECO trial routing beside it would keep its memory; it
has no routed block.

ECO trial of commit 4ef365a on run K's detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a clone of commit 4ef365a, on a copy of run K's ``5_2_route.odb`` with
the sign-off run's parasitics (``ECO_SPEF_DIR``), and 6 router threads, the
ECO stage ran to its end for the first time (02:57 to 04:21):

=============================  ==========  ==========  ===========
read                           WNS (ps)    TNS (ns)    hold (ps)
=============================  ==========  ==========  ===========
before the ECO                 -29.5       -1.03       -22.9
after the SLVT swap            -24.2       -0.56       -22.9
after ``repair_design``        -24.2       -0.49       -22.9
after ``repair_timing``        -6.3        -0.077      -22.9
(estimate, new nets unrouted)
finished, extracted            -25.8       -1.21       -6.0
=============================  ==========  ==========  ===========

The hold repair inserted 1,875 buffers and left no endpoint under its
margin; the global route had 0 overflow markers, and the detailed route of
all 173,225 nets took 60 minutes (peak 31.9 GB) and ended with 0 DRC markers
and 0 antenna violations. The setup that ``repair_timing`` found on the old
wires was mostly lost once the block was routed again (-6.3 to -25.8 ps),
and hold came to -6.0 ps on the flow's extraction. The finished block (173,186
cells, 4.0% SLVT) has not been through the sign-off command.

Not done or not checked
-----------------------

- Run E's and run K's routes were finished and signed off before any ECO.
  The ECO stage ran to its end only as a trial of commit 4ef365a on a copy
  of run K's route (above), and that block has not been through the
  sign-off command; no ``make signoff`` has yet run the ECO stage.
- The flow's shift-mode hold repair uses the functional SDC with
  ``scan_en`` and ``scan_mode`` at 1. Since commit abd45d3 it also times
  hold from ``scan_in`` (at the trees' mean arrival, no minimum delay) and
  removal from the reset pins (``time_port_hold``); on run E's tree that
  brought ``scan_in[0]`` into view at -65.8 ps. OpenSTA does not time the
  registers behind clock gates whose test enable is held at 1, so scan
  shift hold is judged in full only by the sign-off command.
- Run F (``make signoff`` in a clean clone of commit 6a0d8e4, started
  09:00) reached global routing with no overflow, but with -191.9 ps of
  setup after repair against -77.8 ps on run E, and stopped at the
  detailed-route gate (``FLOW_ROUTE_SETUP_LIMIT=-150``). Its clock tree read
  -145.3 ps setup and -72.9 ps hold after repair, and its placement
  -90.9 ps. Its synthesis had lost the lane names of 1,356 DP registers,
  so only 6,980 registers were fixed in slices. Why its setup is worse than
  run E's (denser M5 and M6 straps, the 4,782 scan-input cells of the
  tree stage, or the unmerged registers) has not been read.
