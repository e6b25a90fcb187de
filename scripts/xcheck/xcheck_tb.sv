// Resets mbisr from an unknown state and checks that no control output stays unknown.
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 12.5;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_LENGTH = 3.0 * RING_PERIOD + 2.0 * CLK_PERIOD;

  // DESIGN PORTS
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        ring_rst_n;

  wire         tp0_we, tp0_re, tp1_we, tp1_re, tp2_we, tp2_re, tp3_we, tp3_re;
  wire  [21:0] tp0_sel, tp1_sel, tp2_sel, tp3_sel;
  wire  [71:0] tp0_wdata, tp1_wdata, tp2_wdata, tp3_wdata;
  wire         fuse_req, fuse_ready;
  wire  [3:0]  rc_data;
  wire         rc_shift, rc_update, rc_done, rc_fail;
  wire         ring_out_valid, ring_out_write;
  wire  [1:0]  ring_out_resp;
  wire  [5:0]  ring_out_node;
  wire  [9:0]  ring_out_addr;
  wire  [31:0] ring_out_data;
  wire  [7:0]  scan_out;

  mbisr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .tp0_we         (tp0_we),
    .tp0_re         (tp0_re),
    .tp0_sel        (tp0_sel),
    .tp0_wdata      (tp0_wdata),
    .tp0_rdata      (72'd0),
    .tp1_we         (tp1_we),
    .tp1_re         (tp1_re),
    .tp1_sel        (tp1_sel),
    .tp1_wdata      (tp1_wdata),
    .tp1_rdata      (72'd0),
    .tp2_we         (tp2_we),
    .tp2_re         (tp2_re),
    .tp2_sel        (tp2_sel),
    .tp2_wdata      (tp2_wdata),
    .tp2_rdata      (72'd0),
    .tp3_we         (tp3_we),
    .tp3_re         (tp3_re),
    .tp3_sel        (tp3_sel),
    .tp3_wdata      (tp3_wdata),
    .tp3_rdata      (72'd0),
    .fuse_req       (fuse_req),
    .fuse_valid     (1'b0),
    .fuse_data      (32'd0),
    .fuse_ready     (fuse_ready),
    .rc_data        (rc_data),
    .rc_shift       (rc_shift),
    .rc_update      (rc_update),
    .rc_done        (rc_done),
    .rc_fail        (rc_fail),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_resp   (2'd0),
    .ring_in_node   (6'd0),
    .ring_in_addr   (10'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_resp  (ring_out_resp),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // The ring clock starts 3.7 ns late, so that its edges never meet those of clk.
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;
  initial begin
    #3.7;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // OUTPUTS BY KIND
  localparam int OUTPUTS = 30;
  localparam string NAMES [OUTPUTS] = '{
    "tp0_we", "tp0_re", "tp1_we", "tp1_re", "tp2_we", "tp2_re", "tp3_we", "tp3_re",
    "fuse_req", "fuse_ready", "rc_shift", "rc_update", "rc_done", "rc_fail", "rc_data",
    "ring_out_valid", "ring_out_resp",
    "tp0_sel", "tp1_sel", "tp2_sel", "tp3_sel", "tp0_wdata", "tp1_wdata", "tp2_wdata", "tp3_wdata",
    "ring_out_write", "ring_out_node", "ring_out_addr", "ring_out_data", "scan_out"
  };
  localparam int CONTROL_OUTPUTS = 17;   // the first ones; the rest are data, reported only
  localparam int RING_FIRST = 15;        // ring_out_valid and ring_out_resp
  localparam int RING_DATA_FIRST = 25;   // ring_out_write to ring_out_data

  function automatic logic [71:0] value(int index);
    case (index)
      0:  return 72'(tp0_we);
      1:  return 72'(tp0_re);
      2:  return 72'(tp1_we);
      3:  return 72'(tp1_re);
      4:  return 72'(tp2_we);
      5:  return 72'(tp2_re);
      6:  return 72'(tp3_we);
      7:  return 72'(tp3_re);
      8:  return 72'(fuse_req);
      9:  return 72'(fuse_ready);
      10: return 72'(rc_shift);
      11: return 72'(rc_update);
      12: return 72'(rc_done);
      13: return 72'(rc_fail);
      14: return 72'(rc_data);
      15: return 72'(ring_out_valid);
      16: return 72'(ring_out_resp);
      17: return 72'(tp0_sel);
      18: return 72'(tp1_sel);
      19: return 72'(tp2_sel);
      20: return 72'(tp3_sel);
      21: return 72'(tp0_wdata);
      22: return 72'(tp1_wdata);
      23: return 72'(tp2_wdata);
      24: return 72'(tp3_wdata);
      25: return 72'(ring_out_write);
      26: return 72'(ring_out_node);
      27: return 72'(ring_out_addr);
      28: return 72'(ring_out_data);
      default: return 72'(scan_out);
    endcase
  endfunction

  function automatic bit on_ring(int index);
    return (index >= RING_FIRST && index < CONTROL_OUTPUTS) || (index >= RING_DATA_FIRST && index < OUTPUTS - 1);
  endfunction

  // SAMPLING
  // Each output is sampled in the middle of its own clock's cycle, from the first rising edge of
  // that clock after both resets are asserted to the end of the run.
  bit core_window = 1'b0;
  bit ring_window = 1'b0;
  int unknown_samples [OUTPUTS];
  int active_samples [OUTPUTS];
  int samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime last_unknown [OUTPUTS];

  task automatic sample(bit ring_side);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (on_ring(index) != ring_side) continue;
      samples[index]++;
      if (value(index) != '0 && !$isunknown(value(index))) active_samples[index]++;
      if ($isunknown(value(index))) begin
        if (unknown_samples[index] == 0) first_unknown[index] = $realtime;
        last_unknown[index] = $realtime;
        unknown_samples[index]++;
      end
    end
  endtask

  always @(negedge clk) if (core_window) sample(1'b0);
  always @(negedge ring_clk) if (ring_window) sample(1'b1);

  // SEQUENCE
  int cycles = 600;
  realtime reset_start;
  realtime reset_end;

  initial begin
    int failures = 0;
    void'($value$plusargs("cycles=%d", cycles));
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_samples[index] = 0;
      active_samples[index] = 0;
      samples[index] = 0;
    end

    // Resets fall from unknown before the first clock edge and are held for their minimum length.
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    reset_start = $realtime;
    fork
      begin @(posedge clk); core_window = 1'b1; end
      begin @(posedge ring_clk); ring_window = 1'b1; end
    join_none
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    reset_end = $realtime;
    repeat (cycles) @(posedge clk);
    #(CLK_PERIOD / 2.0 + 0.1);

    $display("resets asserted at %0.1f ns for %0.1f ns, then %0d clk cycles with the inputs idle",
             reset_start, RESET_LENGTH, cycles);
    for (int index = 0; index < OUTPUTS; index++) begin
      string kind;
      kind = index < CONTROL_OUTPUTS ? "control" : "data";
      if (unknown_samples[index] == 0)
        $display("%s %s known in all %0d samples, not zero in %0d", kind, NAMES[index], samples[index],
                 active_samples[index]);
      else
        $display("%s %s UNKNOWN in %0d of %0d samples, from %0.1f to %0.1f ns%s", kind, NAMES[index],
                 unknown_samples[index], samples[index], first_unknown[index], last_unknown[index],
                 last_unknown[index] > reset_end ? " (after release)" : " (in reset)");
      if (index < CONTROL_OUTPUTS && unknown_samples[index] != 0) failures++;
    end
    $display("state at the end: fuse_req %b fuse_ready %b rc_shift %b rc_done %b rc_fail %b ring_out_valid %b",
             fuse_req, fuse_ready, rc_shift, rc_done, rc_fail, ring_out_valid);

    if (failures != 0) begin
      $display("XCHECK FAIL: %0d control outputs unknown after reset", failures);
      $fatal(1, "unknown control outputs");
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
