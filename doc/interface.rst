=================
rbd: interface
=================

This is what you see at the ports and registers of the rbd block. The
function behind them is given in the specification (``specification.rst``).

Ports
=====

Every port is sampled or launched on the rising edge of its clock. The
budget is the external delay at the port, counted from the mean clock
arrival at the block's registers with a minimum of 0, so an input arrives
at most the budget after the edge and an output is needed at most the
budget before the next edge. Every output comes straight from a register,
with four exceptions: ``ahb_hresp`` is tied to OKAY, ``scan_out`` is
driven by the last flip-flop of its chain only once the chains are
stitched, and ``disp_tready`` and ``bnd_tvalid`` each come from a
register ANDed with the inverted synchronized core reset, which is itself a
register output, so that both are low in the first cycle of a core reset.

================== ====== ==== ============== ===== =================
Port               Width  Dir  Clock          Edge  Budget (ns)
================== ====== ==== ============== ===== =================
``core_clk``       1      in                  south
``fabric_clk``     1      in                  south
``core_rst_n``     1      in   asynchronous   south
``fabric_rst_n``   1      in   asynchronous   south
``scan_en``        1      in   shift mode     south 2.0 (shift)
``scan_mode``      1      in   static         south
``scan_in``        16     in   shift mode     south 2.0 (shift)
``scan_out``       16     out  shift mode     south 2.0 (shift)
``disp_tdata``     256    in   ``core_clk``   west  0.45
``disp_tvalid``    1      in   ``core_clk``   west  0.45
``disp_tready``    1      out  ``core_clk``   west  0.45
``disp_tlast``     1      in   ``core_clk``   west  0.45
``disp_tuser``     1      in   ``core_clk``   west  0.45
``disp_tid``       2      in   ``core_clk``   west  0.45
``bnd_tdata``      64     out  ``core_clk``   east  0.50
``bnd_tvalid``     1      out  ``core_clk``   east  0.50
``bnd_tready``     1      in   ``core_clk``   east  0.50
``bnd_tlast``      1      out  ``core_clk``   east  0.50
``ahb_hsel``       1      in   ``fabric_clk`` north 0.80
``ahb_haddr``      12     in   ``fabric_clk`` north 0.80
``ahb_htrans``     2      in   ``fabric_clk`` north 0.80
``ahb_hwrite``     1      in   ``fabric_clk`` north 0.80
``ahb_hsize``      3      in   ``fabric_clk`` north 0.80
``ahb_hwdata``     32     in   ``fabric_clk`` north 0.80
``ahb_hready``     1      in   ``fabric_clk`` north 0.80
``ahb_hreadyout``  1      out  ``fabric_clk`` north 0.80
``ahb_hrdata``     32     out  ``fabric_clk`` north 0.80
``ahb_hresp``      1      out  ``fabric_clk`` north 0.80
``ahb_irq``        1      out  ``fabric_clk`` north 0.80
================== ====== ==== ============== ===== =================

In shift mode both clocks run at 5.0 ns and the scan ports have a budget of
2.0 ns. The scan ports are tied off in the RTL (``scan_out`` = 0) and are
connected when the chains are stitched after placement.

Disparity stream
================

The disparity stream is an AXI4-Stream slave. A beat is taken in a cycle
with ``disp_tvalid`` and ``disp_tready`` both high.

================= ===========================================================
Signal            Content
================= ===========================================================
``disp_tdata``    16 columns, column 16b + k of the row in bits [16k+15:16k]
                  (b the beat within the row), unsigned 12.4 pixels;
                  0xFFFF marks an invalid pixel
``disp_tlast``    1 on the last beat of a row (checked only)
``disp_tuser``    1 on the first beat of a map (checked only)
``disp_tid``      camera pair, sampled on the map's first beat only
================= ===========================================================

A map is ``rows`` rows of B = ``width`` / 16 beats, from the configuration
that the core holds at the map's first beat. The core's counters alone
decide where rows and maps end. A ``disp_tlast`` or ``disp_tuser`` that
does not match them sets a framing error bit of the map (see the
specification, Framing and errors) and changes nothing else.

``disp_tready`` is low:

- while the core reset is asserted, and from then until a commit has
  crossed to the core (STATUS bit 2),
- before a map's first beat, until one of the four map contexts is free,
  and in the first cycle in which the core holds a newly committed
  configuration,
