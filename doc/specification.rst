===================================================
rbd: curb and road-boundary detector, specification
===================================================

The rbd block finds the curb or road boundary in the disparity maps of a
stereo engine. It takes one map of one camera pair at a time, subtracts the
road profile of each row, scores every column for a step between its left
and right neighbourhoods, and follows the cheapest boundary path down the
map with a dynamic program (DP). A traceback emits the boundary column of
each row 16 rows late on the boundary stream, and a recursive least-squares
fit turns the boundary into clothoid parameters, which you read over
AHB-Lite at the end of each map.

The block is one flat ASAP7 design for 1.0 GHz at the SS corner
(0.63 V, 100 C) with hold also at FF. It has about 50,000 placed instances
(estimate) and ten SRAM macros. The ports, stream formats and registers are
given in the interface description (``interface.rst``), and the findings
of the design review in ``design_review.rst``.

Data flow
=========

A map has ``rows`` rows (16 to 1,024, normally 768) of ``width`` columns
(16 to 1,024, a multiple of 16). Each 256-bit beat of the disparity stream
carries 16 columns, so a row has B = width / 16 beats. Lane k (0 to 15)
handles the column in bits [16k+15:16k] of every beat, which is also bit
slice k of every 256-bit memory word.

========================= ======== ===================================================
Unit (instance)           Clock    Function
========================= ======== ===================================================
``u_disp_in``             core     skid buffer, counters, framing checks, row pacing,
                                   credits, map contexts
``u_profile``             core     road disparity d_road of each row
``u_residual`` (16 lanes) core     disparity minus d_road, saturated
``u_strip``               core     four-row residual ring in four 64x256 macros
``u_score`` (16 lanes)    core     step cost of each column
``u_dp`` (16 lanes)       core     path costs, decisions, row minimum, two 64x256
                                   macros
``u_decision``            core     16-row decision ring in four 256x64 macros
``u_traceback``           core     boundary column of row y - 16, map-end flush
``u_ground``              core     ground coordinates, horizon flag, fit queue
``u_fit``                 core     clothoid fit, map results
``u_bnd_out``             core     32-beat output FIFO, boundary stream master
``u_ahb``                 fabric   AHB-Lite slave, register file, interrupt
``u_cdc``                 both     configuration and result crossings
``u_core_reset``,         each     reset synchronizers
``u_fabric_reset``
========================= ======== ===================================================

Memories, clock gates and synchronizers are instantiated only through the
wrappers ``rbd_sram_64x256`` (fakeram7_64x256), ``rbd_sram_256x64``
(fakeram_256x64), ``rbd_clock_gate`` (ICGx1_ASAP7_75t_L), ``rbd_sync`` and
``rbd_reset_sync``. The SRAMs are single-port with one cycle of read
latency. Their Liberty is typical only, so timing figures through them are
estimates and carry a 10% derate at sign-off.

Clocks, resets and modes
========================

================ ============ ==================================================
Clock            Period       Use
================ ============ ==================================================
``core_clk``     1.000 ns     everything except the AHB slave and register file
``fabric_clk``   2.000 ns     ``u_ahb`` and the fabric side of ``u_cdc``
================ ============ ==================================================

The two clocks are asynchronous to each other. The requirements fix only
these two frequencies. For other clocks, ``core_clk`` must be faster than
``fabric_clk``, and the ``fabric_clk`` period must be at most 34
``core_clk`` periods (34 ns with ``core_clk`` at 1.0 GHz). Only in that
range do the crossings behave as specified, and the reset lengths of
`Reset lengths`_ apply (see `Clock range`_). In scan shift mode
(``scan_mode`` = 1, ``scan_en`` = 1) both run at 5.000 ns, ``scan_mode``
bypasses the reset synchronizers and holds every SRAM ``ce_in`` low, and
``scan_en`` opens every clock gate. The 16 scan chains are balanced and
stitched by location after global placement, with a lockup latch where a
chain changes clock domain. The scan ports are tied off in the RTL.

Reset structure
---------------

