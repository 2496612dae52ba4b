--- a/tb/oce_tb.sv
+++ b/tb/oce_tb.sv
@@ -1163,7 +1163,30 @@
     tap_check_idcode("after trst_n in test mode");
   endtask
 
-  task automatic procedure_mbist(input bit faulty, input bit scan_before_start = 1'b1);
+  // Planted fault of the run, as procedure_mbist read it
+  int bist_fault_macro = -1;
+  int bist_fault_address = -1;
+
+  // BIST_STATUS: done, then fail and first failing address of each macro
+  task automatic check_bist_results(input logic [255:0] value, input int fault_macro, input int fault_address,
+                                    input string what);
+    for (int m = 0; m < 22; m++) begin
+      logic fail_flag;
+      logic [7:0] address;
+      fail_flag = value[1 + 9 * m];
+      address = value[2 + 9 * m +: 8];
+      if (m == fault_macro) begin
+        check(fail_flag === 1'b1 && address === 8'(fault_address),
+              $sformatf("%smacro %0d: fail %b address %0d, expected fail at %0d", what, m, fail_flag, address,
+                        fault_address));
+      end else begin
+        check(fail_flag === 1'b0, $sformatf("%smacro %0d: fail %b address %0d, expected pass", what, m, fail_flag,
+                                            address));
+      end
+    end
+  endtask
+
+  task automatic procedure_mbist(input bit faulty, input bit scan_before_start = 1'b1, input bit one_update = 1'b0);
     logic [255:0] value;
     string fault;
     int fault_macro;
@@ -1190,6 +1213,8 @@
       end
       $display("NOTE fault %s expected at macro %0d address %0d", fault, fault_macro, fault_address);
     end
+    bist_fault_macro = fault_macro;
+    bist_fault_address = fault_address;
 
     // BIST_STATUS reads not done before a start
     tap_reset_by_tms();
