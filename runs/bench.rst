Testbench, coverage and mutants of rbd
======================================

The testbench was run by ``signoff run signoff/rbd.toml --only
lock,design,bench,coverage,mutants -j 4`` on the RTL of commit cb2f9e2 with
the bench of commit d373d2c, and again without coverage by ``make
test-function`` (``-j 6``) on commit d373d2c. Both printed the same bench
and mutant verdicts:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 79 s
   PASS  mutants      2 of 2 items passed, 496 s
   figures: bench_row_cycles=70 bench_row_cycles_16=22 bench_row_cycles_256=22 bench_row_cycles_1024=70

The 12 runs together take 6.5 s of simulation. Coverage reached 100% of
lines (1,435 of 1,435) and 99.8% of branches (477 of 478); on the frozen
RTL of commit 364314b it is 1,347 of 1,347 lines and 461 of 462 branches
(``random_start.rst``), with the same branch missed. The branch not
reached is the hold branch at ``rtl/rbd_disp_in.sv`` line 284, whose
register's clock gate opens only for reset, context allocation or an
error mark, so the branch runs only while ``scan_en`` forces the gate
open. It has no exclusion.

Mutants
-------

On the RTL of commit 364314b the mutants check caught 27 of 30 over all
modules (2 more were proved equivalent and replaced, and mutant 3, the
reset value of ``item_tag``, was set aside by the check's own rule and
redrawn) and 15 of 20 in control logic (3 more proved). The survivors,
with the reason found for each; none of the reasons is a proof unless it
says so:

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Mutant
     - Place
     - Why it survives
   * - 8
     - ``rbd_score.sv`` line 244, bit 19 of ``offset`` in ``offset < 0``
     - A signed compare with 0 reads only the sign bit; the prover did
       not finish in its time.
   * - 15, 99, 107
     - clock-gate test pin and stage enables of the scorer
     - Power-saving enables: the stage loads every cycle, and the next
       stage takes its output only with its valid bit.
   * - 19
     - ``rbd_ground.sv`` line 536, ``a_column[7]`` inverted
     - The hold path feeds the inverted bit back, so it flips on every
       held cycle and the reader samples it after an even number.
   * - 106
     - ``rbd_decision.sv`` line 59, delay-line valid bits without reset
     - Stale words drain into the macros within 20 cycles, and every row
       that a later traceback reads is written again first.
   * - 110
     - ``rbd_ground.sv`` line 539, ``b_horizon`` stuck at 1 in ``if (pop)``
     - The value is held only while no row is popped, and then unused.
   * - 112
     - ``rbd_decision.sv`` line 204, reset value of ``queue_valid`` bit 0
     - Puts the store-queue pointers out of step once after a reset,
       which can rewrite a few old words; no run found a traceback that
       reads such a word.

On the RTL of commit cad1a5d (the configuration staged ahead of the
contexts in ``u_disp_in``) the mutants check, run with
``signoff run signoff/rbd.toml --only lock,design,bench,coverage,mutants``,
caught 27 of 30 over all modules (2 proved equivalent, 1 set aside by
rule and redrawn) and 16 of 20 in control logic (2 proved): 90% and 80%.
The numbering follows the netlist, so it differs from the table above.
The survivors:

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Mutant
     - Place
     - Why it survives
   * - 8, 15, 19
     - as mutants 8, 15 and 19 above
     - As above.
   * - 100, 109
     - ``rbd_score.sv`` line 81, stage enables of the scorer stuck at 1
     - As mutants 99 and 107 above: the stage then loads every cycle, and
       the next stage takes its output only with its valid bit.
   * - 107
     - ``rbd_reset_sync.sv`` line 44, ``scan_mode`` stuck at 1 in the core
       reset's bypass
     - The core reset then follows the pin without the synchronizer's
       stages, so it rises and falls two cycles earlier; the bench holds
       the pin low for the specification's reset length (``reset_all`` in
       ``tb/rbd_tb.sv``) and starts traffic after it. Not proved.
   * - 108
     - ``rbd_decision.sv`` line 59, reset of the delay-line valid bits
       stuck off
     - As mutant 106 above: stale words drain into the macros within 20
       cycles, and every row that a later traceback reads is written
       again first. Not proved.

The tests that catch mutants 0 and 1 depend on the current timing of the
traceback (a wandering boundary seed, the sink stopped after 25 beats), so
the mutants check is rerun whenever that timing changes. Runs from random
start states, on the RTL and on the synthesized netlist, are recorded in
``random_start.rst`` with that change's coverage and mutant figures.