``core_rst_n`` and ``fabric_rst_n`` are active low and asserted
asynchronously. Each passes ``rbd_reset_sync``: two flip-flops cleared
asynchronously, then two retiming flip-flops without reset. Only the last
output (``core_reset`` or ``fabric_reset``, active high) drives functional
logic and clock-gate enables, so no asynchronous path reaches functional
logic untimed. The core's last retiming stage is twelve equal flip-flops,
one for each unit that takes the reset, all loaded from the first stage, so
every unit sees the reset at the same edge from a register of its own. Every functional flip-flop takes that reset synchronously,
or has no reset where it holds data only, and every clock-gate enable is
ORed with its domain's reset so that gated registers see it. The four
gates of crossed data (the holding set, the core's configuration copy and
the result send and capture registers) are the exception: their data must
hold through a reset of either side, so their enables are not ORed with
reset. The two
asynchronously cleared flip-flops of each synchronizer are left out of the
scan chains.

The minimum length of each reset covers the synchronizer (two edges to
assert), the clock-gate latch (the gated clock passes the next edge), one
edge for the synchronous reset, and the other domain's ``rbd_sync`` (two
of its edges plus one to act), so that the other side sees the reset status
and drops a pending handshake. Every control register clears in that one
edge, so no deeper pipeline has to be flushed. The exact figures, and the
cycle behaviour of the crossings, are given in `Registers and crossings`_.

Reset of one domain alone
-------------------------

================== =========================================================
Reset              What you see
================== =========================================================
``core_rst_n``     ``disp_tready`` and ``bnd_tvalid`` are low from the cycle
                   ``core_reset`` is asserted. Every map in the core is
                   discarded: its remaining boundary beats, including those
                   queued in the output FIFO, and its result never appear.
                   The core drops its configuration, so STATUS reports core
                   in reset, then no configuration, and the core accepts no
                   beat until a commit has crossed. A commit that is pending
                   when the reset is asserted, or is made during it, stays
                   pending and crosses after the core leaves reset. A
                   result that the fabric has not copied when the core's
                   reset status reaches it is dropped, so each result
                   arrives at most once. The register file keeps every
                   value.
``fabric_rst_n``   The register file, IRQ_STATUS, MAP_COUNT and the result
                   banks return to their reset values and ``ahb_irq`` is
                   low. The core goes on with the configuration it holds: it
                   finishes the current map, and a map that starts meanwhile
                   uses the same configuration. A configuration transfer cut
                   by the reset is dropped by the core, which never copies
                   reset values. Results that finish while the fabric is in
                   reset are kept in the core, the newest per camera pair,
                   with the lost bit set when one is replaced, and cross
                   once after the fabric leaves reset.
================== =========================================================

Floorplan and clocking
======================

Outline
-------

The outline is a rectangle of width 1.5 times its height at 53% starting
utilization (cells and macros over the core area).

=============================== =============================================
Item                            Value
=============================== =============================================
standard cells (estimate)       about 6,300 um2 (50,000 instances)
residual and path-cost macros   6 x 33.25 x 46.80 um = 9,337 um2
decision macros                 4 x 16.72 x 42.00 um = 2,809 um2
core area at 53%                (6,300 + 12,146) / 0.53 = 34,800 um2
height, width at 1.5:1          sqrt(34,800 / 1.5) = 152 um, 228 um
macro column                    3 x 46.80 um + two gaps of about 2.7 um
                                (ten rows) = 146 um, which leaves about
                                6 um of the 152 um height
=============================== =============================================

The cell area is corrected at the first synthesis, and the outline is
derived again from the same rule. The design is neither padded nor cut to
reach the estimate. The first full synthesis (``runs/synthesis.rst``) gave
137,868 instances and 19,843 um2 of standard cells, so the floorplan stage
derives a core of (19,843 + 12,146) / 0.53 = 60,360 um2, which is
302 x 200 um (``runs/place.rst``). The macro column then leaves about
55 um of the height for the spine's channels.

Macros and lane slices
----------------------

::

   north: AHB-Lite pins, ahb_irq
   +------------------------------------------------------------------+
   |        |    |                 |    | AHB slave, registers, CDC   |
   |        | R2 |  lane 15        | P1 +---+----------+---+          |
   | input  | MY |     .           | R0 |D1 |          |D3 |  fit,    |
   | skid   +----+     .   spine   +----+MY | traceback|R0 |  ground, |
   | buffer | R1 |  residual,      | P0 +---+          +---+  output  |
   |        | MY |  scorer, DP     | R0 |D0 |          |D2 |  FIFO    |
   |        +----+  in 16 lane     +----+MY |          |R0 |          |
   |        | R0 |  slices         | R3 +---+----------+---+          |
   |        | MY |  lane 0         | R0 |                             |
   +------------------------------------------------------------------+
   west: disparity pins    south: clocks, resets, scan    east: boundary pins

