diff -ruN a/tb/mbisr_tb.sv b/tb/mbisr_tb.sv
--- a/tb/mbisr_tb.sv
+++ b/tb/mbisr_tb.sv
@@ -39,6 +39,11 @@
   };
 
   // CLOCKS AND RESETS
+  // The level's design file gives its ring_clk range, which has no default,
+  // so a design file without it fails to build.
+  localparam real RING_PERIOD_LOW = `RING_PERIOD_LOW_NS;   // exclusive
+  localparam real RING_PERIOD_HIGH = `RING_PERIOD_HIGH_NS;
+
   real clk_period = 12.5;
   real ring_period = 40.13;   // 0.3% off 40 ns, so the clocks slide past each other
   real reset_min = 0.0;
@@ -1184,6 +1189,205 @@
     join
   endtask
 
+  // SHARED CHANNEL
+  // Two callers share the node, each with one read of a core register
+  // outstanding and frames that differ. Caller c may send its frame at the
+  // edges c, c + spacing, c + 2 spacing and so on of a round, and the other
+  // edges carry no request to the node. Each caller sends its frame at every
+  // one of its edges from its start until it is answered.
+  //
+  // Every read must be answered at a frame taken less than
+  // 2 (RESULT_EDGES + 2 spacing) edges after its first. Because a held result
+  // is kept for its own access for longer than a spacing, the first read to
+  // reach the idle channel owns it until it is answered, and the other read
+  // starts at its first frame after that. So each read is also answered at a
+  // frame taken less than RESULT_EDGES + spacing edges after the frame that
+  // started it, and never while the other owns the channel.
+  localparam int RESULT_EDGES = 9;      // latest edge at which a result can first be collected, in RTL simulation
+  localparam int SHARED_ROUNDS = 10;
+  localparam int STARVED_EDGES = 200;   // a read still answered retry after these edges starves
+
+  string shared_misses [$];
+
+  // Caller 0 starts first in even rounds and caller 1 in odd ones, the other
+  // at its next edge. Both orders are needed at a spacing of 3, because only
+  // a read of caller 1 can see an empty edge and then a frame of caller 0
+  // before its own next frame.
+  task automatic shared_channel_case(input string name, input int spacing);
+    int    bound;
+    int    kept_bound;
+    int    most [2];
+    int    most_kept;
+    int    answered;
+    int    over;
+    int    late;
+    int    starved;
+    string over_text;
+    string late_text;
+    string starved_text;
+    string label;
+    bound = 2 * (RESULT_EDGES + 2 * spacing);
+    kept_bound = RESULT_EDGES + spacing;
+    label = $sformatf("shared channel case %s (each caller every %0d edges) at ring_clk %0.2f ns", name, spacing,
+                      ring_period);
+    most = '{0, 0};
+    most_kept = 0;
+    answered = 0;
+    over = 0;
+    late = 0;
+    starved = 0;
+
+    for (int round = 0; round < SHARED_ROUNDS; round++) begin
+      logic [9:0]  address [2];
+      logic [31:0] wanted [2];
+      int          start [2];
+      longint      first [2];
+      longint      began [2];     // frame that started the read
+      longint      sent [2];
+      int          tag [2];
+      bit          open [2];
+      int          owner;         // caller whose read holds the channel, -1 while idle
+      longint      base;
+      longint      now;
+
+      // register pairs differ from round to round
+      address[0] = REG_ELEMENT0 + 10'(6 + round % 10);
+      address[1] = REG_ELEMENT0 + 10'(6 + (round + 5) % 10);
+      start[0] = round % 2 == 0 ? 0 : spacing;
+      start[1] = 1;
+      for (int c = 0; c < 2; c++) begin
+        wanted[c] = shadow[config_index(address[c])];
+        first[c] = -1;
+        began[c] = -1;
+        sent[c] = -1;
+        tag[c] = 0;
+        open[c] = 1'b1;
+      end
+      owner = -1;
+
+      // idle edges, so that rounds start at different phases of clk
+      repeat (1 + round % 3) @(posedge ring_clk);
+      #(1.0);
+      now = longint'(u_ring.edges);
+      base = now + 1;
+      while ((open[0] || open[1]) && now < base + STARVED_EDGES) begin
+        longint taken;
+        int     caller;
+
+        // answer to the frame taken at the last edge
+        for (int c = 0; c < 2; c++)
+          if (tag[c] != 0 && sent[c] + 1 == now) begin
+            logic [51:0] reply;
+            reply = u_ring.answer;
+            if (u_ring.answer_tag != tag[c] || reply[51] !== 1'b1 || reply[49:48] == ERROR) begin
+              complain($sformatf("%s: read of 0x%03h by caller %0d answered %s", label, address[c], c,
+                                 u_ring.describe(reply)));
+              open[c] = 1'b0;
+            end else if (reply[49:48] == OK) begin
+              int    edges;
+              int    kept_edges;
+              string miss;
+              open[c] = 1'b0;
+              answered++;
+              if (reply[31:0] !== wanted[c])
+                complain($sformatf("%s: read of 0x%03h by caller %0d gives 0x%08h, expected 0x%08h", label,
+                                   address[c], c, reply[31:0], wanted[c]));
+              edges = int'(sent[c] - first[c]);
+              if (edges > most[c]) most[c] = edges;
+              if (edges >= bound) begin
+                if (over == 0)
+                  over_text = $sformatf("read of 0x%03h by caller %0d in round %0d, %0d edges", address[c], c, round,
+                                        edges);
+                over++;
+              end
+              kept_edges = int'(sent[c] - began[c]);
+              if (owner == c && kept_edges > most_kept) most_kept = kept_edges;
+              miss = "";
+              if (owner != c)
+                miss = $sformatf("read of 0x%03h by caller %0d in round %0d answered while caller %0d held the channel",
+                                 address[c], c, round, 1 - c);
+              else if (kept_edges >= kept_bound)
+                miss = $sformatf("read of 0x%03h by caller %0d in round %0d answered %0d edges after the frame that started it",
+                                 address[c], c, round, kept_edges);
+              if (miss != "") begin
+                if (late == 0) late_text = miss;
+                late++;
+              end
+
+              // a frame of the other caller at the next edge found the channel idle
+              owner = -1;
+              if (open[1 - c] && sent[1 - c] > sent[c]) begin
+                owner = 1 - c;
+                began[1 - c] = sent[1 - c];
+              end
+            end
+            tag[c] = 0;
+          end
+
+        // frame for the next edge
+        taken = now + 1;
+        caller = int'((taken - base) % spacing);
+        if (caller < 2 && open[caller] && taken - base >= start[caller]) begin
+          u_ring.drive(u_ring.request(1'b0, address[caller], 32'h0), tag[caller]);
+          if (first[caller] < 0) first[caller] = taken;
+          if (owner < 0) begin
+            owner = caller;
+            began[caller] = taken;
+          end
+          sent[caller] = taken;
+        end
+        @(posedge ring_clk);
+        #(1.0);
+        now = longint'(u_ring.edges);
+      end
+      for (int c = 0; c < 2; c++)
+        if (open[c]) begin
+          if (starved == 0)
+            starved_text = $sformatf("read of 0x%03h by caller %0d in round %0d", address[c], c, round);
+          starved++;
+        end
+    end
+
+    $display("%s: %0d of %0d reads answered OK, at most %0d (caller 0) and %0d (caller 1) edges after their first frame (bound under %0d) and %0d after the frame that started them (bound under %0d)",
+             label, answered, 2 * SHARED_ROUNDS, most[0], most[1], bound, most_kept, kept_bound);
+    if (starved > 0)
+      shared_misses.push_back($sformatf("%s: %0d reads still answered retry %0d edges after their first frame, the first a %s",
+                                        label, starved, STARVED_EDGES, starved_text));
+    if (over > 0)
+      shared_misses.push_back($sformatf("%s: %0d reads answered at or past the bound of %0d edges after their first frame, the first a %s",
+                                        label, over, bound, over_text));
+    if (late > 0)
+      shared_misses.push_back($sformatf("%s: %0d reads not kept for their own access (answered under %0d edges after the frame that started them, and only by their owner), the first a %s",
+                                        label, late, kept_bound, late_text));
+  endtask
+
+  // At 40 ns and just inside both ends of the level's ring_clk range, with
+  // fresh values in ELEMENT6 to ELEMENT15. Their bit 15 stays low, so these
+  // elements stay disabled and no run changes. Misses are reported once every
+  // case has run.
+  task automatic shared_channel();
+    real usual;
+    real periods [3];
+    usual = ring_period;
+    periods = '{40.0, RING_PERIOD_LOW + 0.07, RING_PERIOD_HIGH - 0.07};
+    shared_misses.delete();
+    foreach (periods[p]) begin
+      ring_period = periods[p];
+      reset_min = 3.0 * ring_period + 2.0 * clk_period + 0.05;
+      repeat (4) @(posedge ring_clk);
+      if (ring_period <= 2.0 * clk_period)
+        complain($sformatf("ring_clk period %0.2f ns is not above two clk periods", ring_period));
+      for (int e = 6; e < 16; e++)
+        register_write(REG_ELEMENT0 + 10'(e), 32'(((p + 1) << 12) | (e << 4) | (15 - e)));
+      shared_channel_case("a", 3);
+      shared_channel_case("b", 2);
+    end
+    ring_period = usual;
+    reset_min = 3.0 * ring_period + 2.0 * clk_period + 0.05;
+    repeat (4) @(posedge ring_clk);
+    foreach (shared_misses[i]) complain(shared_misses[i]);
+  endtask
+
   // CASES
   string       case_root = "tests/cases/";
   string       case_name [2];
@@ -1684,6 +1888,8 @@
     if (value != 32'h0) complain($sformatf("ELEMENT15 reads 0x%08h after a core reset", value));
     register_expect(REG_RD_LATENCY, 32'd4, "RD_LATENCY after a core reset");
 
+    shared_channel();
+
     u_ring.foreign = 1'b0;
     wait_cycles(100);
     if (u_ring.foreign_checked < 100)
diff -ruN a/tb/ring_master.sv b/tb/ring_master.sv
--- a/tb/ring_master.sv
+++ b/tb/ring_master.sv
@@ -179,6 +179,21 @@
     wait (next_pending == 1'b0);
   endtask
 
+  // Put a frame on ring_in at once, between two edges, in place of the idle
+  // or foreign frame there. The node takes it at the next edge, and its
+  // answer is seen at the edge after that. A frame given to send or post is
+  // taken one edge later, too late for a caller that sees an answer before
+  // it repeats its frame at the second edge.
+  task automatic drive(input frame_t frame, output int tag);
+    if (driven_tag != 0 || next_pending)
+      complain($sformatf("frame %s driven over a frame already queued", describe(frame)));
+    tag_count++;
+    tag = tag_count;
+    driven = frame;
+    driven_tag = tag;
+    {ring_in_valid, ring_in_write, ring_in_resp, ring_in_node, ring_in_addr, ring_in_data} = frame;
+  endtask
+
   // One access, repeated while it is answered with retry or dropped.
   task automatic access(input logic write, input logic [9:0] addr, input logic [31:0] data,
                         output logic [1:0] resp, output logic [31:0] value,
