diff -ruN a/rtl/receiver/link_assembler.sv b/rtl/receiver/link_assembler.sv
--- a/rtl/receiver/link_assembler.sv
+++ b/rtl/receiver/link_assembler.sv
@@ -1,4 +1,7 @@
-module link_assembler (
+module link_assembler #(
+  parameter int TRACKERS      = 4,
+  parameter int TRACKED_CELLS = 2
+) (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        test_mode,
@@ -45,8 +48,15 @@
   localparam int         RESULT_WORDS       = 3;
   localparam int         STATUS_WORDS       = 4;
   localparam logic [7:0] RELEASE_MAJOR      = 8'd1;
-  localparam logic [7:0] RELEASE_MINOR      = 8'd1;
+  localparam logic [7:0] RELEASE_MINOR      = 8'd2;
   localparam logic [15:0] RELEASE           = {RELEASE_MAJOR, RELEASE_MINOR};
+  localparam logic [3:0] CAPACITY_CELLS     = 4'(TRACKED_CELLS);
+  localparam logic [3:0] CAPACITY_TRACKERS  = 4'(TRACKERS);
+
+  // every tracked cell has its bit in the enabled positions
+  if (TRACKERS * TRACKED_CELLS != $bits(status_enabled)) begin : g_capacity_check
+    $error("%0d trackers of %0d cells do not fill %0d enabled positions", TRACKERS, TRACKED_CELLS, $bits(status_enabled));
+  end
 
   logic        meas_start;
   logic        meas_open;
@@ -192,7 +202,7 @@
         2'd0:    fifo_data = {KIND_STATUS, status_skipped, status_dropped};
         2'd1:    fifo_data = {KIND_NONE, status_reorders, malformed_count};
         2'd2:    fifo_data = {KIND_NONE, status_symbol_counter, status_aligned, 1'b0, status_mask};
-        default: fifo_data = {KIND_NONE, release_number, 8'd0, status_enabled};
+        default: fifo_data = {KIND_NONE, release_number, CAPACITY_CELLS, CAPACITY_TRACKERS, status_enabled};
       endcase
     end else begin
       fifo_data = {meas_first ? KIND_MEAS : KIND_NONE, meas_data};
diff -ruN a/rtl/receiver/packet_link.sv b/rtl/receiver/packet_link.sv
--- a/rtl/receiver/packet_link.sv
+++ b/rtl/receiver/packet_link.sv
@@ -1,4 +1,7 @@
-module packet_link (
+module packet_link #(
+  parameter int TRACKERS      = 4,
+  parameter int TRACKED_CELLS = 2
+) (
   input  logic        clk_sys,
   input  logic        rst_sys_n,
   input  logic        clk_nav,
@@ -171,7 +174,10 @@
   end
 
   // transmit side
-  link_assembler u_assembler (
+  link_assembler #(
+    .TRACKERS      (TRACKERS),
+    .TRACKED_CELLS (TRACKED_CELLS)
+  ) u_assembler (
     .clk                   (clk_sys),
     .rst_n                 (rst_sys_n),
     .test_mode             (test_mode),
diff -ruN a/rtl/receiver/receiver.sv b/rtl/receiver/receiver.sv
--- a/rtl/receiver/receiver.sv
+++ b/rtl/receiver/receiver.sv
@@ -146,6 +146,10 @@
   );
 
   // trackers in chain order
+  // the tracker is hardened with its default of TRACKED_CELLS, which STATUS reports
+  localparam int TRACKERS      = 4;
+  localparam int TRACKED_CELLS = 2;
+
   tracker u_tracker_0 (
     .clk_sys       (clk_sys),
     .rst_sys_n     (rst_sync_n),
@@ -270,7 +274,10 @@
     .result_sss_metric   (result_sss_metric)
   );
 
-  packet_link u_packet_link (
+  packet_link #(
+    .TRACKERS      (TRACKERS),
+    .TRACKED_CELLS (TRACKED_CELLS)
+  ) u_packet_link (
     .clk_sys               (clk_sys),
     .rst_sys_n             (rst_sync_n),
     .clk_nav               (clk_nav),