Two columns of three 64x256 macros face a central spine. The residual
strip macros R0 to R2 stand on the west, mirrored (MY) so that their pins
face east. R3 and the path-cost macros P0 and P1 stand on the east in R0
orientation, with pins facing west. The pins of every macro are on M4 on
its west edge, the read data from 0 to 12.3 um and the write data from 19.5
to 31.8 um above the macro's origin on the 64x256.

The spine holds the residual unit, scorer and DP as 16 lane slices, lane 0
at the south and lane 15 at the north, in the order of the SRAM bits. The
slice pitch is 152 / 16 = 9.5 um. Within a slice the slice script places
every pipeline register of the scorer and DP in bit order and fixes it, and
a check compares each register's routed location with its assignment.

The decision macros stand as two facing pairs east of the east column
(D0 and D1 mirrored, D2 and D3 in R0), with the traceback between them. The
fit, coordinate conversion and output FIFO lie along the east edge, and the
AHB slave, register file and crossings along the north edge. Each macro
keeps a halo at its pin edge for escape routing and hold buffers.

Pins and routing layers
-----------------------

======== ======= ================================ ==========
Edge     Pins    Ports                            Layers
======== ======= ================================ ==========
west     262     disparity stream                 M4, M6
east     67      boundary stream                  M4, M6
north    87      AHB-Lite, ``ahb_irq``            M5
south    38      clocks, resets, scan             M5
======== ======= ================================ ==========

Signals route on M1 to M7. M7 runs north to south, and a third of its
tracks is reserved for the SoC's NoC links in six evenly spaced full-height
bands. At a width of 228 um the band pitch is 228 / 6 = 38 um and each band
is 12.7 um wide. The floorplan script derives the bands from the die width
and holds them with routing blockages. The spine's vertical routing (about
2,100 wires across the worst cut against 4,000 to 5,000 tracks) is tight
and is checked at the first placement.

Power grid
----------

M1 and M2 carry the follow-pin rails, a sparse M5 and M6 mesh straps every
macro's M4 supply pins, and wide M8 and M9 straps carry the supply. The
block's supply pins are its M9 straps. The M6 to M8 via stacks land on M7
only outside the NoC bands. Static IR drop at the typical corner, with
2.5 mW added for each macro, must stay within 2% of the supply on VDD and
on VSS.

Clock trees
-----------

The ``core_clk`` tree starts at the south pin and also drives the ten SRAM
clock pins from the register tree, not from a separate macro tree.
``fabric_clk`` feeds only ``u_ahb`` and the fabric side of ``u_cdc`` near
the north edge. Clock gates sit at each unit's stage enables and at each
register group's write enable. Every crossing path is bounded by
set_max_delay of 1.0 ns with clock latency ignored.

Framing and errors
==================

The beat and row counters of ``u_disp_in`` alone decide where a row and a
map end, using the width and rows of the map's configuration.
``disp_tlast`` and ``disp_tuser`` are only checked, and ``disp_tid`` (the
camera pair) is sampled at the map's first beat. A mismatch sets a sticky
error bit of the map, which travels in the map's context, appears in the
boundary beats and the map's result, and sets the FRAMING interrupt when
the result arrives. The data of every beat is processed as if the framing
were correct.

===== ================ =====================================================
Bit   Name             Set by
===== ================ =====================================================
0     tlast_early      ``disp_tlast`` = 1 on a beat that is not a row's last
1     tlast_late       ``disp_tlast`` = 0 on a row's last beat
2     tuser_mid        ``disp_tuser`` = 1 on a beat that is not the map's
                       first
3     tuser_missing    ``disp_tuser`` = 0 on the map's first beat
===== ================ =====================================================

A boundary beat carries every error bit first seen on a beat of rows 0 to
y, where y is the row whose traceback emitted it (y = rows - 1 for flush
rows). It may also carry a bit first seen on a later beat of the same map,
because the bits are read from the context when the row is emitted. It
never carries a bit that the map does not have. The map's result carries
all of the map's error bits.

Maps, contexts and credits
==========================

