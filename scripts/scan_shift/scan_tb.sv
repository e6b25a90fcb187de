// Shifts a pattern through every scan chain of the mbisr netlist and checks it at the scan outputs.
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int PERIOD = 50;      // shift clock, 20 MHz
  localparam int EXTRA_BITS = 64;

  // DESIGN PORTS
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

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

  mbisr dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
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
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAIN PARAMETERS
  int length [CHAINS];
  bit invert [CHAINS];
  bit on_ring [CHAINS];
  int longest = 0;
  int failures = 0;
  int reported = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) length[chain] = 0;
      name = $sformatf("invert%0d=%%d", chain);
      invert[chain] = $value$plusargs(name, value) ? value[0] : 1'b0;
      name = $sformatf("ring%0d=%%d", chain);
      on_ring[chain] = $value$plusargs(name, value) ? value[0] : 1'b0;
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // PATTERNS
  // A walking one, a walking zero, then random bits. Every chain and pass has its own stream.
  bit pattern [CHAINS][$];

  function automatic void make_patterns(int pass, int bits);
    int unsigned seed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      seed = 32'h5ca9_0000 + pass * 16 + chain;
      pattern[chain].delete();
      for (int bit_index = 0; bit_index < bits; bit_index++) begin
        if (bit_index < 16) pattern[chain].push_back(bit_index == 0);
        else if (bit_index < 32) pattern[chain].push_back(bit_index != 16);
        else pattern[chain].push_back(seed[16]);
        seed = seed * 1103515245 + 12345;
      end
    end
  endfunction

  function automatic void fail(string message);
    failures++;
    if (reported < 40) $display("SCAN MISMATCH %s", message);
    reported++;
  endfunction

  // SHIFT PASS
  // Before rising edge k of its clock, a chain of length L must show pattern bit k - L; a chain
  // whose clock is stopped must hold its output.
  task automatic shift_pass(int pass, string name, bit run_core, bit run_ring, int bits);
    int compared [CHAINS];
    logic held [CHAINS];
    bit moving [CHAINS];
    make_patterns(pass, bits);
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      held[chain] = scan_out[chain];
      moving[chain] = on_ring[chain] ? run_ring : run_core;
    end

    for (int edge_index = 0; edge_index <= bits; edge_index++) begin
      // core chains, clk low
      check_and_drive(0, name, edge_index, bits, moving, held, compared);
      #5 clk = run_core;
      // ring chain, ring_clk low
      #5 check_and_drive(1, name, edge_index, bits, moving, held, compared);
      #5 ring_clk = run_ring;
      #10 clk = 1'b0;
      #15 ring_clk = 1'b0;
      #10;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (moving[chain])
        $display("pass %s chain %0d: %0d flops, %0d bits compared", name, chain, length[chain], compared[chain]);
      else
        $display("pass %s chain %0d: clock stopped, output held at %b", name, chain, held[chain]);
    end
  endtask

  task automatic check_and_drive(bit ring_side, string name, int edge_index, int bits,
                                 bit moving [CHAINS], logic held [CHAINS], ref int compared [CHAINS]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_ring[chain] != ring_side) continue;
      if (!moving[chain]) begin
        if (scan_out[chain] !== held[chain])
          fail($sformatf("pass %s chain %0d: output moved from %b to %b with its clock stopped, before edge %0d",
                         name, chain, held[chain], scan_out[chain], edge_index));
        continue;
      end
      if (edge_index >= length[chain]) begin
        logic expected;
        expected = pattern[chain][edge_index - length[chain]] ^ invert[chain];
        if (scan_out[chain] !== expected)
          fail($sformatf("pass %s chain %0d: before edge %0d scan_out is %b, bit %0d of the pattern is %b",
                         name, chain, edge_index, scan_out[chain], edge_index - length[chain], expected));
        compared[chain]++;
      end
      if (edge_index < bits) scan_in[chain] = pattern[chain][edge_index];
    end
  endtask

  // PASSES
  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] <= 0) begin
        $display("SCAN MISMATCH chain %0d has no length (+length%0d)", chain, chain);
        failures++;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops on %s", chain, length[chain], on_ring[chain] ? "ring_clk" : "clk");

    if (failures == 0) begin
      // Both clocks first, so that every flop holds a known value before the clocks run alone.
      shift_pass(0, "both", 1'b1, 1'b1, 2 * longest + EXTRA_BITS);
      shift_pass(1, "clk", 1'b1, 1'b0, longest + EXTRA_BITS);
      shift_pass(2, "ring", 1'b0, 1'b1, longest + EXTRA_BITS);
    end

    if (failures != 0) begin
      $display("SCAN FAIL: %0d mismatches", failures);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
