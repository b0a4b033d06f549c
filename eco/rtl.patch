diff -ruN a/rtl/common/tie_cell.sv b/rtl/common/tie_cell.sv
--- a/rtl/common/tie_cell.sv
+++ b/rtl/common/tie_cell.sv
@@ -0,0 +1,17 @@
+module tie_cell #(
+  parameter logic VALUE = 1'b0
+) (
+  output logic value
+);
+
+  if (VALUE) begin : g_high
+    sg13g2_tiehi u_cell (
+      .L_HI (value)
+    );
+  end else begin : g_low
+    sg13g2_tielo u_cell (
+      .L_LO (value)
+    );
+  end
+
+endmodule
diff -ruN a/rtl/receiver/link_assembler.sv b/rtl/receiver/link_assembler.sv
--- a/rtl/receiver/link_assembler.sv
+++ b/rtl/receiver/link_assembler.sv
@@ -44,6 +44,9 @@
   localparam int         MEAS_WORDS         = 7;
   localparam int         RESULT_WORDS       = 3;
   localparam int         STATUS_WORDS       = 4;
+  localparam logic [7:0] RELEASE_MAJOR      = 8'd1;
+  localparam logic [7:0] RELEASE_MINOR      = 8'd1;
+  localparam logic [15:0] RELEASE           = {RELEASE_MAJOR, RELEASE_MINOR};
 
   logic        meas_start;
   logic        meas_open;
@@ -71,6 +74,7 @@
   logic        packet_room;
   logic        start_other;
   logic [15:0] malformed_count;
+  logic [15:0] release_number;
 
   // measurement packets
   assign meas_start = meas_valid && meas_first;
@@ -163,6 +167,16 @@
     assign malformed_count[i] = ^malformed_gray[15:i];
   end
 
+  // release number
+  // each bit has a tie cell of its own, so that a metal-only change can set it
+  for (genvar i = 0; i < 16; i++) begin : g_release
+    tie_cell #(
+      .VALUE (RELEASE[i])
+    ) u_tie (
+      .value (release_number[i])
+    );
+  end
+
   // transmit FIFO word
   assign fifo_write = meas_write || (sending && link_live);
 
@@ -178,7 +192,7 @@
         2'd0:    fifo_data = {KIND_STATUS, status_skipped, status_dropped};
         2'd1:    fifo_data = {KIND_NONE, status_reorders, malformed_count};
         2'd2:    fifo_data = {KIND_NONE, status_symbol_counter, status_aligned, 1'b0, status_mask};
-        default: fifo_data = {KIND_NONE, 24'd0, status_enabled};
+        default: fifo_data = {KIND_NONE, release_number, 8'd0, status_enabled};
       endcase
     end else begin
       fifo_data = {meas_first ? KIND_MEAS : KIND_NONE, meas_data};
