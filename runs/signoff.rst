Whole sign-off run of rbd
=========================

Whole runs of the sign-off command stand here: run Z2, ``make signoff``
from a clean clone, run Z1, the ECO of run Z,
run Z, the clean build of the RTL of commit 2084ab4, run X, the fix round on run W's routed block, run W, the first from a clean ``make signoff`` to its
end, run T, run R, run O6, run O2, the first after
the ECO round on the routed wires, run N, run M, run K, and run E, the
first routed block. Run O's run was stopped at lvs (``runs/route.rst``).

Run Z2
------

Run Z2 (``runs/route.rst`` and ``runs/eco.rst``, Run Z2) is ``make
signoff`` in a clean clone of commit 15d621e whose build folder held only
the frozen stages that ``make synth finish`` had built from empty at
commit 84a247f; the frozen flow, constraints, RTL and design description
are the same at both commits. ``make signoff`` synthesized the same
netlist, kept every frozen stage by its content stamp, built the ECO's
synthesis, layout and views, and ran ``signoff run signoff/rbd_eco.toml
-j 8 --record --out build/signoff/rbd_eco`` from 16:02 to 17:25 here. It
read ``SIGNOFF PASS``: 28 checks passed, none failed, and lock, antenna,
rebuilt, levels, faults and record had nothing to judge. Lock had no
locked copy beside that clone to compare with, where run Z1's second run
had one and passed it; the clone's ``signoff/rbd.limits.toml`` is the
committed copy. The bench check ran the bench of commit 15d621e, with the
checks of transfers cut by a fabric reset (``runs/bench.rst``), and
passed 16 of 16.

Every figure equals run Z1's: setup +5.25 ps at SS, +122.1 ps at TT and
+167.8 ps at FF; hold +14.7 ps at SS, +11.5 ps at TT and +1.27 ps at FF
(the same in scan shift); scan shift setup +251.5 ps at SS; clock slew
53.3 ps at TT and port skew 31.2 ps at SS on ``core_clk``; 0 opens and 0
shorts in 174,781 signal nets; 102.7 mW at TT; IR drop VDD 1.67% and VSS
1.78%; 1.3418e+05 cells at the size check; mutants 90% (27 of 30) and
80% (16 of 20) with the same survivors; gate-level simulation 24 of 24.
The 17 figures that record wrote to the clone's ``runs/signoff.csv`` are
the same as the committed file's, byte for byte.

``make signoff`` then ran the own checks, and each passed: on run Z2's
ECO'd block the floorplan check (44 passed, 0 failed), slices (8,727 in
place), SLVT share 4.09% (7,059 of 172,653), 16 of 16 scan chains traced
and shifted, four-state 0 unknown of 1,214 samples and the deadline test
215,090 cycles on the routed netlist; on the patched RTL the deadline
test 215,090 cycles and four-state 0 unknown of 1,214 samples. The whole
``make signoff`` ended with status 0 at 17:36, 2 hours 38 minutes after
it started.

Run Z1
------