A map's first beat is admitted only when a committed configuration is
present and one of the four map contexts is free. The context is the
committed configuration as it was at that beat, with the coefficients of
the camera pair selected, plus the map's error bits. The map carries its
2-bit context index (tag) through every unit, and each unit registers the
context fields it needs at its own first item of the map, so the traceback,
conversion and fit of map k use map k's settings while map k+1 runs.
``u_fit`` releases the context when it latches the map's result.

The first beat of a row is also admitted only when both credits allow it:

=============== ==============================================================
Credit          Condition
=============== ==============================================================
output          rows admitted minus boundary beats accepted by the sink < 32
fit             rows admitted minus fit items taken by ``u_fit`` < 40
=============== ==============================================================

A beat that the sink accepts at edge k frees its credit for a row's first
beat at edge k + 3 or later. A fit item taken in the cycle that ends at
edge k (``fit_item_taken``) frees its credit at edge k + 2 or later.

After a row's last beat ``disp_tready`` stays low so that the first beats
of consecutive rows are at least max(B + 6, 22) cycles apart, with B of the
earlier row, and the next row's first beat is taken no sooner than max(7, 23 - B) cycles after the
row's last beat, with B of the row being admitted. For a map's first row
that is the new map's B, from the configuration that the map takes at its
first beat. The second rule keeps the ends of consecutive rows at least 22
cycles apart when the source stalls inside a row, which the
traceback needs. Before a map's first beat,
``disp_tready`` also stays low in the first cycle in which the core holds a
newly committed configuration, to check the gap against the configuration
that the map takes. With the
source always valid and the sink always ready, a 1,024-column row takes
exactly 70 cycles and a 256-column row 22. Four 768-row maps of 1,024
columns then take 215,040 cycles, within the 300,000-cycle deadline.

Arithmetic
==========

Every unit is bit-exact to the rules below, and ``model/rbd_model.py``
follows them. Rows y are counted from 0 within the map and columns c from 0
to W - 1. sat_sN clamps to the signed N-bit range, sat_u16 to [0, 65535],
and >>> is an arithmetic right shift (a floor division).

Road profile
------------

The coefficients of the map's camera pair are signed 32-bit: a0 in units of
2^-16 px, a1 in 2^-24 px per row and a2 in 2^-32 px per row squared. In
units of 2^-32 px::

   D(y) = a0 * 2^16 + a1 * 2^8 * y + a2 * y^2

``u_profile`` computes D exactly in a 56-bit signed accumulator by forward
differences, which never overflows for rows up to 1,023::

   D(0) = a0 << 16          E(0) = (a1 << 8) + a2
   D(y+1) = D(y) + E(y)     E(y+1) = E(y) + 2 * a2

   d_road(y) = sat_s18((D(y) + 2^27) >>> 28)        (s13.4, 1/16 px)

The rounding is half up, so D = -2^27 gives 0.

Residual
--------

For the unsigned 12.4 disparity d of a column::

   res(y, c) = 0                          if d = 0xFFFF (invalid)
   res(y, c) = sat_s16(d - d_road(y))     otherwise

Strip
-----

