diff -ru a/rtl/oce_mbist.sv b/rtl/oce_mbist.sv
--- a/rtl/oce_mbist.sv
+++ b/rtl/oce_mbist.sv
@@ -5,7 +5,8 @@
 // A run sends one clear cycle and then the six march elements over addresses
 // 0 to 255, one registered operation per cycle, to the collars, and done
 // rises 32 cycles after the last operation, once every collar has checked
-// its last read.
+// its last read. Abort rises when bist_mode falls during a run, its drain or
+// the cycle of a start, so that a run cut short reads apart from one still going.
 module oce_mbist (
   input  logic       clk,
   input  logic       rst_n,
@@ -15,7 +16,8 @@
   output logic       cmd_write,
   output logic [7:0] cmd_addr,
   output logic       cmd_data,
-  output logic       done
+  output logic       done,
+  output logic       abort
 );
 
   // March elements: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
@@ -153,4 +155,16 @@
     end
   end
 
+  // Abort flag. A fall of bist_mode in the cycle of a start sets it, since
+  // the start is then lost.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      abort <= 1'b0;
+    end else if (!bist_mode && (running || draining || start_edge)) begin
+      abort <= 1'b1;
+    end else if (start_edge) begin
+      abort <= 1'b0;
+    end
+  end
+
 endmodule
diff -ru a/rtl/oce_reg_port.sv b/rtl/oce_reg_port.sv
--- a/rtl/oce_reg_port.sv
+++ b/rtl/oce_reg_port.sv
@@ -31,6 +31,7 @@
   input  logic [3:0]             committed_valid,
   input  logic                   mbist_done,
   input  logic                   mbist_fail,
+  input  logic                   mbist_abort,
   input  logic [31:0]            epoch_index,
   input  logic [63:0]            dropped,
   input  logic [63:0]            skipped,
@@ -111,6 +112,7 @@
     .committed_valid(committed_valid),
     .mbist_done(mbist_done),
     .mbist_fail(mbist_fail),
+    .mbist_abort(mbist_abort),
     .epoch_index(epoch_index),
     .dropped(dropped),
     .skipped(skipped),
diff -ru a/rtl/oce_registers.sv b/rtl/oce_registers.sv
--- a/rtl/oce_registers.sv
+++ b/rtl/oce_registers.sv
@@ -32,6 +32,7 @@
   input  logic [3:0]             committed_valid,
   input  logic                   mbist_done,
   input  logic                   mbist_fail,
+  input  logic                   mbist_abort,
   input  logic [31:0]            epoch_index,
   input  logic [63:0]            dropped,
   input  logic [63:0]            skipped,
@@ -225,7 +226,7 @@
         end
         4'h2: begin
           case (access_address[1:0])
-            2'd0: register_value = {22'd0, mbist_fail, mbist_done, committed_valid, acquired};
+            2'd0: register_value = {21'd0, mbist_abort, mbist_fail, mbist_done, committed_valid, acquired};
             2'd1: register_value = epoch_index;
             default: register_value = '0;
           endcase
diff -ru a/rtl/oce_tap.sv b/rtl/oce_tap.sv
--- a/rtl/oce_tap.sv
+++ b/rtl/oce_tap.sv
@@ -28,12 +28,12 @@
   localparam logic [3:0] BIST_STATUS = 4'b0100;
 
   // IDCODE: version from the revision cells, then part number and manufacturer.
-  // The 1.06 GHz die reads version 1 and the 1.2 GHz grade 8. Their metal
-  // revisions count up from there, to 7 and to 15 at most.
+  // The 1.06 GHz die reads version 2 from its second metal revision on, and
+  // the 1.2 GHz grade 8. Their metal revisions count up to 7 and to 15 at most.
 `ifdef OCE_GRADE_1200
   localparam logic [3:0] REVISION = 4'd8;
 `else
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd2;
 `endif
   localparam logic [27:0] IDCODE_PART = 28'hCE0_1F0F;
 
diff -ru a/rtl/oce_top.sv b/rtl/oce_top.sv
--- a/rtl/oce_top.sv
+++ b/rtl/oce_top.sv
@@ -168,6 +168,7 @@
   logic                 mbist_cmd_data;
   logic                 mbist_done;
   logic                 mbist_fail;
+  logic                 mbist_abort;
   logic                 store_bist_fail;
   logic [7:0]           store_bist_fail_addr;
   logic                 history_bist_fail;
@@ -624,6 +625,7 @@
     .committed_valid(committed_valid),
     .mbist_done(mbist_done),
     .mbist_fail(mbist_fail),
+    .mbist_abort(mbist_abort),
     .epoch_index(epoch_index),
     .dropped(dropped),
     .skipped(skipped),
@@ -677,7 +679,8 @@
     .cmd_write(mbist_cmd_write),
     .cmd_addr(mbist_cmd_addr),
     .cmd_data(mbist_cmd_data),
-    .done(mbist_done)
+    .done(mbist_done),
+    .abort(mbist_abort)
   );
 
   // MBIST results, macro m = 5t + j in the partitions, then the two top macros