@@ -1199,8 +1224,11 @@
       check(value[0] === 1'b0, "BIST_STATUS done before any run");
     end
 
+    // bist_mode and start in one update, or bist_mode first
     tap_instruction(4'b0011);
-    tap_data(2, 256'b01, value);
+    if (!one_update) begin
+      tap_data(2, 256'b01, value);
+    end
     tap_data(2, 256'b11, value);
     wait_clk(1600);
 
@@ -1215,18 +1243,7 @@
     end
     check(value[0] === 1'b1, "BIST_STATUS: done never set");
     $display("NOTE MBIST done seen about %0d clk cycles after the start", waited);
-    for (int m = 0; m < 22; m++) begin
-      logic fail_flag;
-      logic [7:0] address;
-      fail_flag = value[1 + 9 * m];
-      address = value[2 + 9 * m +: 8];
-      if (m == fault_macro) begin
-        check(fail_flag === 1'b1 && address === 8'(fault_address),
-              $sformatf("macro %0d: fail %b address %0d, expected fail at %0d", m, fail_flag, address, fault_address));
-      end else begin
-        check(fail_flag === 1'b0, $sformatf("macro %0d: fail %b address %0d, expected pass", m, fail_flag, address));
-      end
-    end
+    check_bist_results(value, fault_macro, fault_address, "");
 
     reg_transfer(1'b0, 12'h008, '0, status, completed);
     check(completed && status[9:8] === {faulty, 1'b1},
@@ -1237,6 +1254,151 @@
     tap_data(2, 256'b00, value);
   endtask
 
+  // BIST_CTRL updates. The update of a write takes effect at the tck edge
+  // where the scan leaves Update-DR, and update_edge is the clk edge count there.
+  task automatic bist_ctrl_write(input logic [1:0] word, output int update_edge);
+    logic [255:0] value;
+    tap_instruction(4'b0011);
+    tap_data(2, 256'(word), value);
+    update_edge = edge_index;
+  endtask
+
+  // The same write, held in Pause-DR so that the update falls on the tck
+  // edge nearest to clk edge target. The update comes three tck cycles after
+  // the last cycle in Pause-DR.
+  task automatic bist_ctrl_write_at(input logic [1:0] word, input int target, output int update_edge);
+    logic unused;
+    real tck_edges;
+    tck_edges = 20.0 / clk_period;
+    tap_instruction(4'b0011);
+    tap_step(1'b1, 1'b0, unused);
+    tap_step(1'b0, 1'b0, unused);
+    tap_step(1'b0, 1'b0, unused);
+    tap_step(1'b0, word[0], unused);
+    tap_step(1'b1, word[1], unused);
+    tap_step(1'b0, 1'b0, unused);
+    while (real'(edge_index) + 3.5 * tck_edges < real'(target)) begin
+      tap_step(1'b0, 1'b0, unused);
+    end
+    tap_step(1'b1, 1'b0, unused);
+    tap_step(1'b1, 1'b0, unused);
+    tap_step(1'b0, 1'b0, unused);
+    update_edge = edge_index;
+  endtask
+
+  task automatic bist_status_read(output logic [255:0] value);
+    tap_instruction(4'b0100);
+    tap_data(199, '0, value);
+  endtask
+
+  // STATUS bit 8 (MBIST done), and bit 9 (MBIST fail) unless the run was cut short
+  task automatic check_status_register(input bit done, input bit failed, input string what,
+                                       input bit whole_run = 1'b1);
+    logic [31:0] status;
+    bit completed;
+    reg_transfer(1'b0, 12'h008, '0, status, completed);
+    check_property(completed && status[8] === done && (!whole_run || status[9] === failed),
+                   $sformatf("%s: STATUS %08h, expected MBIST done %b%s", what, status, done,
+                             whole_run ? $sformatf(" and fail %b", failed) : ""));
+  endtask
+
+  // bist_mode cleared in a run and in its drain. The run ends and done stays
+  // low. The synchronizers add two clk edges and the controller's settle
+  // window ten more before the first of the 2,560 operations (Ontario-CE
+  // specification, section ECO 1: MBIST start), and the drain lasts 32 cycles
+  // after the last, so an update of 00 aimed 2,588 edges after the update of
+  // 11 lands in the drain with half a tck cycle to spare on either side.
+  localparam int DRAIN_AIM = 2588;
+
+  task automatic procedure_bist_clear();
+    logic [255:0] value;
+    int start_edge;
+    int clear_edge;
+
+    bist_ctrl_write(2'b11, start_edge);
+    wait_clk(1000);
+    bist_ctrl_write(2'b00, clear_edge);
+    wait_clk(3000);
+    bist_status_read(value);
+    check_property(value[0] === 1'b0, "bist_mode cleared in a run: BIST_STATUS shows done");
+    check_status_register(1'b0, 1'b0, "bist_mode cleared in a run", 1'b0);
+
+    bist_ctrl_write(2'b11, start_edge);
+    bist_ctrl_write_at(2'b00, start_edge + DRAIN_AIM, clear_edge);
+    $display("NOTE bist_mode cleared %0d clk edges after the start", clear_edge - start_edge);
+    wait_clk(3000);
+    bist_status_read(value);
+    check_property(value[0] === 1'b0, "bist_mode cleared in the drain: BIST_STATUS shows done");
+    check_status_register(1'b0, 1'b0, "bist_mode cleared in the drain", 1'b0);
+  endtask
+
+  // A core reset with 11 held clears done and the results and starts no run,
+  // and 00 to 11 written in a core reset is dropped. A later 01 to 11 runs.
+  task automatic procedure_bist_reset();
+    logic [255:0] value;
+    int update_edge;
+
+    tap_reset_by_tms();
+    bist_ctrl_write(2'b11, update_edge);
+    wait_clk(2700);
+    check_status_register(1'b1, 1'b0, "run before the core reset");
+    core_reset(16);
+    wait_clk(3000);
+    bist_status_read(value);
+    check_property(value[198:0] === '0,
+                   $sformatf("core reset with 11 held: BIST_STATUS %050h, expected all clear", value[198:0]));
+    check_status_register(1'b0, 1'b0, "core reset with 11 held");
+
+    bist_ctrl_write(2'b00, update_edge);
+    @(negedge clk);
+    rst_n = 1'b0;
+    wait_clk(20);
+    bist_ctrl_write(2'b11, update_edge);
+    wait_clk(50);
+    @(negedge clk);
+    rst_n = 1'b1;
+    wait_clk(3000);
+    bist_status_read(value);
+    check_property(value[0] === 1'b0, "start written in a core reset: BIST_STATUS shows done");
+    check_status_register(1'b0, 1'b0, "start written in a core reset");
+
+    bist_ctrl_write(2'b01, update_edge);
+    bist_ctrl_write(2'b11, update_edge);
+    wait_clk(2700);
+    check_status_register(1'b1, 1'b0, "01 to 11 after the core resets");
+    bist_ctrl_write(2'b00, update_edge);
+  endtask
+
+  // Updates that raise no start after a finished run leave done and the
+  // results as they were: 01 to 10, and 10 to 11 later
+  task automatic procedure_bist_hold();
+    logic [255:0] finished;
+    logic [255:0] later;
+    int update_edge;
+
+    bist_ctrl_write(2'b11, update_edge);
+    wait_clk(2700);
+    bist_status_read(finished);
+    check_property(finished[0] === 1'b1, "run before 01 to 10: BIST_STATUS shows no done");
+    check_bist_results(finished, bist_fault_macro, bist_fault_address, "run before 01 to 10: ");
+
+    bist_ctrl_write(2'b01, update_edge);
+    bist_ctrl_write(2'b10, update_edge);
+    wait_clk(3000);
+    bist_status_read(later);
+    check_property(later[198:0] === finished[198:0],
+                   $sformatf("01 to 10 after a run: BIST_STATUS %050h, before %050h", later[198:0], finished[198:0]));
+
+    bist_ctrl_write(2'b11, update_edge);
+    wait_clk(3000);
+    bist_status_read(later);
+    check_property(later[198:0] === finished[198:0],
+                   $sformatf("10 to 11 after 01 to 10: BIST_STATUS %050h, before %050h", later[198:0],
+                             finished[198:0]));
+    check_status_register(1'b1, bist_fault_macro >= 0, "10 to 11 after 01 to 10");
+    bist_ctrl_write(2'b00, update_edge);
+  endtask
+
   // Reference store procedures
   task automatic store_read(input logic [11:0] address, output logic [31:0] value, input string what);
     bit completed;
@@ -1471,7 +1633,7 @@
       check_property(value[0], $sformatf("MBIST with traffic: STORE_%0d shows no committed set before MBIST", t));
     end
 
-    procedure_mbist($test$plusargs("oce_fault"), 1'b0);
+    procedure_mbist($test$plusargs("oce_fault"), 1'b0, 1'b1);
     bist_end = edge_index;
     $display("NOTE bist_mode low again at edge %0d, epoch %0d cycle %0d", bist_end,
              (bist_end - epoch_edge(0, 0)) / EPOCH_CYCLES, (bist_end - epoch_edge(0, 0)) % EPOCH_CYCLES);
@@ -1572,6 +1734,11 @@
       wait (links_done);
       traffic_idle();
       procedure_mbist(1'b0);
+      procedure_bist_clear();
+    end else if (test_name == "reset_core") begin
+      wait (links_done && ops_done);
+      traffic_idle();
+      procedure_bist_reset();
     end else if (test_name == "reset_reg") begin
       wait_edge(procedure_edge);
       procedure_reset_reg();
@@ -1590,6 +1757,9 @@
       procedure_forget_change();
     end else if (test_name == "mbist_traffic") begin
       procedure_mbist_traffic();
+      wait (links_done && ops_done);
+      traffic_idle();
+      procedure_bist_hold();
     end
     procedure_done = 1'b1;
   end
