Synthesis of rbd
================

This record covers the first synthesis of the full RTL (commit b3354eb)
and a timing check of its netlist before placement. You rebuild the
netlist with ``make synth``, which runs ``yosys -c flow/synth.tcl`` from
the project root and writes ``build/synth/rbd.v``, the cell report
``build/synth/rbd.cells.rpt`` and the list of synchronizer flops
``build/synth/rbd.sync_flops``. The run took 2 min 45 s on one thread and
2.2 GB of memory, about half of it in ABC.

Netlist
-------

The design is read flat by ``read_slang``, its adders get Kogge-Stone
carry logic, and ABC maps it with the ORFS script that maps for delay,
against the LVT Liberty at the SS corner.
Every flop is an ``SDFHx1`` with SE on ``scan_en`` and SI tied low, and
keeps its register's name (``u_score.g_lane[5].quad_sum_q[18]``, for
example). The cell report gives:

.. code-block:: text

   137868 3.17E+04 cells
    23598  8.6E+03   SDFHx1_ASAP7_75t_L
        4    1.516   DFFASRHQNx1_ASAP7_75t_L
      495  129.908   ICGx1_ASAP7_75t_L
    20181  882.717   INVx1_ASAP7_75t_L
     6799  495.647   BUFx2_ASAP7_75t_L
        6  9.1E+03   fakeram7_64x256
        4 2.75E+03   fakeram_256x64
   Chip area for module '\rbd': 31748.733380
     of which used for sequential elements: 8602.987320 (27.10%)

===========================================  ===========================
item                                         result
===========================================  ===========================
instances, with the 10 macros                137,868
instances without buffers and tie cells      130,889 (limit 150,000)
scan flops (SDFHx1)                          23,598
asynchronous flops (reset synchronizers)     4
clock gates (ICGx1)                          495
standard-cell area                           19,900 um2
macro area                                   11,849 um2
Vt mix                                       100% LVT, no RVT or SLVT
===========================================  ===========================

The count is 2.8 times the planned 50,000 instances and the cell area
3.2 times the planned 6,300 um2. The flops alone are twice the plan's
11,200. The LVT cells already meet the clocks before placement (see
below), so no RVT or SLVT library was given to ABC. About one inverter
per flop remains, because ``SDFHx1`` has only an inverting output.

Area by unit
------------

Flops carry their unit's name, and mapped gates do not. Each gate was
therefore counted to the first unit whose register, clock gate or macro
inputs it reaches backwards, so the gate counts are estimates. Macro area
is left out.

=============  ======  ========  ===========
unit           flops   cells     area (um2)
=============  ======  ========  ===========
u_fit          2,559   37,809    4,694
u_score        5,083   27,786    4,157
u_dp           3,253   22,262    3,034
u_ground       2,555   15,639    2,208
u_decision     2,165   8,036     1,299
u_ahb          1,828   6,471     1,106
u_cdc          2,168   4,814     940
u_disp_in      1,769   4,686     860
u_bnd_out      1,503   4,239     794
u_residual     256     2,314     322
u_profile      152     2,246     258
u_traceback    285     1,297     193
other          26      259       25
=============  ======  ========  ===========

Timing before placement
-----------------------

OpenSTA read the netlist with the LVT SS Liberty and each SDC in its own
session, with ideal clocks and no wires. In functional mode
``check_setup`` printed nothing, and the worst paths per group were:

.. code-block:: text

   max_delay/setup group core_clk
   u_residual.g_lane[5].residual_q[10]/D (SDFHx1_ASAP7_75t_L)  938.93  849.77   89.15 (MET)
   max_delay/setup group fabric_clk
   u_cdc.u_hold_gate.u_cell/ENA (ICGx1_ASAP7_75t_L) 1899.30  956.10  943.20 (MET)
   max_delay/setup group path delay
   u_cdc.result_data[144]/D (SDFHx1_ASAP7_75t_L)  963.62   98.41  865.21 (MET)
   min_delay/hold group core_clk
   u_disp_in.input_data_q[0]/D (SDFHx1_ASAP7_75t_L)    9.85    1.12   -8.74 (VIOLATED)

The worst setup slack of each unit in functional mode was:

=============  ===============  =============================================
unit           slack (ps)       endpoint
=============  ===============  =============================================
u_residual     89               ``g_lane[5].residual_q[10]``, from ``u_profile.road_q``
u_decision     103              ``queue_match[2][3]``, from a decision macro read
u_fit          116              ``error[1]``, from ``prediction[2]``
u_profile      123              ``road_q[10]``
u_bnd_out      130              ``count[4]``
u_ground       133              ``stage_rows[105]``, from ``forward_invert``
u_dp           135              ``g_lane[6].side_q[9]``, from lane 7's ``cost_previous_q``
u_disp_in      162              ``row_q[9]``
u_score        272              ``g_lane[5].quad_sum_q[18]``
u_traceback    273              ``history[0][4]``
=============  ===============  =============================================

In all, 1,496 endpoints lie within 200 ps of the core period, and 509
within 150 ps. Wires and the clock tree are not in these figures, so the
margin is thin. The residual path starts at one ``u_profile.road_q`` bit
that drives all 16 lanes through a fanout of 49, and then takes 24 gate
levels of subtraction and saturation. The decision path takes 19 levels
after the macro's clock-to-output time.

The only hold miss is at the input ports, with a minimum input delay of 0
and no hold buffers yet. In shift mode the other groups meet, and the
removal check of ``u_core_reset.release_meta`` misses by 27 ps. OpenSTA
also reported 16,471 unconstrained endpoints in shift mode: every flop
behind a clock gate, because OpenSTA passes no edge through an ICG whose
SE is held at 1. These paths were not timed here.

Both SDCs were also read by ``signoff run signoff/rbd.toml --early
build/synth/rbd.v``, which timed the gated flops in shift mode as well:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 92 s
   PASS  constrained  19 of 19 items passed, 92 s
   PASS  sdc          23 of 23 items passed, 93 s
   figures: timed_endpoints=51952 exceptions=14 excepted_endpoints=3168 max_delays_ns=1

ABC scripts compared
--------------------

Three other mappings of the RTL as it stood shortly before commit b3354eb
were timed the same way in
functional mode. The ORFS delay-mapping script with Kogge-Stone carry
logic was kept.

=========================================  ========  ===============  =====================
mapping                                    cells     core_clk slack   endpoints under 200 ps
=========================================  ========  ===============  =====================
ORFS delay script, Kogge-Stone (kept)      138,512   +49 ps           727
ORFS delay script, Brent-Kung              130,425   +71 ps           1,554
ORFS speed script, Kogge-Stone             127,533   -165 ps          not counted
Yosys default script, 1,000 ps target      121,448   -103 ps          not counted
=========================================  ========  ===============  =====================

Not checked
-----------

The netlist was not simulated, and no equivalence check was run. The
per-unit gate counts are estimates. Shift-mode paths behind clock gates
were not timed by OpenSTA.
