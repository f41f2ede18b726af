Register file
-------------

``u_ahb`` is an AHB-Lite slave on ``fabric_clk``. It decodes
``ahb_haddr[11:2]`` as a word address and takes a transfer when
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. A write has no
wait state and takes effect at the edge that ends its data phase. A read
has exactly one wait state: ``ahb_hreadyout`` is low in the first cycle of
the data phase, the register is sampled at the edge that ends that cycle,
and ``ahb_hrdata`` holds the value in the second cycle. ``ahb_hready`` must
be the bus's HREADY, which is ``ahb_hreadyout`` during this slave's own
data phase. Byte and halfword writes (``ahb_hsize`` 0 and 1) write only
their byte lanes. Byte k of a word (``ahb_haddr[1:0]`` = k) is in bits
[8k+7:8k], and a read returns the whole word. ``ahb_hresp`` is always
OKAY. An address that is not in the tables below reads 0 and ignores
writes, and so does a write to a read-only register. Unused bits read 0.

``ahb_hreadyout``, ``ahb_hrdata`` and ``ahb_irq`` come straight from
registers, and ``ahb_hresp`` is tied to OKAY. ``ahb_irq`` is high one
cycle after any bit is 1 in both IRQ_STATUS and IRQ_ENABLE, and low one
cycle after no bit is. The register of ``ahb_hreadyout`` is low in reset,
so the bus waits while the register file is in reset (see
`Reset lengths`_).

.. list-table:: Control and status
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x52424431
     -
   * - 0x004
     - CTRL
     - WO
     - 0
     - [0] COMMIT, write 1; reads 0
   * - 0x008
     - STATUS
     - RO
     - 0x00000002
     - [0] commit pending, [1] core in reset, [2] core holds a
       configuration
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - [0] RESULT, [1] COMMIT_REFUSED, [2] CONFIG_INVALID, [3] FRAMING,
       [4] OVERRUN, [5] COMMIT_TAKEN
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - same bits as IRQ_STATUS
   * - 0x014
     - MAP_COUNT
     - RO
     - 0
     - results that arrived, wraps at 2^32

STATUS bits 1 and 2 come from the core through ``rbd_sync`` and lag it by
up to three fabric cycles. Until the core's status has arrived after a
fabric reset, STATUS reports the core in reset. Bit 2 is 1 from the core's
first copy of a configuration until the next core reset.

.. list-table:: Writable set, copied by COMMIT
   :header-rows: 1
   :widths: 14 16 14 56

   * - Address
     - Name
     - Reset
     - Fields
   * - 0x020
     - MAP_SIZE
     - 0
     - [10:0] width in columns, [26:16] rows
   * - 0x024
     - PENALTY
     - 0
     - [7:0] p
   * - 0x028
     - SHIFT_LO
     - 0
     - shift of bands 0 to 7, 4 bits each, band 0 in [3:0]
   * - 0x02C
     - SHIFT_HI
     - 0
     - bands 8 to 15
   * - 0x030
     - POLARITY
     - 0
     - [3:0] one bit per camera pair
   * - 0x034
     - FIT_DMIN
     - 0x00000010
     - [15:0]
   * - 0x038
     - FIT_K1
     - 0x00400000
     - [31:0]
   * - 0x03C
     - FIT_K2
     - 0x10000000
     - [31:0]
   * - 0x040
     - FIT_CX
     - 0x00002000
     - [15:0]
   * - 0x044
     - FIT_LAMBDA
     - 0x40000000
     - [31:0]
   * - 0x048
     - FIT_P0
     - 0x04000000
     - [31:0]
   * - 0x080 + 16n
     - PAIRn_A0
     - 0
     - [31:0], camera pair n = 0 to 3
   * - 0x084 + 16n
     - PAIRn_A1
     - 0
     - [31:0]
   * - 0x088 + 16n
     - PAIRn_A2
     - 0
     - [31:0]

.. list-table:: Result bank of camera pair n, at 0x100 + 32n
   :header-rows: 1
   :widths: 10 10 8 8 64

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - +0x00
     - INFO
     - RO
     - 0
     - [0] new (unread), [1] overrun, [5:2] framing error bits, [26:16]
       rows fitted. A read copies Y0 to K1 of the bank into its snapshot
       and clears new and overrun.
   * - +0x04
     - Y0
     - RO
     - 0
     - y0 of the snapshot
   * - +0x08
     - PSI
     - RO
     - 0
     - psi of the snapshot
   * - +0x0C
     - K0
     - RO
     - 0
     - k0 of the snapshot
   * - +0x10
     - K1
     - RO
     - 0
     - k1 of the snapshot

A COMMIT is accepted when MAP_SIZE is valid (width a multiple of 16 from
16 to 1,024, rows from 16 to 1,024) and no commit is pending. It copies
the writable set into the holding set in the same cycle and makes the
commit pending. A COMMIT with an invalid MAP_SIZE sets CONFIG_INVALID, and
one written while a commit is pending sets COMMIT_REFUSED. Neither is
copied, and the pending commit stays as it is. When the core has copied
the holding set, the commit is no longer pending and COMMIT_TAKEN is set.

