Testbench from random start states
==================================

Gate-level simulation under ``signoff run`` starts every testbench run on
the netlists from three random states (``+verilator+rand+reset+2`` with
seeds 1 to 3) and from all ones (``+verilator+rand+reset+1``). On the
synthesized netlist of the previous RTL every run failed from seeds 1 and 2,
and the RTL bench failed in the same way from random state:

.. code-block:: text

   ERROR: ahb_hreadyout high 3 edges after fabric_rst_n fell, 0 after it rose
   [1000] %Error: rbd_decision.sv:410: Assertion failed in rbd_tb.dut.u_decision: 'assert' failed.
   ERROR: boundary beat 0 is 0 00000fc24c67dadc, expected 0 0000008000157da6 (row 147 column 103, expected row 0 column 21)

Causes
------

All three failures were in the testbench, not in the design's reset.

The bench held both reset pins low from time 0. A pin that never falls
gives the synchronizer's asynchronous clear no edge in Verilator, so the
clear waited for the first clock edge and the reset reached the functional
registers one edge later than the specification allows. From seed 1,
``ahb_hreadyout`` was still at its random value at the third fabric edge.
The bench now starts with both pins high and drops them in ``reset_all``,
so the clear acts when the pin falls, as in silicon.

The RTL assertions were disabled only while ``reset`` was high. Before the
first reset the state is random, and at 1 ns the decision store counted two
matching words from random valid bits. Each unit with assertions now keeps
a ``reset_done`` flag (a two-state variable, 0 at time 0, which synthesis
removes) and judges only after it is set.

The boundary sink drove ``bnd_tready`` high from time 0 and scored a beat
that the output FIFO presented from its random state before the reset had
acted. Every later beat was then one place late. The sink now holds
``bnd_tready`` low and scores nothing until the first reset has ended, and
the AHB wait-state check likewise starts at the first fabric reset.

Registers that synthesis removes
--------------------------------

Synthesis turned some multiplier registers into constants or merged them,
so the RTL held random values that the netlist did not have. Bits 0, 1, 3,
5 and 7 of the carry row of every multiplier of ``u_fit`` and ``u_ground``
are always 0 (proved with ``sat -prove`` on the multiplier function), and
are no longer registered. Multipliers M1 to M3 of ``u_fit`` always round
alike, so they now share one shift register in each stage. Bits 64 and 65
of each stage, which no later logic reads, are still registered in the RTL
and removed by synthesis.

Results
-------

The matrix runs every bench run of ``design.json`` from a zero start,
from seeds 1 to 3 with ``+verilator+rand+reset+2`` and from all ones with
``+verilator+rand+reset+1``. The netlist is ``build/synth/rbd.v`` from
``SYNTH_OUT=build/synth yosys -c flow/synth.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Runs
     - Before
     - After
   * - RTL, 12 runs from each of 5 starts
     - 24 of 60 pass (zero and ones)
     - 60 of 60 pass
   * - RTL, 12 runs from seeds 4 to 13
     - not run
     - 120 of 120 pass
   * - synthesized netlist, ``signoff`` gatesim (4 starts)
     - 24 of 48 pass (seed 3 and ones)
     - 48 of 48 pass
   * - synthesized netlist, zero start
     - not run
     - 12 of 12 pass
   * - previous netlist with the new testbench, 5 starts
     - 24 of 60 pass (zero and ones)
     - 60 of 60 pass

To check that the testbench still finds a control register that a reset
leaves random, the reset of the output FIFO's ``count`` was removed in a
copy of ``rbd_bnd_out.sv``. All 48 runs from random and all-ones starts
then failed, for example with ``bnd_tvalid high 10 edges after core_rst_n
fell, 5 after it rose, before a new map entered``.

These runs were made on the RTL with the changes above alone, before the
shared multiplier package (``rtl/rbd_math_pkg.sv``) was merged in. On the
merged RTL of commit 364314b, ``signoff run signoff/rbd.toml --only
lock,design,bench,coverage`` and then ``--only mutants`` gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 89 s
   PASS  coverage     3 of 3 items passed, 93 s
   PASS  mutants      2 of 2 items passed, 610 s

The netlist of the merged RTL has not yet been simulated at gate level.

On the merged RTL coverage is 100% of lines (1,347 of 1,347) and 99.8% of
branches (461 of 462, the same hold branch of ``rbd_disp_in.sv`` as
before). The mutants check caught 27 of 30 over all modules and 15 of 20
in control logic. The survivors are those of ``bench.rst``; mutant 3 is now
set aside by the check's rule.

No routed database exists yet, so the gatesim check fails on its
``final`` item, and the ``rtl`` check, which compares the final netlist
with the RTL from random states, has not been run again.
