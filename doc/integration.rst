rbd: integration notes
======================

The rbd block is delivered as a flat hard macro for ASAP7. You place it in
the SoC floorplan like an SRAM, connect its ports by the rules below and
time it with its own Liberty views or, for a flat check, with its netlist
and SPEF.

Hand-off views
--------------

``make views`` writes every view into ``build/flow/views/`` from the
routed database. The block has not been routed yet, so the views below
have been written only from a trial database, and none is handed off.

================== ==========================================================
View               Use
================== ==========================================================
GDS                layout, merged with the kit's cells and the SRAM macros
LEF                abstract with pins, obstructions and the M9 supply straps
Liberty            one file per corner (SS, TT, FF), each written in a
                   session of its own
netlist            Verilog of the routed block, with scan chains stitched
SPEF               parasitics per corner
SDC                ``constraints/func.sdc`` and ``constraints/shift.sdc``
slice script       ``flow/rbd/slices.tcl`` and its placement list
================== ==========================================================

Note that the Liberty views are written from an SDC without a driving cell
on the clock ports, because a driving cell would be counted into every arc
and hide hold misses at the top.

Clocks and resets
-----------------

``core_clk`` (1.0 GHz) and ``fabric_clk`` (500 MHz) are asynchronous to
each other. Both enter on the south edge. The minimum reset lengths below
hold at the nominal clock ratio; ``doc/fabric.rst`` derives them for
others.

Both resets are active low and asserted asynchronously. Hold
``core_rst_n`` low for at least 10 core cycles and ``fabric_rst_n`` for at
least 4 fabric cycles. The fabric reset ends on the fifth rising edge of
``fabric_clk`` after ``fabric_rst_n`` rises, and ``ahb_hreadyout`` is low
until then. Your bridge must not start a transfer to the block before the
reset ends. This differs from the usual AHB practice of HREADYOUT high in
reset, and is there so that no port accepts a transfer while the logic
behind it is in reset.

After a core reset the core holds no configuration. Write the registers and
commit again before you send the next map.

Pins and routing
----------------

=========== ============================================== ==========
Edge        Ports                                          Layers
=========== ============================================== ==========
west        disparity stream (``disp_*``)                  M4, M6
east        boundary stream (``bnd_*``)                    M4, M6
north       AHB-Lite and ``ahb_irq``                       M5
south       clocks, resets, ``scan_*``                     M5
=========== ============================================== ==========

Every input expects a driver no stronger than BUFx2_ASAP7_75t_L and every
output drives up to 5 fF within the port budgets of the specification
(disparity stream 450 ps, boundary stream 500 ps, AHB-Lite 800 ps, counted
from the mean clock arrival at the block's port registers). Outputs come
from registers (``doc/interface.rst`` lists three exceptions), and inputs
reach a register through a few gates.

The block routes signals on M1 to M7 only. A third of the M7 tracks, in six
evenly spaced full-height bands, is left free for the SoC's NoC links,
which you may route across the block on M7 inside those bands. M8 and M9
carry power only.

Power
-----

The block's supply pins are its M9 straps (VDD and VSS). Connect your grid
to every strap along its whole length, for example by continuing the
block's M9 straps in the SoC's own M9 at the same pitch. The block's IR
analysis assumes exactly that: each rail is fed at the full supply over all
of its M9 pins, and no point sources are given. The static IR-drop limit of
the specification (2% per rail) is the block's own share, measured that way,
and the drop in the SoC grid and its bumps comes on top. Each of the ten SRAM macros is
counted at 2.5 mW in the block's IR analysis.

Scan
----

The block has 16 scan chains between ``scan_in[i]`` and ``scan_out[i]``,
stitched by location after placement, with a lockup latch wherever a chain
changes clock domain. In shift mode drive ``scan_en`` = 1 and
``scan_mode`` = 1 and both clocks at up to 200 MHz. ``scan_mode`` bypasses
the reset synchronizers and holds every SRAM disabled. The reset
synchronizer flops are not on any chain.