Run Z1 (``runs/eco.rst``) is the ECO of run Z, judged by
``signoff run signoff/rbd_eco.toml -j 8 --record --out build/signoff/rbd_eco``
from 10:28 to 12:32 here, started once finish had written ``final.odb``
and ``final.gds``, with the views and the own checks beside it. It read
``SIGNOFF FAIL`` with 28 checks passing. The one failing item was the
pending list's: setup and hold passed at every corner, so nothing failed
under the pending row for slack, and the check asked for the row to go
(``fail pending/*: nothing fails under the pending row rbd:slack: remove
the row``). The row was removed (commit 84fb1d3), and a second whole run of the
same command, in a clean clone of commit 84fb1d3 on the same build with
``--out build/signoff/rbd_eco2``, from 11:46 to 13:52, read ``SIGNOFF
PASS``: 29 checks passed, and antenna, rebuilt, levels, faults and record
had nothing to judge. Its figures equal the first run's, and
``runs/signoff.csv`` holds them. The table gives the first run's items:

=============  ========  ===================================================
check          result    figure or cause
=============  ========  ===================================================
slack          pass,     setup +5.25 ps at SS, +122.1 ps at TT, +167.8 ps at
               pending   FF; hold +14.7 ps at SS, +11.5 ps at TT, +1.27 ps
               row       at FF (the same in scan shift); scan shift setup
               stale     +251.5 ps at SS
clocks         pass      16 of 16 items; clock slew 53.3 ps at TT, port skew
                         31.2 ps at SS on ``core_clk``
routing        pass      0 opens, 0 shorts, 0 violations in 174,781 signal
                         nets
equiv, rtl     pass      against the synthesis of the patched RTL
frozen         pass      ports, pins, pin order and outline of run Z
power          pass      102.7 mW at TT (estimate)
ir             pass      VDD 1.67%, VSS 1.78% (estimates)
size           pass      1.3418e+05 cells, buffers and ties aside
lvs, drc       pass      (131 of 651 drc windows drawn)
others         pass      lock, design, structure, bench (16 of 16),
                         coverage, grid, gatesim (24 of 24), mutants,
                         crossings, macros, electrical, parasitics,
                         placement, corners, exceptions, constrained, sdc,
                         goals
=============  ========  ===================================================

Antenna (the kit has none), rebuilt, levels and faults have nothing to
judge, and record wrote its 17 figures to ``runs/signoff.csv``. The flow's
extraction had read the same setup (+5.3 ps) and hold (+1.3 ps at FF); the
view sessions read +4.8 ps and +14.7 ps at SS, +138.1 ps and +11.5 ps at
TT, and +170.7 ps and +1.3 ps at FF.

Run Z
-----

Run Z (``runs/route.rst``) is the clean build of commit 2084ab4 in a fresh
clone with an empty build folder. The sign-off step,
``signoff run signoff/rbd.toml -j 8 --record --out build/signoff/rbd``,
started at 06:09 in that clone, which had been moved to commit 4acdaa3
(tests, documents and records only), as soon as finish had written
``final.odb`` and ``final.gds``. The views and the own checks ran beside it. At 08:02 the
checks below had ended, and routing had not. The run ended with its
session, so it has no verdict:

=============  ========  ===================================================
check          result    figure or cause
=============  ========  ===================================================
slack          open      setup -14.1 ps at SS, 24 of 50,609 endpoints, TNS
                         -172.9 ps, worst
                         ``u_decision.g_macro[3].u_sram.u_macro/rd_out[5]``
                         to ``u_decision.line_match[8]/D``; TT +124.1 ps,
                         FF +166.9 ps; hold passes in both modes at every
                         corner: +14.7 ps at SS, +8.7 ps at TT, +6.2 ps at
                         FF; scan shift setup +251.5 ps at SS
electrical     pass      13 of 13 items
clocks         pass      16 of 16 items
ir             pass      VDD 1.67%, VSS 1.78% (estimates)
power          pass      4 of 4 items (estimate)
lvs, drc       pass      (131 of 651 drc windows drawn)
others         pass      lock, size, design, structure, bench (16 of 16),
                         coverage, equiv, grid, gatesim (24 of 24), rtl,
                         mutants, crossings, macros, parasitics,
                         placement, corners, exceptions, constrained, sdc
=============  ========  ===================================================

The flow's extraction had read the same worst setup (-14.1 ps) and hold
at FF (+6.2 ps); the view sessions read -13.5 ps and +12.4 ps at SS,
+138.1 ps and +8.7 ps at TT, and +170.7 ps and +6.2 ps at FF. The mutants
check caught the same survivors as before (8, 15, 19, 100, 107, 108 and
109).

Run X
-----

Run X (``runs/route.rst``) is run W's clone and build folder at commit
4ae1f31: the fix round and its flavor round on run W's ``5_5_vt.odb``,
then ``make signoff`` in the same clone, whose stamps left synthesis (an
identical netlist) to ``5_15_vt`` as they were and ran finish, GDS, views,
the sign-off run and the own checks. The sign-off step,
``signoff run signoff/rbd.toml -j 8 --record --out build/signoff/rbd``,
started at 14:02 with run W's pending rows and ended at 15:40 (5,888 s to
its last check, ``routing``); ``runs/signoff.csv`` holds its figures. The
verdict was ``SIGNOFF FAIL``: 25 checks passed, slack stood open on its
row, and clocks and electrical failed only because nothing failed under
their pending rows any more ("remove the row"): every clocks and every
electrical item passed. Both rows are removed.

=============  ========  ===================================================
check          result    figure or cause
=============  ========  ===================================================
slack          open      setup -1.7 ps at SS on 1 endpoint,
                         ``u_decision.g_macro[2].u_sram.u_macro/rd_out[4]``
                         to ``u_traceback.column[1]``; TT +106.3 ps, FF
                         +154.2 ps; hold passes at every corner in both
                         modes: +0.5 ps at FF, +9.0 ps at TT, +19.4 ps at SS
electrical     pass      every item; worst slew 290.2 ps at SS
                         (``wire42499/A``, at most 320); no port meets logic
                         without a buffer
clocks         pass      every item; clock slew 49.8 ps at TT (at most 60);
                         port skew 41.8 ps at SS (core_clk, at most 50)
lvs, drc       pass      (131 of 651 drc windows drawn)
routing        pass      0 opens of 177,125 signal nets, 0 shorts, 0
                         violations, nothing above M7
power          pass      103.5 mW at TT on the workload
ir             pass      VDD 1.66%, VSS 1.84%
size           pass      1.336e+05 logic cells (buffers and ties aside) at
                         the check's bar of 150,000
others         pass      lock, design, structure, bench, coverage,
                         placement, equiv, gatesim, mutants, crossings, rtl,
                         grid, parasitics, corners, constrained,
                         exceptions, sdc, macros, goals
=============  ========  ===================================================

Against run W, the fix round took hold from -6.3 ps to +0.5 ps at FF,
clock slew from 63.5 ps to 49.8 ps at TT, the worst slew pin from
470.6 ps to 290.2 ps at SS, and gave ``bnd_tvalid`` its output buffer;
setup went from -2.8 ps on 7 endpoints to -1.7 ps on one. The view
sessions of the same build read sign-off's setup at SS (-1.7 ps) and its
hold at each corner (+19.4 ps at SS, +9.0 ps at TT, +0.5 ps at FF); their
setup at TT and FF (+117.2 ps, +162.0 ps) is higher than sign-off's
(+106.3 ps, +154.2 ps), and the reason was not read. The flow's flavor
round had read -1.7 ps and +0.5 ps.

Run W
-----

Run W (``runs/route.rst``) is ``make signoff`` in a fresh clone of commit
11d9306 with an empty build folder: synthesis of the RTL of commit cad1a5d,
placement, tree, global and detailed route, one routed ECO round and its
flavor round, finish, GDS and views. The sign-off step of the Makefile,
``signoff run signoff/rbd.toml -j 8 --record --out build/signoff/rbd``,
started at 09:18 with the pending rows of run T and ended at 10:49
(5,408 s to its last check, ``routing``); ``runs/signoff.csv`` holds its
figures. The verdict was ``SIGNOFF FAIL``: 25 checks passed, slack stood
open on its row, and clocks and electrical failed. Rows for both are now
in ``signoff/pending``.

=============  ========  ===================================================
check          result    figure or cause
=============  ========  ===================================================
slack          open      setup -2.8 ps at SS, ``u_decision.queue_match[2][0]``
                         to ``u_traceback.column[1]``; 7 endpoints, 10.9 ps;
                         TT +104.7 ps, FF +153.2 ps; hold -6.3 ps at FF in
                         both modes on 1 endpoint, the scan input of
                         ``u_score.g_lane[6].word_4_q[2][10]`` from
                         ``u_decision.g_line[0].stage_word[20]`` (+1.7 ps
                         at TT, +11.4 ps at SS)
electrical     fail      slew: 7 pins over 320 ps at SS (worst
                         ``wire42485/A`` 470.6 ps), 4 at TT, 3 at FF, all
                         inputs of wire buffers or their OAI21x1 drivers;
                         ``bnd_tvalid`` is driven by an AND2x2 with no
                         output buffer
clocks         fail      clock slew 63.5 ps at TT (at most 60) on 6 of
                         24,175 pins, worst
                         ``u_decision.g_macro[0].g_entry[2].entry_word[5]``;
                         port skew 41.5 ps at SS (core_clk, at most 50)
lvs, drc       pass      (131 of 651 drc windows drawn)
routing        pass      0 opens of 177,088 signal nets, 0 shorts, 0
                         violations, nothing above M7
power          pass      103.5 mW at TT on the workload
ir             pass      VDD 1.66%, VSS 1.84%
size           pass      about 133,600 logic cells (1.336e+05, buffers and ties aside) at
                         the check's bar of 150,000
others         pass      lock, design, structure, bench, coverage,
                         placement, equiv, gatesim, mutants, crossings, rtl,
                         grid, parasitics, corners, constrained,
                         exceptions, sdc, macros, goals
=============  ========  ===================================================

Against run T, which had four routed rounds, setup is 5.5 ps better and
on the other paths (run T's 15 endpoints were all from ``disp_tvalid``,
which commit cad1a5d takes off the context registers' data), while hold,
slew and clock slew regressed: the routed round repairs them on the
previous detailed route's extraction and then routes every net again, and
with one round by default nothing repairs what the new routes change.
The flow's own extraction after the flavor round read the same setup and
hold figures as sign-off (-2.8 ps and -6.3 ps).

Run T
-----

Run T (``runs/route.rst``) is run S's flavor-round database through a
fourth routed round at commit a1a6ce5 (hold padding of the failing capture
registers, then a later clock for them) and its flavor round, finished
and streamed. ``signoff run signoff/rbd.toml -j 12 --record`` started at
14:42 in the clone, with the pending rows of run R, and ended at 16:11;
``runs/signoff.csv`` holds its figures. The verdict was ``SIGNOFF FAIL``:
26 checks passed, slack stood open on its row, and electrical failed only
because nothing failed under its pending row any more ("remove the row");
every electrical item passed. That row is removed.

=============  ========  ===================================================
check          result    figure or cause
=============  ========  ===================================================
slack          open      setup -8.3 ps at SS, ``disp_tvalid`` to
                         ``u_disp_in.g_context[1].p0_q[9]``; 15 endpoints,
                         57.7 ps, all from ``disp_tvalid`` into context
                         registers; TT +103.0 ps and FF +159.8 ps; hold
                         passes at every corner in both modes (+5.6 ps at
                         FF, +14.9 ps at SS)
electrical     pass      (stale row) slew: no pin over 320 ps at any
                         corner (worst ``place19315/A`` 305.1 ps at SS);
                         capacitance: worst 21.4 fF of 23.04
clocks         pass      port skew 38.7 ps at SS (core_clk, at most 50),
                         clock slew 48.8 ps at TT
lvs, drc       pass      (131 of 651 drc windows drawn)
routing        pass      0 opens of 182,654 signal nets, 0 shorts, 0
                         violations, nothing above M7
power          pass      103.0 mW at TT on the workload
ir             pass      VDD 1.68%, VSS 1.78%
size           pass      133,173 logic cells (buffers and ties aside) at
                         the check's bar of 150,000
others         pass      lock, design, structure, bench, coverage,
                         placement, equiv, gatesim, mutants, crossings, rtl,
                         grid, parasitics, corners, constrained,
                         exceptions, sdc, macros, goals
=============  ========  ===================================================

Run R
-----

Run R (``runs/route.rst``) is run O6's flavor-round database through the
second routed round and flavor round of commit 43cb2a0, finished and
streamed. ``signoff run signoff/rbd.toml -j 12 --record`` started at 09:39
in the clone, with the pending rows of run O6, and ended at 11:10;
``runs/signoff.csv`` holds its figures. The verdict was ``SIGNOFF OPEN``:
26 checks passed, slack and electrical stood open on their rows, and no
check failed.

=============  ========  ===================================================
check          result    figure or cause
=============  ========  ===================================================
slack          open      setup -20.4 ps at SS, ``disp_tvalid`` to
                         ``u_disp_in.g_context[1].lambda_q[31]``; 70
                         endpoints, 0.43 ns, all from ``disp_tvalid``; TT
                         and FF pass; hold passes at every corner in both
                         modes (+1.7 ps at FF, +9.8 ps at SS)
electrical     open      slew: 29 pins over 320 ps at SS (worst 396.1 ps at
                         ``_204503_/B``), 26 at TT, 27 at FF; capacitance
                         passes
clocks         pass      port skew 36.2 ps at SS (core_clk), clock slew
                         49.2 ps at TT
lvs, drc       pass      (131 of 651 drc windows drawn)
power          pass      103.0 mW at TT on the workload
ir             pass      VDD 1.68%, VSS 1.78%
others         pass      lock, size, design, structure, bench, coverage,
                         placement, equiv, gatesim, mutants, crossings, rtl,
                         grid, parasitics, corners, constrained,
                         exceptions, sdc, macros, routing, goals
=============  ========  ===================================================

The SRAM reads of ``u_decision``, the worst paths on run O6, no longer
fail. The own checks on run R's routed database and netlist, run beside
it, passed: floorplan, slices (8,727 of 8,727), Vt (SLVT 7,810 of 180,258,
4.33%), scan shift (16 of 16 chains), four-state (1,215 samples, none
unknown) and the deadline test (215,090 cycles).

Run O6
------

Run O6 (``runs/route.rst``) is run O5's routed ECO round (commit c284ffb)
followed by the flavor round as of commit 8ceb155, which applies its swaps
in a session without extraction. ``signoff run signoff/rbd.toml -j 12
--record`` started at 02:57 in the clone, with the pending rows of commit
c284ffb, and ended at 04:24; ``runs/signoff.csv`` holds its figures. The
verdict was ``SIGNOFF OPEN``: 26 checks passed, slack and electrical stood
open on their rows, and no check failed.

=============  ========  ===================================================
check          result    figure or cause
=============  ========  ===================================================
slack          open      setup -25.1 ps at SS
                         (``u_decision.g_macro[3]`` SRAM read to
                         ``u_decision.line_match[5]``, an estimate on the
                         SRAM's typical view; 138 endpoints, 0.95 ns); TT
                         and FF pass; hold passes at every corner in both
                         modes (+4.1 ps at FF)
electrical     open      slew: 29 pins over 320 ps at SS (worst 406.1 ps at
                         ``_204503_/B``), 27 at TT, 27 at FF; capacitance
                         passes
clocks         pass      port skew 37.5 ps at SS, clock slew 57.3 ps at TT
lvs, drc       pass      (131 of 651 drc windows drawn)
power          pass      102.9 mW at TT on the workload
ir             pass      VDD 1.68%, VSS 1.78%
others         pass      lock, size, design, structure, bench, coverage,
                         placement, equiv, gatesim, mutants, crossings, rtl,
                         grid, parasitics, corners, constrained,
                         exceptions, sdc, macros, routing, goals
=============  ========  ===================================================

``make check-routed`` passed the floorplan (44 of 44), slice (8,727 of
8,727), Vt (SLVT 4.30%), scan shift (16 of 16 chains) and four-state
checks (1,215 samples, none unknown). Its deadline test stopped at
Verilator's MODMISSING for ``SDFHx1_ASAP7_75t_SL``, since the own
sequential models were written for LVT only; with commit 9c03b3b it passed
on the same netlist (215,090 cycles).

Run O5's sign-off run (01:51, stopped at 02:57 when run O6's views were
written) read the same setup and slew figures, and failed lvs (23 wires
missing from the GDS) and drc (41,886 V1.M2.EN.2 and 3,053 M3.S.6
markers), which ``runs/route.rst`` traces to its flavor round.

Run O2
------

Run O2 (``runs/route.rst``) is run N's first ECO round carried through the
round on the routed wires at commit 794dea1. ``signoff run signoff/rbd.toml
-j 12 --record`` started at 20:42 in the clone, with the pending rows of
that commit, and ended at 22:31; ``runs/signoff.csv`` holds its figures.
The verdict was ``SIGNOFF FAIL``: 25 checks passed, slack and electrical
stood open on their rows, and clocks failed only on its pending row.

=============  ========  ===================================================
check          result    figure or cause
=============  ========  ===================================================
slack          open      setup -79.1 ps at SS (``disp_tvalid`` to
                         ``u_disp_in.shift_table_q[21]``, 383 endpoints,
                         9.6 ns); hold -11.2 ps at FF (4 endpoints into
                         ``u_ground``), SS and TT pass
clocks         fail      every item passes (port skew and clock slew at
                         every corner); it fails only on its pending row,
                         which nothing fails under any more
electrical     open      slew: 18 pins over 320 ps at SS (worst 421.1 ps at
                         ``_204503_/B``), 15 at TT, 30 at FF; capacitance
                         passes
lvs            pass      every net connected (run O had 3,135 open)
power          pass      103.4 mW at TT on the workload
others         pass      lock, size, design, structure, bench, coverage,
                         placement, equiv, gatesim, mutants, crossings, rtl,
                         drc, grid, parasitics, corners, constrained,
                         exceptions, sdc, macros, ir, routing, goals
=============  ========  ===================================================

``make check-routed`` passed every own check on run O2's block: floorplan,
slices 8,727 of 8,727, SLVT 3.82%, scan shift 16 of 16 chains, four-state
(1,215 samples, none unknown) and deadline (215,090 cycles).

Against run N, hold at SS went from -54.1 ps to a pass, port skew and
clock slew pass, and the slew misses fell from 104 to 18. Setup got worse,
from -48.0 to -79.1 ps: the worst path passes a slew buffer's net that
the round guided on M2 and M3 only (148.8 ps of wire), and many failing
paths pass hold buffers of its 20 ps margin. The rbd:clocks row is
removed from ``signoff/pending``, and the slack and electrical rows carry
run O2's figures.

Run N
-----

Run N (``runs/route.rst``) is run L's placement at commit 1274e39, built by
``make views`` from the tree stage on, with the pending rows of commit
9dcc69b. ``signoff run signoff/rbd.toml -j 12 --record`` started at 10:29
and ended at 11:54; ``runs/signoff.csv`` holds its figures. The verdict was
``SIGNOFF OPEN``: 25 checks passed and 3 stood open, each on its pending
row. No check failed.

=============  ========  ===================================================
check          result    figure or cause
=============  ========  ===================================================
slack          open      setup -48.0 ps at SS (``disp_tvalid`` to
                         ``u_disp_in.g_context[3].k1_q[23]``, 804 endpoints,
                         13.7 ns); hold -54.1 ps at SS (354 endpoints),
                         -37.7 ps at TT, -33.5 ps at FF
clocks         open      port skew 60.8 ps at SS (12 of 1,515 over), TT and
                         FF pass; clock slew 71.8 ps at TT on 4 pins
electrical     open      slew: 104 pins over 320 ps at SS (worst 487.8 ps at
                         ``_206674_/B``); capacitance passes
power          pass      102.8 mW at TT on the workload
ir             pass      VDD 1.68%, VSS 1.78%
others         pass      lock, size, design, structure, bench, coverage,
                         equiv, rtl, gatesim, mutants, drc, lvs, placement,
                         crossings, parasitics, corners, grid, exceptions,
                         constrained, sdc, macros, routing, goals
=============  ========  ===================================================

Against run M, the tree stage of commit 1274e39 took clock slew from 57
pins at 158.3 ps to 4 at 71.8 ps, and port skew at SS from 76.5 to 60.8 ps
(the twelve ``u_bnd_out`` registers moved up now arrive early). Hold got
worse, from -5.3 to -54.1 ps, because the ECO routes the clock nets again
after its hold repair (``runs/route.rst``). ``make check-routed`` passed
every own check on run N's block: floorplan 44 of 44, slices 8,727 of
8,727, SLVT 4.11%, scan shift 16 of 16 chains, four-state and deadline.

Run M
-----

Run M (``runs/route.rst``) is commit a7f261c built from run L's global
route: the clone's stamps were rewritten for commit a7f261c, whose only
change to the stages up to global routing is a refactor that issues the
same commands (``set_cell_limits`` split from ``set_implementation_limits``),
and ``make views`` then ran the detailed route, the ECO stage, the finish
and the three views. The sign-off command ran in the clone on 5 cores,
beside the detailed route of run N:

.. code-block:: text

   signoff run signoff/rbd.toml -j 5 --record --out build/signoff/rbd

It started at 07:56 and took 84 minutes (5,033 s to its last check), and
wrote ``runs/signoff.csv`` (17 figures). The verdict was ``SIGNOFF FAIL``:
16 checks passed, 9 failed and 3 stood open. Each of the 9 failures is
the single item ``pending/*``, "nothing fails under the pending row: remove
the row"; every other item of those checks passed. The rows came from run K
and are removed. What is left open is slack, clocks and electrical.

=============  ========  ===================================================
check          result    figure or cause
=============  ========  ===================================================
lock           pass      2 of 2
size           pass      133,173 logic cells, buffers and ties aside (bar
                         150,000)
structure      stale     7 of 7 items pass; the pending row is stale
design         pass      14 of 14
bench          pass      16 of 16
coverage       pass      100% lines, 100% branches
crossings      stale     7 of 7 items pass (793 crossings)
gatesim        stale     24 of 24 runs pass, the final netlist included
lvs            pass      7 of 7
mutants        pass      90% and 80% control
equiv          stale     6 of 6 items pass; 2 of 74,107 compare points rest
                         on 20,000 random cycles (``u_fit.gain``)
power          stale     102.3 mW at TT on the workload (clock 14.5 mW,
                         leakage 1.6 mW)
ir             stale     VDD 1.68% (11.7 mV), VSS 1.78% (12.4 mV), limit 2%
grid           pass      7 of 7
drc            stale     258 rules run, no judged marker; 131 of 651
                         windows drawn
rtl            stale     7 of 7 items pass
placement      pass      4 of 4
macros         pass      11 of 11
electrical     open      slew: 91 pins over 320 ps at SS (worst 481.5 ps at
                         ``_207162_/B``); one output at 23.93 fF over
                         23.04 fF (``_137701_/Y``)
parasitics     pass      3 of 3
slack          open      setup -53.3 ps at SS (``disp_tvalid`` to
                         ``u_disp_in.shift_table_q[32]``, 853 endpoints,
                         15.3 ns); hold -5.3 ps at FF (7 endpoints), -2.4 ps
                         in shift at TT (1)
corners        pass      11 of 11
exceptions     pass      3 of 3
clocks         open      port skew 76.5 ps at SS, 56.0 ps at TT (limit 50);
                         clock slew 158.3 ps at TT on 57 pins (limit 60)
sdc            pass      23 of 23
constrained    stale     19 of 19 items pass
routing        pass      6 of 6 (0 opens, 0 shorts, 0 violations)
goals          pass      1 of 1
=============  ========  ===================================================

"stale" marks a check that failed only on its stale pending row.

Against run K, the reconnected clock pin of commit e7474e4 cleared
structure, crossings, equiv, rtl, constrained and gatesim, and the power
and IR checks could run on the workload again. The M9 straps of commit
fe6e671 cleared drc and brought the static drop from run E's 13.1% and
12.3% to 1.68% and 1.78%. Hold at FF went from -22.9 to -5.3 ps (166 to 7
endpoints) with the ECO's 2,292 hold buffers. Setup got worse, from
-32.1 to -53.3 ps: the worst path leaves ``disp_tvalid`` at its 450 ps
budget and meets a 30-load buffer (``wire47369``, BUFx16f) whose wire to
the next buffer takes 127 ps. The flow's own extraction of the same block
read -21.9 ps. Clock slew (133.9 to 158.3 ps) and port skew (62.3 to
76.5 ps) are the tree builder's, as before; run N's tree stage treats both.

The slew misses are wire slew the flow did not see after its last routing.
At ``_207162_/B`` the placement buffer ``place15581`` (BUFx3) drives 41.6 fF
through 7.7 kOhm, the same figures in the flow's ``final.spef`` and in the
sign-off parasitics. The ECO stage repairs slew on the wires from before it
destroys and routes every signal net again, so nothing repairs the new
routes.

Own checks on run M's routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-routed`` in the clone, on ``build/flow/final.odb`` and
``build/flow/views/rbd.v``:

=================================  ========  ==============================
check                              result    figure
=================================  ========  ==============================
floorplan (``check_floorplan``)    pass      44 of 44; 16 of 16 chains traced
slices (``check_slices``)          pass      8,727 of 8,727 at their sites
SLVT share (``check_vt``)          pass      7,267 of 173,977 (4.18%)
scan shift (``scan_shift_test``)   pass      16 of 16 chains, 0 bit errors
four-state on the netlist          pass      1,215 core-cycle samples, 0
                                             unknown
deadline on the netlist            pass      215,090 cycles (limit 300,000)
=================================  ========  ==============================

Run K
-----

Run K (``runs/route.rst``) is ``make signoff`` from a clean clone of commit
27abef7. Its ECO stage was stopped (the router routed every net a second
time over its kept wires), so the block was finished from ``5_2_route.odb``
by hand, its three timing views written one session a corner, and the
sign-off command run by hand in the clone:

.. code-block:: text

   FLOW_FINISH_FROM=5_2_route openroad -no_init -exit flow/lib/finish.tcl
   FLOW_VIEW_CORNER=SS openroad -no_init -exit flow/lib/views.tcl    (then TT, FF)
   signoff run signoff/rbd.toml -j 10 --out build/signoff/rbd --record

It started at 01:24, took 82 minutes (4,948 s to its last check) on 10
cores beside other work, and wrote ``runs/signoff.csv`` (16 figures). The
verdict was ``SIGNOFF FAIL``: 16 checks passed, 7 failed and 5 stood open;
frozen, antenna, rebuilt, levels, faults and record had nothing to judge. Most misses have one cause: the tree builder left the
clock pin of the clock gate ``u_dp.g_lane[4].u_stage_gate_10`` unconnected
(on ``3_place.odb`` it is on ``core_clk``; on ``4_cts.odb`` and every later
database it is on no net; a replay of the tree stage on the placement showed
it lost inside ``flow/rbd/clock.tcl``, which runs the tree builder), so the
69 registers behind it have no clock. Commit e7474e4 makes the tree stage
reconnect any input that the tree builder drops, and stop if it cannot; it
has not been laid out.

=============  ========  ===================================================
check          result    figure or cause
=============  ========  ===================================================
lock           pass      2 of 2
size           pass      2 of 2
structure      fail      the clock gate's clock pin undriven; the
                         ``scan_out`` constant-output allowance matched
                         nothing, since the outputs are gated by
                         ``scan_mode`` (removed in commit e7474e4)
design         pass      14 of 14
bench          pass      16 of 16
coverage       pass      3 of 3
crossings      fail      69 registers of ``u_dp.g_lane[4]`` take no clock
gatesim        fail      12 of 24: the synthesized netlist passes, the final
                         netlist fails every test (wrong boundary columns)
lvs            pass      7 of 7
mutants        pass      2 of 2
equiv          fail      69 registers' clocks differ from the synthesized
                         netlist
power          error     the workload fails on the final netlist
ir             open      not judged, for the same reason
grid           pass      7 of 7
drc            fail      46 M9 shapes over the 2.0 um maximum width
                         (M9.W.5): the 4.4 um supply straps; 131 of 651
                         windows drawn
rtl            open      69 registers' clocks differ from the RTL; 121
                         registers of ``u_fit.gain`` undecided
placement      pass      4 of 4
macros         pass      11 of 11
electrical     open      slew: 96 pins over 320 ps at SS (worst 613.6 ps at
                         ``_204500_/B``); no tie or port-buffer miss left
parasitics     pass      3 of 3
slack          open      setup -32.1 ps at SS (``disp_tvalid`` to
                         ``u_disp_in.g_context[2].lambda_q[27]``, 705
                         endpoints, 9.1 ns); hold -22.9 ps at FF (166
                         endpoints), -14.2 ps at SS (2)
corners        pass      11 of 11
exceptions     pass      3 of 3
clocks         open      port skew 62.3 ps (limit 50); clock slew 133.9 ps
                         at TT on 50 pins (limit 60)
sdc            pass      23 of 23
constrained    fail      the 69 unclocked registers; 183 endpoints
                         unconstrained behind them
routing        pass      6 of 6
goals          pass      1 of 1
=============  ========  ===================================================

Against run E: setup went from -105.2 to -32.1 ps and from 26.3 to 9.1 ns
of TNS, function hold from -39.1 to -22.9 ps, scan-shift hold and removal
from -96.0 and -133.2 ps to the same -14.2 ps as function (the port
timing of commit abd45d3), the port skew from 489 to 62.3 ps (the reset
copies of commit 971e3f8) and clock slew from 229 to 133.9 ps; the
electrical check lost its tie-fanout and unbuffered-input misses. The M9
width miss is new, from the strengthened grid of commit 6a0d8e4, which run E
did not carry; commit fe6e671 replaces each 4.4 um strap by two of 1.9 um.

Own checks on run K's routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run by hand in the clone (the Makefile's ``check-routed`` names the ECO
database, which does not exist), on ``build/flow/final.odb`` and
``build/flow/views/rbd.v``:

=================================  ========  ==============================
check                              result    figure
=================================  ========  ==============================
floorplan (``check_floorplan``)    pass      44 of 44; 16 of 16 chains traced
slices (``check_slices``)          pass      8,727 of 8,727 at their sites
SLVT share (``check_vt``)          pass      6,726 of 171,162 (3.9%)
scan shift (``scan_shift_test``)   fail      chains 5 and 6: 65 of 65 bits
                                             wrong (through the unclocked
                                             registers); 14 chains pass
deadline on the netlist            pass      215,090 cycles
four-state on the netlist          fail      ``bnd_tdata`` unknown from core
                                             cycle 601 (16 samples); every
                                             control output known through
                                             the 100 idle cycles after reset
=================================  ========  ==============================

Run E
-----

This record covers the first whole run of the sign-off command on a routed
rbd block: run E, the frozen RTL of commit 364314b as synthesized before
commit 1d0d64c, with its clock tree from the flow of commit cbb0dea and its
global and detailed route from commit f1d35a4 (``runs/route.rst``). The
block was finished (fill, final database, DEF and GDS) with
``flow/lib/finish.tcl`` of commit 175f7be straight from ``5_2_route.odb``,
before any timing ECO, in ``build/flow_e0``:

.. code-block:: text

   FLOW_BUILD=build/flow_e0 FLOW_FINISH_FROM=5_2_route openroad -no_init -exit flow/lib/finish.tcl
   signoff run build/flow_e0/rbd.toml -j 6 --out build/signoff/run_e0 --record

``build/flow_e0/rbd.toml`` is ``signoff/rbd.toml`` with two lines changed:
``[vars] flow`` names ``build/flow_e0``, and the feed points come from
``scripts/power_sources.tcl`` run on run E's own final database, because
run E carries the power grid from before commit 6a0d8e4 and the committed
``signoff/rbd.sources.toml`` lies on the new grid's M9 straps. The run took
76 minutes on 6 cores and wrote ``runs/signoff.csv``.

The verdict was ``SIGNOFF FAIL``: 23 checks passed, five failed (rtl,
slack, clocks, electrical and ir), and six had nothing to judge.

Results
-------

=============  ========  ===================================================
check          result    figure or cause
=============  ========  ===================================================
lock           pass      the copies equal the locked limits
design         pass      14 of 14
bench          pass      16 of 16, 70 cycles per 1,024-column row
coverage       pass      100% lines, 99.8% branches
mutants        pass      90% of 30, 75% of 20 in control logic
gatesim        pass      24 of 24 (synthesized and final netlist, random and
                         all-ones starts)
size           pass      138,907 cells at synthesis, 131,958 logic cells
structure      pass      7 of 7
crossings      pass      7 of 7
equiv          pass      final netlist equal to the synthesized one
rtl            fail      8,441 of 24,051 registers and 4 SRAM inputs unproved
placement      pass      165,606 cells, 58.6% utilization
macros         pass      11 of 11
grid           pass      7 of 7
routing        pass      0 router violations, no opens or shorts, no wire
                         on M8 or M9
lvs            pass      7 of 7 (traced, asap7 has no device deck)
drc            pass      0 violations in 131 of 651 windows; 36,436 markers
                         in 14 rules that stock blocks break too
power          pass      100.4 mW on the workload (53.9 mW of it macros)
ir             fail      13.1% on VDD, 12.3% on VSS
corners        pass      11 of 11
parasitics     pass      3 of 3
slack          fail      setup -105.2 ps, hold -39.1 ps (func), -133.2 ps
                         (shift removal)
clocks         fail      port skew 489 ps, clock slew 229 ps at TT
electrical     fail      126 slew violators at SS, 36 unbuffered inputs
sdc            pass      23 of 23
constrained    pass      19 of 19
exceptions     pass      3 of 3
goals          pass      ``bench_row_cycles`` 70
=============  ========  ===================================================

frozen, rebuilt, antenna, levels, faults and record had nothing to judge
(no ``[frozen]`` table, no ``[[rebuilt]]`` view, no antenna rules in the
kit, no hardened block, no ``[[fault]]``, and no earlier ``runs/signoff.csv``
to compare with).

The misses
----------

**rtl.** The netlist of run E was synthesized before synthesis kept every
register of its own. It had merged 406 equal lane registers (each DP lane's
``valid_q``, ``first_q`` and ``tail_q`` bits, the scorer's stage enables),
and the proof found no partner for them, which left everything they feed
unproved. ``signoff run signoff/rbd.toml --only rtl`` on a floorplan of the
netlist from commit 1d0d64c passed 7 of 7, with 10 of 74,070 compare points
of ``u_fit.gain`` resting on random cycles. That netlist has not been laid
out.

**slack.** The worst setup path, -105.2 ps at SS, runs from
``u_fit.cycle[1]`` to ``u_fit.operand_b[0][18]``; 1,166 endpoints miss by
26.3 ns in all. At TT and FF setup is met (+72.6 and +131.4 ps). Hold in
function misses by 24.3, 31.2 and 39.1 ps at SS, TT and FF, on scan inputs
that global-route repair did not isolate. In scan shift the worst items
are ``scan_in[0]`` to ``u_ground.g_ring[0].disparity[4]/SI`` (-96.0 ps at SS)
and the removal of ``core_rst_n`` at ``u_core_reset.release_meta``
(-133.2 ps at SS). The flow repairs shift hold with the functional SDC and
``scan_en`` at 1, in which neither the scan inputs nor the reset pin are
timed against the clock; reading the shift SDC over the functional one in
the same session gave wrong timing in both modes (tried on run E's tree),
so that repair is still open.

**clocks.** ``u_core_reset.reset_sync`` is clocked from the root of the
tree on purpose (``flow/rbd/clock.tcl``), 80 ps after the clock pin, while
the port registers' mean arrival is 568 ps, so its reset-pin path breaks
the 50 ps port-skew limit by 439 ps. 123 clock pins reach 229 ps of slew at
TT against the limit of 60 ps, the worst ``u_traceback.walk_tag[0]/CLK``.

**electrical.** Synthesis kept one tie-low cell, and after scan stitching
it still drove 119 pins across the die (SRAM write-data bits and the scan
inputs of the synchronizers), at 3.1 ns of slew. 36 input ports (AHB and
others) met logic without a buffer, because the flow never buffered the
ports. Placement now repairs the tie fanout and buffers every input
(commits db5a74d and ed5ddca); that flow has not been laid out.

**ir.** The drop was judged on run E's grid, which is the earlier, weaker
one: 91.9 mV (13.1%) on VDD at ``hold23705`` near the west edge and
86.4 mV (12.3%) on VSS, fed at 24 points per rail under the Pad-layer
straps that ``doc/integration.rst`` assumes. The strengthened grid of
commit 6a0d8e4 read 1.45% and 1.66% by PDNSim on run E's tree; it has not
been through the sign-off command.

Own checks on the routed database
---------------------------------

On ``build/flow_e0/final.odb`` and its netlist ``build/flow_e0/views/rbd.v``:

=================================  ========  ==============================
check                              result    figure
=================================  ========  ==============================
floorplan (``check_floorplan``)    pass      44 of 44, 16 of 16 chains
                                             traced after commit f787897
slices (``check_slices``)          pass      8,336 of 8,336 at their sites
SLVT share (``check_vt``)          pass      1,626 of 165,606 (0.98%)
scan shift (``scan_shift_test``)   pass      16 of 16 chains
deadline on the netlist            pass      215,090 cycles
four-state on the netlist          fail      every ``scan_out`` bit unknown
=================================  ========  ==============================

The first floorplan check on the routed database traced 0 of 16 chains,
because the trace did not follow the HB delay cells that hold repair had
put into the chains; the check now follows them. Each chain's last flop has
no reset, so ``scan_out`` stays unknown after a functional reset, where the
RTL ties it low. Stitching now gates each ``scan_out`` with ``scan_mode``
(commit ed5ddca), not yet laid out.

Not run or not finished
-----------------------

- The timing ECO stage (``flow/rbd/eco.tcl``) was run on run E's routed
  block four times. Setup repair crashed twice (signal 11 after RSZ-0075,
  with and without rebuffering) and failed under incremental global routing
  (RSZ-0074), so the stage now repairs hold only. That version isolated 306
  scan inputs and added 2,713 hold buffers, after which shift mode showed
  no hold violation on the flow's own timing; its process ended without a
  message during detailed routing (the log stops in the 0th iteration at
  25 GB, while the sign-off run and run F's clock tree stage ran beside
  it). The cause was not found; the machine's memory is the likely one. No
  ECO database exists.
- The views of run E were written (SS, TT and FF Liberty and SPEF, LEF,
  netlist, SDC) but have not been read by another tool.
- The DRC deck ran on 131 of the 651 windows that it draws by default.
