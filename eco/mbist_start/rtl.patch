--- a/rtl/oce_mbist.sv
+++ b/rtl/oce_mbist.sv
@@ -1,8 +1,11 @@
-// March C- controller for every macro of the estimator. A rising edge of
-// start while bist_mode is 1 sends one clear cycle and then the six march
-// elements over addresses 0 to 255, one registered operation per cycle, to
-// the collars. done rises 32 cycles after the last operation, once every
-// collar has checked its last read.
+// March C- controller for every macro of the estimator. The two BIST_CTRL
+// bits reach clk through separate synchronizers and can land a few cycles
+// apart, so we take them as one word only once both have held for eight
+// cycles, and a run starts when such a word raises start with bist_mode at 1.
+// A run sends one clear cycle and then the six march elements over addresses
+// 0 to 255, one registered operation per cycle, to the collars, and done
+// rises 32 cycles after the last operation, once every collar has checked
+// its last read.
 module oce_mbist (
   input  logic       clk,
   input  logic       rst_n,
@@ -18,7 +21,16 @@
   // March elements: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
   localparam logic [2:0] LAST_ELEMENT = 3'd5;
 
-  logic       start_previous;
+  // The bits land at most three cycles apart, and a word is judged in its
+  // eighth stable cycle, so a second bit up to seven cycles late still counts.
+  localparam logic [2:0] SETTLE_LAST = 3'd7;
+
+  logic       start_seen;
+  logic       mode_seen;
+  logic       changed;
+  logic [2:0] settle_count;
+  logic       settled;
+  logic       settled_start;
   logic       start_edge;
   logic       running;
   logic [2:0] element;
@@ -33,7 +45,40 @@
   logic       draining;
   logic [4:0] drain_count;
 
-  assign start_edge = start && !start_previous && bist_mode;
+  // Settle window
+  assign changed = start != start_seen || bist_mode != mode_seen;
+  assign settled = !changed && settle_count == SETTLE_LAST - 3'd1;
+
+  always_ff @(posedge clk) begin
+    start_seen <= start;
+    mode_seen <= bist_mode;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      settle_count <= SETTLE_LAST;
+    end else if (changed) begin
+      settle_count <= 3'd0;
+    end else if (settle_count != SETTLE_LAST) begin
+      settle_count <= settle_count + 3'd1;
+    end
+  end
+
+  // The settled start follows the bit through a core reset, so that a start
+  // held or written during the reset never counts as a new one after it.
+  always_ff @(posedge clk) begin
+    if (!rst_n || settled) begin
+      settled_start <= start;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      start_edge <= 1'b0;
+    end else begin
+      start_edge <= settled && start && !settled_start && bist_mode;
+    end
+  end
 
   // Current operation
   assign descending = element == 3'd3 || element == 3'd4;
@@ -43,14 +88,6 @@
   assign operation_write = element == 3'd0 || second;
   assign operation_data = second ? element == 3'd1 || element == 3'd3 : element == 3'd2 || element == 3'd4;
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      start_previous <= 1'b0;
-    end else begin
-      start_previous <= start;
-    end
-  end
-
   // Sequence state
   always_ff @(posedge clk) begin
     if (!rst_n || !bist_mode) begin
@@ -91,7 +128,8 @@
     cmd_data <= operation_data;
   end
 
-  // Completion
+  // Completion. Clearing bist_mode also ends the drain, so that done stays
+  // low after a run that did not finish.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       draining <= 1'b0;
@@ -101,6 +139,8 @@
       draining <= 1'b0;
       drain_count <= 5'd0;
       done <= 1'b0;
+    end else if (!bist_mode) begin
+      draining <= 1'b0;
     end else if (running && element_done && element == LAST_ELEMENT) begin
       draining <= 1'b1;
       drain_count <= 5'd31;
