Runs of rbd
===========

One row per run that decided something. Timing is at SS in func mode with
ideal clocks before the clock tree, estimated parasitics after placement,
5% derates and the specification's uncertainty. Area is the standard-cell
area at synthesis and the design area with the macros after placement.
Each run has its record beside this table. Run E is the first run routed in
detail; its figures after routing come from the sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 10 10 9 10 8 12

   * - Run (netlist, record)
     - Stage reached
     - Instances
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - first synthesis, RTL b3354eb (synthesis.rst)
     - synthesis
     - 137,868
     - +89
     - 0
     - -8.7 ps (inputs)
     - n/a
     - n/a
     - 19,900
   * - placement A, RTL b3354eb (place.rst)
     - placement
     - 153,931
     - -1.8
     - -9.9
     - not timed
     - 0
     - not run
     - 34,908 with macros (58%)
   * - clock tree A, RTL b3354eb (route.rst)
     - clock tree, stopped
     - 153,931
     - -324.9
     - -66,400
     - -137.9 ps
     - n/a
     - not run
     - not recorded
   * - synthesis B, RTL 1917ddf (place.rst)
     - synthesis
     - 138,969
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 19,989
   * - placement B, first, RTL 1917ddf (place.rst)
     - placement
     - 154,123
     - -62.1
     - not recorded
     - not timed
     - 0
     - not run
     - 34,908 with macros (58%)
   * - placement B, rerun with slew margins (place.rst)
     - placement
     - 163,470
     - -43.4
     - -11,409
     - not timed
     - 0
     - not run
     - 35,653 with macros (59%)

   * - placement C, RTL 1917ddf, flow 57041fd (route.rst)
     - placement
     - 162,457
     - -21.7
     - not recorded
     - not timed
     - 0 at global placement
     - not run
     - 35,572 with macros (59%)
   * - clock tree C, clock.tcl feca247 (route.rst)
     - clock tree, repaired
     - 179,287
     - -55.7
     - -2,577
     - -113.0 ps (SS, scan inputs)
     - n/a
     - not run
     - 37,402 with macros (62%)
   * - global route C, no rip-up iteration (route.rst)
     - global route, read only
     - 181,092 (179,287 and 1,805 scan enable buffers)
     - -139.3
     - -45,376
     - -92.4 ps
     - 1,366,282 (14,111 markers in the spine)
     - not run
     - not recorded
   * - placement D, frozen RTL 364314b (route.rst)
     - placement
     - 162,985
     - -20.4
     - not recorded
     - not timed
     - not read
     - not run
     - 35,557 with macros (59%)
   * - clock tree D (route.rst)
     - clock tree, repaired
     - 180,770
     - -34.9
     - -1,497
     - -96.8 ps
     - 1,381,001 at global route, 5 iterations
     - not run
     - 37,444 with macros (62%)
   * - placement E, frozen RTL, slices before global placement, flow 7f3ad0a (route.rst)
     - placement
     - 141,513
     - +1.3
     - 0
     - -12.1 ps at global route read
     - 9,604 at global route, no iteration
     - not run
     - 32,705 with macros (54%)
   * - clock tree E, flow cbb0dea (route.rst)
     - clock tree, repaired
     - 158,285
     - -104.2
     - -6,443
     - -104.9 ps
     - n/a
     - not run
     - 34,510 with macros (57%)
   * - route E, flow f1d35a4 (route.rst, signoff.rst)
     - routed, finished, whole sign-off run
     - 165,606
     - -105.2 (signed off, SS)
     - -26,280
     - -39.1 ps func, -133.2 ps shift removal
     - 0
     - 0 router, drc pass
     - 35,282 with macros (58.6%)
   * - run F, make signoff from a clean clone of 6a0d8e4 (route.rst)
     - global route, stopped at the route gate
     - 169,206
     - -191.9 at global route
     - -79,599
     - -54.4 ps
     - 0
     - not run
     - not recorded
   * - SLVT swap trial on a copy of run F's global route (route.rst)
     - global route, read only
     - 169,206
     - -134.7 (from -161.1)
     - -1,569 (from -53,430)
     - -237.7 ps (delay cells swapped too; the flow leaves them)
     - 0
     - not run
     - not recorded
   * - run H, make signoff from clean clones of abd45d3 and b24f8a8 (route.rst)
     - placement; tree stage failed (RSZ-3009)
     - 144,117 placed
     - +0.7 placed
     - n/a
     - not timed
     - n/a
     - not run
     - not recorded
   * - run I, make signoff from a clean clone of 4a92a5c (route.rst)
     - detailed route; ECO running when recorded
     - 171,425 after global route
     - -168.0 routed, own extraction (-172.6 at global route)
     - -58,453 routed
     - -59.3 ps routed, before the ECO
     - 0
     - 0 router markers
     - not recorded
   * - reset synchronizer on its leaf, copy of run I's placement (route.rst)
     - tree, setup repair and SLVT swap, no hold repair
     - 149,070
     - -108.8
     - -2,974
     - -162.4 ps (reset paths +110 ps or more)
     - n/a
     - n/a
     - not recorded
   * - run J, make signoff from a clean clone of 971e3f8 (route.rst)
     - tree stage (hold repair running when recorded)
     - 144,152 placed
     - -51.0 after the tree's setup repair and SLVT swap (+1.2 placed)
     - -7,359
     - -145.8 ps before hold repair
     - n/a
     - not run
     - not recorded
   * - run K, make signoff from a clean clone of 27abef7 (route.rst, signoff.rst)
     - detailed route, finished without ECO, whole sign-off run
     - 171,162 routed
     - -32.1 (sign-off, SS); -29.5 on the flow's extraction
     - -9,114 (sign-off)
     - -22.9 ps at FF (sign-off)
     - 0
     - 0 router markers; sign-off drc 46 (M9 width)
     - 36,095 with macros (59%) after global-route repair
   * - run M, run L's global route at a7f261c, ECO in make (route.rst, signoff.rst)
     - ECO, finish, views, whole sign-off run
     - 173,977 routed
     - -53.3 (sign-off, SS); -21.9 on the flow's extraction
     - -15,260 (sign-off)
     - -5.3 ps at FF (sign-off)
     - 0
     - 0 router markers; sign-off drc passes
     - 36,094 with macros (59.3%)
   * - run N, run L's placement at 1274e39, split leaves and balanced ports (route.rst, signoff.rst)
     - ECO, finish, views, whole sign-off run (SIGNOFF OPEN)
     - 176,656 routed
     - -48.0 (sign-off, SS); -26.5 on the flow's extraction
     - -13,730 (sign-off)
     - -54.1 ps at SS (sign-off)
     - 0
     - 0 router markers; sign-off drc passes
     - 36,285 with macros (59.6%)
   * - run O, run N's first ECO round at 2bd2b1d, ECO round on the routed wires (route.rst)
     - second ECO round, finish, views; sign-off stopped at lvs (3,135 nets open)
     - 179,787 routed
     - -23.6 on the flow's extraction, open nets without wires
     - -1,104 (flow)
     - -14.3 ps at FF (flow)
     - 0 (incremental)
     - 0 router markers; sign-off lvs 3,135 opens
     - not recorded
   * - run O2, run N's first ECO round at 794dea1, routed ECO round with guides (route.rst, signoff.rst)
     - second ECO round, finish, views, whole sign-off run (SIGNOFF FAIL, clocks on its pending row only)
     - 191,419 routed
     - -79.1 (sign-off, SS); -78.7 on the flow's extraction
     - -9,643 (sign-off)
     - -11.2 ps at FF (sign-off), SS and TT pass
     - 0 (incremental)
     - 0 router markers; sign-off drc and lvs pass
     - not recorded
   * - run O4, run N's first ECO round at 9d7c273, unchanged nets' wires kept (route.rst)
     - routed ECO round, stopped in the detailed route
     - 179,851 before routing
     - -32.5 (estimate)
     - -1,725 (estimate)
     - +12.0 ps (estimate)
     - none (no global route)
     - 2,627,570 router markers at 30% of the first pass
     - not recorded
   * - run O5, run N's first ECO round at c284ffb, hold repair under a setup margin, flavor round (route.rst)
     - routed ECO round, flavor round, finish, views; sign-off stopped after slack (lvs and drc fail)
     - 179,851 routed
     - -25.1 (sign-off, SS); -25.1 on the flow's extraction
     - -948 (sign-off)
     - passes (sign-off)
     - 0 (incremental)
     - 0 router markers; sign-off drc 41,886 V1.M2.EN.2 and 3,053 M3.S.6, lvs 23 wires missing from the GDS
     - not recorded
   * - run O6, run O5's routed round with the flavor round of 8ceb155 (route.rst, signoff.rst)
     - flavor round, finish, views, whole sign-off run (SIGNOFF OPEN)
     - 179,851 routed
     - -25.1 (sign-off, SS); -25.1 on the flow's extraction
     - -948 (sign-off)
     - passes (+4.1 ps at FF, sign-off)
     - 0 (incremental)
     - 0 router markers; sign-off drc and lvs pass
     - 24,379 cells (sign-off)
   * - run P, make signoff in a clean clone of d49e35b (route.rst)
     - detailed route, then ended ahead of the ECO rounds
     - 172,341 at global route
     - -22.7 (global route), as run N
     - -1,111 (global route)
     - -51.9 ps (global route)
     - 0
     - 0 router markers
     - not recorded
   * - run Q, second routed round on run O6 at 8a2572d, 60 um wire-length bound (route.rst)
     - second routed round and flavor round; finish and views stopped
     - 186,053 routed
     - -118.6 routed, -67.8 after the flavor round (flow's extraction)
     - -16,358 (flow's extraction)
     - -1.1 ps
     - 0 (incremental)
     - 0 router markers (17 iterations)
     - not recorded
   * - run R, second routed round on run O6 at 43cb2a0, no wire-length bound (route.rst, signoff.rst)
     - second routed round, flavor round, finish, views, whole sign-off run (SIGNOFF OPEN)
     - 180,258 routed
     - -20.4 (sign-off, SS); -20.3 on the flow's extraction
     - -434 (sign-off)
     - passes (+1.7 ps at FF, sign-off)
     - 0 (incremental)
     - 0 router markers; sign-off drc and lvs pass
     - 24,411 cells (sign-off)
   * - run S, third routed round on run R at 7e1ee8f, slew step on the extraction (route.rst)
     - third routed round, flavor round, finish, views; not signed off
     - 180,374 routed
     - -17.1 (flow's extraction)
     - -308 (flow's extraction)
     - +9.0 ps (flow's extraction)
     - 0 (incremental)
     - 0 router markers
     - not recorded
   * - run T, fourth routed round on run S at a1a6ce5, hold padding and later capture clocks (route.rst, signoff.rst)
     - fourth routed round, flavor round, finish, views, whole sign-off run (slack open, electrical passes)
     - 180,526 routed
     - -8.3 (sign-off, SS); -8.2 on the flow's extraction
     - -58 (sign-off)
     - passes (+5.6 ps at FF, sign-off)
     - 0 (incremental)
     - 0 router markers; sign-off drc and lvs pass
     - 24,433 cells (sign-off)
   * - run V, make signoff in a clean clone, RTL cad1a5d, flow 8ad5a82 (route.rst)
     - second routed round and flavor round; lost in its third round's detailed route with its machine
     - 177,518 routed
     - +0.5 (flow's extraction, after the second routed round); -31.3 at global route
     - 0 (flow's extraction)
     - +4.9 ps (flow's extraction)
     - 0
     - 0 router markers in every detailed route
     - not recorded
   * - run W, make signoff in a clean clone of 11d9306, RTL cad1a5d, one routed round (route.rst, signoff.rst)
     - synthesis to GDS, views and whole sign-off run (slack open, clocks and electrical fail) in one make signoff
     - 174,960 routed
     - -2.8 (sign-off, SS); -2.8 on the flow's extraction; -31.3 at global route
     - -10.9 (sign-off)
     - -6.3 ps at FF on 1 endpoint (sign-off)
     - 0
     - 0 router markers in both detailed routes; sign-off drc and lvs pass
     - 24,090 cells (sign-off)
   * - run X, fix round of 4ae1f31 on run W's 5_5_vt, then make signoff in run W's clone (route.rst, signoff.rst)
     - fix round and its flavor round, finish, views, whole sign-off run (slack open; clocks, electrical and hold pass)
     - 174,997 routed
     - -1.7 (sign-off, SS, 1 endpoint); -1.7 on the flow's extraction
     - -1.7 (sign-off)
     - passes (+0.5 ps at FF, sign-off)
     - 0 (incremental)
     - 0 router markers (104 nets routed); sign-off drc and lvs pass
     - 24,096 cells (sign-off)
   * - run Y, the fix round with sizing alone on run W's 5_5_vt, scratch build folder (route.rst)
     - fix round and its flavor round's first session; no finish, views or sign-off run
     - 174,997 routed
     - +0.6 (flow's extraction)
     - 0 (flow's extraction)
     - +0.6 ps (flow's extraction)
     - 0 (incremental)
     - 0 router markers (135 nets routed)
     - not recorded
   * - run Z, make from a clean clone on the RTL of commit 2084ab4 (route.rst)
     - fix round and its flavor round, finish; sign-off run started
     - 172,599 routed
     - -14.1 (flow's extraction, 31 endpoints, all ``u_decision`` reads of ``g_macro[3]``)
     - -172.9 (flow's extraction)
     - +6.2 ps (flow's extraction)
     - 0 at global route
     - 0 router markers after each detailed route
     - not recorded
   * - run Z1, the configuration-copy ECO on run Z's 5_15_vt (eco.rst, signoff.rst)
     - ECO round and its flavor round, finish, views, whole sign-off runs
     - 172,653 routed
     - +5.3 (sign-off, SS); +5.3 on the flow's extraction
     - 0 (sign-off)
     - passes (+1.3 ps at FF, sign-off)
     - 0 (incremental)
     - 0 router markers (102 nets routed); sign-off routing, drc and lvs pass
     - 23,864 cells (sign-off)
   * - run Z2, make synth finish in a clean clone of 84a247f, then make signoff at 15d621e on its stages (route.rst, eco.rst, signoff.rst)
     - synthesis to GDS of the frozen block, then the ECO, views and whole sign-off run (SIGNOFF PASS)
     - 172,599 frozen, 172,653 after the ECO
     - -14.1 frozen (flow's extraction); +5.3 after the ECO (sign-off, SS)
     - 0 after the ECO (sign-off)
     - passes (+1.3 ps at FF, sign-off)
     - 0 at global route
     - 0 router markers after each detailed route and the ECO's; sign-off routing, drc and lvs pass
     - 23,864 cells (sign-off)
