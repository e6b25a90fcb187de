diff --git a/rtl/mbisr.sv b/rtl/mbisr.sv
index 9980d43..d01e9ef 100644
--- a/rtl/mbisr.sv
+++ b/rtl/mbisr.sv
@@ -110,6 +110,7 @@ module mbisr
   logic [3:0][31:0] fb_rd_data;
   logic [3:0][9:0]  wr_ptr;
   logic [3:0][9:0]  rd_ptr;
+  logic [3:0][9:0]  peak_fill;
 
   // Analyzers and merger
   logic [3:0]       seed_req;
@@ -192,7 +193,8 @@ module mbisr
     .fb_wr_addr (fb_wr_addr[0]),
     .fb_wr_data (fb_wr_data[0]),
     .wr_ptr     (wr_ptr[0]),
-    .near_full  (near_full[0])
+    .near_full  (near_full[0]),
+    .peak_fill  (peak_fill[0])
   );
 
   mbisr_port_engine #(.PORT(1)) u_port1 (
@@ -211,7 +213,8 @@ module mbisr
     .fb_wr_addr (fb_wr_addr[1]),
     .fb_wr_data (fb_wr_data[1]),
     .wr_ptr     (wr_ptr[1]),
-    .near_full  (near_full[1])
+    .near_full  (near_full[1]),
+    .peak_fill  (peak_fill[1])
   );
 
   mbisr_port_engine #(.PORT(2)) u_port2 (
@@ -230,7 +233,8 @@ module mbisr
     .fb_wr_addr (fb_wr_addr[2]),
     .fb_wr_data (fb_wr_data[2]),
     .wr_ptr     (wr_ptr[2]),
-    .near_full  (near_full[2])
+    .near_full  (near_full[2]),
+    .peak_fill  (peak_fill[2])
   );
 
   mbisr_port_engine #(.PORT(3)) u_port3 (
@@ -249,7 +253,8 @@ module mbisr
     .fb_wr_addr (fb_wr_addr[3]),
     .fb_wr_data (fb_wr_data[3]),
     .wr_ptr     (wr_ptr[3]),
-    .near_full  (near_full[3])
+    .near_full  (near_full[3]),
+    .peak_fill  (peak_fill[3])
   );
 
   // FAIL BUFFERS
@@ -498,6 +503,7 @@ module mbisr
     .run_count       (run_count),
     .repaired_count  (repaired_count),
     .failed_count    (failed_count),
+    .peak_fill       (peak_fill),
     .ring_out_valid  (ring_out_valid),
     .ring_out_write  (ring_out_write),
     .ring_out_resp   (ring_out_resp),
diff --git a/rtl/mbisr_pkg.sv b/rtl/mbisr_pkg.sv
index 32be4c8..4ad480f 100644
--- a/rtl/mbisr_pkg.sv
+++ b/rtl/mbisr_pkg.sv
@@ -28,7 +28,7 @@ package mbisr_pkg;
 
   // REGISTER RING
   localparam logic [5:0]  RING_NODE = 6'd17;
-  localparam logic [31:0] RING_ID   = 32'h4D42_0001;
+  localparam logic [31:0] RING_ID   = 32'h4D42_0002;
 
   localparam logic [1:0] RESP_REQUEST = 2'd0;
   localparam logic [1:0] RESP_OK      = 2'd1;
@@ -43,6 +43,10 @@ package mbisr_pkg;
   localparam logic [9:0] REG_SLOT_MASK    = 10'h005;
   localparam logic [9:0] REG_ADDR_LIMIT   = 10'h006;
   localparam logic [9:0] REG_RESULT_COUNT = 10'h007;
+  localparam logic [9:0] REG_PEAK_FILL0   = 10'h008;
+  localparam logic [9:0] REG_PEAK_FILL1   = 10'h009;
+  localparam logic [9:0] REG_PEAK_FILL2   = 10'h00A;
+  localparam logic [9:0] REG_PEAK_FILL3   = 10'h00B;
   localparam logic [9:0] REG_ELEMENT0     = 10'h010;
 
   // MARCH C- RESET TABLE
diff --git a/rtl/mbisr_port_engine.sv b/rtl/mbisr_port_engine.sv
index bc90d89..f4fbbb5 100644
--- a/rtl/mbisr_port_engine.sv
+++ b/rtl/mbisr_port_engine.sv
@@ -19,7 +19,8 @@ module mbisr_port_engine
   output logic [8:0]                fb_wr_addr,
   output logic [31:0]               fb_wr_data,
   output logic [FBUF_PTR_WIDTH-1:0] wr_ptr,
-  output logic                      near_full
+  output logic                      near_full,
+  output logic [FBUF_PTR_WIDTH-1:0] peak_fill
 );
 
   localparam int MAX_LATENCY = 8;
@@ -271,4 +272,15 @@ module mbisr_port_engine
       near_full <= fill_level >= FBUF_PTR_WIDTH'(FBUF_NEAR_FULL);
   end
 
+  // PEAK FILL LEVEL
+  // Kept after the run for the ring to read, and cleared with the rest of the run state.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      peak_fill <= '0;
+    else if (run_clear)
+      peak_fill <= '0;
+    else if (fill_level > peak_fill)
+      peak_fill <= fill_level;
+  end
+
 endmodule
diff --git a/rtl/mbisr_ring_slave.sv b/rtl/mbisr_ring_slave.sv
index d463714..033fa6a 100644
--- a/rtl/mbisr_ring_slave.sv
+++ b/rtl/mbisr_ring_slave.sv
@@ -24,6 +24,7 @@ module mbisr_ring_slave
   input  logic [7:0]   run_count,
   input  logic [6:0]   repaired_count,
   input  logic [6:0]   failed_count,
+  input  logic [NUM_PORTS-1:0][FBUF_PTR_WIDTH-1:0] peak_fill,
 
   output logic         ring_out_valid,
   output logic         ring_out_write,
@@ -218,6 +219,7 @@ module mbisr_ring_slave
   // CORE SIDE
 
   logic        req_sync;
+  logic [3:0]  release_count;   // core cycles since the reset released, until the flag rises
   logic        core_settled;
   logic        armed;
   logic        perform;
@@ -243,6 +245,17 @@ module mbisr_ring_slave
   // Handshake
   // The request synchronizer shows its reset value for two cycles after release, so the core arms
   // only on a low request seen after that. A request raised before a core reset is never performed.
+  // The flag stays low for 16 cycles after release, whatever the reset's length, so the ring side
+  // sees it low and drops its request before the core can arm. This holds while a ring_clk period
+  // is at most four clk periods.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      release_count <= '0;
+    end else if (!core_up) begin
+      release_count <= release_count + 1'b1;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       core_up      <= 1'b0;
@@ -250,7 +263,7 @@ module mbisr_ring_slave
       armed        <= 1'b0;
       ack          <= 1'b0;
     end else begin
-      core_up      <= 1'b1;
+      core_up      <= core_up || release_count == 4'd15;
       core_settled <= core_up;
       if (core_settled && !req_sync) begin
         armed <= 1'b1;
@@ -305,6 +318,10 @@ module mbisr_ring_slave
         read_data[14:8] = failed_count;
         access_error    = hold_write;
       end
+      REG_PEAK_FILL0, REG_PEAK_FILL1, REG_PEAK_FILL2, REG_PEAK_FILL3: begin
+        read_data[9:0] = peak_fill[hold_addr[1:0]];
+        access_error   = hold_write;
+      end
       default: begin
         if (element_access) begin
           read_data[15:0] = cfg_elements[{hold_addr[3:0], 4'd0} +: 16];