Row y is written to strip macro y mod 4 at the address of its beat, lane k
in bits [16k+15:16k], while rows y-1, y-2 and y-3 are read from the other
three macros at the same address. A row index below 0 (rows before the
map's first row) and a beat index of B or more read as zeros, so neither
the previous map nor the power-up contents of a macro reach the scorer.

Step scorer
-----------

::

   V(c)  = res(y, c) + res(y-1, c) + res(y-2, c) + res(y-3, c)     18 bits
   L(c)  = V(c-8) + ... + V(c-1)                                     21 bits
   R(c)  = V(c) + ... + V(c+7)                                       21 bits
   diff  = L(c) - R(c), or R(c) - L(c) when POLARITY[pair] = 1       22 bits
   S(y, c) = sat_u16(32768 - (diff >>> shift(y)))

Columns below 0 or at W and above count as 0 in L and R, so the windows
are cut at the row's edges and run across beat boundaries inside the row.
shift(y) is the 4-bit entry y div 64 of the row-shift table (band 0 in
SHIFT_LO[3:0]). None of the widths above can overflow.

Dynamic program
---------------

On a map's first row C(0, c) = S(0, c) and every decision is 2. On row
y > 0, with p the penalty (u8) and d from -2 to 2 restricted to
0 <= c + d < W::

   cand(d)  = C(y-1, c+d) + p * |d|
   best     = minimum of cand(d), ties to the first of d = 0, -1, +1, -2, +2
   C(y, c)  = min(65535, S(y, c) + best - m(y-1))
   dec(y, c) = d + 2                                   (0 to 4)

m(y) is the minimum of C(y, c) over the row, ties to the lowest column.
Because best >= m(y-1), the sum never goes below 0. Row y's path costs are
written to path-cost macro y mod 2 and row y-1's are read from the other
one a beat ahead. The decision word of a beat holds lane k's decision in
bits [3k+2:3k], with bits [63:48] written as 0.

Together with m(y), the DP gives its column c(y) and the decision
dec(y, c(y)). This triple reaches the traceback no later than 3 cycles
after the row's last cost is registered and after the row's last decision
word.

Decision store
--------------

The decision word of beat b of row y belongs in decision macro b mod 4 at
address 16 * (y mod 16) + (b div 4), so the ring holds exactly the last 16
rows at 1,024 columns. Every word first passes a delay line of exactly 20
cycles, which advances every cycle, bubbles included, and so drains by
itself at a map's end. A word leaving the line is written to its macro at
once when that macro's store queue is empty and no traceback read targets
the macro in that cycle. Otherwise it joins the macro's store queue of four
words, which writes its oldest word in each cycle in which the macro has no
traceback read. Traceback reads always have priority, and no word is lost:
a queue overflow is a design error, flagged by an RTL assertion and never
reached by the stated traffic.

A traceback read returns the newest matching word of the delay line, then
of the store queue (queue entries are older than line entries), and only
then the macro's word. A word matches only if it entered the delay line
before the row minimum that started the walk. This matters because the
walk's last read (row y-15) shares its ring slot with row y+1, whose first
words are already in the line while the walk runs, and the next map's
row 0 can meet the walk in the same way.

Traceback and flush
-------------------

When m(y) is known, the traceback walks back from c(y), using first the
decision that travels with m(y) and then 15 decisions read from rows y-1 to
y-15, one step per cycle::

   c(j-1) = c(j) + dec(j, c(j)) - 2        for j = y down to max(y-15, 1)

The walk never leaves the row, because every decision points at a column
that took part in its minimum.

============================== ============================================
Row y                          Emitted
============================== ============================================
y < 16, not the last row       nothing
16 <= y < rows - 1             row y-16 with column c(y-16) and cost m(y)
y = rows - 1                   row y-16 as above when rows >= 17, then rows
                               rows-16 to rows-1 in row order, with columns
                               c(rows-16) to c(rows-1) of the same walk,
                               cost m(rows-1) and the flush flag
============================== ============================================

Every row of a map is emitted exactly once, rows of a map in row order and
maps in order. The last row emitted (row rows-1) has ``bnd_tlast``.

Boundary beat
-------------

The fields of ``bnd_tdata`` are given in the interface description (``interface.rst``). The horizon bit
is set when d_road of the emitted row is at most 0 or below FIT_DMIN of the
map's context. Such a row is emitted but not fitted.

Ground conversion and fit
=========================

.. include:: fit.rst

Registers and crossings
=======================

The register map and the outcome of every request that can meet another on
one address or resource are given in the interface description (``interface.rst``). The configuration
is written in the fabric domain and copied by COMMIT into a fabric holding
set in one cycle, so that AHB writes never wait. The holding set crosses to
the core by a four-phase request and acknowledge, each through
``rbd_sync``, in which only a rising request starts a copy. Results cross
back the same way at each map's end. Each side drops a pending transfer
while the other side's reset status, received through ``rbd_sync``, is
asserted, so that a reset of one domain alone neither repeats nor invents a
transfer. Crossed data registers have no reset and hold their value.

.. include:: fabric.rst

Cycle schedules
===============

Row
---

A beat taken in cycle h moves through the lane datapath as below. Cycle c0
is the cycle after the handshake, and t is the cycle in which the row's
last normalized path cost is registered (c14 of its last beat).

======= ================================================================
Cycle   Stage
======= ================================================================
h       handshake; counters, framing check, map configuration and pair
c0      input register
c1      beat register; d_road of the row (``road_valid``)
c2      residual register; row y written to strip macro y mod 4, the
        other three read at the same beat
c3      strip read data
c4      masked strip words (zero rows and beats applied)
c5      partial column sums
c6      V of the beat, with the previous beat's V held
c7      two-column sums of the previous beat
c8      four-column sums
c9      L and R of the previous beat; path-cost read of row y-1 issued
c10     shifted difference; path-cost read data
c11     S of the previous beat; previous row's costs registered
c12     candidate pairs (0, -1), (+1, -2) and +2
c13     best candidate and decision
c14     normalized cost C registered (t for the last beat);
        ``decision_valid``; path-cost write to macro y mod 2
c15     minima of four-lane groups
c16     minimum of the beat
c17     running minimum gives m(y) (t + 3); ``rowmin_valid``
c18     m(y) copied into every lane (t + 4)
======= ================================================================

With the source always valid, the next row's first beat is taken 7 cycles
after the row's last beat (6 idle cycles) and no sooner than 22 cycles
after the row's first beat. Row y+1's first cost is normalized in t + 6 and
registered in t + 7. The last path-cost write of row y is in t and the
first read of row y+1 in t + 1, so a single-port macro never sees both in
one cycle.

Traceback and delay line
------------------------

T is the cycle of ``rowmin_valid`` for row y. The traceback is the same at
every width.

=============== ==========================================================
Cycle           Event
=============== ==========================================================
T               ``rowmin_valid``; row y's words in the delay line become
                visible to this walk at the next edge
T+1 to T+15     15 reads, one a cycle (rows y-1 to y-15)
T+16            the decision of row y-15 gives the column of row y-16
T+18            ``emit_valid`` for row y-16
=============== ==========================================================

A word with ``decision_valid`` in cycle c leaves the 20-stage delay line in
cycle c + 20 and is stored at the end of that cycle, unless a traceback
read holds its macro, in which case it waits in the macro's store queue.

============================= =========== =========== ===========
Event                         1,024 col.  256 col.    16 col.
============================= =========== =========== ===========
row y beat 0 enters the line  T-66        T-18        T-3
row y last beat enters        T-3         T-3         T-3
row y in the line at T        beats 46-63 whole row   one word
row y beat 0 leaves the line  T-46        T+2         T+17
row y last beat leaves        T+17        T+17        T+17
row y+1 first word enters     T+4         T+4         T+19
row y+1 first store           T+24        T+24        T+39
cycles from last read to it   9           9           24
============================= =========== =========== ===========

At 16 columns all 15 reads go to macro 0. Consecutive walks must start at
least 18 cycles apart, which the row pacing guarantees (row ends are at
least 22 cycles apart), and an RTL assertion checks it.

Map end
-------

At a map's last row y = rows - 1, the walk runs as above, the map's last
word leaves the delay line at T+17, and the line has then drained. Row
y-16 is emitted at T+18 without the flush flag, and rows y-15 to y follow
in T+19 to T+34 with the flush flag, ``emit_last`` on row y. A map of
exactly 16 rows has no normal emission and flushes its 16 rows in T+18 to
T+33.

Fit update
----------

One fit update takes exactly 22 cycles. The schedule is given in the fit
section above.

Reference model
===============

``model/rbd_model.py`` implements this specification bit-exactly and calls
``model/fit_model.py`` for the fit. It reads a case description (JSON) and
writes the input stream and the expected outputs as hex text for
``$readmemh``::

   python3 model/rbd_model.py CASE.json OUT_DIR

================== =========================================================
File               One line per
================== =========================================================
``disp.hex``       input beat, 65 hex digits: [255:0] ``disp_tdata``,
                   [256] ``disp_tlast``, [257] ``disp_tuser``,
                   [259:258] ``disp_tid``
``registers.hex``  register write, 12 hex digits: [43:32] address,
                   [31:0] data; the 23 registers of the writable set for
                   each map, in map order
``bnd.hex``        boundary beat, 17 hex digits: [63:0] ``bnd_tdata``,
                   [64] ``bnd_tlast``
``bnd_mask.hex``   boundary beat, the bits to compare (an error bit that
                   may or may not be seen is 0)
``counts.hex``     map, 16 hex digits: [63:32] input beats, [31:0] boundary
                   beats
``results.hex``    five lines per map: INFO fields ([31:30] pair,
                   [26:16] rows fitted, [5:2] error bits), then Y0, PSI,
                   K0 and K1
================== =========================================================

``model/test_model.py`` checks the model against small hand-worked cases
(run it with pytest or directly with Python).
