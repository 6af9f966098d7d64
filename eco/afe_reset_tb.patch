--- a/tb/rxeq_tb_runs.svh
+++ b/tb/rxeq_tb_runs.svh
@@ -688,6 +688,80 @@
     replay_after_reset(1'b0, was_locked, old_phase, symbols);
   endtask
 
+  // AFE RESET HELD LOW
+  // afe_rst_n held low in traffic for far longer than init. The init that the AFE reset
+  // starts ends while the reset is still held, and a COEF read issued meanwhile, with a
+  // STATUS read behind it, is answered then, with the word as stored after init.
+  localparam int AFE_HELD_CYCLES = 2200;
+  localparam int HELD_READ_LATENCY = 60;    // core cycles from the COEF read's issue to both data phases
+
+  task automatic afe_reset_held(input int trial, input int symbols);
+    int          old_phase, tap, pair, start;
+    bit          was_locked;
+    longint      fall_edge, issue_edge, answer_edge, release_edge;
+    logic [31:0] status, expected;
+    old_phase = model_lock_phase;
+    was_locked = model_locked;
+    start_traffic();
+    repeat (16 + $urandom % 24) @(posedge afe_clk);
+    #(real'($urandom % 110));
+    step_off_core_edges(0.5);
+    stop_stream();
+    forbid_decisions_after(6);
+    afe_rst_n = 1'b0;
+    afe_resets++;
+    fall_edge = edge_now();
+    release_edge = -1;
+    pair = $urandom % 4;
+    tap = (trial == 0) ? 24 : $urandom % 72;
+    expected = (tap == 24) ? COEF_ONE : 32'd0;
+    start = 300 + $urandom % 400;
+    fork
+      begin
+        wait_core_edges(AFE_HELD_CYCLES);
+        release_edge = edge_now();
+        afe_rst_n = 1'b1;
+      end
+      begin
+        wait_core_edges(10);
+        axi_read(ADDR_STATUS, status);
+        if (!status[0]) fail($sformatf("STATUS 0x%08h 10 cycles into a held afe reset, INIT_BUSY expected", status));
+        wait_until_edge(fall_edge + start);
+        burst_addr[0] = ADDR_COEF + 12'(4 * (72 * pair + tap));
+        burst_addr[1] = ADDR_STATUS;
+        issue_edge = edge_now();
+        fork
+          axi_read_burst(2);
+          begin
+            wait_core_edges(4 + $urandom % 8);
+            reg_write(ADDR_GAMMA, $urandom);
+          end
+        join
+        answer_edge = edge_now();
+        if (release_edge >= 0 || afe_rst_n !== 1'b0)
+          fail($sformatf("COEF read of pair %0d tap %0d issued %0d cycles into a held afe reset answered only after afe_rst_n rose",
+                         pair, tap, issue_edge - fall_edge));
+        else if (answer_edge - issue_edge > HELD_READ_LATENCY)
+          fail($sformatf("COEF and STATUS reads in a held afe reset took %0d cycles, at most %0d expected",
+                         answer_edge - issue_edge, HELD_READ_LATENCY));
+        if (burst_data[0] !== expected)
+          fail($sformatf("COEF read of pair %0d tap %0d in a held afe reset returned 0x%08h, expected 0x%08h",
+                         pair, tap, burst_data[0], expected));
+        if (burst_data[1] !== 32'd0)
+          fail($sformatf("STATUS behind a COEF read in a held afe reset returned 0x%08h, expected 0", burst_data[1]));
+        axi_expect(ADDR_MU, mirror_mu, "MU in a held afe reset");
+        if (release_edge < 0) note($sformatf("COEF and STATUS reads issued %0d cycles into a held afe reset answered after %0d cycles",
+                                             issue_edge - fall_edge, answer_edge - issue_edge));
+      end
+    join
+    wait_core_edges(20);
+    axi_read(ADDR_STATUS, status);
+    if (status[0]) fail($sformatf("STATUS 0x%08h after a held afe reset: INIT_BUSY set, no init expected at the release", status));
+    check_rw_registers("registers kept through a held afe reset");
+    check_after_init("held afe reset");
+    replay_after_reset(1'b0, was_locked, old_phase, symbols);
+  endtask
+
   task automatic run_reset_positions(input bit core_side);
     int symbols;
     watchdog_us = 3000.0;
@@ -721,6 +795,11 @@
     end
     note($sformatf("%0d core resets, %0d afe resets, %0d replays, %0d decisions checked, %0d axi_clk_out phase checks, %0d coefficient reads held across an afe reset",
                    core_resets, afe_resets, replays_done, decisions_checked, axi_phase_checks, pending_checked));
+    if (!core_side) begin
+      for (int trial = 0; trial < 3; trial++) afe_reset_held(trial, symbols);
+      note($sformatf("3 afe resets held for %0d cycles, with reads answered while held; %0d replays, %0d decisions checked",
+                     AFE_HELD_CYCLES, replays_done, decisions_checked));
+    end
   endtask
 
   // MINIMUM-LENGTH RESETS
