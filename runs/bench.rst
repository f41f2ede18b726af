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