Row pacing at a map change, and disp_tready in reset
-----------------------------------------------------

Two tests and two port-level checks came with the RTL change of commit
2084ab4. The source checks at every row's first beat, in every test, that
at least max(7, 23 - B) cycles have passed since the last beat of the row
before, with B of the new row (for a map's first row, from the width of
the configuration that the map takes), and at least max(B + 6, 22) since
that row's first beat, with B of that row. A core reset clears the
source's history. The reset check now expects ``disp_tready`` and
``bnd_tvalid`` low from the second ``core_clk`` edge after ``core_rst_n``
falls, and reports a beat taken there.

``width_change`` runs a 1,024-column map of 32 rows with penalty 1 whose
boundary moves from column 26 to 22 at row 15 (the model gives
c(15) = 26 and c(16) = 24), and then a 64-column map whose setting is
committed while the first map runs. ``resets`` gains a tenth map: a core
reset of the minimum length falls 0.2 ns after an edge inside row 3 of a
1,024-column map, with a beat offered in every cycle, and at most two
beats may be taken after the fall. The same map then runs whole.

The bench of these commits on the RTL before commit 2084ab4 (commit
3bbcd9d), with the core reset at 10 cycles:

.. code-block:: text

   ERROR: beat 2048, first of a 4-beat row, taken 7 cycles after the last beat of the row before, at least 19 due (cycle 2340)
   %Error: rbd_decision.sv:416: Assertion failed in rbd_tb.dut.u_decision
   ERROR: disp_tready high 2 edges after core_rst_n fell, 0 after it rose, ...
   ERROR: 3 beats taken after core_rst_n fell inside a row, at most 2 due
   maps_pairs: beat 208, first of a 3-beat row, taken 15 cycles after ..., at least 20 due
   commit_reset: beat 96, ... taken 19 cycles ..., at least 20 due

With assertions off (a Verilator build outside the sign-off command), the
wrong column shows in the boundary compare: ``boundary beat 15 is
000000003c187d7d, expected 000000003c1a7d7d (row 15 column 24, expected
row 15 column 26)``. The spacing rule, which the old RTL kept, was seen to
fail on a changed ready threshold in a scratch copy of the RTL (``beat 16,
first of a row, taken 10 cycles after the first beat of the 1-beat row
before, at least 22 due``), and the ``bnd_tvalid`` part of the reset check
on a copy without its reset gating.

On the RTL of commit 2084ab4 the bench passes (16 of 16 items), and
``width_change`` takes the second map's first beat 19 cycles after the
first map's last beat. With the core reset at 10 cycles, ``lock,design,
bench,coverage`` passed with 100% of lines (1,355 of 1,355) and of
branches (468 of 468), and the mutants caught 27 of 30 (90%) and 16 of 20
in control logic (80%), with the same survivors as before (8, 15, 19, 100,
107, 108 and 109). With the core reset at the specification's minimum of
9 cycles, ``--only lock,design,bench -j 4`` passed (16 of 16 items, 72 s)
and the four-state test passed; coverage and mutants at 9 cycles come
from the next whole sign-off run.

The sign-off command takes at most 12 bench runs, so ``width_change``
replaces ``smoke`` in ``design.json``. The smoke case and test remain,
and ``smoke`` stays the bench's default test. A mutant run with and
without ``smoke`` caught the same mutants.

Not checked: that ``disp_tready`` is high in every cycle that no rule
holds it low (only the row-period figures bear on it), and the pacing
across a core reset. The reset checks assume that the pin moves away from
clock edges, as the bench always moves it.

Configuration copy at a map start
---------------------------------