A result arriving for bank n writes the bank, sets new, increments
MAP_COUNT and sets RESULT, all at one edge. It also sets FRAMING when any
of its framing error bits is 1. Overrun and OVERRUN are set when the bank's
new bit was already 1, or when the result carries the lost mark (it
replaced an older result of the same pair in the core).

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - COMMIT while a commit is pending
     - Refused with COMMIT_REFUSED. The pending commit and its holding set
       are kept. CONFIG_INVALID is also set when MAP_SIZE is invalid.
   * - COMMIT at the edge at which the pending commit is taken
     - Accepted. COMMIT_TAKEN is set for the old commit and the new one is
       pending. Its request rises once the old acknowledge has fallen.
   * - Writes to the writable set while a commit is pending
     - The holding set is unchanged. The writes count for the next COMMIT.
   * - INFO read whose wait state ends at the edge at which a result
       arrives in that bank
     - The read and the snapshot take the old contents, which count as
       read. The new result stays unread (new = 1). Overrun is set only if
       the result carries the lost mark.
   * - Y0 to K1 read while a result arrives
     - The snapshot is returned unchanged.
   * - IRQ_STATUS write-1-to-clear at the edge of a new event on that bit
     - The event wins and the bit stays 1.
   * - IRQ_ENABLE write at the edge of an event
     - ``ahb_irq`` reflects both one cycle later.
   * - Read directly after a write to the same register
     - The read returns the written value, because the write takes effect
       at the edge that ends its data phase and the read samples one edge
       later.

Crossings
---------

Both crossings are four-phase handshakes. The sender holds its data
register still from the rise of its request until the acknowledge
arrives, and every request, acknowledge and reset status passes
``rbd_sync`` (two flip-flops). A signal launched at an edge of one clock is
therefore acted on at the third or fourth edge of the other clock that
follows. The crossed data registers (holding set, core configuration, send
and capture registers of the results) have no reset, and their clock gates
open only for the handshake (an accepted commit, a copy, a send, a
capture), not for the reset, so that they hold their value through either
reset. Every other clock gate in ``u_ahb`` and ``u_cdc`` is also enabled by
its domain's reset. Every path between the clocks is bounded at 1.0 ns.

Each side also sends its own reset status, a register that is 0 from the
first edge in reset until the first edge after it. While the other side's
status shows reset, a side takes no transfer and withdraws its own
request, but keeps what it was sending and sends it again later.

The tables give the edges at 1.000 ns and 2.000 ns. Each line counts from
the line above it.

.. list-table:: Configuration, fabric to core
   :header-rows: 1
   :widths: 12 28 60

   * - Clock
     - Edge
     - Action
   * - fabric
     - F0, end of the CTRL write
     - Holding set loaded, commit pending (STATUS bit 0)
   * - fabric
     - F0 + 1
     - Request rises, when the core is out of reset and the previous
       acknowledge has fallen
   * - core
     - 3rd or 4th
     - Rising request seen: ``core_config`` loaded, ``core_config_valid``
       set, acknowledge rises
   * - fabric
     - 3rd or 4th
     - Commit no longer pending, COMMIT_TAKEN set, request falls
   * - core
     - 3rd or 4th
     - Acknowledge falls
   * - fabric
     - 3rd or 4th
     - Falling acknowledge seen; a new request may rise at this edge

From the CTRL write to ``core_config`` takes 4 to 6 ns, and to
COMMIT_TAKEN 5 to 7 fabric cycles. The core takes ``core_config`` into a
map's context at the map's first beat.

.. list-table:: Map result, core to fabric
   :header-rows: 1
   :widths: 12 28 60

   * - Clock
     - Edge
     - Action
   * - core
     - C0
     - ``result_valid``: result kept as the newest of its camera pair
   * - core
     - C0 + 1
     - Send register loaded from the lowest pair with a kept result,
       request rises, when the fabric is out of reset and the previous
       acknowledge has fallen
   * - fabric
     - 3rd or 4th
     - Rising request seen: result captured
   * - fabric
     - next
     - Bank written (MAP_COUNT, RESULT)
   * - fabric
     - next
     - ``ahb_irq`` rises (with RESULT enabled), acknowledge rises
   * - core
     - 3rd or 4th
     - Request falls, the result is no longer kept
   * - fabric
     - 3rd or 4th
     - Acknowledge falls
   * - core
     - 3rd or 4th
     - Falling acknowledge seen; the next kept result may be sent

A result reaches its bank 7 to 11 ns after ``result_valid``, and a full
handshake takes about 20 ns, far less than the shortest map. The
acknowledge rises one edge after the bank write, at the edge at which
``ahb_irq`` and a read can first show the result. A fabric reset that takes
effect at that edge or earlier clears a result that no port has shown, so
the core keeps it and sends it again after the reset. A reset that takes
effect later finds the acknowledge already sent, and the core drops the
result as delivered. When the core sees the acknowledge and the fabric's
reset status at the same edge, the acknowledge wins.

Clock range
-----------

The clock range of the specification (Clocks, resets and modes) follows
from the edge counts above, in the same way as the reset lengths below.

