--- a/rtl/mbisr_ring_slave.sv
+++ b/rtl/mbisr_ring_slave.sv
@@ -47,6 +47,8 @@
   logic        core_access;
   logic        same_access;
   logic        collect;
+  logic        other;
+  logic        keeping;
   logic        fresh;
   logic        start;
   logic        load;
@@ -59,6 +61,8 @@
   logic        releasing_next;
   logic        held_next;
   logic        aborted_next;
+  logic [3:0]  keep_count;   // ring edges left in which a held result is kept for its owner
+  logic [3:0]  keep_next;
   logic        channel_open;
   logic        ack_sync;
   logic        core_up_sync;
@@ -100,7 +104,9 @@
   assign core_access = request && !id_access;
   assign same_access = ring_in_write == hold_write && ring_in_addr == hold_addr && (!ring_in_write || ring_in_data == hold_data);
   assign collect     = core_access && held && same_access;
-  assign fresh       = core_access && !req && !releasing && !collect;
+  assign other       = core_access && !req && !releasing && !collect;
+  assign keeping     = keep_count != 4'd0;
+  assign fresh       = other && !keeping;
   assign start       = fresh && core_up_sync;
 
   // Channel state
@@ -109,19 +115,29 @@
     releasing_next = releasing;
     held_next      = held;
     aborted_next   = aborted || !core_up_sync;
+    keep_next      = keep_count;
+
+    if (keep_count != 4'd0) begin
+      keep_next = keep_count - 4'd1;
+    end
 
     if (req && (ack_sync || !core_up_sync)) begin
       req_next       = 1'b0;
       releasing_next = 1'b1;
     end
 
+    // A new result is kept from other accesses for 15 edges, so that callers whose frames alternate
+    // cannot drop each other's results before their owners repeat. While the core flag is low, a
+    // frame of another access is answered error at once and leaves a kept result in place.
     if (releasing && !ack_sync) begin
       releasing_next = 1'b0;
       held_next      = 1'b1;
+      keep_next      = 4'd15;
     end
 
     if (collect || fresh) begin
       held_next = 1'b0;
+      keep_next = 4'd0;
     end
 
     if (start) begin
@@ -132,22 +148,24 @@
 
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
-      req       <= 1'b0;
-      releasing <= 1'b0;
-      held      <= 1'b0;
-      aborted   <= 1'b0;
+      req        <= 1'b0;
+      releasing  <= 1'b0;
+      held       <= 1'b0;
+      aborted    <= 1'b0;
+      keep_count <= 4'd0;
     end else begin
-      req       <= req_next;
-      releasing <= releasing_next;
-      held      <= held_next;
-      aborted   <= aborted_next;
+      req        <= req_next;
+      releasing  <= releasing_next;
+      held       <= held_next;
+      aborted    <= aborted_next;
+      keep_count <= keep_next;
     end
   end
 
   // A copy of the idle state without reset. When the ring reset is asserted it keeps its value, so the
   // load enable below can only fall and the holding registers never take a glitch while the core reads them.
   always_ff @(posedge ring_clk) begin
-    channel_open <= !req_next && !releasing_next;
+    channel_open <= !req_next && !releasing_next && keep_next == 4'd0;
   end
 
   // Holding registers
@@ -188,7 +206,7 @@
             data_next = {8'd0, result_data};
           end
         end
-      end else if (fresh && !core_up_sync) begin
+      end else if (other && !core_up_sync) begin
         resp_next = RESP_ERROR;
       end else begin
         resp_next = RESP_RETRY;
