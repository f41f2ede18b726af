Project checks of rbd
=====================

Three of the block's targets are measured by the project's own scripts
rather than by the sign-off command: the lane slice placement, the SLVT
share and the four-state state after reset. This record gives the command
for each, what it printed on a good input and on a deliberately broken
one, and what is still open. You run every command from the repository's
root.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Check
     - Command
     - Environment
   * - Slice placement
     - ``openroad -no_init -exit scripts/check_slices.tcl``
     - ``CHECK_DB`` (default ``build/flow/3_place.odb``),
       ``CHECK_SLICE_FILE`` (default ``build/flow/slices.tsv``)
   * - SLVT share
     - ``openroad -no_init -exit scripts/check_vt.tcl``
     - ``CHECK_DB`` (default ``build/flow/3_place.odb``)
   * - Four-state reset
     - ``scripts/four_state_test``
     - ``FOUR_STATE_BUILD`` (default ``build/checks/four_state``)

The defaults follow ``FLOW_BUILD`` when it is set. Each script prints a
``MISS`` line for every fault, a summary, and a last line with PASS or
FAIL, and it exits with status 1 on any fault or on an input that it
cannot read.

Slice placement
---------------

The slice script writes one line per register (name, lane, x and y in
um, orientation) to ``slices.tsv`` in the flow's build folder.
``check_slices.tcl`` compares each listed register's location,
orientation and fixed status in the database with that line. It then
collects every edge-triggered register under ``u_score`` and ``u_dp`` in
the database and reports each one that the assignment does not list.

No placed database of the full netlist existed when the check was run,
so the test database was made by running ``flow/rbd/slices.tcl`` on a
copy of ``build/flow/1_floorplan.odb`` in ``build/checks/``. On that
database the check printed:

.. code-block:: text

   check_slices: 8336 registers of u_score and u_dp in the database, 8336 assigned
   check_slices: 8336 in place, 0 moved, turned or not fixed, 0 missing from the database, 0 not assigned
   check_slices: PASS

Two broken inputs were made from it. In the first, one register was moved
by 0.432 um in a copy of the database. In the second, one line was
deleted from a copy of the assignment.

.. code-block:: text

   MISS u_score.g_lane\[1\].shifted_q\[21\] (lane 1): at 129.600 41.850 MX firm, assigned 129.168 41.850 MX fixed
   check_slices: 8335 in place, 1 moved, turned or not fixed, 0 missing from the database, 0 not assigned
   check_slices: FAIL

   MISS u_score.g_lane\[3\].score_q\[9\]: register of u_score not in the assignment
   check_slices: 8335 in place, 0 moved, turned or not fixed, 0 missing from the database, 1 not assigned
   check_slices: FAIL

SLVT share
----------

``check_vt.tcl`` counts the standard cells of the database by Vt flavor
(the ``_L``, ``_R`` and ``_SL`` master suffixes). Macros are left out.
Taps, fill and decap cells are counted apart and left out of the share,
because they carry no logic. Tie cells are counted. The limit is 28% of
the counted cells. A master without a known flavor fails the check.

On the floorplan database of the full netlist it printed:

.. code-block:: text

   check_vt: Vt            cells   tap/fill
   check_vt: LVT          137858       6901
   check_vt: RVT               0          0
   check_vt: SLVT              0          0
   check_vt: unknown           0          0
   check_vt: total        137858       6901
   PASS SLVT share: 0 of 137858 cells (0.00%), limit 28.0%

The floorplan holds synthesis's cells only, so this figure says nothing
about the Vt swaps that timing repair makes in placement. For the broken
input every third logic cell of a copy of the floorplan was swapped to its
SLVT master:

.. code-block:: text

   check_vt: SLVT          45952          0
   MISS SLVT share: 45952 of 137858 cells (33.33%), limit 28.0%
   check_vt: FAIL

Four-state reset
----------------

``scripts/four_state_test`` builds ``tests/four_state_tb.sv`` in Icarus
(``-g2012``) with the RTL in the order of ``design.json``, the SRAM
models in ``tb/models/`` and the clock-gate model in
``tests/deadline_cells.v``. Every flip-flop and memory starts at X. Both
reset pins are asserted at time 0. ``fabric_rst_n`` is released after 4
fabric cycles and ``core_rst_n`` after 10 core cycles, the minimum lengths
given under Reset lengths in ``doc/fabric.rst``. From the release on, the
bench samples the control outputs (``disp_tready``, ``bnd_tvalid``,
``bnd_tlast``, ``scan_out``, and ``bnd_tdata`` while ``bnd_tvalid`` is
1) at each falling edge of ``core_clk``, and ``ahb_hreadyout``,
``ahb_hresp`` and ``ahb_irq`` at each falling edge of ``fabric_clk``.
After 100 idle cycles it commits a 16 x 16 configuration over AHB, sends
one map, waits for the 16 boundary beats and the result interrupt, reads
and clears the result, and idles for 200 more cycles.

The first run on the RTL failed, because Icarus 13.0 could not build the
design:

.. code-block:: text

   rtl/rbd_ground.sv:495: assert: ../netmisc.cc:1860: failed assertion packed_dims.size() == 1
   Aborted
   four_state: Icarus could not build the design (exit 134), see build/checks/four_state/compile.log
   FOUR_STATE FAIL

