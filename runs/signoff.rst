Whole sign-off run of rbd
=========================

Two whole runs of the sign-off command stand here: run K, the current flow
and RTL, and run E, the first routed block.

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
