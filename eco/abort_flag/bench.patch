diff -ru a/tb/oce_tb.sv b/tb/oce_tb.sv
--- a/tb/oce_tb.sv
+++ b/tb/oce_tb.sv
@@ -847,6 +847,14 @@
     end
   endtask
 
+  // The same with trst_n pulled low at the falling clk edge after edge
+  // target, so that bist_mode falls in a chosen clk cycle
+  task automatic tap_pulse_reset_at(input int target, input string what);
+    after_edge(target);
+    trst_n = 1'b0;
+    tap_pulse_reset(what);
+  endtask
+
   task automatic tap_reset_by_tms();
     logic unused;
     repeat (5) tap_step(1'b1, 1'b0, unused);
@@ -1255,8 +1263,8 @@
     check_bist_results(value, fault_macro, fault_address, "");
 
     reg_transfer(1'b0, 12'h008, '0, status, completed);
-    check(completed && status[9:8] === {faulty, 1'b1},
-          $sformatf("STATUS after MBIST: %08h, expected done 1 and fail %0d", status, faulty));
+    check(completed && status[10:8] === {1'b0, faulty, 1'b1},
+          $sformatf("STATUS after MBIST: %08h, expected done 1, fail %0d and abort 0", status, faulty));
     check_property(status[7:4] === 4'h0, $sformatf("STATUS with bist_mode 1: committed valid %h, expected 0", status[7:4]));
 
     tap_instruction(4'b0011);
@@ -1300,14 +1308,15 @@
     tap_data(199, '0, value);
   endtask
 
-  // STATUS bit 8 (MBIST done), and bit 9 (MBIST fail) unless the run was cut short
+  // STATUS bits 8 (MBIST done) and 10 (MBIST abort), and bit 9 (MBIST fail) unless the run was cut short
   task automatic check_status_register(input bit done, input bit failed, input string what,
-                                       input bit whole_run = 1'b1);
+                                       input bit whole_run = 1'b1, input bit aborted = 1'b0);
     logic [31:0] status;
     bit completed;
     reg_transfer(1'b0, 12'h008, '0, status, completed);
-    check_property(completed && status[8] === done && (!whole_run || status[9] === failed),
-                   $sformatf("%s: STATUS %08h, expected MBIST done %b%s", what, status, done,
+    check_property(completed && status[8] === done && status[10] === aborted
+                   && (!whole_run || status[9] === failed),
+                   $sformatf("%s: STATUS %08h, expected MBIST done %b, abort %b%s", what, status, done, aborted,
                              whole_run ? $sformatf(" and fail %b", failed) : ""));
   endtask
 
@@ -1330,7 +1339,7 @@
     wait_clk(3000);
     bist_status_read(value);
     check_property(value[0] === 1'b0, "bist_mode cleared in a run: BIST_STATUS shows done");
-    check_status_register(1'b0, 1'b0, "bist_mode cleared in a run", 1'b0);
+    check_status_register(1'b0, 1'b0, "bist_mode cleared in a run", 1'b0, 1'b1);
 
     bist_ctrl_write(2'b11, start_edge);
     bist_ctrl_write_at(2'b00, start_edge + DRAIN_AIM, clear_edge);
@@ -1338,7 +1347,7 @@
     wait_clk(3000);
     bist_status_read(value);
     check_property(value[0] === 1'b0, "bist_mode cleared in the drain: BIST_STATUS shows done");
-    check_status_register(1'b0, 1'b0, "bist_mode cleared in the drain", 1'b0);
+    check_status_register(1'b0, 1'b0, "bist_mode cleared in the drain", 1'b0, 1'b1);
   endtask
 
   // A core reset with 11 held clears done and the results and starts no run,
@@ -1408,6 +1417,87 @@
     bist_ctrl_write(2'b00, update_edge);
   endtask
 
+  // STATUS bit 10 (MBIST abort) of ECO 2: bist_mode cleared in a run by
+  // trst_n and by Test-Logic-Reset through tms, in the start's cycle and in
+  // the drain by trst_n, and the flag cleared again by the next start and by
+  // a core reset. trst_n pulls bist_mode low at once, so its fall takes the
+  // same synchronizer as an update of BIST_CTRL but can be aimed at one clk
+  // edge.
+  localparam int START_SWEEP = 24;
+
+  task automatic procedure_mbist_abort();
+    logic [31:0] status;
+    logic unused;
+    bit completed;
+    int update_edge;
+    int taken;
+
+    tap_reset_by_tms();
+    check_status_register(1'b0, 1'b0, "before any run");
+
+    // trst_n in a run
+    bist_ctrl_write(2'b11, update_edge);
+    wait_clk(1000);
+    tap_pulse_reset("trst_n in a run");
+    wait_clk(2000);
+    check_status_register(1'b0, 1'b0, "trst_n in a run", 1'b0, 1'b1);
+
+    // Cleared by the next start
+    tap_step(1'b0, 1'b0, unused);
+    bist_ctrl_write(2'b11, update_edge);
+    wait_clk(500);
+    check_status_register(1'b0, 1'b0, "500 edges into a run after an abort", 1'b0);
+    wait_clk(2200);
+    check_status_register(1'b1, 1'b0, "complete run after an abort");
+
+    // Test-Logic-Reset in a run, then a core reset
+    bist_ctrl_write(2'b01, update_edge);
+    bist_ctrl_write(2'b11, update_edge);
+    wait_clk(1000);
+    tap_reset_by_tms();
+    wait_clk(2000);
+    check_status_register(1'b0, 1'b0, "Test-Logic-Reset in a run", 1'b0, 1'b1);
+    core_reset(16);
+    wait_clk(20);
+    check_status_register(1'b0, 1'b0, "core reset after an abort");
+
+    // A complete run, and trst_n after it
+    bist_ctrl_write(2'b11, update_edge);
+    wait_clk(2700);
+    check_status_register(1'b1, 1'b0, "run after the core reset");
+    tap_pulse_reset("trst_n after a complete run");
+    check_status_register(1'b1, 1'b0, "trst_n after a complete run");
+
+    // Start's cycle. Each sweep point pulls trst_n one clk edge later after
+    // an update of 11, so the fall of bist_mode reaches the controller one
+    // cycle later too. The first point that takes the start (done clears)
+    // is therefore the one whose fall lands in the start's own cycle, where
+    // no run goes out and the flag must still rise. Earlier points start
+    // nothing and leave done 1 and abort 0 for the next.
+    taken = -1;
+    for (int k = 0; k <= START_SWEEP && taken < 0; k++) begin
+      tap_step(1'b0, 1'b0, unused);
+      bist_ctrl_write(2'b11, update_edge);
+      tap_pulse_reset_at(update_edge + k, "trst_n in the start sweep");
+      reg_transfer(1'b0, 12'h008, '0, status, completed);
+      check_property(completed && (status[10:8] === 3'b001 || status[10:8] === 3'b100),
+                     $sformatf("trst_n %0d edges after the update of 11: STATUS %08h, expected done 1 and abort 0, or done 0 and abort 1",
+                               k, status));
+      if (status[8] !== 1'b1) begin
+        taken = k;
+      end
+    end
+    check_property(taken > 0, $sformatf("trst_n %0d edges after the update of 11 took the first start (-1: none), so the start's cycle was not reached",
+                                        taken));
+    $display("NOTE trst_n %0d clk edges after the update of 11 cleared bist_mode in the start's cycle", taken);
+
+    // trst_n in the drain
+    tap_step(1'b0, 1'b0, unused);
+    bist_ctrl_write(2'b11, update_edge);
+    tap_pulse_reset_at(update_edge + DRAIN_AIM, "trst_n in the drain");
+    check_status_register(1'b0, 1'b0, "trst_n in the drain", 1'b0, 1'b1);
+  endtask
+
   // Reference store procedures
   task automatic store_read(input logic [11:0] address, output logic [31:0] value, input string what);
     bit completed;
@@ -1507,6 +1597,7 @@
     for (int n = 2; n <= last_epoch; n++) begin
       wait_edge(epoch_edge(0, n, -110));
       store_read(12'h008, status, "R10");
+      check_property(status[10] === 1'b0, $sformatf("R10: STATUS %08h shows an MBIST abort, with no MBIST run", status));
       wait_edge(epoch_edge(0, n, 10));
       store_read(12'(12'h040 + tributary), state, "R10");
       store_read(12'(12'h044 + tributary), committed, "R10");
@@ -1650,6 +1741,7 @@
           $sformatf("MBIST with traffic: bist_mode fell at edge %0d, after the idle epochs", bist_end));
     store_read(12'h008, value, "after MBIST");
     check_property(value[7:4] == 4'h0, $sformatf("after MBIST: STATUS %08h shows committed sets", value));
+    check_property(value[10] === 1'b0, $sformatf("after MBIST: STATUS %08h shows an abort after a complete run", value));
     for (int t = 0; t < TRIBUTARIES; t++) begin
       store_read(12'(12'h040 + t), value, "after MBIST");
       check_property(value[7:0] == 8'h00, $sformatf("after MBIST: STORE_%0d is %08h, expected no set and a run of 0", t, value));
@@ -1744,6 +1836,9 @@
       traffic_idle();
       procedure_mbist(1'b0);
       procedure_bist_clear();
+      core_reset(16);
+      wait_clk(20);
+      procedure_mbist_abort();
     end else if (test_name == "reset_core") begin
       wait (links_done && ops_done);
       traffic_idle();
