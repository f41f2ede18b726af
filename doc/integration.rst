rbd: integration notes
======================

The rbd block is delivered as a flat hard macro for ASAP7. You place it in
the SoC floorplan like an SRAM, connect its ports by the rules below and
time it with its own Liberty views or, for a flat check, with its netlist
and SPEF.

Hand-off views
--------------

The block is run Z1, an ECO on the routed database of run Z (the run
records, Run Z1: the configuration-copy ECO on run Z). ``make eco-layout``
writes every view into ``build/eco/flow/views/`` from its routed database,
and the sign-off figures below come from its whole sign-off run (the run
records, Whole sign-off run of rbd, Run Z1). That run read
``SIGNOFF PASS``. The block is not signed off, because its size misses
the limits' ceiling of 100,000 cells (172,653 routed cells on run Z1, a
pending row).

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
each other. Both enter on the south edge. The requirements fix only these
two frequencies. Other clocks must stay within the range that the
specification gives (Clocks, resets and modes), and the specification
derives the reset lengths for them (Reset lengths). The lengths below hold
at 1.0 GHz and 500 MHz.

Both resets are active low and asserted asynchronously. Hold
``core_rst_n`` low for at least 9 core cycles and ``fabric_rst_n`` for at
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
from registers (the interface description lists four exceptions under
Ports), and inputs reach a register through a few gates.

The block routes signals on M1 to M7 only. A third of the M7 tracks, in six
evenly spaced full-height bands, is left free for the SoC's NoC links,
which you may route across the block on M7 inside those bands. M8 and M9
carry power only.

Power
-----

The block's supply pins are its M9 straps (VDD and VSS). The static IR-drop
limit of the specification (2% per rail) is the block's own share of the
budget. It is measured with the feed that the next section describes, and
the drop in your Pad-layer grid, bumps and package comes on top. Each of the
ten SRAM macros is counted at 2.5 mW in the block's IR analysis.

Supply feed
-----------

The block's grid contains the follow-pin rails on M1 and M2, straps on M5
to M9 and a M5 grid over each SRAM macro. The straps are listed below.

===== ========= ============================ =============================
Layer Width     Pitch of a VDD and VSS pair  Placement
===== ========= ============================ =============================
M5    0.12 um   5.4 um                       whole core and over each macro
M6    0.288 um  5.4 um                       whole core
M7    0.544 um  9.7 um                       only between the NoC bands
M8    1.6 um    10.8 um                      whole core
M9    1.9 um    12.864 um, two straps a rail whole core, supply pins
===== ========= ============================ =============================

Each 34 um stretch between two NoC bands holds four M7 pairs, and each 17 um
stretch at the west and east edges holds two. Every M7 strap stands at least
1 um clear of the bands and is centred on an M7 track. Counted with the
wide-metal spacing, the straps take 16.5% of the M7 tracks outside the
bands, 15.6% of the M6 tracks and 8.3% of the M5 tracks.

M9 is laid out in groups of four straps, two VSS and then two VDD from
west to east, one group in each quarter of a NoC band period (12.864 um).
The straps of a group are 1.2 um apart and a group is 1.66 um from the next,
because the kit allows M9 at most 2.0 um wide. VDD has 46 and VSS 48 M9
straps, which run the full height of the block. M9 is the kit's top routing
layer, so your grid reaches the straps from the Pad layer above, through V9.

The block's IR analysis assumes the following feed, and your grid must
provide at least this much. Pad-layer straps run east to west across the
block in pairs of one VDD and one VSS strap, 12 um wide and 15 um apart
centre to centre. The pairs are 100 um apart and centred on the block's
straps, which gives two pairs over the block's height of about 200 um.
Each Pad strap lands through V9 on every M9 strap of its own net that it
crosses, and each such crossing is taken as one feed point at the full
supply, on M9 at the strap's centre line. The drop in your Pad-layer grid,
bumps and package is the SoC's share of the budget and comes on top of the
block's 2%.

======== ===================== ======================== ============
Rail     Pad strap centres (y  M9 strap centres (x)     Feed points
         from the block's
         origin)
======== ===================== ======================== ============
VDD      45.235 um and         46 straps, 10.810 to     92
         145.235 um            296.918 um
VSS      60.235 um and         48 straps, 4.610 to      96
         160.235 um            303.582 um
======== ===================== ======================== ============

``scripts/power_sources.tcl`` finds the straps in a database of the block,
computes the points and writes them into ``signoff/rbd.sources.toml``,
which the sign-off configuration includes. Run it again whenever the
floorplan or the grid changes. Align your pairs with the positions above,
because a shifted pair lengthens one end section and the drop there grows
with the square of its length.

The block cannot be fed from bumps alone. M9 has 0.36 ohm per square in the
kit's extraction rules, and the sign-off IR check takes 0.4. The M9 straps
of one rail cover 30% of the block's width (3.8 um in every 12.864 um), so
they conduct north and south like a sheet of about 1.35 ohm per square,
and the M8 straps east and west like one of about 2.7 ohm per square. With
C4 bumps at a 150 um pitch and the rails alternating, one bump of each
rail serves about 45,000 um2, most of the block, and its whole current
would have to spread from that one point through these sheets. The
current must therefore cross the block on the Pad layer. Two 12 um straps
every 100 um need little more Pad metal than the layer's minimum density
of 20% in every 100 um window calls for anyway. The assumption is
conservative in three ways: each crossing counts as a single point
although the Pad strap is 12 um wide, the block's north and south edges
are taken as unfed although your straps may continue past them, and the
pairs are the fewest that a 100 um pitch allows.

Drop
~~~~

The sign-off IR check of run Z1 read a static drop of 1.67% on VDD and
1.78% on VSS, within the 2% limit, on the routed block with the feed
above. The power check of the same run read 102.7 mW at the typical corner
on the workload. Both figures rest on the estimated power of the SRAM
macros, so they are estimates.

Scan
----

The block has 16 scan chains between ``scan_in[i]`` and ``scan_out[i]``,
stitched by location after placement, with a lockup latch wherever a chain
changes clock domain. In shift mode drive ``scan_en`` = 1 and
``scan_mode`` = 1 and both clocks at up to 200 MHz. ``scan_mode`` bypasses
the reset synchronizers and holds every SRAM disabled. The reset
synchronizer flops are not on any chain.
