=============
Design review
=============

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan. They worked concrete cases through it
(ordinary operation, limits, errors and mode changes, and budgets) and
reported only faults they could show. Each row gives the failing case, its
severity, the fix now in the specification, and the testbench run or flow
run that covers it. Rows R11 to R14 are four further cases with their
fixes.

The testbench runs named below passed under ``signoff run signoff/rbd.toml
--only lock,design,bench,coverage`` on commit 364314b (mutants on the same
commit), and the four-state simulation passed on that commit too
(``runs/own_checks.rst``). Rows R18 to R20 are faults that the runs of the
full netlist showed.
The RTL assertions named below are evaluated in every testbench run. The
trial synthesis of ``u_fit`` and the placed timing are recorded in
``runs/synthesis.rst`` and ``runs/place.rst``. Gate-level simulation and
the sign-off clock-domain crossing check ran on placed netlists only
(``runs/random_start.rst``, ``runs/route.rst``), because the block is not
routed yet.

.. list-table::
   :header-rows: 1
   :widths: 5 32 12 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - R1
     - At 1,024 columns with a 20-cycle write delay line, beats 47 to 63 of
       row y are not yet in the decision macros when the traceback of row y
       starts, so a row minimum at column 900 follows row y-16's stale
       decision. At 256 columns all of row y is pending. A line that
       advances only on new beats never stores the last map's final words.
     - wrong function
     - The decision at the minimum column travels with m(y). A traceback
       read returns the newest matching word of the delay line and store
       queue before the macro's word. The line advances every cycle and
       drains at a map's end.
     - minima_late, widths (16, 256 and 1,024 columns), and the flush of
       the last map in every run, against the model
   * - R2
     - Row y+1 overwrites row y-15 before the traceback of row y reads it
       if the traceback waits until row y is stored: the gap is then 6
       cycles for any delay.
     - wrong function
     - A delay of exactly 20 cycles. The traceback starts at m(y), takes
       one step a cycle and ends before row y+1's first store reaches a
       macro.
     - minima_late (boundary in beat 0 of the oldest decision row); RTL
       assertion that no word is overwritten before its traceback read
   * - R3
     - With four whole rows per decision macro, the macro being written is
       busy for 64 of 70 cycles. The traceback of row 17 waits for rows 3
       and 2 in macro 0 until row 18 has overwritten row 2, and the 16-row
       lag breaks.
     - wrong function
     - Beat b of every row in macro b mod 4. Traceback reads have priority
       over stores. One traceback step a cycle is a timing target.
     - widths, with an RTL assertion that every traceback ends within its
       row period; placed timing of the traceback step at SS
   * - R4
     - The kit's fakeram_256x64 model ORs writes into the array and gives X
       while ``ce_in`` is low, so the first traceback read gives an X
       address. fakeram7_64x256 ships only a stub.
     - blocks the testbench
     - Overwrite models of both macros, written for the project and named
       as the macros' simulation models.
     - every testbench run; gate-level simulation on the same models
   * - R5
     - Rows 0 to 2 of a map add the previous map's rows 765 to 767 (another
       camera pair), or power-up contents after reset, from the strip
       ring, and gate-level runs from random memory then disagree. The
       look-ahead read past the last beat wraps to beat 0.
     - wrong function, blocks gate-level simulation
     - Strip reads of rows before the map's first row, and of beats past
       the row's end, return zeros. The DP leaves columns outside the row
       out of the minimum.
     - maps_pairs against the model; gate-level simulation from random and
       all-ones memory
   * - R6
     - With one configuration copy between maps, the fit finishes map k's
       last 17 rows about 400 cycles into map k+1 with map k+1's settings.
       A commit early in a 1,024-row map stalls the next AHB write for
       about 35,800 fabric cycles, and for ever if the source stops or the
       core is held in reset.
     - wrong function, bus deadlock
     - COMMIT copies into a fabric holding set in one cycle. The core takes
       the crossed set at the next map's first beat into a per-map context
       that travels with the rows. A commit while one is pending is refused
       and reported.
     - maps_pairs (settings changed per map); commit_reset (commit in mid
       map and while the core is in reset); ahb_irq (wait states)
   * - R7
     - Rows leave 16 rows late, but d_road exists only for the current input
       row: converting row 384 with row 401's d_road shortens the distance
       by 17% on a flat road with the horizon at row 300. The cost field of
       row y-16 has no stored source.
     - wrong function
     - d_road of every admitted row waits in a queue tagged with its map
       until the row is emitted. The cost field is m(y) of the row whose
       traceback found the column.
     - maps_pairs (curved profile, across a map boundary) against the
       model's beats and results
   * - R8
     - Toggle handshakes misfire when one domain resets alone: a core reset
       after map 1 makes the fabric copy reset-state results and raise a
       spurious interrupt; a fabric reset makes map 1's results arrive
       twice; a fabric reset after a commit makes the core copy width 0
       and rows 0.
     - wrong function
     - Four-phase handshakes in which only a rising request starts a copy.
       Each side drops a pending transfer while the other side's
       synchronized reset status is asserted. Crossed data registers hold
       their value under reset.
     - resets (each reset alone and both, at the minimum length, in every
       cycle of both handshakes, results and interrupts counted once)
   * - R9
     - Clock-gated registers miss the synchronous reset: the interrupt
       enable behind its write-decode gate stays X after reset, so
       ``ahb_irq`` is X, and after a mid-traffic core reset the output
       FIFO pointers keep stale rows.
     - wrong function, fails the four-state check
     - Every clock-gate enable is ORed with its domain's reset, and the
       reset's minimum length counts the gate latency.
     - four-state simulation (Icarus) of every control output after reset;
       resets (core reset with rows queued in the output FIFO)
   * - R10
     - One fit update needs 6L + 10 cycles on its dependent chain: 28 cycles
       with three-stage multipliers, over the 22-cycle row at 256 columns,
       so a 256-column map falls 3,000 to 4,600 cycles behind.
     - blocks the 22-cycle row rate
     - Two-stage 32 x 32 multipliers, a reciprocal by seed table and
       Newton-Raphson, and an update schedule of 22 cycles that forms
       k, theta, P / lambda and g g' / lambda while the reciprocal runs.
     - widths (22 cycles per 256-column row, flush before the next map's
       first boundary row); trial synthesis of u_fit at SS, with its SLVT
       share
   * - R11
     - A decision word leaving the delay line while a traceback read holds
       its macro cannot be written in that cycle; without a place to wait
       it is lost, and a later traceback follows a stale decision.
     - wrong function
     - A store queue of four words per macro. A word waits there and is
       written in the first cycle without a traceback read of its macro,
       and traceback reads search the queue as well as the line.
     - minima_late and widths against the model; RTL assertion that no
       store queue overflows
   * - R12
     - Rows at or above the horizon have d_road at or below 0, or too
       small to convert, and would enter the fit with a reciprocal of a
       non-positive or tiny value.
     - wrong function
     - A row with d_road at most 0 or below FIT_DMIN is a horizon row: its
       beat has the horizon bit and the fit skips it.
     - maps_pairs (horizon inside the map, FIT_DMIN changed per map)
       against the model
   * - R13
     - With one set of result registers, software that reads Y0 after the
       map of pair 0 ends can read PSI to K1 after the next map, of pair 1,
       has arrived, and gets a result mixed from two camera pairs.
     - wrong function
     - One result bank per camera pair, with an overrun bit. Reading INFO
       copies the bank to a snapshot, and Y0 to K1 read the snapshot. A
       result that arrives with an INFO read stays unread.
     - maps_pairs (results of four pairs read in turn); ahb_irq and
       requests (INFO and Y0 reads in the cycle a result arrives, overrun)
   * - R14
     - An asynchronous reset assertion that reaches functional flip-flops
       or clock-gate enables directly is an untimed path, and release or
       assertion near a clock edge leaves registers in mixed states.
     - untimed path, wrong function
     - Each reset passes two asynchronously cleared flip-flops and two
       retiming flip-flops; only the last drives logic and gate enables,
       and every functional flip-flop resets synchronously.
     - resets (each reset at its minimum length, in mid-traffic);
       four-state simulation; clock-domain crossing check at sign-off
       (crossings, passed on run X)
   * - R15
     - A source that stalls inside a narrow row lets the next row start 7
       cycles after the row's last beat, so two row minima come as little
       as B + 6 cycles apart and a traceback starts before the previous
       one has ended (found by the traceback unit's own testbench at 32 to
       240 columns).
     - wrong function
     - The next row's first beat waits max(7, 23 - B) cycles after the
       row's last beat, with B of the row being admitted (for a map's
       first row, the new map's, from the configuration that it takes,
       which holds ``disp_tready`` low for a cycle when it reaches the
       core), so row ends stay at least 22 cycles apart. An RTL assertion
       checks that walks start at least 18 cycles apart.
     - stalls, widths and width_change (a 64-column map after a
       1,024-column one, with its setting crossed early and crossing six
       edges after the wide map's last beat), with that assertion and the
       source's pacing check in every test
   * - R16
     - A traceback read that matches delay-line words by macro and address
       alone picks up row y+1's first words, which share row y-15's slot
       and are already in the line during the walk, or the next map's
       row 0 (found by the traceback unit's own testbench).
     - wrong function
     - A word matches only if it entered the delay line before the row
       minimum that started the walk.
     - minima_late (boundary in beat 0 of the oldest row at 1,024 columns)
   * - R17
     - A fabric reset at the edge after a result's bank write cleared the
       bank after the core had seen the acknowledge, so the result was never
       shown; a write 2 cycles after ``fabric_rst_n`` rose completed with
       no wait state while the register file was still in reset and was
       lost (found by the resets run).
     - wrong function
     - The acknowledge rises one edge after the bank write, and a reset up
       to that edge leaves the result with the core to send again.
       ``ahb_hreadyout`` is low while the fabric reset is in effect, and
       the minimum fabric reset is 4 cycles.
     - resets and requests
   * - R18
     - Every testbench run failed from random start states, on the RTL and
       on the netlist: the reset pins were low from time 0, assertions were
       judged before the first reset, and the sink took a beat that the
       output FIFO showed before reset had acted (found by gate-level
       simulation under the sign-off command).
     - blocks gatesim
     - The bench drops both pins from high, the sink starts after the first
       reset, and the assertions wait for it.
     - every run, from seeds 1 to 3 and all ones (``runs/random_start.rst``)
   * - R19
     - The core reset's last retiming register, on a delayed leaf of the
       ungated tree, launched 0.5 ns after the clock pins of the gates it
       enables, and the SRAM clock pins overloaded their leaves (clock tree
       of the full netlist).
     - misses timing
     - The register is clocked from the root of the tree, and each SRAM
       clock pin has its own buffer fed from above the leaf.
     - clock tree trials and run C (``runs/route.rst``)
   * - R20
     - Lane registers fixed at their sites after global placement pulled
       their logic across the lanes, and the spine overflowed in global
       routing (8,532 nets across the worst lane cut against 1,123); the
       scan enable reached routing unbuffered on 24,094 pins.
     - blocks routing
     - The slices are fixed before global placement, and the global route
       step buffers ``scan_en`` with its case analysis lifted.
     - run C global route; run E (``runs/route.rst``)