- before a row's first beat, while 32 rows are admitted but not yet
  accepted by the boundary sink, or 40 rows are admitted but not yet taken
  by the fit,
- after a row's last beat, until max(B + 6, 22) cycles have passed since
  the row's first beat was taken, with B of that row, and until
  max(7, 23 - B) cycles have passed since its last beat was taken, with B
  of the row being admitted (for a map's first row, from the configuration
  that the core holds at that beat),

and high in every other cycle, whether or not ``disp_tvalid`` is high.

Within a row the block takes one beat a cycle while ``disp_tvalid`` is
high. With the source always valid and the sink always ready, a row of
1,024 columns takes exactly 70 cycles and one of 256 columns or fewer 22.
A stream of maps of 256 columns or fewer whose rows are all fitted is
paced by the fit once its 40-row credit fills, at 22 R + 4 cycles for a
map of R rows.

Boundary stream
===============

The boundary stream is an AXI4-Stream master with one 64-bit beat per row
of every map, rows of a map in row order and maps in the order they
entered. ``bnd_tvalid``, ``bnd_tdata`` and ``bnd_tlast`` come from
registers and hold while ``bnd_tvalid`` is high and ``bnd_tready`` low.

=========== ================================================================
Bits        Field
=========== ================================================================
[15:0]      cost: m(y) of the row y whose traceback found the column
            (m(rows-1) for flush rows)
[25:16]     boundary column, 0 to 1,023
[35:26]     row, 0 to 1,023
[37:36]     camera pair of the map
[38]        horizon: d_road of the row is at most 0 or below FIT_DMIN;
            the row is not fitted
[39]        flush: emitted at the map's end, rows rows-16 to rows-1
[43:40]     framing error bits of the map, as read when the row was emitted
[63:44]     0
=========== ================================================================

``bnd_tlast`` is 1 on the beat of row rows-1, the last beat of the map.
Error bit i in [43:40] is 1 when the map had that error on a beat of a row
up to the one whose traceback found the column, may be 1 when the map's
first such error came later, and is 0 when the map never had it.

AHB-Lite
========

