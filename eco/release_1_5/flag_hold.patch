--- a/rtl/mbisr.sv
+++ b/rtl/mbisr.sv
@@ -483,7 +483,9 @@
 
   // REGISTER RING SLAVE
 
-  mbisr_ring_slave u_ring (
+  mbisr_ring_slave #(
+    .FLAG_HOLD (RING_FLAG_HOLD)
+  ) u_ring (
     .ring_clk        (ring_clk),
     .ring_rst_n      (ring_rst_sync_n),
     .clk             (clk),
--- a/rtl/mbisr_pkg.sv
+++ b/rtl/mbisr_pkg.sv
@@ -28,6 +28,7 @@
 
   // REGISTER RING
   localparam logic [5:0]  RING_NODE = 6'd17;
+  localparam int          RING_FLAG_HOLD = 21;   // core cycles the ring flag stays low after a core reset
   localparam logic [31:0] RING_ID   = 32'h4D42_0002;
 
   localparam logic [1:0] RESP_REQUEST = 2'd0;
--- a/rtl/mbisr_ring_slave.sv
+++ b/rtl/mbisr_ring_slave.sv
@@ -1,6 +1,9 @@
 // Register ring node with the core-domain register file behind a request and acknowledge crossing.
 module mbisr_ring_slave
   import mbisr_pkg::*;
+#(
+  parameter int FLAG_HOLD = 16   // clk cycles of low flag after a core reset
+)
 (
   input  logic         ring_clk,
   /* verilator lint_off SYNCASYNCNET */  // the synchronized reset also qualifies the frame decode
@@ -219,7 +222,7 @@
   // CORE SIDE
 
   logic        req_sync;
-  logic [3:0]  release_count;   // core cycles since the reset released, until the flag rises
+  logic [$clog2(FLAG_HOLD)-1:0] release_count;   // core cycles since the reset released, until the flag rises
   logic        core_settled;
   logic        armed;
   logic        perform;
@@ -245,9 +248,9 @@
   // Handshake
   // The request synchronizer shows its reset value for two cycles after release, so the core arms
   // only on a low request seen after that. A request raised before a core reset is never performed.
-  // The flag stays low for 16 cycles after release, whatever the reset's length, so the ring side
-  // sees it low and drops its request before the core can arm. This holds while a ring_clk period
-  // is at most four clk periods.
+  // The flag stays low for FLAG_HOLD cycles after release, whatever the reset's length, so the ring
+  // side sees it low and drops its request before the core can arm. This holds while a ring_clk
+  // period is at most FLAG_HOLD / 4 clk periods.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       release_count <= '0;
@@ -263,7 +266,7 @@
       armed        <= 1'b0;
       ack          <= 1'b0;
     end else begin
-      core_up      <= core_up || release_count == 4'd15;
+      core_up      <= core_up || release_count == FLAG_HOLD - 1;
       core_settled <= core_up;
       if (core_settled && !req_sync) begin
         armed <= 1'b1;
