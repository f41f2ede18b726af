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

The first placed run of this netlist was still in global placement when
this record was written, so its timing, congestion and utilization are not
recorded yet. Global placement is slow at this size: the first
timing-driven repair inside it took about 20 minutes before the Nesterov
iterations went on.

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 275, overflow: 0.633, keep resizer changes at: 1, HPWL: 888291080
       1540 |   0.3406 |  8.997221e+05 |   -0.14% |  5.31e-07 |

At that rate the flow through global placement and its global route does
not fit in a 20-minute CI run.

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

- The scan chains are not stitched yet, so the check's chain item fails on
  every database until stitching is added after global placement.
- The signal-layer item of the check finds no wires at placement, so it
  holds only the flow's settings until the design is routed.
- Static IR drop of the grid was not analyzed. The M8 and M9 resistances
  need ``set_layer_rc`` before ``analyze_power_grid`` can run.
- The grid was checked for connectivity only (``check_power_grid``), not
  against the kit's DRC deck, so the M6 to M7 and M8 to M9 cut pitches are
  untested.
- Hold was not repaired or timed, since it follows the clock tree.
