diff --git a/design.json b/design.json
index 04b35a1..69cc049 100644
--- a/design.json
+++ b/design.json
@@ -29,9 +29,11 @@
     "inc": [],
     "data": ["tests/cases"],
     "timescale": "1ns/1ps",
+    "defines": {"FLAG_HOLD_CYCLES": "16", "RING_PERIOD_LOW_NS": "25.0", "RING_PERIOD_HIGH_NS": "50.0"},
     "seconds": 40,
     "plusargs": ["+test=workload", "+test=repair", "+test=table_full", "+test=reserve", "+test=config", "+test=ring",
                  "+test=fuse", "+test=restart", "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
+                 "+test=short_resets",
                  "+test=rand +case=rand1", "+test=rand +case=rand3"]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/fuse_model.sv b/tb/fuse_model.sv
index 23b8af7..cce1a85 100644
--- a/tb/fuse_model.sv
+++ b/tb/fuse_model.sv
@@ -45,6 +45,9 @@ module fuse_model (
   logic [31:0] data_q = '0;
   logic [31:0] junk = '0;
   logic [31:0] noise = 32'h1234_5679;
+  bit  reset_pulse = 1'b0;    // rst_n fell since the last edge
+
+  always @(negedge rst_n) reset_pulse = 1'b1;
 
   initial begin
     for (int i = 0; i < 96; i++) fused[i] = '0;
@@ -90,11 +93,12 @@ module fuse_model (
     bit taken;
     cycle++;
     junk <= next_noise();
-    if (!checking || rst_n !== 1'b1) begin
-      if (rst_n !== 1'b1) begin
+    if (!checking || rst_n !== 1'b1 || reset_pulse) begin
+      if (rst_n !== 1'b1 || reset_pulse) begin
         ended = 1'b0;
         if (outcome == RUNNING) outcome = IDLE;
       end
+      reset_pulse = 1'b0;
       req_seen = 1'b0;
       valid_q <= 1'b0;
     end else begin
diff --git a/tb/mbisr_tb.sv b/tb/mbisr_tb.sv
index 88ab449..129e885 100644
--- a/tb/mbisr_tb.sv
+++ b/tb/mbisr_tb.sv
@@ -10,9 +10,10 @@ module mbisr_tb;
   localparam logic [9:0] REG_SLOT_MASK    = 10'h005;
   localparam logic [9:0] REG_ADDR_LIMIT   = 10'h006;
   localparam logic [9:0] REG_RESULT_COUNT = 10'h007;
+  localparam logic [9:0] REG_PEAK_FILL0   = 10'h008;
   localparam logic [9:0] REG_ELEMENT0     = 10'h010;
   localparam logic [9:0] REG_ELEMENT15    = 10'h01F;
-  localparam logic [31:0] ID_VALUE        = 32'h4D42_0001;
+  localparam logic [31:0] ID_VALUE        = 32'h4D42_0002;
 
   localparam logic [1:0] OK    = 2'd1;
   localparam logic [1:0] RETRY = 2'd2;
@@ -39,6 +40,13 @@ module mbisr_tb;
   };
 
   // CLOCKS AND RESETS
+  // The level's design file gives its flag-hold window and the ring_clk range
+  // of its reset outcomes. They have no default, so a design file without
+  // them fails to build.
+  localparam int  FLAG_HOLD = `FLAG_HOLD_CYCLES;          // clk cycles of low flag after a core reset
+  localparam real RING_PERIOD_LOW = `RING_PERIOD_LOW_NS;   // exclusive
+  localparam real RING_PERIOD_HIGH = `RING_PERIOD_HIGH_NS;
+
   real clk_period = 12.5;
   real ring_period = 40.13;   // 0.3% off 40 ns, so the clocks slide past each other
   real reset_min = 0.0;
@@ -72,6 +80,16 @@ module mbisr_tb;
     end
   end
 
+  realtime clk_edge_time = 0.0;
+  always @(posedge clk) clk_edge_time = $realtime;
+
+  function automatic real next_clk_edge(input real after);
+    real edge_time;
+    edge_time = clk_edge_time;
+    while (edge_time <= after) edge_time += clk_period;
+    return edge_time;
+  endfunction
+
   // DESIGN
   logic        tp0_we, tp1_we, tp2_we, tp3_we;
   logic        tp0_re, tp1_re, tp2_re, tp3_re;
@@ -451,6 +469,7 @@ module mbisr_tb;
   int      clears_checked = 0;
   int      status_checked = 0;
   int      counts_checked = 0;
+  int      peaks_checked = 0;
   bit [7:0] phases_read = '0;
 
   // chain bursts and operations
@@ -686,6 +705,21 @@ module mbisr_tb;
   endfunction
 
   // Exact check of a STATUS or RESULT_COUNT read against the timeline.
+  // From the start of a run to the end of its chain clear no record exists,
+  // so each peak fill register reads 0.
+  task automatic check_peak_read(input logic [9:0] addr, input logic [31:0] value);
+    longint at;
+    if (u_ring.first_drops != 0) return;
+    at = perform_edge(u_ring.first_time);
+    foreach (run_starts[i])
+      if (at >= run_starts[i] + START_TO_CLEARED && at <= run_starts[i] + START_TO_SHIFT + CHAIN_BITS) begin
+        peaks_checked++;
+        if (value != 32'h0)
+          complain($sformatf("PEAK_FILL%0d reads %0d at edge %0d, in the start or chain clear of a run", addr - REG_PEAK_FILL0,
+                             value, at));
+      end
+  endtask
+
   task automatic check_status_read(input logic [9:0] addr, input logic [31:0] value);
     longint at;
     logic [31:0] wanted;
@@ -832,21 +866,28 @@ module mbisr_tb;
     end
   endtask
 
+  // A pulse of rst_n between two edges is seen by no edge, so its fall is
+  // kept for the next one, where the core is still held in reset. That edge
+  // already samples rst_n high, so it counts as the first of the release.
+  bit core_pulse = 1'b0;
+  always @(negedge rst_n) core_pulse = 1'b1;
+
   always @(posedge clk) begin
     bit strobe;
     cycle++;
     edge_times[cycle % 1024] = $realtime;
     done_history[cycle % 1024] = rc_done === 1'b1;
     fail_history[cycle % 1024] = rc_fail === 1'b1;
-    if (rst_n !== 1'b1) begin
+    if (rst_n !== 1'b1 || core_pulse) begin
       timeline_reset();
-      release_edges = 0;
+      release_edges = rst_n === 1'b1 ? 1 : 0;
       last_fuse_req = 1'b0;
       last_shift = 1'b0;
-      if (reset_edges >= 1) begin
+      if (reset_edges >= 1 || (core_checking && rst_n === 1'b1)) begin
         check_reset_outputs();
         core_checking = 1'b1;
       end
+      core_pulse = 1'b0;
       reset_edges++;
       march_open = 1'b0;
       run_active = 1'b0;
@@ -1064,6 +1105,8 @@ module mbisr_tb;
                          addr, first));
     else if (resp == OK && (addr == REG_STATUS || addr == REG_RESULT_COUNT))
       check_status_read(addr, value);
+    else if (resp == OK && addr >= REG_PEAK_FILL0 && addr <= REG_PEAK_FILL0 + 10'd3)
+      check_peak_read(addr, value);
   endtask
 
   // A read that the core performs at the given edge: its first frame is
@@ -1184,6 +1227,290 @@ module mbisr_tb;
     join
   endtask
 
+  // SHORT RESETS
+  // Either reset may be of any length after power-on. Core pulses start 3 ns
+  // after a clk edge and ring pulses 5 to 27 ns after a ring_clk edge; the
+  // first width of each list spans no edge of its clock. SHORTEST_PULSE lies
+  // just above the shortest reset of the specification, 0.59 ns at the
+  // synchronizers' flops.
+  localparam real SHORTEST_PULSE = 0.6;
+  localparam real CORE_PULSES [4] = '{SHORTEST_PULSE, 12.5, 27.0, 100.0};
+  localparam real RING_PULSES [4] = '{SHORTEST_PULSE, 40.5, 70.0, 110.0};
+
+  // Called at the ring_clk edge that drives a frame. Asserts the chosen
+  // resets from delay ns on for length ns, and starts an access whose first
+  // frame the node takes at the first ring_clk edge after the reset ends,
+  // unless that edge takes the frame driven now.
+  task automatic pulse_then_access(input bit core, input bit ring, input real delay, input real length,
+                                   input logic write, input logic [9:0] addr, input logic [31:0] data,
+                                   output logic [1:0] resp, output logic [31:0] value,
+                                   output logic [1:0] first, output real released);
+    real edge_time;
+    int  polls;
+    released = $realtime + delay + length;
+    edge_time = $realtime;
+    fork
+      begin
+        #(delay);
+        if (core) core_reset_assert();
+        if (ring) ring_rst_n = 1'b0;
+        #(length);
+        if (core) core_reset_release();
+        if (ring) ring_rst_n = 1'b1;
+      end
+      begin
+        // a frame sent after an edge is taken two edges later
+        while (edge_time + 2.0 * ring_period < released) begin
+          @(posedge ring_clk);
+          edge_time = $realtime;
+        end
+        #(1.0);
+        u_ring.access(write, addr, data, resp, value, first, polls);
+      end
+    join
+  endtask
+
+  // The ring side answers error until it sees the core's flag high, at most
+  // FLAG_HOLD + 2 clk and three ring_clk periods after rst_n rises. Waits
+  // until a first frame sent now is taken after that.
+  task automatic wait_core_up(input real released);
+    real ready;
+    ready = released + real'(FLAG_HOLD + 2) * clk_period + 2.0 * ring_period + 1.0;
+    if ($realtime < ready) #(ready - $realtime);
+  endtask
+
+  // A core pulse starts 3 ns plus lag after the first clk edge past after.
+  // The sweeps put after 30 ns before the node takes the write's first frame,
+  // which lies before now once the ring_clk period is under about 33 ns, and
+  // the last clk edge seen can then be more than 3 ns back. Such a start
+  // moves on by whole clk periods to the first one not in the past, keeping
+  // its phase to clk.
+  function automatic real pulse_start(input real after, input real lag);
+    real start;
+    start = next_clk_edge(after) + 3.0 + lag;
+    while (start < $realtime) start += clk_period;
+    return start;
+  endfunction
+
+  // A core reset while the caller polls a write: the write ends with OK or
+  // error, a later access never gets its result, and the write leaves
+  // nothing behind.
+  task automatic core_pulse_polled(input int k, input real width);
+    logic [31:0] data;
+    logic [51:0] reply;
+    logic [1:0]  resp;
+    logic [1:0]  first;
+    logic [31:0] value;
+    real         start;
+    real         offset;
+    int          polls;
+    data = 32'h0000_9000 | k;
+    u_ring.post(u_ring.request(1'b1, REG_ELEMENT15, data));
+    start = pulse_start($realtime + ring_period - 30.0 + k * clk_period, width < 5.0 ? 3.0 * (k % 3) : 0.0);
+    offset = start - $realtime - ring_period;
+    resp = RETRY;
+    polls = 0;
+    fork
+      begin
+        #(start - $realtime);
+        core_reset(width);
+      end
+      begin
+        repeat (2) @(posedge ring_clk);
+        while (resp == RETRY && polls < 200) begin
+          u_ring.send(u_ring.request(1'b1, REG_ELEMENT15, data), reply);
+          resp = reply[49:48];
+          polls++;
+        end
+      end
+    join
+    if (resp != OK && resp != ERROR)
+      complain($sformatf("core reset of %0.1f ns %0.1f ns after a write's first frame: answered %0d after %0d frames",
+                         width, offset, resp, polls));
+    u_ring.access(1'b0, REG_RD_LATENCY, 32'h0, resp, value, first, polls);
+    if (resp == OK && value != 32'd4 || resp != OK && resp != ERROR)
+      complain($sformatf("read after a write cut by a core reset of %0.1f ns answered %0d with 0x%08h", width,
+                         resp, value));
+    wait_core_up(start + width);
+    register_expect(REG_ELEMENT15, 32'h0,
+                    $sformatf("write cut by a core reset of %0.1f ns at sweep point %0d", width, k));
+  endtask
+
+  // A core reset while a write's result waits to be collected, and another
+  // access in the first ring_clk cycle after it, which must get error.
+  task automatic core_pulse_held(input int k, input bit ring);
+    logic [31:0] data;
+    logic [1:0]  resp;
+    logic [1:0]  first;
+    logic [31:0] value;
+    real         width;
+    real         released;
+    width = CORE_PULSES[k % 4];
+    data = (ring ? 32'h0000_D000 : 32'h0000_A000) | k;
+    u_ring.post(u_ring.request(1'b1, REG_ELEMENT15, data));
+    pulse_then_access(1'b1, ring, pulse_start($realtime + ring_period - 30.0 + k * 15.0, 0.0) - $realtime, width,
+                      1'b0, REG_RD_LATENCY, 32'h0, resp, value, first, released);
+    if (resp != ERROR)
+      complain($sformatf("access after a %s reset of %0.1f ns at sweep point %0d answered %0d with 0x%08h, not error",
+                         ring ? "core and ring" : "core", width, k, resp, value));
+    wait_core_up(released);
+    register_write(REG_ELEMENT15, data);
+    register_expect(REG_ELEMENT15, data & 32'hF0FF, "write repeated after a core reset");
+  endtask
+
+  // A ring reset while the caller polls a write: the reset drops the frames
+  // and the result, the repeated frames redo the write, and a later access
+  // gets its own result.
+  task automatic ring_pulse_polled(input int k);
+    logic [31:0] data;
+    logic [1:0]  resp;
+    logic [1:0]  first;
+    logic [31:0] value;
+    real         width;
+    real         start;
+    int          polls;
+    width = RING_PULSES[k % 4];
+    data = 32'h0000_B000 | k;
+    u_ring.post(u_ring.request(1'b1, REG_ELEMENT15, data));
+    start = $realtime + (k / 3) * ring_period + 5.0 + (k % 3) * 11.0;
+    fork
+      begin
+        #(start - $realtime);
+        ring_reset(width);
+      end
+      begin
+        @(posedge ring_clk);
+        u_ring.access(1'b1, REG_ELEMENT15, data, resp, value, first, polls);
+      end
+    join
+    if (resp != OK)
+      complain($sformatf("write polled through a ring reset of %0.1f ns at sweep point %0d answered %0d",
+                         width, k, resp));
+    register_expect(REG_RD_LATENCY, shadow[0], "read after a write cut by a ring reset");
+    register_expect(REG_ELEMENT15, data & 32'hF0FF, "write polled through a ring reset");
+  endtask
+
+  // A ring reset while a write's result waits to be collected, and another
+  // access in the first ring_clk cycle after it, which gets its own result.
+  task automatic ring_pulse_held(input int k);
+    logic [31:0] data;
+    logic [1:0]  resp;
+    logic [1:0]  first;
+    logic [31:0] value;
+    real         width;
+    real         released;
+    width = RING_PULSES[k % 4];
+    data = 32'h0000_C000 | k;
+    u_ring.post(u_ring.request(1'b1, REG_ELEMENT15, data));
+    pulse_then_access(1'b0, 1'b1, (k / 3) * ring_period + 5.0 + (k % 3) * 11.0, width,
+                      1'b0, REG_RD_LATENCY, 32'h0, resp, value, first, released);
+    if (resp != OK || value != shadow[0] || first != RETRY)
+      complain($sformatf("read after a ring reset of %0.1f ns at sweep point %0d answered %0d with 0x%08h, first %0d",
+                         width, k, resp, value, first));
+    register_write(REG_ELEMENT15, data);
+    register_expect(REG_ELEMENT15, data & 32'hF0FF, "write repeated after a ring reset");
+  endtask
+
+  // After a core reset, new accesses get error at once while the ring side
+  // sees the core's flag low. The flag rises at clk edge FLAG_HOLD + 2 after
+  // the release, and the ring side sees it high by FLAG_HOLD + 2 clk and three
+  // ring_clk periods after the release. A read frame goes out at every
+  // ring_clk edge from the one by which the ring side must have seen the flag
+  // fall. In RTL simulation the synchronizer takes the rise at the first
+  // ring_clk edge after it and the ring side sees it high from the second, so
+  // the first frame without error is exactly the one taken at the third.
+  real flag_opened = 0.0;         // third ring_clk edge after the flag's clk edge
+  real flag_opened_early = 0.0;   // the same for a release that falls on a clk edge and is taken by it
+
+  task automatic core_flag_window(input int k);
+    logic [1:0]  resp;
+    logic [1:0]  first;
+    logic [31:0] value;
+    real         width;
+    real         released;
+    real         earliest;
+    real         latest;
+    real         opened;
+    int          polls;
+    width = CORE_PULSES[k % 4];
+    @(posedge clk);
+    #(3.0 + 2.0 * (k % 3));
+    released = $realtime + width;
+    earliest = released + real'(FLAG_HOLD + 1) * clk_period;
+    latest = released + real'(FLAG_HOLD + 2) * clk_period + 3.0 * ring_period;
+    opened = 0.0;
+    flag_opened_early = 0.0;
+    flag_opened = 0.0;
+    fork
+      begin
+        #(width - 0.001);
+        repeat (FLAG_HOLD + 2) @(posedge clk);
+        repeat (3) @(posedge ring_clk);
+        flag_opened_early = $realtime;
+      end
+      begin
+        #(width + 0.001);
+        repeat (FLAG_HOLD + 2) @(posedge clk);
+        repeat (3) @(posedge ring_clk);
+        flag_opened = $realtime;
+      end
+    join_none
+    fork
+      core_reset(width);
+      repeat (2 + k % 3) @(posedge ring_clk);
+    join
+    fork
+      repeat (16) u_ring.post(u_ring.request(1'b0, REG_RD_LATENCY, 32'h0));
+      begin
+        int tag;
+        real taken;
+        tag = u_ring.answer_tag;
+        repeat (18) begin
+          @(posedge ring_clk);
+          #(0.1);
+          if (u_ring.answer_tag != tag) begin
+            tag = u_ring.answer_tag;
+            taken = $realtime - 0.1 - ring_period;
+            if (u_ring.answer[49:48] == ERROR) begin
+              if (taken > latest || opened > 0.0)
+                complain($sformatf("core reset of %0.1f ns: error %0.1f ns after the release", width,
+                                   taken - released));
+            end else if (opened == 0.0) begin
+              opened = taken;
+              if (taken < earliest)
+                complain($sformatf("core reset of %0.1f ns: answer %0d %0.1f ns after the release, too early",
+                                   width, u_ring.answer[49:48], taken - released));
+            end
+          end
+        end
+      end
+    join
+    $display("core reset of %0.1f ns: first frame without error taken %0.1f ns after the release", width,
+             opened - released);
+    if (opened == 0.0) complain($sformatf("core reset of %0.1f ns: every frame answered error", width));
+    else if (flag_opened == 0.0 || flag_opened_early == 0.0)
+      complain($sformatf("core reset of %0.1f ns: the frames ended before the flag's edge", width));
+    else if ((opened < flag_opened - 0.01 || opened > flag_opened + 0.01)
+             && (opened < flag_opened_early - 0.01 || opened > flag_opened_early + 0.01))
+      complain($sformatf("core reset of %0.1f ns: first frame without error taken %0.1f ns after the release, not %0.1f ns (flag hold %0d cycles)",
+                         width, opened - released, flag_opened - released, FLAG_HOLD));
+    u_ring.access(1'b0, REG_RD_LATENCY, 32'h0, resp, value, first, polls);
+    if (resp != OK || value != 32'd4)
+      complain($sformatf("read after the flag rose answered %0d with 0x%08h", resp, value));
+  endtask
+
+  task automatic channel_short_resets();
+    int checked;
+    checked = u_ring.frames_checked;
+    for (int k = 0; k < 36; k++) core_pulse_polled(k, CORE_PULSES[0]);
+    for (int k = 0; k < 36; k++) core_pulse_polled(k, CORE_PULSES[1 + k % 3]);
+    for (int k = 0; k < 40; k++) core_pulse_held(k, 1'b0);
+    for (int k = 0; k < 36; k++) ring_pulse_polled(k);
+    for (int k = 0; k < 42; k++) ring_pulse_held(k);
+    for (int k = 0; k < 12; k++) core_flag_window(k);
+    $display("short resets: %0d requests checked", u_ring.frames_checked - checked);
+  endtask
+
   // CASES
   string       case_root = "tests/cases/";
   string       case_name [2];
@@ -1192,6 +1519,7 @@ module mbisr_tb;
   logic [63:0] case_expect [2][96];
   logic [31:0] case_status [2][4];
   int          case_timing [2][$];   // timing.hex: F, L, G, T, peaks, then G gaps
+  logic [31:0] case_peak [2][8];   // lowest and highest PEAK_FILL of each port
 
   task automatic read_case(input int slot, input string name);
     string dir;
@@ -1200,6 +1528,7 @@ module mbisr_tb;
     logic [63:0] expect_lines [0:95];
     logic [31:0] status_lines [0:3];
     logic [31:0] timing_lines [0:2047];
+    logic [31:0] peak_lines [0:7];
     dir = {case_root, name, "/"};
     for (int i = 0; i < 20; i++) config_lines[i] = 32'hDEAD_BEEF;
     for (int i = 0; i < 96; i++) fused_lines[i] = '0;
@@ -1209,10 +1538,12 @@ module mbisr_tb;
     $readmemh({dir, "fused.hex"}, fused_lines);
     $readmemh({dir, "expect.hex"}, expect_lines);
     $readmemh({dir, "status.hex"}, status_lines);
+    for (int i = 0; i < 8; i++) peak_lines[i] = 32'hDEAD_BEEF;
+    $readmemh({dir, "peak_fill.hex"}, peak_lines);
     for (int i = 0; i < 2048; i++) timing_lines[i] = 32'hDEAD_BEEF;
     $readmemh({dir, "timing.hex"}, timing_lines);
     if (config_lines[19] === 32'hDEAD_BEEF || expect_lines[95] === 64'hDEAD_BEEF_DEAD_BEEF
-        || status_lines[3] === 32'hDEAD_BEEF || timing_lines[7] === 32'hDEAD_BEEF || timing_lines[2] > 1000
+        || status_lines[3] === 32'hDEAD_BEEF || peak_lines[7] === 32'hDEAD_BEEF || timing_lines[7] === 32'hDEAD_BEEF || timing_lines[2] > 1000
         || timing_lines[7 + 2 * timing_lines[2]] === 32'hDEAD_BEEF || timing_lines[8 + 2 * timing_lines[2]] !== 32'hDEAD_BEEF)
       complain($sformatf("case %s is missing or short", name));
     case_timing[slot].delete();
@@ -1222,6 +1553,7 @@ module mbisr_tb;
     for (int i = 0; i < 96; i++) case_fused[slot][i] = fused_lines[i];
     for (int i = 0; i < 96; i++) case_expect[slot][i] = expect_lines[i];
     for (int i = 0; i < 4; i++) case_status[slot][i] = status_lines[i];
+    for (int i = 0; i < 8; i++) case_peak[slot][i] = peak_lines[i];
   endtask
 
   task automatic load_faults(input string name);
@@ -1327,6 +1659,140 @@ module mbisr_tb;
                     $sformatf("case %s RESULT_COUNT", case_name[slot]));
     register_expect(REG_STATUS, {16'h0, 8'(runs), 1'b0, 1'b0, case_status[slot][0][0], 1'b1, fuse_failed,
                                  3'(PHASE_DONE)}, $sformatf("case %s STATUS", case_name[slot]));
+    check_peak_fill(slot);
+  endtask
+
+  // PEAK FILL
+  // The stall bounds a buffer's level by 496 + RD_LATENCY + 5, which is 509
+  // at the largest RD_LATENCY (8), below the 512 records of a buffer.
+  localparam int PEAK_FILL_BOUND = 509;
+  int peak_values [4];   // as check_peak_fill read them last
+
+  task automatic read_peak_fill(output int values [4]);
+    logic [31:0] value;
+    for (int p = 0; p < 4; p++) begin
+      register_read(REG_PEAK_FILL0 + 10'(p), value);
+      if (value[31:10] != '0 || int'(value[9:0]) > PEAK_FILL_BOUND)
+        complain($sformatf("PEAK_FILL%0d reads 0x%08h, above the bound of %0d records", p, value, PEAK_FILL_BOUND));
+      values[p] = int'(value[9:0]);
+    end
+  endtask
+
+  task automatic expect_peak_fill(input int wanted [4], input string what);
+    int values [4];
+    read_peak_fill(values);
+    for (int p = 0; p < 4; p++)
+      if (values[p] != wanted[p])
+        complain($sformatf("%s: PEAK_FILL%0d reads %0d, expected %0d", what, p, values[p], wanted[p]));
+  endtask
+
+  // Within the model's limits for the case, and a stall needs some buffer
+  // at the nearly-full mark.
+  task automatic check_peak_fill(input int slot);
+    int highest;
+    read_peak_fill(peak_values);
+    highest = 0;
+    for (int p = 0; p < 4; p++) begin
+      if (peak_values[p] < int'(case_peak[slot][2 * p]) || peak_values[p] > int'(case_peak[slot][2 * p + 1]))
+        complain($sformatf("case %s: PEAK_FILL%0d reads %0d, the model allows %0d to %0d", case_name[slot], p,
+                           peak_values[p], case_peak[slot][2 * p], case_peak[slot][2 * p + 1]));
+      if (peak_values[p] != case_timing[slot][4 + p])
+        complain($sformatf("case %s: PEAK_FILL%0d reads %0d, the model gives exactly %0d", case_name[slot], p,
+                           peak_values[p], case_timing[slot][4 + p]));
+      if (peak_values[p] > highest) highest = peak_values[p];
+    end
+    if (done_stalls > 0 && highest < NEAR_FULL)
+      complain($sformatf("case %s: %0d stall cycles, but the highest PEAK_FILL is %0d", case_name[slot],
+                         done_stalls, highest));
+    $display("case %s: PEAK_FILL %0d %0d %0d %0d", case_name[slot], peak_values[0], peak_values[1],
+             peak_values[2], peak_values[3]);
+  endtask
+
+  // After a reserve run: refused writes and ring resets keep the peaks, the
+  // next run clears them at its start and raises them while it stalls, and a
+  // core reset clears them.
+  task automatic peak_fill_across_runs();
+    int     kept [4];
+    int     seen [4];
+    int     values [4];
+    longint started;
+    longint waited;
+    kept = peak_values;
+
+    for (int p = 0; p < 4; p++) register_write(REG_PEAK_FILL0 + 10'(p), 32'h0, ERROR);
+    register_write(REG_PEAK_FILL0 + 10'd3, 32'h3FF, ERROR);
+    expect_peak_fill(kept, "after refused writes");
+    @(posedge ring_clk);
+    #(5.0);
+    ring_reset(SHORTEST_PULSE);
+    expect_peak_fill(kept, "after a ring reset pulse");
+    ring_reset();
+    expect_peak_fill(kept, "after a ring reset");
+
+    // cleared at the start of the next run
+    restart();
+    waited = 0;
+    while (!shift_seen) begin
+      @(posedge clk);
+      if (++waited > 2000) begin
+        complain("no chain clear after the restart");
+        break;
+      end
+    end
+    expect_peak_fill('{0, 0, 0, 0}, "in the chain clear of the next run");
+    if (march_open && run_ops > 0) complain("PEAK_FILL read in the chain clear ended after the March began");
+
+    // read while the run goes on, with a ring reset among the reads
+    wait_first_operation();
+    seen = '{0, 0, 0, 0};
+    for (int round = 0; round < 12 && !stream_done; round++) begin
+      started = cycle;
+      read_peak_fill(values);
+      for (int p = 0; p < 4; p++) begin
+        if (values[p] < seen[p])
+          complain($sformatf("PEAK_FILL%0d fell from %0d to %0d during a run", p, seen[p], values[p]));
+        if (values[p] > run_failing[p] + run_ends + 1)
+          complain($sformatf("PEAK_FILL%0d reads %0d after %0d records", p, values[p], run_failing[p] + run_ends + 1));
+        if (values[p] == 0 && started - run_first_op > 100)
+          complain($sformatf("PEAK_FILL%0d reads 0 %0d cycles into a March whose every read fails", p,
+                             started - run_first_op));
+        seen[p] = values[p];
+      end
+      $display("PEAK_FILL %0d %0d %0d %0d after %0d operations", values[0], values[1], values[2], values[3], run_ops);
+      if (round == 5) begin
+        @(posedge ring_clk);
+        #(9.0);
+        ring_reset(2.5);
+      end
+      wait_cycles(250);
+    end
+    wait_run_done(longint'(case_status[0][3]));
+    check_case(0, 3);
+    for (int p = 0; p < 4; p++)
+      if (peak_values[p] < seen[p])
+        complain($sformatf("PEAK_FILL%0d reads %0d after the run, below the %0d read during it", p, peak_values[p],
+                           seen[p]));
+
+    // cleared by a core reset pulse, and read in the fuse phase that follows,
+    // before a run could clear them
+    u_fuse.gap_percent = 0;
+    u_fuse.long_gap_percent = 100;
+    u_fuse.long_gap_max = 120;
+    @(posedge clk);
+    #(3.0);
+    core_reset(SHORTEST_PULSE);
+    begin
+      logic [31:0] value;
+      register_read_settled(REG_PEAK_FILL0, value);
+      if (value != 32'h0) complain($sformatf("PEAK_FILL0 reads %0d after a core reset", value));
+      expect_peak_fill('{0, 0, 0, 0}, "after a core reset pulse");
+      register_read(REG_STATUS, value);
+      if (value[2:0] != 3'(PHASE_FUSE) || u_fuse.outcome != FUSE_RUNNING)
+        complain($sformatf("STATUS 0x%08h: PEAK_FILL read after the core reset ended after the fuse phase", value));
+    end
+    u_fuse.gap_percent = 25;
+    u_fuse.long_gap_percent = 2;
+    u_fuse.long_gap_max = 200;
   endtask
 
   // The run's edges against the model: the first operation after the clear,
@@ -1442,7 +1908,11 @@ module mbisr_tb;
         complain($sformatf("%s: no stall, so the run never reached the nearly-full mark", names[i]));
       else
         $display("%s: the stalls show a fail-buffer fill of at least %0d", names[i], NEAR_FULL);
+      if (i == 0) peak_fill_across_runs();
     end
+
+    // only port 1 fails, so each peak tells its register from the others
+    run_case("one_port");
   endtask
 
   // Configuration B is written while A runs, so A must finish on its own copy.
@@ -1506,6 +1976,25 @@ module mbisr_tb;
     register_expect(REG_RESULT_COUNT, 32'h0, "geometry run RESULT_COUNT");
     register_expect(REG_STATUS, {16'h0, 8'd4, 5'b00010, 3'(PHASE_DONE)}, "geometry run STATUS");
     $display("geometry run: %0d operations per port in %0d cycles", done_ops, done_last_op - done_first_op + 1);
+
+    // no failing read, so each buffer holds one end record at a time
+    expect_peak_fill('{1, 1, 1, 1}, "geometry run without fails");
+
+    // every slot masked: no record at all, and the image is the fused one
+    register_write(REG_SLOT_MASK, 32'h0);
+    restart();
+    wait_run_done(0);
+    if (done_ops != 0) complain($sformatf("run with every slot masked: %0d operations per port", done_ops));
+    for (int instance_number = 0; instance_number < 96; instance_number++) begin
+      word = chain_repair[instance_number / 24][64 * (instance_number % 24) +: 64];
+      if (word !== case_fused[0][instance_number])
+        complain($sformatf("masked run, instance %0d: chains hold 0x%016h, expected the fused 0x%016h",
+                           instance_number, word, case_fused[0][instance_number]));
+    end
+    if (rc_fail !== 1'b0) complain("masked run: rc_fail high");
+    register_expect(REG_RESULT_COUNT, 32'h0, "masked run RESULT_COUNT");
+    register_expect(REG_STATUS, {16'h0, 8'd5, 5'b00010, 3'(PHASE_DONE)}, "masked run STATUS");
+    expect_peak_fill('{0, 0, 0, 0}, "run with every slot masked");
   endtask
 
   task automatic test_ring();
@@ -1538,7 +2027,14 @@ module mbisr_tb;
     // read-only and unknown addresses
     register_write(REG_STATUS, 32'h0, ERROR);
     register_write(REG_RESULT_COUNT, 32'h0, ERROR);
-    register_read(10'h008, value, ERROR);
+    for (int p = 0; p < 4; p++) begin
+      register_read(REG_PEAK_FILL0 + 10'(p), value);
+      if (value[31:10] != '0 || int'(value[9:0]) > PEAK_FILL_BOUND)
+        complain($sformatf("PEAK_FILL%0d reads 0x%08h during the boot run, above the bound of %0d records", p, value,
+                           PEAK_FILL_BOUND));
+      register_write(REG_PEAK_FILL0 + 10'(p), 32'h1, ERROR);
+    end
+    register_read(10'h00C, value, ERROR);
     register_read(10'h00F, value, ERROR);
     register_read(10'h020, value, ERROR);
     register_read(10'h3FF, value, ERROR);
@@ -1684,6 +2180,8 @@ module mbisr_tb;
     if (value != 32'h0) complain($sformatf("ELEMENT15 reads 0x%08h after a core reset", value));
     register_expect(REG_RD_LATENCY, 32'd4, "RD_LATENCY after a core reset");
 
+    channel_short_resets();
+
     u_ring.foreign = 1'b0;
     wait_cycles(100);
     if (u_ring.foreign_checked < 100)
@@ -1925,6 +2423,22 @@ module mbisr_tb;
       core_reset();
     end
 
+    // core reset pulse between two clk edges in mid-stream of the fuse link
+    begin
+      longint waited;
+      waited = 0;
+      while (!(u_fuse.outcome == FUSE_RUNNING && u_fuse.beats_taken > 40)) begin
+        @(posedge clk);
+        if (++waited > 20000) begin
+          complain("fuse stream did not run after the core reset");
+          break;
+        end
+      end
+      @(posedge clk);
+      #(3.0);
+      core_reset(SHORTEST_PULSE);
+    end
+
     // ring reset alone in mid-traffic while the March goes on
     wait_boot_start();
     wait_cycles(1700);
@@ -1950,6 +2464,46 @@ module mbisr_tb;
     if (clears != clears_before || !march_open || run_ops <= ops_before)
       complain("the run did not carry on through a ring reset");
 
+    // ring reset pulse alone in mid-traffic, and a write in the first ring_clk cycle after it
+    clears_before = clears;
+    ops_before = run_ops;
+    fork
+      begin
+        logic [1:0] first;
+        int polls;
+        u_ring.access(1'b0, REG_STATUS, 32'h0, resp, value, first, polls);
+      end
+      begin
+        @(posedge ring_clk);
+        #(11.0);
+        ring_reset(SHORTEST_PULSE);
+      end
+    join
+    if (resp != OK || value[2:0] != 3'(PHASE_MARCH))
+      complain($sformatf("STATUS read through a ring reset pulse answered %0d with 0x%08h", resp, value));
+    begin
+      logic [1:0] first;
+      real released;
+      @(posedge ring_clk);
+      pulse_then_access(1'b0, 1'b1, ring_period + 7.0, SHORTEST_PULSE, 1'b1, REG_ELEMENT15, 32'h0000_5066, resp, value, first,
+                        released);
+    end
+    if (resp != OK) complain($sformatf("write in the first cycle after a ring reset pulse answered %0d", resp));
+    register_expect(REG_ELEMENT15, 32'h5066, "write in the first cycle after a ring reset pulse");
+    shadow[19] = 32'h5066;
+    wait_cycles(50);
+    if (clears != clears_before || !march_open || run_ops <= ops_before)
+      complain("the run did not carry on through a ring reset pulse");
+
+    // core reset pulse alone in the March: the boot run starts again
+    @(posedge clk);
+    #(4.0);
+    core_reset(SHORTEST_PULSE);
+    register_read_settled(REG_STATUS, value);
+    if (value[15:8] > 8'd1 || value[2:0] > 3'd1)
+      complain($sformatf("STATUS 0x%08h after a core reset pulse in the March", value));
+    wait_boot_start();
+
     // both resets together in mid-traffic
     fork
       begin
@@ -1999,6 +2553,9 @@ module mbisr_tb;
                            k, data, value));
     end
 
+    // both resets together, of any length, at every step of a split write
+    for (int k = 0; k < 24; k++) core_pulse_held(k, 1'b1);
+
     // the engine still repairs exactly
     wait_boot_start();
     configure(case_config[0]);
@@ -2040,6 +2597,31 @@ module mbisr_tb;
     end
   endtask
 
+  // The short-reset sweeps of test=ring again 0.07 ns inside both ends of the
+  // level's ring_clk range (25.07 ns and 49.93 ns at 12.5 ns). The period
+  // changes while the channel is idle, and the minimum reset length follows
+  // it.
+  localparam real RING_PERIOD_ENDS [2] = '{RING_PERIOD_LOW + 0.07, RING_PERIOD_HIGH - 0.07};
+
+  task automatic test_short_resets();
+    u_ring.foreign = 1'b1;
+    wait_cycles(300);
+    foreach (RING_PERIOD_ENDS[i]) begin
+      ring_period = RING_PERIOD_ENDS[i];
+      reset_min = 3.0 * ring_period + 2.0 * clk_period + 0.05;
+      repeat (4) @(posedge ring_clk);
+      if (!(ring_period > 2.0 * clk_period && ring_period <= real'(FLAG_HOLD) / 4.0 * clk_period))
+        complain($sformatf("ring_clk period %0.2f ns lies outside the range of the reset outcomes", ring_period));
+      channel_short_resets();
+      $display("short resets at a ring_clk period of %0.2f ns: %0d requests and %0d foreign frames checked so far",
+               ring_period, u_ring.frames_checked, u_ring.foreign_checked);
+    end
+    u_ring.foreign = 1'b0;
+    wait_cycles(100);
+    if (u_ring.foreign_checked < 100)
+      complain($sformatf("only %0d foreign frames checked", u_ring.foreign_checked));
+  endtask
+
   task automatic test_case(input string name);
     run_case(name);
   endtask
@@ -2047,8 +2629,8 @@ module mbisr_tb;
   // TEST PROCESSES
   // Each test runs in a process of its own after the first resets, which
   // keeps every process of the compiled bench small.
-  localparam string TESTS [9] = '{"workload", "repair", "table_full", "reserve", "config", "ring",
-                                  "fuse", "restart", "resets"};
+  localparam string TESTS [10] = '{"workload", "repair", "table_full", "reserve", "config", "ring",
+                                   "fuse", "restart", "resets", "short_resets"};
   bit reset_done = 1'b0;
   bit known_test = 1'b0;
   bit test_done = 1'b0;
@@ -2125,6 +2707,14 @@ module mbisr_tb;
     end
   end
 
+  initial begin
+    wait (reset_done);
+    if (test == "short_resets") begin
+      test_short_resets();
+      test_done = 1'b1;
+    end
+  end
+
   initial begin
     string name;
     wait (reset_done);
@@ -2160,6 +2750,16 @@ module mbisr_tb;
       end
     join_none
 
+    // The reset outcomes hold for a ring_clk period above two and at most
+    // FLAG_HOLD / 4 clk periods, and the stated range must lie inside that.
+    if (RING_PERIOD_LOW < 2.0 * clk_period || RING_PERIOD_HIGH > real'(FLAG_HOLD) / 4.0 * clk_period
+        || RING_PERIOD_HIGH - RING_PERIOD_LOW < 1.0)
+      complain($sformatf("stated ring_clk range %0.2f to %0.2f ns lies outside %0.2f to %0.2f ns for a flag hold of %0d cycles",
+                         RING_PERIOD_LOW, RING_PERIOD_HIGH, 2.0 * clk_period, real'(FLAG_HOLD) / 4.0 * clk_period,
+                         FLAG_HOLD));
+    if (ring_period <= RING_PERIOD_LOW || ring_period > RING_PERIOD_HIGH)
+      complain($sformatf("ring_clk period %0.2f ns lies outside the stated range", ring_period));
+
     foreach (TESTS[i])
       if (test == TESTS[i]) known_test = 1'b1;
     if (!known_test && !$value$plusargs("case=%s", name)) complain($sformatf("unknown test %s", test));
@@ -2169,8 +2769,8 @@ module mbisr_tb;
     wait_cycles(20);
     if (restarts_open != 0 || unexplained.size() != 0)
       complain($sformatf("%0d restarts and %0d chain bursts left without their edges", restarts_open, unexplained.size()));
-    $display("boot timing: %0d fuse phases, %0d chain clears at their edges, %0d restarts pinned, %0d STATUS reads (phases %b) and %0d RESULT_COUNT reads checked",
-             fuse_ends_seen, clears_checked, restarts_pinned, status_checked, phases_read, counts_checked);
+    $display("boot timing: %0d fuse phases, %0d chain clears at their edges, %0d restarts pinned, %0d STATUS reads (phases %b), %0d RESULT_COUNT and %0d PEAK_FILL reads checked",
+             fuse_ends_seen, clears_checked, restarts_pinned, status_checked, phases_read, counts_checked, peaks_checked);
     if (error_count() != 0) stop_failed();
     $display("test %s passed at %0.1f us", test, $realtime / 1000.0);
     $display("BENCH PASS");
diff --git a/tb/ring_master.sv b/tb/ring_master.sv
index dc36280..83c1446 100644
--- a/tb/ring_master.sv
+++ b/tb/ring_master.sv
@@ -43,11 +43,12 @@ module ring_master (
   int     driven_tag = 0;
   frame_t sampled = '0;        // taken by the node at the last edge
   int     sampled_tag = 0;
-  bit     sampled_in_reset = 1'b0;
-  bit     sampled_near_reset = 1'b0;
+  bit     sampled_dropped = 1'b0;
   frame_t answer = '0;
   int     answer_tag = 0;
-  int     edges_since_reset = 100;
+  int     edges_since_reset = 100;   // edges since ring_rst_n rose, 1 at the first
+  bit     reset_pulse = 1'b0;        // ring_rst_n fell since the last edge
+  int     last_drops = 0;            // frames of the last access dropped at a ring reset
   longint unsigned edges = 0;
   longint unsigned sent_edge = 0;   // edge at which the last tagged frame was taken
   realtime sent_time = 0.0;
@@ -71,6 +72,9 @@ module ring_master (
     return noise;
   endfunction
 
+  // A pulse between two edges is seen by no edge, so its fall is kept for the next one.
+  always @(negedge ring_rst_n) reset_pulse = 1'b1;
+
   function automatic frame_t request(input logic write, input logic [9:0] addr, input logic [31:0] data);
     return {1'b1, write, REQUEST, NODE, addr, data};
   endfunction
@@ -104,13 +108,13 @@ module ring_master (
     edges++;
 
     if (checking) begin
-      if (ring_rst_n !== 1'b1) begin
+      if (ring_rst_n !== 1'b1 || reset_pulse) begin
         if (out[51] !== 1'b0)
           complain($sformatf("ring_out_valid high during the ring reset: %s", describe(out)));
-      end else if (sampled_in_reset) begin
+      end else if (sampled_dropped) begin
         if (out[51] !== 1'b0)
-          complain($sformatf("frame taken during the ring reset came out: %s", describe(out)));
-      end else if (sampled_near_reset && out[51] !== 1'b1) begin
+          complain($sformatf("frame taken in the ring reset or at one of the two edges after it came out: %s",
+                             describe(out)));
         dropped++;
       end else if (is_request(sampled)) begin
         frames_checked++;
@@ -131,19 +135,22 @@ module ring_master (
       answer_tag = sampled_tag;
     end
 
-    // the node takes the driven frame at this edge
+    // the node takes the driven frame at this edge; frames taken from the
+    // assertion up to the second edge after the release are dropped
+    if (ring_rst_n !== 1'b1)
+      edges_since_reset = 0;
+    else if (reset_pulse)
+      edges_since_reset = 1;
+    else if (edges_since_reset < 100)
+      edges_since_reset++;
+    reset_pulse = 1'b0;
     sampled = driven;
     sampled_tag = driven_tag;
-    sampled_in_reset = ring_rst_n !== 1'b1;
-    sampled_near_reset = edges_since_reset < 3;
+    sampled_dropped = edges_since_reset <= 2;
     if (driven_tag != 0) begin
       sent_edge = edges;
       sent_time = $realtime;
     end
-    if (ring_rst_n !== 1'b1)
-      edges_since_reset = 0;
-    else if (edges_since_reset < 100)
-      edges_since_reset++;
 
     if (next_pending) begin
       driven = next_frame;
@@ -186,12 +193,14 @@ module ring_master (
     frame_t reply;
     int     drops;
     drops = 0;
+    last_drops = 0;
     polls = 0;
     first_resp = REQUEST;
     forever begin
       send(request(write, addr, data), reply);
       if (reply[51] !== 1'b1) begin
         drops++;
+        last_drops = drops;
         if (drops > DROP_LIMIT) begin
           complain($sformatf("access to 0x%03h dropped %0d times", addr, drops));
           resp = ERROR;
