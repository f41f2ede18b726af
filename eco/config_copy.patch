ECO change of the frozen block: rbd_disp_in holds ready_q low, before a map's first beat, in the
cycle in which the core copies a committed configuration, and width_change also checks a copy that
reaches the core six edges after the wide map's last beat. Apply with patch -p1 to a copy of rtl/ and tb/.

diff --git a/rtl/rbd.sv b/rtl/rbd.sv
index aa4016c..a4d9255 100644
--- a/rtl/rbd.sv
+++ b/rtl/rbd.sv
@@ -89,6 +89,7 @@ module rbd
   // configuration crossed to the core
   logic [CFG_BITS-1:0] core_config;
   logic                core_config_valid;
+  logic                core_config_copy;
 
   // decision words of each beat
   logic                decision_valid;
@@ -201,6 +202,7 @@ module rbd
     .disp_tid            (disp_tid),
     .core_config         (core_config),
     .core_config_valid   (core_config_valid),
+    .core_config_copy    (core_config_copy),
     .boundary_accepted   (boundary_accepted),
     .fit_item_taken      (fit_item_taken),
     .context_release     (context_release),
@@ -567,6 +569,7 @@ module rbd
     .result_data       (result_data),
     .core_config       (core_config),
     .core_config_valid (core_config_valid),
+    .core_config_copy  (core_config_copy),
     .result_valid      (result_valid),
     .result            (result)
   );
diff --git a/rtl/rbd_cdc.sv b/rtl/rbd_cdc.sv
index 054eacd..f93b2b6 100644
--- a/rtl/rbd_cdc.sv
+++ b/rtl/rbd_cdc.sv
@@ -21,6 +21,7 @@ module rbd_cdc
   // core side
   output logic [CFG_BITS-1:0] core_config,
   output logic                core_config_valid,
+  output logic                core_config_copy,
   input  logic                result_valid,
   input  logic [RES_BITS-1:0] result
 );
@@ -137,6 +138,7 @@ module rbd_cdc
   );
 
   assign config_copy = config_request_seen & ~config_acknowledge & fabric_active_seen & ~core_reset;
+  assign core_config_copy = config_copy;
 
   // Copy the holding set on a rising request only. The enable leaves the
   // reset out, so that the crossed set never samples a moving holding set.
diff --git a/rtl/rbd_disp_in.sv b/rtl/rbd_disp_in.sv
index 7857509..5a30b81 100644
--- a/rtl/rbd_disp_in.sv
+++ b/rtl/rbd_disp_in.sv
@@ -17,6 +17,7 @@ module rbd_disp_in
   // committed configuration
   input  logic [CFG_BITS-1:0] core_config,
   input  logic                core_config_valid,
+  input  logic                core_config_copy,
 
   // credits and context release
   input  logic                boundary_accepted,