Icarus aborts on an index into a localparam of a packed two-dimensional
type (the reciprocal seed tables of ``rbd_ground.sv`` and ``rbd_fit.sv``)
and rejects whole unpacked arrays assigned in ``always_ff`` and
``always_comb`` (the multiplier operands of ``rbd_fit.sv``). The tables
were flattened to ``logic [767:0]`` indexed with ``[i * 12 +: 12]``, and
the array copies are now written element by element, with no change of
function. The concurrent assertions (``assert property``) of the decision
store, traceback and output stream are not supported by Icarus and are
skipped with ``-gsupported-assertions``, so this test does not evaluate
them; Verilator evaluates them in the testbench.

With the minimum reset lengths (10 core cycles, 4 fabric cycles) the test
now passes on the RTL:

.. code-block:: text

   four_state: core reset for 10 core cycles, fabric reset for 4 fabric cycles, from X
   four_state: both resets released at 10.0 ns, checking the control outputs
   four_state: 100 idle cycles after reset, 0 unknown samples
   four_state: configuration committed at 211.4 ns
   four_state: STATUS 0x00000004 after 3 reads
   four_state: 16 rows sent by core cycle 561
   four_state: 16 boundary beats (1 with tlast), 1 fabric cycles with the result interrupt, by core cycle 1009
   four_state: IRQ_STATUS 0x00000021
   four_state: pair 0 INFO 0x00100001
   four_state: 1215 core-cycle samples checked, 0 unknown
   FOUR_STATE PASS

For the broken input, a copy of ``rtl/rbd_bnd_out.sv`` in
``build/checks/fault/`` drops the reset of the output FIFO's ``count``
when ``FOUR_STATE_FAULT`` is defined. It printed (this run used the two
rewritten files as copies, before they entered the RTL):

.. code-block:: text

   four_state: note: rtl/rbd_bnd_out.sv replaced by build/checks/fault/rbd_bnd_out.sv
   four_state: note: defines -DFOUR_STATE_FAULT
   ERROR: bnd_tvalid is unknown (000000000000000X) at 15.0 ns, core cycle 15
   four_state: 100 idle cycles after reset, 95 unknown samples
   four_state: 0 rows sent by core cycle 20001
   ERROR: expected 16 boundary beats with one tlast
   ERROR: no result interrupt
   FOUR_STATE FAIL with 40202 unknown samples and 3 other errors

Without the define, the same copy passes. The options ``--replace`` and
``--define`` exist for these fault and diagnosis runs only, and every
replacement is printed.

Routed wires in the floorplan check
-----------------------------------

``scripts/check_floorplan.tcl`` has two items for a routed database:
"signal layers" (no signal wire or via above M7) and "NoC signals" (no
signal wire or via landing on M7 inside a NoC band). Both decode each
net's wire with OpenROAD's wire decoder, since this OpenROAD has no
method that lists a wire's shapes. ``tests/cases/bad_routing.tcl`` writes
a copy of a placed database with an M7 wire of ``scan_en`` in the first
band and an M8 wire of ``scan_mode``. On such a copy of run B's placement
(``BAD_SOURCE_DB=build/flow_b/3_place.odb``) the check printed:

.. code-block:: text

   MISS signal layers: 2 routed signal nets, 1 with wires above M7 scan_mode
   MISS NoC signals: 1 signal nets with M7 wires or vias inside the bands scan_en
   check_floorplan: 41 passed, 3 failed

The third miss was the slice item, because that copy had no
``slices.tsv`` beside it. On run E's placed database (``build/flow_e/3_place.odb``) the check
passed all 44 items, these two with no routed net. On run T's routed database
(``final.odb``, see ``runs/route.rst``) the check passed all 44 items, with 182,589 routed
signal nets and none above M7 or on M7 inside a band.

Open items
----------

- On run Z1's routed database and netlist (the ECO of run Z, ``runs/eco.rst``),
  ``make eco-check`` passed the floorplan check (44 items, 174,716 routed
  signal nets, none above M7 or on M7 inside a band), the slice check
  (8,727 of 8,727 in place), the Vt check (SLVT 4.09%, 7,059 of 172,653
  cells), the scan shift of all 16 chains (1,508 to 1,509 flops) and the
  four-state test (1,214 samples, none unknown). The deadline test on the
  routed netlist then stopped in its build: its clock gate model was
  written for LVT only, and the ECO's read gate is ``ICGx1_ASAP7_75t_R``.
  The test now writes that model for each flavor in the netlist, as it
  does the sequential ones, and on run Z1's netlist it gave 215,090 cycles (DEADLINE PASS). On
  the patched RTL ``make eco-deadline eco-four-state`` gave 215,090 cycles
  and 1,214 samples with none unknown.
- The slice, Vt, floorplan, scan shift, four-state and deadline checks
  ran on run Z's routed database and netlist (the RTL of commit 2084ab4,
  ``runs/route.rst``), by ``make check-routed test-deadline
  test-four-state`` in run Z's clone after its views, and all passed:
  8,727 of 8,727 slice registers in place, SLVT 4.05% (6,997 of 172,599
  cells), 44 floorplan items with 174,662 routed signal nets and none
  above M7 or on M7 inside a band, 16 of 16 chains (1,508 to 1,509 flops)
  shifting, 1,214 four-state samples with none unknown (run X had 1,215
  with the test's core reset at 10 cycles, now 9), and 215,090 cycles for the deadline on the routed netlist and
  on the RTL. On run X's routed database, the RTL before commit 2084ab4,
  they had passed too (SLVT 3.39%, 5,925 of 174,997 cells).
- RTL simulation is optimistic about X: an ``if`` on an unknown condition
  takes its ``else`` branch. A reset that is unknown in the first cycles
  can therefore look cleaner here than in a netlist. The gate-level runs
  of the sign-off command start from random states and cover that case.
- The concurrent assertions of the decision store, traceback and output
  stream are not evaluated in this test.