The ECO's patch (``eco/config_copy.patch``) extends ``width_change``. After
its first check (map 1's setting crossed during map 0, map 1 offered from
the cycle after map 0's last beat at edge L) the run restarts from both
resets, has the core copy map 1's set (64 columns, B = 4) at L + 6, and
offers map 1 from the cycle after L + 6, then, after a second commit, from
the cycle after L. It measures the copy edge from ``disp_tready`` after a
first commit with the core idle and fails if the copy, the COMMIT edge or
map 0's last beat is not where it aims. It reuses the width_change case
and reads only the ports.

On the frozen RTL (commit 2084ab4) the first check gives 19 cycles and
the first copy round 7, where 19 are due:

.. code-block:: text

   ERROR: beat 2048, first of a 4-beat row, taken 7 cycles after the last beat of the row before, at least 19 due (cycle 5892)
   commit_pacing: map 1's first beat taken 7 cycles after map 0's last beat, at least 19 due
   [5915000] %Error: rbd_decision.sv:416: Assertion failed in rbd_tb.dut.u_decision: 'assert' failed.

The assertion stops the run before the second round. The same two rounds,
run on the frozen RTL as a test of their own with Verilator's error limit
raised, both gave 7 cycles, and map 0's boundary beat of row 15 came out
at column 24 where 26 is due. On
the RTL with the patch all three gaps are 19 and the run passes in 1.0 s
(10,307 core cycles). ``make eco-function`` (``signoff run
signoff/rbd_eco.toml --only lock,design,bench,coverage,mutants -j 4`` on
the patched copy) passed: bench 16 of 16 items, 100% of lines (1,356 of
1,356) and branches (468 of 468), mutants 90% and 80% with the same
survivors (8, 15, 19, 100, 107, 108 and 109). The deadline test (215,090
cycles) and the four-state simulation (1,214 samples, 0 unknown) pass on
the patched RTL (``make eco-deadline eco-four-state``).

The round that offers map 1 from the cycle after L has run only on the
patched RTL to its end. The run's last line counts only the second part's
four results; the first part's results and beats are checked before the
restart.

Transfers cut by a fabric reset
-------------------------------

A fault that sets ``read_wait`` to 1 in reset (``rtl/rbd_ahb.sv`` line
117) passed every test. With it, the gate of ``ahb_hrdata`` opens at the
first edge after the register file's reset ends, and ``ahb_hrdata`` loads
the register at the captured address, which has no reset. Every read in
the bench after a reset was taken after that edge and reloaded
``ahb_hrdata``, so the fault showed only in a read that the reset cuts,
which no test made. The interface says that such a read returns 0 and
that such a write has no effect.

``test_resets`` now cuts three transfers after the fabric reset in map 3,
each with a reset pulse of its own (4 ``fabric_clk`` cycles, the pin
moved 0.2 ns after an edge): a read of ID taken at the second edge after
the fall, so still in its wait state at the third, a read of ID taken at
the third edge, and a write of FIT_K1 (0x11223344) taken at the third
edge. Each data phase must end at the sixth edge after the rise, each
read must return 0, and FIT_K1 must read back its reset value 0x00400000.
The bench's AHB master (``tb/rbd_tb_ahb.sv``) serves these stalls as it
is (at most 7 wait states).

The bench was run on copies of the RTL with one line of ``rbd_ahb.sv``
changed (``signoff run --only design,bench -j 4``, a copy of
``signoff/rbd.toml`` pointing at the copy):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Fault
     - Bench before
     - Bench with the cut transfers
   * - line 117, ``read_wait <= 1'b1``
     - passes, 16 of 16
     - fails, ``resets`` only (2 errors)
   * - line 116, ``write_active <= 1'b1``
     - fails, ``resets`` (16 errors, the commit sweep after a fabric reset)
     - fails, ``resets`` (17 errors)
   * - line 118, ``ahb_hreadyout <= 1'b1``
     - fails, all 12 runs
     - fails, all 12 runs

.. code-block:: text

   ERROR: read of ID taken 2 edges after fabric_rst_n fell returned 0x52424431, expected 0 (core cycle 3025)
   ERROR: read of ID taken 3 edges after fabric_rst_n fell returned 0x52424431, expected 0 (core cycle 3047)
   BENCH FAIL resets with 2 errors

On the RTL as it is, the frozen bench (``signoff run signoff/rbd.toml
--only lock,design,bench -j 4``) passes 16 of 16 items, and ``make
eco-function SIGNOFF_JOBS=4`` on the patched copy, with the patch applied
without offset or fuzz, passed in 12 minutes 22 seconds:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 107 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  mutants      2 of 2 items passed, 739 s
   figures: bench_row_cycles=70 bench_row_cycles_16=22 bench_row_cycles_256=22 bench_row_cycles_1024=70

Coverage stays at 100% of lines (1,356 of 1,356) and branches (468 of
468), and the sign-off mutants at 90% (27 of 30) and 80% (16 of 20), with
the same survivors. The 12 runs take 6.9 s of simulation against the
limit of 40 s. The gate-level simulations of the sign-off run were not
run on this bench.

Still not checked: a transfer whose data phase ends at the third edge
after the fall (the interface does not say whether it counts as in
progress at that edge), the reset pulse shorter than 4 cycles, a pin that
changes inside the setup window of an edge, and ``ahb_hrdata`` outside a
data phase, which the interface leaves open.