@@ -411,7 +412,11 @@ module rbd_disp_in
     end else if (open_q) begin
       ready_if_idle = admit_row & (since_first_q >= 5'd21) & (since_last_q >= row_gap_q);
     end else begin
-      ready_if_idle = admit_map & ~context_busy_q[next_tag_q] & (since_first_q >= 5'd21) & (since_last_q >= config_gap);
+      // core_config_copy loads core_config at this edge, so the gap checked
+      // here would be of the configuration that the map does not take: wait
+      // a cycle and check it against the new one.
+      ready_if_idle = admit_map & ~core_config_copy & ~context_busy_q[next_tag_q] & (since_first_q >= 5'd21)
+                      & (since_last_q >= config_gap);
     end
   end
 
diff --git a/tb/rbd_tb.sv b/tb/rbd_tb.sv
index 2de72c3..2aa61c0 100644
--- a/tb/rbd_tb.sv
+++ b/tb/rbd_tb.sv
@@ -451,8 +451,8 @@ module rbd_tb;
     write(IRQ_ENABLE, 32'h3f);
   endtask
 
-  // final checks and verdict
-  task automatic end_test(input int results_expected);
+  // check that every result and boundary beat has come, and nothing more
+  task automatic check_finished(input int results_expected);
     logic [31:0] count;
     wait_core(300);
     service();
@@ -461,6 +461,11 @@ module rbd_tb;
       fail($sformatf("%0d map results checked, expected %0d", results_checked, results_expected));
     if (u_sink.next != u_sink.limit)
       fail($sformatf("%0d of %0d boundary beats received", u_sink.next, u_sink.limit));
+  endtask
+
+  // final checks and verdict
+  task automatic end_test(input int results_expected);
+    check_finished(results_expected);
     errors += u_source.errors + u_sink.errors + u_ahb.errors + u_checks.errors;
     $display("%s: %0d boundary beats, %0d results, %0d AHB transfers, %0d core cycles",
              test, u_sink.received, results_checked, u_ahb.transfers, core_cycle);
diff --git a/tb/rbd_tb_tests.svh b/tb/rbd_tb_tests.svh
index 007c737..f4126e9 100644
--- a/tb/rbd_tb_tests.svh
+++ b/tb/rbd_tb_tests.svh
@@ -85,7 +85,167 @@
     finish_maps(maps - 1);
     gap = u_source.accept_cycle[map_first_beat[1]] - u_source.accept_cycle[map_first_beat[1] - 1];
     $display("width_change: map 1's first beat taken %0d cycles after map 0's last beat", gap);
-    end_test(maps);
+    check_finished(maps);
+
+    // copy at L + 6
+    commit_pacing();
+    end_test(4);
+  endtask
+
+  // ------------------------------------------------------------------
+  // a commit that reaches the core six cycles after a map's last beat
+  // ------------------------------------------------------------------
+
+  // Run a COMMIT at once, or so that it takes effect at a given fabric edge, and give that edge, the core cycle
+  // just after it and the fabric edge that set COMMIT_TAKEN.
+  task automatic timed_commit(input longint at_edge, output longint write_edge, output longint write_cycle,
+                              output longint taken_edge);
+    u_ahb.add(1'b1, 1'b1, CTRL, 32'h1);
+    fork
+      begin
+        if (at_edge > 0)
+          run_at(at_edge);
+        else
+          u_ahb.run();
+        write_cycle = longint'(core_cycle);
+      end
+      wait_irq(taken_edge);
+    join
+    write_edge = u_ahb.list_edge[0];
+  endtask
+
+  // Map 0 runs with map 1's set written meanwhile, and the COMMIT is placed so that the core copies that set at
+  // edge L + 6, L being the edge that takes map 0's last beat. Map 1 is offered from the cycle after L + 6, or
+  // from the cycle after L with offer_early.
+  task automatic commit_pacing_round(input bit offer_early, input longint offset, input longint copy_delay,
+                                     input longint taken_delay);
+    int beats_first;
+    int beats_second;
+    int gap_due;
+    int span;
+    int last_row_first;
+    longint last_edge;
+    longint at_edge;
+    longint write_edge;
+    longint write_cycle;
+    longint taken_edge;
+    longint gap;
+    string offer;
+    beats_first = map_width[0] / 16;
+    beats_second = map_width[1] / 16;
+    gap_due = 23 - beats_second > 7 ? 23 - beats_second : 7;
+    u_source.restart(map_first_beat[0]);
+    u_sink.expect_from(map_first_bnd[0], map_bnd[0] + map_bnd[1]);
+    result_next = 0;
+
+    // The COMMIT can only take effect at a fabric edge, which comes after every second core edge, so start map 0
+    // in a cycle that puts a fabric edge just after edge L + 1. The span counts max(B + 6, 22) cycles a row, and
+    // the edge actually reached is checked below.
+    span = (map_rows[0] - 1) * (beats_first + 6 > 22 ? beats_first + 6 : 22) + beats_first;
+    wait_core(1);
+    if (((longint'(core_cycle) + span - offset) & 1) != 0)
+      wait_core(1);
+    u_source.limit = offer_early ? map_first_beat[1] + map_beats[1] : map_first_beat[0] + map_beats[0];
+    offer = offer_early ? "L" : "L + 6";
+    $display("commit_pacing: map 0 offered from core cycle %0d, map 1 offered from the cycle after %s", core_cycle + 1,
+             offer);
+
+    // write map 1's set while map 0 runs
+    wait_row(0, 1);
+    write_registers(1);
+    clear_irq_status();
+
+    // place the COMMIT from map 0's last row
+    wait_row(0, map_rows[0] - 1);
+    last_row_first = map_first_beat[0] + (map_rows[0] - 1) * beats_first;
+    last_edge = longint'(u_source.accept_cycle[last_row_first]) + beats_first;
+    at_edge = (last_edge + 1 - offset) / 2;
+    if (((last_edge + 1 - offset) & 1) != 0)
+      fail($sformatf("map 0's last beat at edge %0d leaves no fabric edge for a COMMIT copied at L + 6", last_edge));
+    if (at_edge - 3 <= u_ahb.edges)
+      fail($sformatf("map 0's last row leaves no time to place the COMMIT at fabric edge %0d", at_edge));
+    fork
+      timed_commit(at_edge, write_edge, write_cycle, taken_edge);
+      begin
+        if (!offer_early) begin
+          while (core_cycle < last_edge + 5)
+            wait_core(1);
+          u_source.limit = map_first_beat[1] + map_beats[1];
+        end
+      end
+    join
+
+    // check the commit timing
+    $display("commit_pacing: map 0's last beat at core edge L = %0d, COMMIT at fabric edge %0d, copy at L + %0d",
+             last_edge, write_edge, write_cycle + copy_delay - last_edge);
+    if (write_edge != at_edge)
+      fail($sformatf("COMMIT took effect at fabric edge %0d, aimed at %0d", write_edge, at_edge));
+    if (write_cycle + copy_delay != last_edge + 6)
+      fail($sformatf("the core copied map 1's set at edge L + %0d, aimed at L + 6",
+                     write_cycle + copy_delay - last_edge));
+    if (taken_edge - write_edge != taken_delay)
+      fail($sformatf("COMMIT_TAKEN %0d fabric edges after the COMMIT, %0d with the core idle", taken_edge - write_edge,
+                     taken_delay));
+
+    // check map 1's first beat against map 0's last
+    for (int polls = 0; polls < 200 && !map_started(1); polls++)
+      wait_core(1);
+    if (!map_started(1))
+      fail("map 1's first beat not taken within 200 cycles of the copy");
+    if (longint'(u_source.accept_cycle[map_first_beat[1] - 1]) + 1 != last_edge)
+      fail($sformatf("map 0's last beat taken at edge %0d, expected %0d",
+                     u_source.accept_cycle[map_first_beat[1] - 1] + 1, last_edge));
+    gap = longint'(u_source.accept_cycle[map_first_beat[1]] - u_source.accept_cycle[map_first_beat[1] - 1]);
+    $display("commit_pacing: map 1's first beat taken %0d cycles after map 0's last beat, at least %0d due", gap,
+             gap_due);
+    if (gap < gap_due)
+      fail($sformatf("map 1's first beat taken %0d cycles after map 0's last beat, %0d due for its %0d-beat rows", gap,
+                     gap_due, beats_second));
+    finish_maps(1);
+  endtask
+
+  task automatic commit_pacing();
+    longint offset;
+    longint write_edge;
+    longint write_cycle;
+    longint taken_edge;
+    longint ready_cycle;
+    longint copy_delay;
+    longint taken_delay;
+
+    // Start again from both resets, so that disp_tready stays low until the COMMIT and its rise times the copy.
+    start_test();
+    if (maps != 2 || map_width[0] != 1024 || map_width[1] != 64)
+      fail("the width_change case does not have the 1,024-column map and 64-column map that the run needs");
+
+    // measure the crossing with the core idle
+    write_registers(0);
+    write(IRQ_ENABLE, 32'h20);
+    clear_irq_status();
+    fork
+      timed_commit(0, write_edge, write_cycle, taken_edge);
+      begin
+        do
+          @(negedge core_clk);
+        while (disp_tready !== 1'b1);
+        ready_cycle = longint'(core_cycle);
+      end
+    join
+
+    // The request rises at the next fabric edge, two core edges after the write, and the core copies at the third
+    // core edge after that at the earliest. disp_tready comes from a register and rises an edge after the copy at
+    // the earliest. Only a copy five edges after the write meets both bounds, which pins the copy edge.
+    offset = write_cycle - 2 * write_edge;
+    copy_delay = ready_cycle - 1 - write_cycle;
+    taken_delay = taken_edge - write_edge;
+    $display("commit_pacing: with the core idle, copy %0d core edges and COMMIT_TAKEN %0d fabric edges after the COMMIT",
+             copy_delay, taken_delay);
+    if (copy_delay != 5)
+      fail($sformatf("disp_tready rose %0d core edges after the COMMIT, so the copy edge is not known", copy_delay + 1));
+
+    commit_pacing_round(1'b0, offset, copy_delay, taken_delay);
+    commit_map(0);
+    commit_pacing_round(1'b1, offset, copy_delay, taken_delay);
   endtask
 
   // ------------------------------------------------------------------
