Placement of rbd
================

This record covers the first floorplan and placement of the full
synthesized netlist (``build/synth/rbd.v``, 138,256 instances with the ten
SRAM macros). You rebuild it with ``make place`` and check it with
``make check-floorplan``. The flow runs in ``build/flow/`` on 8 threads and
reads ``constraints/func.sdc`` at the SS corner.

Floorplan
---------

The outline is sized from the netlist by query. The floorplan stage
printed:

.. code-block:: text

   FLOW netlist: 138256 instances, cells 19842.5 um2, macros 12145.6 um2
   FLOW outline: die 306.432 x 204.120 um, core 302.076 x 199.800 um, aspect 1.5012, utilization 53.00%
   FLOW slice registers 3108.3 um2, spine 95.91 um wide
   FLOW NoC: 6 bands of 266 M7 tracks, 1596 of 4788 tracks reserved
   FLOW 10 macros legal
   [INFO PSM-0040] All shapes on net VSS are connected.
   FLOW supplies connected

The cell area is about three times the plan's estimate of 6,300 um2, so
the core is 302 x 200 um and not 228 x 152 um. The die width is rounded to
a whole number of 18 M7 tracks, which puts the aspect ratio at 1.5012.

======================================  ==============================
item                                    result
======================================  ==============================
die                                     306.432 x 204.120 um
core                                    302.076 x 199.800 um
starting utilization                    53.00%
macro column height                     144.72 um (three macros, 2.16 um gaps)
spine width                             95.91 um
M7 tracks reserved for the NoC          1,596 of 4,788 (six bands of 266)
M7 supply straps                        five pairs, midway between bands
======================================  ==============================

Spine width
-----------

The first floorplan of this netlist sized the spine from the area of the
cells whose names lie under ``u_residual``, ``u_score``, ``u_dp`` and
``u_strip``. It printed ``FLOW lane datapath 3212.6 um2, spine 50.36 um
wide``. The 8,336 slice registers alone take 3,108 um2, because synthesis
keeps hierarchical names only on registers and the mapped gates carry none.
With a 40 um usable spine, the fixed registers would have filled about 54%
of it and pushed the lane logic out of the spine. That run was stopped in
global placement.

The spine is now sized from the slice registers' area at a density of 25%,
which gives 95.9 um and leaves about three quarters of the spine for the
lane logic, repair buffers and hold buffers.

Placement
---------

Global placement is timing-driven with the functional constraints, and is
followed by a global route that reads the congestion. The slice script
then places every pipeline register of ``u_score`` and ``u_dp`` into its
lane band (lane 0 to the south), with the bits of each register in order up
a column, and fixes it. Repair and legalization follow.

Two placements of the full netlist were run. Run A placed the netlist of
RTL b3354eb (137,868 instances). Run B placed the netlist of RTL 1917ddf
(138,969 instances: the crossing fix and the Icarus-friendly fit tables),
in ``build/flow_b``, and is the placed design of record. Global placement
took 26 to 28 minutes on 8 threads in both, most of it in the two
timing-driven repair passes inside it.

Run B's first placement stage repaired setup with the stock slew margin
and stopped at -62.1 ps with ``RSZ-0062 Unable to repair all setup
violations``. The worst path ran from the fixed slice register
``u_score.g_lane[10].quad_sum_q[3]`` to the fixed ``right_sum_q[20]`` of
the same lane, and its two end nets were long wires under the slew limit:

.. code-block:: text

   22.0  286.5  159.0  159.0 ^ u_score.g_lane[10].quad_sum_q[3]/QN (SDFHx1_ASAP7_75t_L)
   21.6  276.6  121.0  925.1 ^ _135133_/Y (AO21x1_ASAP7_75t_L)
        299.5   44.0  969.0 ^ u_score.g_lane[10].right_sum_q[20]/D (SDFHx1_ASAP7_75t_L)
                      -62.1   slack (VIOLATED)

The slice registers are fixed in their bit positions while the logic
between them is placed freely, so their nets are long; at 280 to 300 ps of
slew they cost each such path about 120 ps. The placement stage now runs
``repair_design -slew_margin 20 -cap_margin 20``, which buffers them, and
allows ``repair_timing`` 1,000 passes. The rerun of the placement stage
gave:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run A
     - Run B, first
     - Run B, rerun
   * - worst setup slack, core_clk (ps)
     - -1.8
     - -62.1
     - -43.4
   * - setup TNS (ps)
     - -9.9
     - not recorded
     - -11,409
   * - worst setup slack, fabric_clk (ps)
     - +564.0
     - +597.8
     - +596.8
   * - buffers inserted by repair_design
     - 15,231
     - 14,910
     - 24,349
   * - placed instances
     - 153,931
     - 154,123
     - 163,470
   * - design area, cells and macros (um2)
     - 34,908 (58%)
     - 34,908 (58%)
     - 35,653 (59%)
   * - SLVT cells
     - 0.8%
     - 1.3%
     - 1.6%
   * - global-route overflow after global placement
     - 0
     - 0
     - 0