The slave decodes ``ahb_haddr[11:2]`` as a word address and takes a
transfer when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` (NONSEQ or
SEQ) are high. IDLE and BUSY transfers are ignored with a zero-wait OKAY.

- A write has no wait state and takes effect at the end of its data phase.
  A byte or halfword write (``ahb_hsize`` 0 or 1) writes only its byte
  lanes. Byte k of a word (``ahb_haddr[1:0]`` = k) is in bits [8k+7:8k],
  and a read returns the whole word.
- A read has exactly one wait state: ``ahb_hreadyout`` is low in the first
  cycle of the data phase, and the data is driven in the second. The read
  takes its value, and has its side effects, in the first cycle of the data
  phase.
- ``ahb_hresp`` is always OKAY (tied to 0). An address outside the map
  below reads 0 and ignores writes, and so does a write to a read-only
  register.
- ``ahb_irq`` is high one cycle after any bit is 1 in both IRQ_STATUS and
  IRQ_ENABLE, and low one cycle after no bit is.
- The fabric reset takes effect at the third rising edge of ``fabric_clk``
  after ``fabric_rst_n`` falls (two retiming stages, then the registers)
  and ends at the fifth after it rises (two synchronizer stages,
  two retiming stages and the register of ``ahb_hreadyout``). Each count is
  one edge later when the pin changes inside the setup window of the first
  edge. ``ahb_hreadyout`` and ``ahb_irq`` are low from the third edge after
  the fall, and ``ahb_hreadyout`` is high again from the fifth edge after
  the rise, so no transfer completes while the register file is in reset.
  A transfer that waits on ``ahb_hready`` through the reset is taken at the
  sixth edge after the rise, and the first transfer whose address phase
  follows the fifth edge is served normally.
- A transfer that is in progress at the third edge after the fall, or is
  taken at that edge, is cut by the reset: its data phase ends after the
  reset, a write has no effect and a read returns 0. When ``fabric_rst_n``
  is held low for at least 4 ``fabric_clk`` cycles, ``ahb_hreadyout`` is
  low before the pin rises, and a transfer started at any time after the
  rise waits and is served. After a shorter pulse the pin rises before
  ``ahb_hreadyout`` falls, and a transfer presented in that cycle is cut.
  The bridge must not start a transfer to the block before the reset ends,
  also because a data phase that another slave's HREADY lets through is
  lost. Note that ``ahb_hreadyout`` is low during reset, where AMBA
  recommends high, so that no port accepts a transfer while the logic
  behind it is in reset.

Registers
=========

Control and status
------------------

======== ============ ====== ============ ==================================
Address  Name         Access Reset        Fields
======== ============ ====== ============ ==================================
0x000    ID           RO     0x52424431
0x004    CTRL         WO     0            [0] COMMIT, write 1; reads 0
0x008    STATUS       RO     see fields   [0] commit pending (reset 0),
                                          [1] core in reset, [2] core holds
                                          a configuration
0x00C    IRQ_STATUS   W1C    0            [0] RESULT, [1] COMMIT_REFUSED,
                                          [2] CONFIG_INVALID, [3] FRAMING,
                                          [4] OVERRUN, [5] COMMIT_TAKEN
0x010    IRQ_ENABLE   RW     0            same bits as IRQ_STATUS
0x014    MAP_COUNT    RO     0            number of results that arrived,
                                          wraps at 2^32
======== ============ ====== ============ ==================================

STATUS bits 1 and 2 come from the core through ``rbd_sync`` and lag the
core by up to three fabric cycles.

============== ==============================================================
IRQ bit        Set when
============== ==============================================================
RESULT         a map's result arrives in its bank
COMMIT_REFUSED COMMIT is written while a commit is pending
CONFIG_INVALID COMMIT is written while MAP_SIZE is invalid (width not a
               multiple of 16 or outside 16 to 1,024, rows outside 16 to
               1,024)
FRAMING        a result arrives with any framing error bit set
OVERRUN        a result arrives in a bank whose new bit is 1 and whose INFO
               is not read in that cycle, or arrives with the lost mark (it replaced an older result of the same
               pair while the fabric was in reset)
COMMIT_TAKEN   the core has copied the holding set, which ends the pending
               commit
============== ==============================================================

Writable set
------------

COMMIT copies these registers into the fabric holding set in one cycle,
and the holding set crosses to the core. The core takes the crossed set
into a map's context at that map's first beat. The formats are defined in
the specification.

======== ============== ===================== ======================== =====
Address  Name           Fields                Reset                    Acc.
======== ============== ===================== ======================== =====
0x020    MAP_SIZE       [10:0] width,         0                        RW
                        [26:16] rows
0x024    PENALTY        [7:0] p               0                        RW
0x028    SHIFT_LO       4 bits per band,      0                        RW
                        bands 0 to 7, band 0
                        in [3:0]
0x02C    SHIFT_HI       bands 8 to 15         0                        RW
0x030    POLARITY       [3:0] one bit per     0                        RW
                        camera pair
0x034    FIT_DMIN       [15:0] u12.4          0x00000010               RW
0x038    FIT_K1         [31:0] Q20            0x00400000               RW
0x03C    FIT_K2         [31:0] Q30            0x10000000               RW
0x040    FIT_CX         [15:0] u12.4          0x00002000               RW
0x044    FIT_LAMBDA     [31:0] Q30            0x40000000               RW
0x048    FIT_P0         [31:0] Q20            0x04000000               RW
0x080    PAIRn_A0       [31:0] signed,        0                        RW
+16n                    2^-16 px
0x084    PAIRn_A1       [31:0] signed,        0                        RW
+16n                    2^-24 px per row
0x088    PAIRn_A2       [31:0] signed,        0                        RW
+16n                    2^-32 px per row^2
======== ============== ===================== ======================== =====

n is the camera pair, 0 to 3. Unused bits read 0.

Result banks
------------

Each camera pair n has a bank at 0x100 + 32n.

======= ====== ====== ===================================================
Offset  Name   Access Fields
======= ====== ====== ===================================================
+0x00   INFO   RO     [0] new (unread), [1] overrun, [5:2] framing error
                      bits, [26:16] rows fitted. Reading INFO copies the
                      bank to its snapshot, then clears new and overrun
+0x04   Y0     RO     y0 of the snapshot, Q24
+0x08   PSI    RO     psi of the snapshot, Q24
+0x0C   K0     RO     k0 of the snapshot, Q24
+0x10   K1     RO     k1 of the snapshot, Q24
======= ====== ====== ===================================================

Every bank and snapshot resets to 0. You read a consistent result by
reading INFO and then Y0 to K1, which stay as they are until the next INFO
read of the same bank, whatever arrives meanwhile.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address
or resource. Where it says the order is free, either outcome may occur and
the testbench accepts both.

================================= ============================================
Case                              Outcome
================================= ============================================
COMMIT while a commit is pending  Refused. COMMIT_REFUSED is set, and the
                                  pending commit and its holding set stay.
                                  CONFIG_INVALID is also set if MAP_SIZE is
                                  invalid. A COMMIT in the cycle in which the
                                  core's copy is acknowledged is no longer
                                  against a pending commit and is taken.
COMMIT with an invalid MAP_SIZE   Refused. CONFIG_INVALID is set, nothing is
                                  copied and nothing is pending.
COMMIT during a map               Taken as usual. The running map keeps its
                                  context, and the crossed set applies from
                                  the next map's first beat.
Two commits taken before the      The later crossed set replaces the earlier
next map                          one, and the next map uses the later.
COMMIT while the core is in       The commit stays pending (STATUS bit 0)
reset                             and crosses after the core leaves reset,
                                  then COMMIT_TAKEN is set. The bus never
                                  waits.
Write to the writable set while   The holding set is unchanged. The write
a commit is pending               applies to the next COMMIT.
Read after a write to the same    The read returns the written value, also
register                          when it directly follows the write.
INFO read in the cycle a result   The snapshot and the read value are the
arrives in that bank              old contents, which count as read. The new
                                  result stays unread (new = 1), and overrun
                                  is set only if the result has the lost
                                  mark.
Y0 to K1 read in the cycle a      The snapshot is returned, and the arriving
result arrives                    result does not change it.
Result arriving in a bank whose   The bank takes the new result, overrun and
new bit is 1                      OVERRUN are set.
IRQ_STATUS write-1-to-clear in    The event wins and the bit stays 1.
the cycle of a new event
IRQ_ENABLE write and an event in  ``ahb_irq`` follows both one cycle later.
the same cycle
Map end and its result crossing   MAP_COUNT, the bank and RESULT are updated
                                  in the same cycle. A map's result arrives
                                  after its last boundary beat has been
                                  emitted, but may arrive before the sink
                                  has accepted it (the order is free).
Core reset during a map           The map is abandoned: the beats already
                                  accepted by the sink stay, no further beat
                                  and no result of it appears, so what the
                                  sink has seen is a prefix of the map's
                                  beats. The same holds for every other map
                                  in the core. After the reset the core
                                  takes no beat until a commit has crossed,
                                  and its next beat starts a new map.
Core reset while a commit         A commit that the core copied just
crosses                           before its reset may be reported taken
                                  (COMMIT_TAKEN) and still be cleared.
                                  STATUS bit 2 then reads 0, and you commit
                                  again. Otherwise the commit stays pending
                                  and crosses after the core leaves reset.
Core reset while a result         The result arrives at most once. Whether
crosses                           it arrives depends on whether the fabric
                                  copied it before the core's reset status
                                  reached it (the order is free).
Fabric reset during a map         The core finishes the map, and later maps,
                                  with the configuration it holds.
Fabric reset while a commit       The core drops the transfer and never
crosses                           copies reset values. If the core had
                                  already copied the set, it keeps it. The
                                  commit is no longer pending after the
                                  reset, so you commit again.
Fabric reset while a result       If the reset takes effect at or before the
crosses                           edge after the result's bank write, the
                                  result is kept in the core and arrives once
                                  after the fabric leaves reset. If it takes
                                  effect later, ``ahb_irq`` (with RESULT
                                  enabled) has been high for at least one
                                  cycle and the reset clears the result with
                                  its bank. Every result is shown exactly
                                  once, before or after the reset.
Results finishing during a        The core keeps the newest result per camera
fabric reset                      pair. One that replaced an older result of
                                  the same pair arrives with the lost mark,
                                  which sets overrun and OVERRUN.
Both resets together              Both sides return to their reset state. No
                                  transfer is pending, no result is kept,
                                  and the core takes no beat until a commit
                                  has crossed.
================================= ============================================
