Run Z1: the configuration-copy ECO on run Z
============================================

Run Z1 is the ECO of run Z's routed block (the RTL of commit 2084ab4, built
from a clean clone; ``runs/route.rst``, Run Z). It carries the change of
``eco/config_copy.patch`` and a timing change of the decision unit's read
loop, and it is the block that the sign-off run of this record judges.
It ran in this checkout with ``build/flow`` holding run Z's stages, by
``make eco-synth`` and ``make eco-layout FLOW_ROUTE_THREADS=10``.

Logic
-----

A committed configuration that reached the core in the cycle before a
map's first beat let the beat in with the gap of the configuration before
it: with the copy at edge L + 6 of a 1,024-column map's last beat L, a
64-column map started at L + 7 and its first row ended 10 cycles after the
wide map's last row. ``rbd_disp_in`` now holds ``ready_q`` low, before a
map's first beat, in the cycle in which ``rbd_cdc`` copies a configuration
(``core_config_copy``), and checks the gap again in the next cycle against
the new configuration. The width_change run of the patched bench goes on,
after its first check, to a copy at L + 6 with map 1 offered from the
cycle after L + 6 and then from the cycle after L
(``runs/bench.rst``, Configuration copy at a map start).

On the routed database ``eco/config_copy.tcl`` makes the same function
with three SLVT cells in front of ``u_disp_in.ready_q/D``:

=====================  ==============  ====================================
cell                   master          function
=====================  ==============  ====================================
eco_copy_valid_inv     INVx1           not ``disp_tvalid`` (after net2202's
                                       input buffer)
eco_copy_hold          OAI211xp5       not (copy and ``map_first`` and not
                                       handshake)
eco_copy_ready_and     AND2x2          the old next state and the hold
=====================  ==============  ====================================

``map_first`` is ``u_disp_in.open_q``'s QN net, ``u_cdc.config_copy`` is
the enable of the configuration's clock gate, and ready_q's QN gives the
handshake's other term. The sign-off equiv check compares the routed
netlist with the synthesis of the patched RTL (``build/eco/synth/rbd.v``).

Timing
------

Run Z missed setup by 14.1 ps at SS on the reads of the four decision
SRAMs into ``u_decision.line_match`` and ``queue_match``. Those registers
drive the SRAM addresses, so the reads and the addresses form a loop.
Read at the start of the round on the flow's extraction:

==========================  ==========  ===========  =====================
macro                       read slack  input slack  clock arrival (SS)
==========================  ==========  ===========  =====================
``u_decision.g_macro[0]``   -8.0 ps     +28.5 ps     701.0 ps
``u_decision.g_macro[1]``   -13.9 ps    +16.2 ps     694.7 ps
``u_decision.g_macro[2]``   -10.0 ps    +28.7 ps     701.1 ps
``u_decision.g_macro[3]``   -14.1 ps    +14.8 ps     694.8 ps
==========================  ==========  ===========  =====================

At SS, all 38 registers on ``u_decision.read_clock`` had at least 14.8 ps
of setup slack on the paths they launch and 34.4 ps of hold slack. The SRAM
clocks come from a 9-load and a 15-load register leaf 75 to 110 um away,
and a larger SRAM clock buffer loads its leaf: with ``clkbuf_sram_4`` at
BUFx24 (SLVT), ``g_macro[3]`` read -0.1 ps, but ``g_macro[1]``, on the same
leaf, went to -17.2 ps. So the round delays the read clock instead. The
read gate ``u_decision.u_read_gate.u_cell`` and the five buffers below it
go to RVT, and the cells of the address paths that then fail go one
flavor faster where their hold slack is at least 15 ps (59 to SLVT, 4 to
LVT). Hold repair with the delay cells freed added 51 BUFx2 (RVT). The
flavors share footprint and pins, so only the 54 new cells were legalized
and only the 102 nets that they touch were routed again.

The round's first session read the block on its extraction. After the
flavor swaps it read -712.3 ps and then -768.4 ps on one endpoint, and
the setup repair that followed found no violation, changed nothing and
read +5.2 ps. The figures below come from the extractions of the next
stages, not from that session.

=================================  ============  ============  ==========
stage                              setup (SS)    hold          cells
=================================  ============  ============  ==========
run Z, 5_15_vt (frozen block)      -14.1 ps,     +6.2 ps (FF)  172,599
                                   TNS -172.9
5_16_eco, after the edits          +5.2 ps       +8.1 ps       172,653
(estimate, new wires unextracted)
5_17_vt, routed (flow extraction)  +5.3 ps       +1.3 ps (FF)  172,653
final (flow extraction)            +5.3 ps       +1.3 ps       172,653
=================================  ============  ============  ==========

The detailed route of the changed nets ended with 0 markers in 15 min 49 s
on 10 threads (peak 29.7 GB), with 3 violations left after the first
optimization pass. The flavor round on the routed block found nothing to
swap. The worst hold path after routing is
``u_decision.g_line[1].stage_beat[1]`` to ``g_line[2].stage_beat[1]``
(+1.27 ps at FF, through ``hold33199``), which the ECO did not touch.

Run Z2: the ECO again under make signoff
----------------------------------------

Run Z2 (``runs/route.rst``, Run Z2) rebuilt the frozen block in a clean
clone, and ``make signoff`` at commit 15d621e ran the ECO on its stages
in ``build/eco`` from 14:59: the patched source and its synthesis
(15:04), the ECO session and the route of its changed nets (5_16_eco,
15:34; 102 nets changed, 13 min 22 s of detailed route, 0 markers), the
flavor round (5_17_vt, 15:40; no swap), finish (``final.odb`` 15:43,
``final.gds`` 15:52) and the views (16:02). It printed run Z1's figures
line for line: -14.1 ps before the ECO, -13.1 ps after the read clock
delay, the same -712.3 ps and -768.4 ps after the flavor swaps, +5.2 ps
after setup repair, hold +8.1 ps on the estimate, and once routed setup
+5.3 ps and hold +1.3 ps on the flow's extraction; 172,653 cells, SLVT
4.1% (7,059). Its sign-off run is ``runs/signoff.rst``, Run Z2.

Weaknesses
----------

- The flavor round of the flow (``flow/rbd/vt_routed.tcl``) gives
  ``find_timing_paths -slack_max`` its margin in seconds (5e-12) where the
  timer takes ps, and its hold guard (``cell_slack``) reads pin slack in ps
  as seconds. In a session on run Z's block with setup at +1.9 ps, a slack
  limit of 5e-12 found 0 paths and one of 5 found 3. The round therefore
  acts only on failing paths, and its guards pass every cell whose pins
  have no negative slack. The frozen flow keeps it, because changing it
  would rebuild run Z's stages; ``eco/config_copy.tcl`` uses ps.
- The ECO's hold repair aimed at 8 ps and the routed block reads 1.3 ps at
  FF, on a path outside the ECO.
- A clean build of the patched RTL has not been run. ``make eco-layout``
  rebuilds run Z1 only on run Z's stages. The stage scripts and ``rtl/``
  are those that built run Z, the stamps of run Z's stages match them, and
  ``flow/synth.tcl`` of this commit gives run Z's netlist byte for byte.