Run B's rerun is within the 50 ps that the placed design may miss by
before the clock tree, but 1,295 endpoints failed before repair and
642 still fail after it, so the margin left for the clock tree and
wires is small. The remaining paths are the scorer's window sums
(``left_sum_q``, ``right_sum_q``) and the DP's candidate and cost
registers, all between fixed slice registers. The spine cut and the
macro pin edges showed no overflow markers:

.. code-block:: text

   FLOW spine 95.9 um wide: worst lane cut crossed by 1067 nets against 5661 vertical tracks on M3, M5 and two thirds of M7
   FLOW overflow markers: 0 in the spine, 0 at macro pin edges, 0 elsewhere

Scan stitching after global placement built 16 chains of 1,473 to 1,474
flops with 4 lockup latches. ``scripts/scan_shift_test`` on the netlist
written from run B's placed database (repair buffers included) shifted a
random pattern through every chain in Icarus and printed ``16 passed, 0
failed``. With ``--break-chain 14`` on the same netlist it printed
``SCANTEST chain 14 broken at u_cdc.config_hold[18]``, 39 errors on that
chain and ``15 passed, 1 failed``, and exited with 1. The floorplan check on run B's placed
database passed all 43 items, the slice check found all 8,336 slice
registers at their assignment, and the Vt check counted 2,634 SLVT cells
of 163,470 (1.61%).

``signoff run --early`` on run B's placed database first failed, because
the stitched scan ports had functional input and output delays that no
budget of the specification gives:

.. code-block:: text

   FAIL  sdc          21 of 23 items passed, 178 s
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns as written at SS)

On the floorplan database the same check had passed, since the ports drove
nothing before stitching. In func mode the scan ports now have a
``set_max_delay`` of one core period with clock latency ignored and no
hold check, with the reason beside it, and keep their 2.0 ns budget in
shift mode. The SI arcs exist with ``scan_en`` held at 0, so without a
bound they were unconstrained endpoints. The rerun on the same database:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 15 s
   PASS  exceptions   3 of 3 items passed, 169 s
   PASS  constrained  19 of 19 items passed, 170 s
   PASS  sdc          23 of 23 items passed, 170 s
   figures: timed_endpoints=99156 exceptions=18 excepted_endpoints=3248 max_delays_ns=1
   SIGNOFF PARTIAL rbd (not signed off): 5 passed

Run B was placed with the earlier scan port delays; the change touches
only the scan ports' paths in func mode.

Checks of the flow itself
-------------------------

Each stop condition of the flow was made to fail once on this netlist's
floorplan database: a false path from a port that does not exist, the
functional SDC without the AHB output delays, R1 moved onto R0, and the
VDD pin of P0 disconnected.

.. code-block:: text

   [WARNING STA-0366] port 'no_such_port' not found.
   Error: ... FLOW nomatch.sdc: 2 constraint(s) match nothing
   Warning: There are 34 unconstrained endpoints.
   Error: ... FLOW check_setup reports problems (unconstrained endpoints, unclocked registers or loops)
   FLOW illegal macro u_strip.g_macro\[1\].u_sram.u_macro: overlaps u_strip.g_macro\[0\].u_sram.u_macro
   FLOW unconnected supply u_dp.g_path\[0\].u_sram.u_macro/VDD

With constraints/func.sdc as it stands, the flow printed ``FLOW check_setup clean``.

Before the synthesized netlist existed, the flow was exercised on a
stand-in netlist with the ten macros under their planned instance names.
The floorplan check was run on a copy of that placed database with R1
turned from MY to R0, and it failed as it should:

.. code-block:: text

   MISS macro R1 orientation: u_strip.g_bank\[1\].u_sram.u_macro R0 locked, expected MY fixed
   MISS keep-out R1: halo of at least 5.0 um along the pin edge
   MISS scan chains: 0 of 16 chains traced from scan_in to scan_out, lengths
   check_floorplan: 39 passed, 3 failed

Not done or not checked
-----------------------

- The first chain trace of the floorplan check followed functional
  buffers on the scan flops' QN nets and found only 3 of run A's 16
  chains. It now searches each buffer tree for the next SI pin, and with
  one SI disconnected in a copy of run A's database it reported
  ``MISS scan chains: 15 of 16 chains traced`` and failed.
- The signal-layer item of the check finds no wires at placement, so it
  holds only the flow's settings until the design is routed.
- Static IR drop of the grid was not analyzed. The M8 and M9 resistances
  need ``set_layer_rc`` before ``analyze_power_grid`` can run.
- The grid was checked for connectivity only (``check_power_grid``), not
  against the kit's DRC deck, so the M6 to M7 and M8 to M9 cut pitches are
  untested.
- Hold was not repaired or timed, since it follows the clock tree.