A fabric reset that takes effect two edges after a result's bank write
clears the acknowledge one fabric cycle after it rose. The core must sample
that pulse, so ``core_clk`` must be faster than ``fabric_clk``. A slower
core can miss the acknowledge, see only the reset status and send the
result again, although ``ahb_irq`` has already shown it.

A result's round trip, from its request to the next request, takes at most
10 fabric cycles and 8 core cycles: four crossings, each acted on at the
fourth edge at the latest, and the bank write and acknowledge. The input
takes a map of 16 rows, the smallest, in no less than 352 core cycles
(22 cycles a row). The core keeps only the newest result of each camera
pair, so the round trip must fit into that time. With T_f and T_c the
periods of ``fabric_clk`` and ``core_clk``, 10 T_f + 8 T_c must not exceed
352 T_c, which gives T_f <= 34.4 T_c, rounded down to 34 T_c in the range.
With a slower ``fabric_clk`` a result can be replaced in the core by the
next one of its pair before it is sent.

Reset lengths
-------------

Each reset pin passes ``rbd_reset_sync``. Its two asynchronously cleared
flip-flops are followed by two retiming flip-flops, so ``core_reset`` or
``fabric_reset`` rises at the second or third edge after the pin falls and
falls at the fourth or fifth edge after the pin rises (the later edge when
the pin changes inside the setup window of the first). The functional
registers take the reset from the next edge, the third or fourth after the
pin falls, up to and including the edge at which it falls. A pin held low
for L cycles of its clock is therefore seen by the functional registers at
N = floor(L) + 1 edges or more. The clock gates add no cycle: each gate
enable is ORed with the reset, the gate's latch passes it in the low phase,
and the gated registers take the reset at the same edge as the others.
Every control register of the register file and the crossings clears at
the first reset edge.

The register of ``ahb_hreadyout`` adds one edge at the end. It goes low at
the first reset edge, the third after ``fabric_rst_n`` falls, and high at
the edge after the last reset edge, the fifth after the pin rises, so the
first transfer whose address phase follows that edge is served normally.
``ahb_irq`` goes low at the first reset edge too. The pin must stay low for
at least 4 ``fabric_clk`` cycles for ``ahb_hreadyout`` to be low before the
pin rises. After a shorter pulse the pin rises first, and a transfer
presented in the cycle before ``ahb_hreadyout`` falls is taken at the first
reset edge and cut (see the interface description, AHB-Lite).

The binding limit is the handshake. After a reset of one side, the other
side must see the reset status (up to three of its cycles), withdraw its
request or acknowledge (one of its cycles), and that change must cross
(1.0 ns) before the reset side samples its synchronizers again. With T the
period of the reset clock and T' that of the other clock, both within
`Clock range`_, N x T must be greater than 4 T' + 1.0 ns. The table gives
the minimum at 1.0 GHz and 500 MHz.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Bound
     - Minimum pin length
   * - ``core_rst_n``
     - N x 1.0 ns > 4 x 2.0 ns + 1.0 ns, N >= 10, so L >= 9
     - 9 ``core_clk`` cycles (9 ns, 4.5 ``fabric_clk`` cycles)
   * - ``fabric_rst_n``
     - N x 2.0 ns > 4 x 1.0 ns + 1.0 ns, N >= 3, so L >= 2, and
       ``ahb_hreadyout`` low before the pin rises
     - 4 ``fabric_clk`` cycles (8 ns, 8 ``core_clk`` cycles)

A shorter core reset can let the core copy the same holding set twice. A
shorter fabric reset can let a result that was cut by the reset reach its
bank twice. The handshake alone needs 2 cycles of ``fabric_rst_n``, and
the minimum is 4 cycles so that ``ahb_hreadyout`` is low before the pin
rises and no transfer is cut after the reset. Both resets may be asserted together, each at its own
minimum. In scan shift mode the synchronizers are bypassed and the reset
follows its pin.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears ``core_config_valid`` and every kept result. A commit
that is pending, or is made while the core is in reset, stays pending and
crosses after the core leaves reset, and only then is COMMIT_TAKEN set. A
commit that the core copied just before its reset may be reported taken
and still be cleared by the reset. STATUS bit 2 then reads 0, and you
commit again. A result whose request has not reached the fabric before the
core's reset status does is lost. Otherwise it arrives once. The register
file keeps every value.

A fabric reset returns the register file, IRQ_STATUS, MAP_COUNT and the
result banks to their reset values and drops a pending commit. The holding
set is not changed, so the core never copies reset values, and it keeps
the configuration it holds. A result whose acknowledge has not risen when
the reset takes effect (up to the edge after its bank write) stays with the
core. Results that finish while the fabric is in reset are kept, the newest
of each camera pair, and one that replaced an older result of its pair
(including one whose transfer the reset cut) carries the lost mark. They
cross in camera pair order once the fabric is out of reset, and each
reaches its bank once. A result whose acknowledge has risen was shown by
``ahb_irq`` (with RESULT enabled) for at least one cycle, and the reset
clears it with its bank.
