// Self-checking testbench of the MBISR engine, driven and judged at the ports of mbisr.
module mbisr_tb;

  // REGISTER MAP
  localparam logic [9:0] REG_ID           = 10'h000;
  localparam logic [9:0] REG_CONTROL      = 10'h001;
  localparam logic [9:0] REG_STATUS       = 10'h002;
  localparam logic [9:0] REG_RD_LATENCY   = 10'h003;
  localparam logic [9:0] REG_BACKGROUNDS  = 10'h004;
  localparam logic [9:0] REG_SLOT_MASK    = 10'h005;
  localparam logic [9:0] REG_ADDR_LIMIT   = 10'h006;
  localparam logic [9:0] REG_RESULT_COUNT = 10'h007;
  localparam logic [9:0] REG_ELEMENT0     = 10'h010;
  localparam logic [9:0] REG_ELEMENT15    = 10'h01F;
  localparam logic [31:0] ID_VALUE        = 32'h4D42_0001;

  localparam logic [1:0] OK    = 2'd1;
  localparam logic [1:0] RETRY = 2'd2;
  localparam logic [1:0] ERROR = 2'd3;

  localparam int PHASE_FUSE  = 0;
  localparam int PHASE_MARCH = 2;
  localparam int PHASE_DONE  = 5;

  localparam int FUSE_RUNNING      = 1;
  localparam int FUSE_COMPLETE     = 2;
  localparam int FUSE_TIMED_OUT    = 3;
  localparam int FUSE_ORDER_FAILED = 4;

  localparam logic [71:0] ALL_ONES = {72{1'b1}};
  localparam logic [71:0] ODD_BITS = {36{2'b10}};
  localparam logic [71:0] EVEN_BITS = {36{2'b01}};

  // Configuration registers in case-file order: RD_LATENCY, BACKGROUNDS,
  // SLOT_MASK, ADDR_LIMIT, ELEMENT0 to ELEMENT15.
  localparam logic [31:0] MARCH_C_MINUS [16] = '{
    32'h8000, 32'h9006, 32'h9003, 32'hD006, 32'hD003, 32'h8002,
    32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0
  };

  // CLOCKS AND RESETS
  real clk_period = 12.5;
  real ring_period = 40.13;   // 0.3% off 40 ns, so the clocks slide past each other
  real reset_min = 0.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) clk_period = period;
    reset_min = 3.0 * ring_period + 2.0 * clk_period + 0.05;
    #(clk_period);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // A read aimed at one clk edge lengthens one low phase of ring_clk by
  // ring_stretch, so that its frame is taken where the core performs it then.
  real ring_stretch = 0.0;

  initial begin
    #(3.71);
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
      if (!ring_clk && ring_stretch > 0.0) begin
        #(ring_stretch);
        ring_stretch = 0.0;
      end
    end
  end

  // DESIGN
  logic        tp0_we, tp1_we, tp2_we, tp3_we;
  logic        tp0_re, tp1_re, tp2_re, tp3_re;
  logic [21:0] tp0_sel, tp1_sel, tp2_sel, tp3_sel;
  logic [71:0] tp0_wdata, tp1_wdata, tp2_wdata, tp3_wdata;
  logic [71:0] tp0_rdata, tp1_rdata, tp2_rdata, tp3_rdata;
  logic        fuse_req;
  logic        fuse_valid;
  logic [31:0] fuse_data;
  logic        fuse_ready;
  logic [3:0]  rc_data;
  logic        rc_shift;
  logic        rc_update;
  logic        rc_done;
  logic        rc_fail;
  logic        ring_in_valid, ring_in_write;
  logic [1:0]  ring_in_resp;
  logic [5:0]  ring_in_node;
  logic [9:0]  ring_in_addr;
  logic [31:0] ring_in_data;
  logic        ring_out_valid, ring_out_write;
  logic [1:0]  ring_out_resp;
  logic [5:0]  ring_out_node;
  logic [9:0]  ring_out_addr;
  logic [31:0] ring_out_data;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  mbisr dut (.*);

  // MODELS
  bit               core_checking = 1'b0;
  bit               ring_checking = 1'b0;
  logic [3:0]       run_latency = 4'd4;
  logic [3:0][1535:0] chain_shift;
  logic [3:0][1535:0] chain_repair;

  hub_model u_hub0 (.clk, .port(2'd0), .checking(core_checking), .rd_latency(run_latency),
                    .tp_we(tp0_we), .tp_re(tp0_re), .tp_sel(tp0_sel), .tp_wdata(tp0_wdata),
                    .tp_rdata(tp0_rdata), .repair(chain_repair[0]));
  hub_model u_hub1 (.clk, .port(2'd1), .checking(core_checking), .rd_latency(run_latency),
                    .tp_we(tp1_we), .tp_re(tp1_re), .tp_sel(tp1_sel), .tp_wdata(tp1_wdata),
                    .tp_rdata(tp1_rdata), .repair(chain_repair[1]));
  hub_model u_hub2 (.clk, .port(2'd2), .checking(core_checking), .rd_latency(run_latency),
                    .tp_we(tp2_we), .tp_re(tp2_re), .tp_sel(tp2_sel), .tp_wdata(tp2_wdata),
                    .tp_rdata(tp2_rdata), .repair(chain_repair[2]));
  hub_model u_hub3 (.clk, .port(2'd3), .checking(core_checking), .rd_latency(run_latency),
                    .tp_we(tp3_we), .tp_re(tp3_re), .tp_sel(tp3_sel), .tp_wdata(tp3_wdata),
                    .tp_rdata(tp3_rdata), .repair(chain_repair[3]));

  fuse_model u_fuse (.clk, .rst_n, .checking(core_checking), .fuse_req, .fuse_ready,
                     .fuse_valid, .fuse_data);

  chain_receiver u_chains (.clk, .checking(core_checking), .rc_data, .rc_shift, .rc_update,
                           .shift_register(chain_shift), .repair(chain_repair));

  ring_master u_ring (.ring_clk, .ring_rst_n, .checking(ring_checking),
                      .ring_in_valid, .ring_in_write, .ring_in_resp, .ring_in_node,
                      .ring_in_addr, .ring_in_data,
                      .ring_out_valid, .ring_out_write, .ring_out_resp, .ring_out_node,
                      .ring_out_addr, .ring_out_data);

  // FAILURES
  int  errors = 0;
  bit  stopping = 1'b0;
  string test = "workload";

  task automatic complain(input string text);
    errors++;
    $display("ERROR %0.3f ns bench (%s): %s", $realtime, test, text);
  endtask

  function automatic int error_count();
    return errors + u_hub0.errors + u_hub1.errors + u_hub2.errors + u_hub3.errors
           + u_fuse.errors + u_chains.errors + u_ring.errors;
  endfunction

  task automatic stop_failed();
    if (stopping) return;
    stopping = 1'b1;
    $display("%0d errors in test %s", error_count(), test);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Stop a few cycles after the first error, so that its neighbours print too.
  int error_edges = 0;
  always @(posedge clk) begin
    if (error_count() != 0) begin
      error_edges++;
      if (error_edges > 4 || error_count() > 10) stop_failed();
    end
  end

  // CONFIGURATION
  logic [31:0] shadow [20];       // register values as written over the ring
  logic [31:0] pending_config [20];
  logic [31:0] run_config [20];   // the copy of the run in progress

  function automatic logic [31:0] config_mask(input int index);
    case (index)
      0, 1: return 32'hF;
      2: return 32'hFF_FFFF;
      3: return 32'h7FFF;
      default: return 32'hF0FF;
    endcase
  endfunction

  function automatic int config_index(input logic [9:0] addr);
    if (addr >= REG_RD_LATENCY && addr <= REG_ADDR_LIMIT) return int'(addr) - 3;
    if (addr >= REG_ELEMENT0 && addr <= REG_ELEMENT15) return int'(addr) - 16 + 4;
    return -1;
  endfunction

  function automatic logic [9:0] config_addr(input int index);
    return index < 4 ? 10'(index + 3) : 10'(index - 4 + 16);
  endfunction

  task automatic reset_shadow();
    shadow[0] = 32'd4;
    shadow[1] = 32'hF;
    shadow[2] = 32'hFF_FFFF;
    shadow[3] = 32'h7FFF;
    for (int i = 0; i < 16; i++) shadow[4 + i] = MARCH_C_MINUS[i];
  endtask

  initial begin
    reset_shadow();
    for (int i = 0; i < 20; i++) begin
      pending_config[i] = shadow[i];
      run_config[i] = shadow[i];
    end
  end

  // EXPECTED OPERATION STREAM
  // The stream that the run's copy of the configuration gives, per the
  // specification's order of operations, walked one operation at a time.
  int          stream_slots [24];
  int          stream_slot_count = 0;
  int          stream_backgrounds [4];
  int          stream_background_count = 0;
  logic [15:0] stream_elements [16];
  int          stream_element_count = 0;
  int          stream_slot = 0;
  int          stream_background = 0;
  int          stream_element = 0;
  int          stream_step = 0;      // address count within the element
  int          stream_op = 0;
  bit          stream_done = 1'b1;
  longint      stream_total = 0;

  initial begin
    for (int i = 0; i < 24; i++) stream_slots[i] = 0;
    for (int i = 0; i < 4; i++) stream_backgrounds[i] = 0;
    for (int i = 0; i < 16; i++) stream_elements[i] = '0;
  end

  function automatic int slot_words(input int slot);
    if (slot < 4) return 32768;
    if (slot < 8) return 16384;
    if (slot < 12) return 8192;
    if (slot < 16) return 4096;
    if (slot < 20) return 2048;
    return 1024;
  endfunction

  function automatic int mux_log2(input int slot);
    if (slot < 4) return 5;
    if (slot < 8) return 4;
    if (slot < 16) return 3;
    return 2;
  endfunction

  function automatic int last_address(input int slot, input logic [31:0] limit);
    int top;
    top = slot_words(slot) - 1;
    return int'(limit[14:0]) < top ? int'(limit[14:0]) : top;
  endfunction

  function automatic logic [71:0] background_word(input int code, input logic polarity,
                                                   input int row, input int column);
    logic [71:0] word;
    logic rp;
    logic cp;
    rp = row[0];
    cp = column[0];
    case (code)
      0: word = '0;
      1: word = (rp ^ cp) ? EVEN_BITS : ODD_BITS;
      2: word = rp ? ALL_ONES : '0;
      default: word = cp ? EVEN_BITS : ODD_BITS;
    endcase
    return polarity ? ~word : word;
  endfunction

  function automatic void stream_reset();
    longint per_address;
    stream_slot_count = 0;
    stream_background_count = 0;
    stream_element_count = 0;
    for (int s = 0; s < 24; s++)
      if (run_config[2][s]) stream_slots[stream_slot_count++] = s;
    for (int b = 0; b < 4; b++)
      if (run_config[1][b]) stream_backgrounds[stream_background_count++] = b;
    for (int e = 0; e < 16; e++) begin
      if (!run_config[4 + e][15]) break;
      stream_elements[stream_element_count++] = run_config[4 + e][15:0];
    end
    per_address = 0;
    for (int e = 0; e < stream_element_count; e++)
      per_address += longint'(stream_elements[e][13:12]) + 1;
    stream_total = 0;
    for (int i = 0; i < stream_slot_count; i++)
      stream_total += per_address * stream_background_count
                      * (last_address(stream_slots[i], run_config[3]) + 1);
    stream_slot = 0;
    stream_background = 0;
    stream_element = 0;
    stream_step = 0;
    stream_op = 0;
    stream_done = stream_total == 0;
  endfunction

  function automatic void stream_current(output bit read, output int slot, output int address,
                                         output logic [71:0] data);
    logic [15:0] element;
    int          last;
    int          mux;
    int          code;
    element = stream_elements[stream_element];
    slot = stream_slots[stream_slot];
    last = last_address(slot, run_config[3]);
    address = element[14] ? last - stream_step : stream_step;
    read = element[2 * stream_op + 1];
    mux = mux_log2(slot);
    code = stream_backgrounds[stream_background];
    data = background_word(code, element[2 * stream_op], address >> mux,
                           address & ((1 << mux) - 1));
  endfunction

  function automatic void stream_advance();
    int last;
    stream_op++;
    if (stream_op <= int'(stream_elements[stream_element][13:12])) return;
    stream_op = 0;
    stream_step++;
    last = last_address(stream_slots[stream_slot], run_config[3]);
    if (stream_step <= last) return;
    stream_step = 0;
    stream_element++;
    if (stream_element < stream_element_count) return;
    stream_element = 0;
    stream_background++;
    if (stream_background < stream_background_count) return;
    stream_background = 0;
    stream_slot++;
    if (stream_slot < stream_slot_count) return;
    stream_done = 1'b1;
  endfunction

  // Outputs are judged from the second edge of the first reset on, because
  // with a random start a register can miss the reset's falling edge and
  // take its reset value only at the first clock edge.
  int ring_reset_edges = 0;
  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      if (ring_reset_edges >= 1) ring_checking = 1'b1;
      ring_reset_edges++;
    end else begin
      ring_reset_edges = 0;
    end
  end

  // RUN TRACKING
  longint cycle = 0;
  int     reset_edges = 0;
  int     release_edges = 100;
  bit     march_open = 1'b0;       // a run has cleared the chains and not started its load
  bit     run_active = 1'b0;       // a run has cleared the chains and not completed its load
  bit     shift_seen = 1'b0;       // a shift since the last update or reset
  bit     last_update = 1'b0;
  bit     last_done = 1'b0;
  bit     last_fail = 1'b0;
  bit     last_fuse_req = 1'b0;
  bit     last_shift = 1'b0;
  bit     restart_since_done = 1'b0;
  int     starts_allowed = 0;      // reset and restarts not yet followed by a run
  int     clears = 0;
  int     loads = 0;
  longint clear_cycle = 0;         // cycle of the last chain clear's update
  longint load_clear_cycle = 0;    // clear cycle of the run whose load completed last
  longint restart_cycle = 0;       // cycle at which the last restart was answered OK

  // statistics of the run in progress, and of the last completed one
  longint run_ops = 0;
  longint run_first_op = -1;
  longint run_last_op = -1;
  longint run_stalls = 0;          // cycles without an operation, end-of-slot cycles aside
  int     run_last_slot = -1;
  longint run_reads = 0;
  longint run_failing [4] = '{0, 0, 0, 0};   // reads whose data differs from the pattern
  longint run_single [4] = '{0, 0, 0, 0};    // of those, reads with one failing bit
  longint run_ends = 0;            // slots finished, so end records written
  longint done_ops = 0;
  longint done_first_op = -1;
  longint done_last_op = -1;
  longint done_stalls = 0;
  longint done_reads = 0;
  longint done_failing [4] = '{0, 0, 0, 0};
  longint done_single [4] = '{0, 0, 0, 0};
  longint done_total = 0;

  // A fail buffer holds no more records than the failing reads and end
  // records of the run, so a stall before 496 of them is a design error.
  localparam int NEAR_FULL = 496;

  function automatic longint most_records();
    longint most;
    most = 0;
    for (int p = 0; p < 4; p++)
      if (run_failing[p] > most) most = run_failing[p];
    return most + run_ends;
  endfunction

  // BOOT TIMING
  // Edges are counted as the bench samples the outputs: a register written at
  // one edge is seen at the next, and a ring read that the core performs at
  // edge n returns the status as seen at edge n.
  localparam int RELEASE_TO_FUSE_REQ = 4;   // first edge after rst_n rises counts 1
  localparam int FUSE_END_TO_START = 1;     // fuse_req seen low to phase 1
  localparam int START_TO_CLEARED = 1;      // phase 1 to run count, rc_done and rc_fail
  localparam int START_TO_SHIFT = 3;        // phase 1 to the chain clear's first shift
  localparam int CHAIN_BITS = 1536;
  localparam int UPDATE_TO_OP = 3;          // clear's rc_update to the first operation
  localparam int PERFORM_SYNC = 3;          // clk edges from the ring edge to the core's access
  localparam int PERFORM_TO_DRAIN = 2;      // restart performed to phase 6
  localparam int PERFORM_TO_LAST_OP = 3;    // restart performed to the last operation it lets out
  localparam int DRAIN_CYCLES = 16;
  localparam int HELD_DRAIN = 2;            // phase 1 to the drain of a held restart
  localparam int LOAD_TO_SHIFT = 9;         // phase 4 to the load's first shift
  localparam int COUNT_TO_SHIFT = 10;       // RESULT_COUNT to the load's first shift

  localparam int PHASE_START = 1;
  localparam int PHASE_WAIT  = 3;
  localparam int PHASE_LOAD  = 4;
  localparam int PHASE_DRAIN = 6;

  // output history, for ring reads whose edge lies behind the bench
  realtime edge_times [1024];
  bit      done_history [1024];
  bit      fail_history [1024];

  // status timeline since the last core reset
  longint  phase_edges [$];
  int      phase_values [$];
  longint  run_starts [$];          // edges of phase 1
  longint  drains [$];              // edges of phase 6
  longint  pending_from [$];        // restart pending, from and to
  longint  pending_to [$];
  longint  count_edges [$];         // RESULT_COUNT changes
  logic [31:0] count_values [$];
  bit      count_known [$];         // the value is known once a read has given it
  longint  fuse_end = -1;           // fuse_req seen low, -1 while the phase runs
  bit      fuse_end_failed = 1'b0;
  bit      restart_held = 1'b0;     // a restart waits for the end of the fuse phase
  longint  held_from = -1;
  longint  wait_from = -1;          // phase 3 from here, exact unless wait_free
  bit      wait_free = 1'b0;        // a stall can hold the end-of-slot operation
  longint  reset_edge = 0;
  longint  clear_predicted = -1;    // first shift of the last chain clear predicted
  logic [31:0] next_counts = '0;    // RESULT_COUNT of the next load, if known
  bit      next_counts_known = 1'b0;
  int      fuse_ends_seen = 0;
  int      restarts_pinned = 0;
  int      clears_checked = 0;
  int      status_checked = 0;
  int      counts_checked = 0;
  bit [7:0] phases_read = '0;

  // chain bursts and operations
  longint  burst_first = -1;        // first shift of the burst in progress
  longint  burst_history [$];
  longint  clears_due [$];          // predicted first shifts of chain clears
  longint  unexplained [$];         // bursts that wait for a restart's edge
  bit      unexplained_load [$];
  longint  cut_last = -1;           // last shift of a burst cut by a run start
  longint  first_op_due = -1;
  longint  ops_stop = -1;           // no operation of the run after this edge
  int      restarts_open = 0;       // restart writes whose edge is not known yet
  longint  run_clear_update = -1;   // rc_update of the run's chain clear
  longint  run_load_first = -1;
  int      run_gap_after [$];
  int      run_gap_length [$];
  longint  done_clear_update = -1;
  longint  done_load_first = -1;
  int      done_gap_after [$];
  int      done_gap_length [$];

  function automatic longint perform_edge(input realtime taken);
    longint first;
    first = cycle;
    while (first > 1 && cycle - first < 1000 && edge_times[(first - 1) % 1024] > taken) first--;
    return first + PERFORM_SYNC - 1;
  endfunction

  function automatic bit in_drain(input longint at);
    foreach (drains[i])
      if (at > drains[i] && at < drains[i] + DRAIN_CYCLES) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void set_phase(input longint at, input int value);
    int i;
    if (in_drain(at)) return;
    i = phase_edges.size();
    while (i > 0 && phase_edges[i - 1] > at) i--;
    if (i > 0 && phase_edges[i - 1] == at) begin
      phase_values[i - 1] = value;
    end else begin
      phase_edges.insert(i, at);
      phase_values.insert(i, value);
    end
  endfunction

  function automatic int phase_at(input longint at);
    int value;
    value = PHASE_FUSE;
    foreach (phase_edges[i])
      if (phase_edges[i] <= at) value = phase_values[i];
    return value;
  endfunction

  function automatic int runs_at(input longint at);
    int count;
    count = 0;
    foreach (run_starts[i])
      if (run_starts[i] + START_TO_CLEARED <= at) count++;
    return count;
  endfunction

  function automatic bit pending_at(input longint at);
    foreach (pending_from[i])
      if (at >= pending_from[i] && (pending_to[i] < 0 || at <= pending_to[i])) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit burst_seen(input longint at);
    foreach (burst_history[i])
      if (burst_history[i] == at) return 1'b1;
    return 1'b0;
  endfunction

  task automatic timeline_reset();
    phase_edges.delete();
    phase_values.delete();
    run_starts.delete();
    drains.delete();
    pending_from.delete();
    pending_to.delete();
    count_edges.delete();
    count_values.delete();
    count_known.delete();
    count_edges.push_back(cycle);
    count_values.push_back(32'h0);
    count_known.push_back(1'b1);
    clears_due.delete();
    unexplained.delete();
    unexplained_load.delete();
    fuse_end = -1;
    fuse_end_failed = 1'b0;
    restart_held = 1'b0;
    wait_from = -1;
    burst_first = -1;
    cut_last = -1;
    first_op_due = -1;
    ops_stop = -1;
    restarts_open = 0;
    reset_edge = cycle;
  endtask

  // A chain clear due at an edge already passed must have started there.
  task automatic clear_due(input longint at);
    if (at > cycle) begin
      foreach (clears_due[i])
        if (clears_due[i] == at) return;
      clears_due.push_back(at);
      return;
    end
    if (!burst_seen(at)) begin
      complain($sformatf("no chain clear starts at edge %0d, %0d edges after phase 1", at, START_TO_SHIFT));
      return;
    end
    clears_checked++;
    foreach (unexplained[i])
      if (unexplained[i] == at) begin
        unexplained.delete(i);
        unexplained_load.delete(i);
        return;
      end
  endtask

  task automatic run_start(input longint at);
    foreach (run_starts[i])
      if (run_starts[i] == at) return;
    run_starts.push_back(at);
    set_phase(at, PHASE_START);
    clear_predicted = at + START_TO_SHIFT;
    clear_due(at + START_TO_SHIFT);
  endtask

  // The drain starts at this edge and the next run 16 edges later; nothing
  // that the bench read from the ports after it belongs to the stopped run.
  task automatic drain_start(input longint at);
    for (int i = phase_edges.size() - 1; i >= 0; i--)
      if (phase_edges[i] > at) begin
        phase_edges.delete(i);
        phase_values.delete(i);
      end
    for (int i = count_edges.size() - 1; i >= 0; i--)
      if (count_edges[i] > at) begin
        count_edges.delete(i);
        count_values.delete(i);
        count_known.delete(i);
      end
    if (wait_from > at) wait_from = -1;
    drains.push_back(at);
    set_phase(at, PHASE_DRAIN);
    foreach (pending_to[i])
      if (pending_to[i] < 0) pending_to[i] = at - 1;
    run_start(at + DRAIN_CYCLES);
  endtask

  task automatic fuse_phase_end(input longint at, input bit failed);
    fuse_ends_seen++;
    fuse_end = at;
    fuse_end_failed = failed;
    run_start(at + FUSE_END_TO_START);
    if (restart_held) begin
      restart_held = 1'b0;
      drain_start(at + FUSE_END_TO_START + HELD_DRAIN);
    end
  endtask

  // The run control acts on a restart one edge after the core performs the
  // write, unless it is in the fuse phase, the start cycle or a drain, where
  // the restart is held and acted on after the next start.
  task automatic restart_performed(input longint at);
    longint held_start;
    if (at <= reset_edge) return;
    restarts_pinned++;
    held_start = -1;
    if (fuse_end < 0 || fuse_end >= at) begin
      pending_from.push_back(at + PERFORM_TO_DRAIN);
      pending_to.push_back(-1);
      if (fuse_end < 0) restart_held = 1'b1;
      else drain_start(fuse_end + FUSE_END_TO_START + HELD_DRAIN);
      return;
    end
    foreach (run_starts[i])
      if (run_starts[i] == at + 1) held_start = run_starts[i];
    foreach (drains[i])
      if (at + 1 >= drains[i] && at + 1 < drains[i] + DRAIN_CYCLES) held_start = drains[i] + DRAIN_CYCLES;
    if (held_start >= 0) begin
      pending_from.push_back(at + PERFORM_TO_DRAIN);
      pending_to.push_back(-1);
      drain_start(held_start + HELD_DRAIN);
      return;
    end
    if (run_last_op > at + PERFORM_TO_LAST_OP)
      complain($sformatf("operation at edge %0d, after a restart performed at edge %0d", run_last_op, at));
    ops_stop = at + PERFORM_TO_LAST_OP;
    drain_start(at + PERFORM_TO_DRAIN);
  endtask

  // Bursts that started while a restart was in flight are clears only if a
  // run start explains them, and loads only if a March had ended.
  task automatic explain_bursts();
    if (restarts_open > 0) return;
    foreach (unexplained[i])
      if (!unexplained_load[i])
        complain($sformatf("chain burst from edge %0d: no run start and no finished March explains it", unexplained[i]));
    unexplained.delete();
    unexplained_load.delete();
  endtask

  task automatic load_started(input longint at);
    run_load_first = at;
    set_phase(at - LOAD_TO_SHIFT, PHASE_LOAD);
    if (!in_drain(at - COUNT_TO_SHIFT)) begin
      count_edges.push_back(at - COUNT_TO_SHIFT);
      count_values.push_back(next_counts);
      count_known.push_back(next_counts_known);
      next_counts_known = 1'b0;
    end
  endtask

  function automatic logic [31:0] status_at(input longint at, output bit phase_free);
    logic [31:0] value;
    int phase;
    phase = phase_at(at);
    phase_free = wait_free && wait_from >= 0 && at >= wait_from && (phase == PHASE_WAIT || phase == PHASE_MARCH);
    value = '0;
    value[2:0] = 3'(phase);
    value[3] = fuse_end >= 0 && fuse_end_failed && at >= fuse_end;
    value[4] = done_history[at % 1024];
    value[5] = fail_history[at % 1024];
    value[6] = pending_at(at);
    value[15:8] = 8'(runs_at(at));
    return value;
  endfunction

  // Exact check of a STATUS or RESULT_COUNT read against the timeline.
  task automatic check_status_read(input logic [9:0] addr, input logic [31:0] value);
    longint at;
    logic [31:0] wanted;
    bit free;
    int index;
    if (u_ring.first_drops != 0) return;
    at = perform_edge(u_ring.first_time);
    if (at <= reset_edge + 2) return;
    if (addr == REG_STATUS) begin
      wanted = status_at(at, free);
      status_checked++;
      phases_read[value[2:0]] = 1'b1;
      if (free && (value[2:0] == 3'(PHASE_MARCH) || value[2:0] == 3'(PHASE_WAIT))) wanted[2:0] = value[2:0];
      if (value !== wanted)
        complain($sformatf("STATUS read at edge %0d gives 0x%08h, the timing rules give 0x%08h", at, value, wanted));
    end else if (addr == REG_RESULT_COUNT) begin
      index = -1;
      foreach (count_edges[i])
        if (count_edges[i] <= at) index = i;
      if (index < 0) return;
      counts_checked++;
      if (!count_known[index]) begin
        count_values[index] = value;
        count_known[index] = 1'b1;
      end else if (value !== count_values[index])
        complain($sformatf("RESULT_COUNT read at edge %0d gives 0x%08h, expected 0x%08h, set at edge %0d",
                           at, value, count_values[index], count_edges[index]));
    end
  endtask

  task automatic check_reset_outputs();
    if ({tp0_we, tp1_we, tp2_we, tp3_we, tp0_re, tp1_re, tp2_re, tp3_re} !== '0
        || {tp0_sel, tp1_sel, tp2_sel, tp3_sel} !== '0
        || {tp0_wdata, tp1_wdata, tp2_wdata, tp3_wdata} !== '0)
      complain("test ports not at 0 during rst_n");
    if ({fuse_req, fuse_ready} !== '0)
      complain("fuse_req or fuse_ready high during rst_n");
    if ({rc_data, rc_shift, rc_update, rc_done, rc_fail} !== '0)
      complain("repair chain outputs not at 0 during rst_n");
  endtask

  task automatic check_operation();
    logic [1:0]  strobes [4];
    logic [21:0] selects [4];
    logic [71:0] data [4];
    bit          read;
    int          slot;
    int          address;
    logic [71:0] expected;
    int          port_slot;
    strobes = '{{tp0_we, tp0_re}, {tp1_we, tp1_re}, {tp2_we, tp2_re}, {tp3_we, tp3_re}};
    selects = '{tp0_sel, tp1_sel, tp2_sel, tp3_sel};
    data = '{tp0_wdata, tp1_wdata, tp2_wdata, tp3_wdata};

    // four ports in lockstep
    port_slot = int'(selects[0][21:15]);
    for (int p = 1; p < 4; p++) begin
      if (strobes[p] !== strobes[0])
        complain($sformatf("port %0d strobes %b differ from port 0 strobes %b", p, strobes[p], strobes[0]));
      if (selects[p][14:0] !== selects[0][14:0])
        complain($sformatf("port %0d address %0d differs from port 0 address %0d",
                           p, selects[p][14:0], selects[0][14:0]));
      if (int'(selects[p][21:15]) != port_slot + 24 * p)
        complain($sformatf("port %0d selects instance %0d while port 0 selects %0d",
                           p, selects[p][21:15], port_slot));
      if (strobes[0][1] && data[p] !== data[0])
        complain($sformatf("port %0d write data differs from port 0", p));
    end

    if (!march_open) begin
      complain($sformatf("%s of instance %0d address %0d outside the March phase of a run",
                         strobes[0][1] ? "write" : "read", port_slot, selects[0][14:0]));
      return;
    end
    if (stream_done) begin
      complain($sformatf("operation beyond the %0d of the run's configuration", stream_total));
      return;
    end
    stream_current(read, slot, address, expected);
    if (read != strobes[0][0] || slot != port_slot || address != int'(selects[0][14:0]))
      complain($sformatf("operation %0d: %s of slot %0d address %0d, expected %s of slot %0d address %0d",
                         run_ops, strobes[0][0] ? "read" : "write", port_slot, selects[0][14:0],
                         read ? "read" : "write", slot, address));
    else if (!read && data[0] !== expected)
      complain($sformatf("operation %0d: write data %h at slot %0d address %0d, expected %h",
                         run_ops, data[0], slot, address, expected));
    stream_advance();

    if (ops_stop >= 0 && cycle > ops_stop)
      complain($sformatf("operation %0d edges after a restart was performed", cycle - ops_stop + PERFORM_TO_LAST_OP));

    // stalls, and the end-of-slot cycle between slots
    if (run_first_op < 0) begin
      run_first_op = cycle;
      if (first_op_due >= 0 && cycle != first_op_due)
        complain($sformatf("first operation of the run %0d edges after the chain clear's rc_update, not %0d",
                           cycle - run_clear_update, UPDATE_TO_OP));
    end else begin
      longint idle;
      idle = cycle - run_last_op - 1;
      if (idle > 0) begin
        run_gap_after.push_back(int'(run_ops));
        run_gap_length.push_back(int'(idle));
      end
      if (slot != run_last_slot) begin
        run_ends++;
        if (idle < 1)
          complain($sformatf("slot %0d starts in the cycle after the last operation of slot %0d, with no end-of-slot cycle",
                             slot, run_last_slot));
        else
          idle--;
      end
      if (idle > 0 && most_records() < NEAR_FULL)
        complain($sformatf("%0d stall cycles before slot %0d address %0d, when no fail buffer can hold more than %0d records",
                           idle, slot, address, most_records()));
      if (idle > 0) run_stalls += idle;
    end
    run_last_op = cycle;

    // failing reads, as the hubs answer them
    if (read) begin
      logic [71:0] answers [4];
      logic [71:0] difference;
      answers[0] = u_hub0.read_word(slot, address);
      answers[1] = u_hub1.read_word(slot, address);
      answers[2] = u_hub2.read_word(slot, address);
      answers[3] = u_hub3.read_word(slot, address);
      run_reads++;
      for (int p = 0; p < 4; p++) begin
        difference = answers[p] ^ expected;
        if (difference != '0) run_failing[p]++;
        if ($countones(difference) == 1) run_single[p]++;
      end
    end
    run_last_slot = slot;
    run_ops++;

    // phase 3 follows the end-of-slot operation of the last slot, which a
    // stall can hold only while some buffer can be nearly full
    if (stream_done) begin
      wait_from = cycle + 1;
      wait_free = most_records() >= NEAR_FULL;
      set_phase(wait_from, PHASE_WAIT);
    end
  endtask

  always @(posedge clk) begin
    bit strobe;
    cycle++;
    edge_times[cycle % 1024] = $realtime;
    done_history[cycle % 1024] = rc_done === 1'b1;
    fail_history[cycle % 1024] = rc_fail === 1'b1;
    if (rst_n !== 1'b1) begin
      timeline_reset();
      release_edges = 0;
      last_fuse_req = 1'b0;
      last_shift = 1'b0;
      if (reset_edges >= 1) begin
        check_reset_outputs();
        core_checking = 1'b1;
      end
      reset_edges++;
      march_open = 1'b0;
      run_active = 1'b0;
      shift_seen = 1'b0;
      last_update = 1'b0;
      last_done = 1'b0;
      last_fail = 1'b0;
    end else if (core_checking) begin
      reset_edges = 0;
      if (release_edges < 100) release_edges++;
      strobe = (tp0_we | tp0_re | tp1_we | tp1_re | tp2_we | tp2_re | tp3_we | tp3_re) === 1'b1;

      // fuse phase
      begin
        int rise;
        rise = test_mode ? RELEASE_TO_FUSE_REQ - 2 : RELEASE_TO_FUSE_REQ;
        if (release_edges < rise && fuse_req === 1'b1)
          complain($sformatf("fuse_req high at edge %0d after rst_n was released, before edge %0d", release_edges, rise));
        if (release_edges == rise && fuse_req !== 1'b1)
          complain($sformatf("fuse_req not high at edge %0d after rst_n was released", rise));
      end
      if (fuse_req !== 1'b1 && last_fuse_req && fuse_end < 0)
        fuse_phase_end(cycle, u_fuse.beats_taken != 192);

      // chain bursts
      if (rc_shift === 1'b1 && !last_shift) burst_begin();
      if (rc_shift === 1'b1 && burst_first >= 0 && cycle - burst_first >= CHAIN_BITS)
        complain($sformatf("rc_shift high for more than %0d edges", CHAIN_BITS));
      if (rc_shift !== 1'b1 && last_shift) begin
        if (rc_update === 1'b1) begin
          if (cycle - burst_first != CHAIN_BITS)
            complain($sformatf("rc_update after a burst of %0d shifts", cycle - burst_first));
        end else begin
          cut_last = cycle - 1;
        end
        burst_first = -1;
      end
      if (rc_update === 1'b1 && !(last_shift && rc_shift !== 1'b1))
        complain("rc_update not in the edge after the last shift of a burst");
      while (clears_due.size() > 0 && clears_due[0] <= cycle) begin
        if (clears_due[0] == cycle && !(rc_shift === 1'b1 && !last_shift))
          complain($sformatf("no chain clear starts at edge %0d, %0d edges after phase 1", cycle, START_TO_SHIFT));
        else if (clears_due[0] == cycle)
          clears_checked++;
        void'(clears_due.pop_front());
      end
      if (rc_done !== 1'b1 && last_done) clear_due(cycle + START_TO_SHIFT - START_TO_CLEARED);
      if (rc_done === 1'b1 && !last_done) set_phase(cycle, PHASE_DONE);
      if (first_op_due == cycle && !strobe && restarts_open == 0 && !in_drain(cycle))
        complain($sformatf("no operation %0d edges after the chain clear's rc_update", UPDATE_TO_OP));

      // a run starts only after the fuse phase
      if ((rc_shift === 1'b1 || strobe) && !u_fuse.ended)
        complain("chain shift or test operation before the fuse phase ended");

      // chain clear and load
      if (rc_shift === 1'b1) begin
        if (!shift_seen) begin
          shift_seen = 1'b1;
          for (int i = 0; i < 20; i++) pending_config[i] = shadow[i];
        end
        march_open = 1'b0;
      end
      if (last_update) begin
        shift_seen = 1'b0;
        if (rc_done === 1'b1) begin
          loads++;
          if (!run_active)
            complain("load of the repair chains with no chain clear before it in this run");
          else if (!stream_done)
            complain($sformatf("load after %0d of the %0d operations of the run", run_ops, stream_total));
          run_active = 1'b0;
          load_clear_cycle = clear_cycle;
          done_ops = run_ops;
          done_first_op = run_first_op;
          done_last_op = run_last_op;
          done_stalls = run_stalls;
          done_reads = run_reads;
          done_failing = run_failing;
          done_single = run_single;
          done_total = stream_total;
          done_clear_update = run_clear_update;
          done_load_first = run_load_first;
          done_gap_after = run_gap_after;
          done_gap_length = run_gap_length;
        end else begin
          if (!u_chains.update_zero)
            complain("first shift sequence of a run is not an all-zero chain clear");
          if (starts_allowed <= 0)
            complain("a run started with no reset or restart to start it");
          else
            starts_allowed--;
          clears++;
          clear_cycle = cycle;
          for (int i = 0; i < 20; i++) run_config[i] = pending_config[i];
          run_latency = run_config[0][3:0];
          stream_reset();
          u_hub0.clear_words();
          u_hub1.clear_words();
          u_hub2.clear_words();
          u_hub3.clear_words();
          run_ops = 0;
          run_first_op = -1;
          run_last_op = -1;
          run_stalls = 0;
          run_last_slot = -1;
          run_reads = 0;
          run_failing = '{0, 0, 0, 0};
          run_single = '{0, 0, 0, 0};
          run_ends = 0;
          run_active = 1'b1;
          march_open = 1'b1;
          run_clear_update = cycle - 1;
          run_load_first = -1;
          run_gap_after.delete();
          run_gap_length.delete();
          ops_stop = -1;
          set_phase(cycle, PHASE_MARCH);
          first_op_due = stream_total > 0 ? run_clear_update + UPDATE_TO_OP : -1;
          if (stream_total == 0) begin
            // only end-of-slot operations, one per enabled slot
            wait_from = run_clear_update + 2 + stream_slot_count;
            wait_free = 1'b0;
            set_phase(wait_from, PHASE_WAIT);
          end
        end
      end

      // done and fail flags
      if (rc_done === 1'b1 && !last_done && !last_update)
        complain("rc_done rose without an rc_update in the cycle before");
      if (rc_done !== 1'b1 && last_done && !restart_since_done)
        complain("rc_done fell with no restart or reset");
      if (rc_done === 1'b1 && !last_done) restart_since_done = 1'b0;
      if (rc_fail === 1'b1 && rc_done !== 1'b1)
        complain("rc_fail high while rc_done is low");
      if (rc_done === 1'b1 && last_done && rc_fail !== last_fail)
        complain("rc_fail changed while rc_done stayed high");

      if (strobe) check_operation();

      last_update = rc_update === 1'b1;
      last_done = rc_done === 1'b1;
      last_fail = rc_fail === 1'b1;
      last_fuse_req = fuse_req === 1'b1;
      last_shift = rc_shift === 1'b1;
    end
  end

  task automatic burst_begin();
    bit load_possible;
    burst_first = cycle;
    burst_history.push_back(cycle);
    if (burst_history.size() > 32) void'(burst_history.pop_front());
    if (cut_last >= 0 && cycle != cut_last + START_TO_SHIFT)
      complain($sformatf("burst cut at edge %0d, and the next starts %0d edges later, not %0d",
                         cut_last, cycle - cut_last, START_TO_SHIFT));
    cut_last = -1;
    foreach (clears_due[i])
      if (clears_due[i] == cycle) return;
    load_possible = run_active && stream_done;
    if (load_possible) load_started(cycle);
    if (restarts_open > 0) begin
      unexplained.push_back(cycle);
      unexplained_load.push_back(load_possible);
    end else if (!load_possible) begin
      complain("chain burst that no run start and no finished March explains");
    end
  endtask

  // RING ACCESSES
  task automatic register_write(input logic [9:0] addr, input logic [31:0] value,
                                input logic [1:0] wanted = OK);
    logic [1:0]  resp;
    logic [31:0] data;
    logic [1:0]  first;
    int          polls;
    int          index;
    if (addr == REG_CONTROL && value[0]) begin
      restart_since_done = 1'b1;
      starts_allowed++;
      restarts_open++;
      u_chains.interrupt();
    end
    u_ring.access(1'b1, addr, value, resp, data, first, polls);
    if (addr == REG_CONTROL && value[0]) begin
      if (resp == OK && first == RETRY && u_ring.first_drops == 0)
        restart_performed(perform_edge(u_ring.first_time));
      if (restarts_open > 0) restarts_open--;
      explain_bursts();
    end
    if (resp != wanted) begin
      complain($sformatf("write of 0x%08h to 0x%03h answered %0d, expected %0d", value, addr, resp, wanted));
    end else if (resp == OK && addr != REG_ID && first != RETRY) begin
      complain($sformatf("write to core register 0x%03h answered %0d at its first frame, not split",
                         addr, first));
    end
    if (resp == OK) begin
      index = config_index(addr);
      if (index >= 0) shadow[index] = value & config_mask(index);
      if (addr == REG_CONTROL && value[0]) restart_cycle = cycle;
    end
  endtask

  task automatic register_read(input logic [9:0] addr, output logic [31:0] value,
                               input logic [1:0] wanted = OK);
    logic [1:0]  resp;
    logic [1:0]  first;
    int          polls;
    u_ring.access(1'b0, addr, 32'h0, resp, value, first, polls);
    if (resp != wanted)
      complain($sformatf("read of 0x%03h answered %0d, expected %0d", addr, resp, wanted));
    else if (resp == OK && addr != REG_ID && first != RETRY)
      complain($sformatf("read of core register 0x%03h answered %0d at its first frame, not split",
                         addr, first));
    else if (resp == OK && (addr == REG_STATUS || addr == REG_RESULT_COUNT))
      check_status_read(addr, value);
  endtask

  // A read that the core performs at the given edge: its first frame is
  // taken at the ring_clk edge two after the one it waits for, moved by
  // ring_stretch to the middle of the clk period three edges before.
  int aimed_reads = 0;

  task automatic read_at_edge(input logic [9:0] addr, input longint target, output logic [31:0] value);
    real    edge_time;
    real    wanted;
    real    stretch;
    longint at;
    forever begin
      @(posedge ring_clk);
      edge_time = edge_times[cycle % 1024] + real'(target - PERFORM_SYNC - cycle) * clk_period;
      wanted = edge_time + clk_period / 2.0;
      stretch = wanted - ($realtime + 2.0 * ring_period);
      if (stretch < 0.0) begin
        complain($sformatf("read aimed at edge %0d starts too late, at edge %0d", target, cycle));
        return;
      end
      if (stretch < ring_period) break;
    end
    ring_stretch = stretch;
    #(1.0);
    register_read(addr, value);
    at = perform_edge(u_ring.first_time);
    if (at != target) complain($sformatf("read aimed at edge %0d performed at edge %0d", target, at));
    aimed_reads++;
  endtask

  task automatic register_expect(input logic [9:0] addr, input logic [31:0] wanted, input string what);
    logic [31:0] value;
    register_read(addr, value);
    if (value !== wanted)
      complain($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, value, wanted));
  endtask

  // After a core reset the ring side answers error until it sees the core up.
  task automatic register_read_settled(input logic [9:0] addr, output logic [31:0] value);
    logic [1:0] resp;
    logic [1:0] first;
    int         polls;
    int         tries;
    tries = 0;
    do begin
      u_ring.access(1'b0, addr, 32'h0, resp, value, first, polls);
      tries++;
    end while (resp == ERROR && tries < 4);
    if (resp != OK)
      complain($sformatf("read of 0x%03h still answered %0d %0d times after a core reset", addr, resp, tries));
    else if (first == RETRY && (addr == REG_STATUS || addr == REG_RESULT_COUNT))
      check_status_read(addr, value);
  endtask

  task automatic configure(input logic [31:0] values [20]);
    for (int i = 0; i < 20; i++) register_write(config_addr(i), values[i]);
    for (int i = 0; i < 20; i++)
      register_expect(config_addr(i), values[i] & config_mask(i), "configuration read back");
  endtask

  task automatic restart();
    register_write(REG_CONTROL, 32'h1);
  endtask

  // RESETS
  task automatic core_reset_assert();
    rst_n = 1'b0;
    reset_shadow();
    starts_allowed = 0;
    restart_since_done = 1'b1;
    u_chains.interrupt();
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    starts_allowed = 1;
  endtask

  task automatic core_reset(input real length = 0.0);
    core_reset_assert();
    #(length > 0.0 ? length : reset_min);
    core_reset_release();
  endtask

  task automatic ring_reset(input real length = 0.0);
    ring_rst_n = 1'b0;
    #(length > 0.0 ? length : reset_min);
    ring_rst_n = 1'b1;
  endtask

  // Reset at the minimum length, released 2 ns after the ring edge that
  // drives an access, so that the node takes its first frame at the first
  // ring edge after the reset ends. Returns the answers of that access.
  task automatic reset_then_access(input bit core, input bit ring, input logic write,
                                   input logic [9:0] addr, input logic [31:0] data,
                                   output logic [1:0] resp, output logic [31:0] value);
    int  edges;
    real lead;
    logic [1:0] first;
    int  polls;
    edges = int'($ceil((reset_min - 2.0) / ring_period));
    lead = edges * ring_period + 2.0 - reset_min;
    @(posedge ring_clk);
    fork
      begin
        #(lead);
        if (core) core_reset_assert();
        if (ring) ring_rst_n = 1'b0;
        #(reset_min);
        if (core) core_reset_release();
        if (ring) ring_rst_n = 1'b1;
      end
      begin
        #((edges - 1) * ring_period + 1.0);
        u_ring.access(write, addr, data, resp, value, first, polls);
      end
    join
  endtask

  // CASES
  string       case_root = "tests/cases/";
  string       case_name [2];
  logic [31:0] case_config [2][20];
  logic [63:0] case_fused [2][96];
  logic [63:0] case_expect [2][96];
  logic [31:0] case_status [2][4];
  int          case_timing [2][$];   // timing.hex: F, L, G, T, peaks, then G gaps

  task automatic read_case(input int slot, input string name);
    string dir;
    logic [31:0] config_lines [0:19];
    logic [63:0] fused_lines [0:95];
    logic [63:0] expect_lines [0:95];
    logic [31:0] status_lines [0:3];
    logic [31:0] timing_lines [0:2047];
    dir = {case_root, name, "/"};
    for (int i = 0; i < 20; i++) config_lines[i] = 32'hDEAD_BEEF;
    for (int i = 0; i < 96; i++) fused_lines[i] = '0;
    for (int i = 0; i < 96; i++) expect_lines[i] = 64'hDEAD_BEEF_DEAD_BEEF;
    for (int i = 0; i < 4; i++) status_lines[i] = 32'hDEAD_BEEF;
    $readmemh({dir, "config.hex"}, config_lines);
    $readmemh({dir, "fused.hex"}, fused_lines);
    $readmemh({dir, "expect.hex"}, expect_lines);
    $readmemh({dir, "status.hex"}, status_lines);
    for (int i = 0; i < 2048; i++) timing_lines[i] = 32'hDEAD_BEEF;
    $readmemh({dir, "timing.hex"}, timing_lines);
    if (config_lines[19] === 32'hDEAD_BEEF || expect_lines[95] === 64'hDEAD_BEEF_DEAD_BEEF
        || status_lines[3] === 32'hDEAD_BEEF || timing_lines[7] === 32'hDEAD_BEEF || timing_lines[2] > 1000
        || timing_lines[7 + 2 * timing_lines[2]] === 32'hDEAD_BEEF || timing_lines[8 + 2 * timing_lines[2]] !== 32'hDEAD_BEEF)
      complain($sformatf("case %s is missing or short", name));
    case_timing[slot].delete();
    for (int i = 0; i < 8 + 2 * int'(timing_lines[2] % 1001); i++) case_timing[slot].push_back(int'(timing_lines[i]));
    case_name[slot] = name;
    for (int i = 0; i < 20; i++) case_config[slot][i] = config_lines[i];
    for (int i = 0; i < 96; i++) case_fused[slot][i] = fused_lines[i];
    for (int i = 0; i < 96; i++) case_expect[slot][i] = expect_lines[i];
    for (int i = 0; i < 4; i++) case_status[slot][i] = status_lines[i];
  endtask

  task automatic load_faults(input string name);
    string path;
    path = {case_root, name, "/faults.hex"};
    u_hub0.load_faults(path);
    u_hub1.load_faults(path);
    u_hub2.load_faults(path);
    u_hub3.load_faults(path);
  endtask

  // A case is read, its faults put into the hubs and its fused image into
  // the fuse controller, which sends it after the next core reset.
  task automatic load_case(input string name, input int slot = 0);
    read_case(slot, name);
    load_faults(name);
    u_fuse.load({case_root, name, "/fused.hex"});
  endtask

  function automatic string describe_line(input logic enable, input int value);
    string text;
    text = $sformatf("%0d", value);
    if (!enable) text = "off";
    return text;
  endfunction

  function automatic string describe_word(input logic [63:0] word);
    string text;
    text = $sformatf("rows %s %s, columns %s %s",
                     describe_line(word[10], int'(word[9:0])), describe_line(word[21], int'(word[20:11])),
                     describe_line(word[29], int'(word[28:22])), describe_line(word[37], int'(word[36:30])));
    if (word[38]) text = {text, ", out of spares"};
    if (word[39]) text = {text, ", unrepairable"};
    return text;
  endfunction

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_boot_start(input longint limit = 40000);
    longint waited;
    waited = 0;
    while (!shift_seen && !run_active) begin
      @(posedge clk);
      if (++waited > limit) begin
        complain("the boot run did not start its chain clear");
        return;
      end
    end
  endtask

  task automatic wait_first_operation(input longint limit = 20000);
    longint waited;
    waited = 0;
    while (!(march_open && run_ops > 0 && clear_cycle > restart_cycle)) begin
      @(posedge clk);
      if (++waited > limit) begin
        complain("no March operation of the new run");
        return;
      end
    end
  endtask

  // Waits for the load of a run that started after the last restart.
  task automatic wait_run_done(input longint operations);
    longint limit;
    longint waited;
    limit = 4 * operations + 40000;
    waited = 0;
    while (!(rc_done === 1'b1 && loads > 0 && load_clear_cycle > restart_cycle)) begin
      @(posedge clk);
      if (++waited > limit) begin
        complain($sformatf("no rc_done within %0d cycles", limit));
        stop_failed();
      end
    end
  endtask

  task automatic check_case(input int slot, input int runs, input bit fuse_failed = 1'b0);
    logic [63:0] word;
    logic [31:0] value;
    int          wrong;
    $display("case %s: %0d operations per port in %0d cycles, %0d stall cycles",
             case_name[slot], done_ops, done_last_op - done_first_op + 1, done_stalls);
    wrong = 0;
    for (int instance_number = 0; instance_number < 96; instance_number++) begin
      word = chain_repair[instance_number / 24][64 * (instance_number % 24) +: 64];
      if (word !== case_expect[slot][instance_number]) begin
        wrong++;
        complain($sformatf("case %s instance %0d: chains hold 0x%016h (%s), expected 0x%016h (%s)",
                           case_name[slot], instance_number, word, describe_word(word),
                           case_expect[slot][instance_number], describe_word(case_expect[slot][instance_number])));
      end
    end
    if (rc_fail !== case_status[slot][0][0])
      complain($sformatf("case %s: rc_fail %b, expected %b", case_name[slot], rc_fail, case_status[slot][0][0]));
    if (done_ops != longint'(case_status[slot][3]))
      complain($sformatf("case %s: %0d operations per port, expected %0d",
                         case_name[slot], done_ops, case_status[slot][3]));
    check_timing(slot);
    register_expect(REG_RESULT_COUNT, {17'h0, case_status[slot][2][6:0], 1'b0, case_status[slot][1][6:0]},
                    $sformatf("case %s RESULT_COUNT", case_name[slot]));
    register_expect(REG_STATUS, {16'h0, 8'(runs), 1'b0, 1'b0, case_status[slot][0][0], 1'b1, fuse_failed,
                                 3'(PHASE_DONE)}, $sformatf("case %s STATUS", case_name[slot]));
  endtask

  // The run's edges against the model: the first operation after the clear,
  // every gap between operations, the span and the load's first shift.
  task automatic check_timing(input int slot);
    int gaps;
    int wrong;
    longint first;
    longint last;
    gaps = case_timing[slot][2];

    // a run without operations counts its load from the clear's rc_update
    first = done_ops > 0 ? done_first_op : done_clear_update;
    last = done_ops > 0 ? done_last_op : done_clear_update;
    $display("case %s: first operation %0d edges after the clear, load %0d edges after the last operation, %0d gaps",
             case_name[slot], first - done_clear_update, done_load_first - last, done_gap_after.size());
    if (first - done_clear_update != case_timing[slot][0])
      complain($sformatf("case %s: first operation %0d edges after the clear's rc_update, the model gives %0d",
                         case_name[slot], first - done_clear_update, case_timing[slot][0]));
    if (done_load_first - last != case_timing[slot][1])
      complain($sformatf("case %s: load's first shift %0d edges after the last operation, the model gives %0d",
                         case_name[slot], done_load_first - last, case_timing[slot][1]));
    if (last - first != case_timing[slot][3])
      complain($sformatf("case %s: operations span %0d edges, the model gives %0d",
                         case_name[slot], last - first, case_timing[slot][3]));
    if (done_gap_after.size() != gaps)
      complain($sformatf("case %s: %0d gaps between operations, the model gives %0d",
                         case_name[slot], done_gap_after.size(), gaps));
    wrong = 0;
    for (int i = 0; i < gaps && i < done_gap_after.size(); i++)
      if (done_gap_after[i] != case_timing[slot][8 + 2 * i] || done_gap_length[i] != case_timing[slot][9 + 2 * i]) begin
        if (wrong++ < 3)
          complain($sformatf("case %s gap %0d: %0d edges after operation %0d, the model gives %0d after %0d",
                             case_name[slot], i, done_gap_length[i], done_gap_after[i],
                             case_timing[slot][9 + 2 * i], case_timing[slot][8 + 2 * i]));
      end
  endtask

  // Reads aimed one edge before or at a status change of the case run that
  // the last restart starts. Each entry is a register, an anchor (0 the
  // clear's rc_update, 1 the last operation, 2 the load's first shift, which
  // the case's timing gives) and an offset.
  task automatic read_run_edges(input int slot, input int plan [$]);
    logic [31:0] value;
    longint anchors [3];
    while (restarts_open > 0 || fuse_end < 0) @(posedge clk);
    anchors[0] = clear_predicted + CHAIN_BITS;
    anchors[1] = anchors[0] + UPDATE_TO_OP + case_timing[slot][3];
    anchors[2] = anchors[1] + case_timing[slot][1];
    next_counts = {17'h0, case_status[slot][2][6:0], 1'b0, case_status[slot][1][6:0]};
    next_counts_known = 1'b1;
    for (int i = 0; i + 2 < plan.size(); i += 3)
      read_at_edge(plan[i] == 0 ? REG_STATUS : REG_RESULT_COUNT, anchors[plan[i + 1]] + plan[i + 2], value);
  endtask

  // The common sequence: core reset with the case's fused image, the boot run
  // starts, the case's configuration is written and a restart runs it.
  task automatic run_case(input string name, input int slot = 0, input int plan [$] = '{});
    load_case(name, slot);
    core_reset();
    wait_boot_start();
    configure(case_config[slot]);
    restart();
    if (plan.size() > 0) read_run_edges(slot, plan);
    wait_run_done(longint'(case_status[slot][3]));
    check_case(slot, 2);
  endtask

  // TESTS
  task automatic test_workload();
    real figure;
    run_case("workload");
    figure = 4.0 * real'(done_ops) / real'(done_last_op - done_first_op + 1);
    $display("FIGURE port_ops_per_cycle %0.4f", figure);
  endtask

  task automatic test_repair();
    run_case("repair", 0, '{1, 2, -11});
    if (aimed_reads != 1) complain("the read aimed before RESULT_COUNT changes was not made");
    run_case("tables");
  endtask

  // Tables filled at the design's depth: overflow of either table, and
  // instances after each overflow that need the tables that the seed emptied.
  // Then patterns in the last slot tested, so that the cycle of their
  // analyzer's result decides the start of the load.
  task automatic test_table_full();
    string names [13];
    names = '{"last_overflow_second", "last_column_full", "last_row_commit_full", "last_settle_budget",
              "last_row_room", "last_column_third", "settle_high_row", "two_column_commit", "pair_search",
              "last_freed_rows", "last_column_again", "last_row_two_columns", "last_row_fused_column"};
    run_case("table_full");
    foreach (names[i]) run_case(names[i]);
  endtask

  // Every read fails on one bit, at the longest and the shortest read latency.
  // With one word per slot the records pile up while the analyzers wait for
  // their seeds and results, so the sequencer must stall on the nearly-full
  // mark. The fill is not visible at the ports: a stall shows that some
  // buffer held 496 records or more, and the exact results show that none
  // was lost to a write into a full buffer.
  task automatic test_reserve();
    string names [2];
    names = '{"reserve_lat8", "reserve_lat2"};
    foreach (names[i]) begin
      run_case(names[i]);
      for (int p = 0; p < 4; p++)
        if (done_failing[p] != done_reads || done_single[p] != done_reads)
          complain($sformatf("%s port %0d: %0d of %0d reads fail, %0d of them on one bit",
                             names[i], p, done_failing[p], done_reads, done_single[p]));
      $display("%s: %0d reads per port, each failing on one bit, %0d stall cycles", names[i], done_reads, done_stalls);
      if (done_stalls == 0)
        complain($sformatf("%s: no stall, so the run never reached the nearly-full mark", names[i]));
      else
        $display("%s: the stalls show a fail-buffer fill of at least %0d", names[i], NEAR_FULL);
    end
  endtask

  // Configuration B is written while A runs, so A must finish on its own copy.
  task automatic test_config();
    logic [31:0] value;
    read_case(1, "config_b");
    load_case("config_a", 0);
    for (int i = 0; i < 96; i++)
      if (case_fused[0][i] !== case_fused[1][i])
        complain("config_a and config_b need different fused images");
    core_reset();
    wait_boot_start();
    configure(case_config[0]);
    restart();
    wait_first_operation();
    register_read(REG_STATUS, value);
    if (value[2:0] != 3'(PHASE_MARCH) || value[4] || value[15:8] != 8'd2)
      complain($sformatf("STATUS 0x%08h during the March of the second run", value));
    configure(case_config[1]);
    if (rc_done === 1'b1)
      complain("run of config_a ended before config_b was written; the case is too short");
    wait_run_done(longint'(case_status[0][3]));
    check_case(0, 2);
    load_faults("config_b");
    restart();
    wait_run_done(longint'(case_status[1][3]));
    check_case(1, 3);
    check_geometry();
  endtask

  // Slots on both sides of each change of geometry from slot 11 on, with an
  // address limit between their sizes, a row-stripe background and a
  // descending read, on memories without faults. Every merged word must be
  // the fused word.
  task automatic check_geometry();
    logic [31:0] values [20];
    logic [63:0] word;
    values[0] = 32'd3;
    values[1] = 32'h2;
    values[2] = (1 << 11) | (1 << 12) | (1 << 15) | (1 << 16) | (1 << 19) | (1 << 20);
    values[3] = 32'd4096;
    values[4] = 32'h8000;
    values[5] = 32'hC002;
    for (int i = 6; i < 20; i++) values[i] = 32'h0;
    u_hub0.clear_faults();
    u_hub1.clear_faults();
    u_hub2.clear_faults();
    u_hub3.clear_faults();
    configure(values);
    restart();
    wait_run_done(2 * 17409);
    if (done_ops != 2 * 17409)
      complain($sformatf("geometry run: %0d operations per port, expected %0d", done_ops, 2 * 17409));
    for (int instance_number = 0; instance_number < 96; instance_number++) begin
      word = chain_repair[instance_number / 24][64 * (instance_number % 24) +: 64];
      if (word !== case_fused[0][instance_number])
        complain($sformatf("geometry run, instance %0d: chains hold 0x%016h (%s), expected the fused 0x%016h",
                           instance_number, word, describe_word(word), case_fused[0][instance_number]));
    end
    if (rc_fail !== 1'b0) complain("geometry run: rc_fail high with no faults");
    register_expect(REG_RESULT_COUNT, 32'h0, "geometry run RESULT_COUNT");
    register_expect(REG_STATUS, {16'h0, 8'd4, 5'b00010, 3'(PHASE_DONE)}, "geometry run STATUS");
    $display("geometry run: %0d operations per port in %0d cycles", done_ops, done_last_op - done_first_op + 1);
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] previous;
    logic [1:0]  resp;
    logic [51:0] reply;
    logic [51:0] first_frame;
    logic [51:0] other_frame;
    logic [1:0]  first;
    int          polls;

    u_ring.foreign = 1'b1;
    wait_cycles(300);

    // ID in its own pass, also while a split access is busy
    u_ring.send(u_ring.request(1'b0, REG_ID, 32'h0), reply);
    if (reply[49:48] != OK || reply[31:0] != ID_VALUE)
      complain($sformatf("ID answered %s", u_ring.describe(reply)));
    register_write(REG_ID, 32'h1234, ERROR);

    // register fields, unused bits and a write-only register
    register_write(REG_ELEMENT15, 32'hFFFF_FFFF);
    register_expect(REG_ELEMENT15, 32'h0000_F0FF, "unused element bits");
    register_write(REG_ELEMENT15, 32'h1234_ABCD);
    register_expect(REG_ELEMENT15, 32'h0000_A0CD, "element write");
    register_expect(REG_CONTROL, 32'h0, "CONTROL reads 0");
    register_expect(REG_ID, ID_VALUE, "ID");

    // read-only and unknown addresses
    register_write(REG_STATUS, 32'h0, ERROR);
    register_write(REG_RESULT_COUNT, 32'h0, ERROR);
    register_read(10'h008, value, ERROR);
    register_read(10'h00F, value, ERROR);
    register_read(10'h020, value, ERROR);
    register_read(10'h3FF, value, ERROR);
    register_write(10'h00A, 32'h5, ERROR);
    register_write(10'h2C0, 32'h5, ERROR);

    // RD_LATENCY outside 2 to 8 is refused and changes nothing
    register_write(REG_RD_LATENCY, 32'd6);
    register_write(REG_RD_LATENCY, 32'd0, ERROR);
    register_write(REG_RD_LATENCY, 32'd1, ERROR);
    register_write(REG_RD_LATENCY, 32'd9, ERROR);
    register_write(REG_RD_LATENCY, 32'd15, ERROR);
    register_expect(REG_RD_LATENCY, 32'd6, "RD_LATENCY after refused writes");
    register_write(REG_RD_LATENCY, 32'd2);
    register_expect(REG_RD_LATENCY, 32'd2, "RD_LATENCY 2");
    register_write(REG_RD_LATENCY, 32'd8);
    register_expect(REG_RD_LATENCY, 32'd8, "RD_LATENCY 8");

    // retry while busy, and ID at once meanwhile
    first_frame = u_ring.request(1'b1, REG_ELEMENT15, 32'h0000_3011);
    other_frame = u_ring.request(1'b0, REG_SLOT_MASK, 32'h0);
    u_ring.send(first_frame, reply);
    if (reply[49:48] != RETRY) complain($sformatf("first frame of a write answered %s", u_ring.describe(reply)));
    u_ring.send(other_frame, reply);
    if (reply[49:48] != RETRY) complain($sformatf("other access while busy answered %s", u_ring.describe(reply)));
    u_ring.send(u_ring.request(1'b0, REG_ID, 32'h0), reply);
    if (reply[49:48] != OK || reply[31:0] != ID_VALUE)
      complain($sformatf("ID while busy answered %s", u_ring.describe(reply)));
    u_ring.access(1'b1, REG_ELEMENT15, 32'h0000_3011, resp, value, first, polls);
    if (resp != OK) complain($sformatf("write answered %0d after being busy", resp));
    shadow[19] = 32'h3011;
    u_ring.send(other_frame, reply);
    if (reply[49:48] != RETRY)
      complain($sformatf("access refused while busy then answered %s at its first frame", u_ring.describe(reply)));
    u_ring.access(1'b0, REG_SLOT_MASK, 32'h0, resp, value, first, polls);
    if (resp != OK || value != 32'hFF_FFFF)
      complain($sformatf("SLOT_MASK read answered %0d with 0x%08h", resp, value));

    // a result that nobody collects is dropped by the next access
    first_frame = u_ring.request(1'b1, REG_ELEMENT15, 32'h0000_5022);
    u_ring.send(first_frame, reply);
    repeat (40) @(posedge ring_clk);
    u_ring.send(u_ring.request(1'b0, REG_ELEMENT15, 32'h0), reply);
    if (reply[49:48] != RETRY)
      complain($sformatf("access while a result is held answered %s, not retry", u_ring.describe(reply)));
    u_ring.access(1'b0, REG_ELEMENT15, 32'h0, resp, value, first, polls);
    if (resp != OK || value != 32'h5022)
      complain($sformatf("read after a dropped write result answered %0d with 0x%08h", resp, value));
    u_ring.send(first_frame, reply);
    if (reply[49:48] != RETRY)
      complain($sformatf("write repeated after its result was dropped answered %s, not retry",
                         u_ring.describe(reply)));
    u_ring.access(1'b1, REG_ELEMENT15, 32'h0000_5022, resp, value, first, polls);
    if (resp != OK) complain("repeated write did not complete");
    shadow[19] = 32'h5022;

    // ring reset alone at every cycle of a split write; cycle 0 lands
    // before the node takes the first frame
    for (int k = 0; k < 14; k++) begin
      logic [31:0] data;
      register_read(REG_ELEMENT15, previous);
      data = (32'h8040 | (k << 12) | k) & 32'hF0FF;
      u_ring.post(u_ring.request(1'b1, REG_ELEMENT15, data));
      fork
        begin
          repeat (k) @(posedge ring_clk);
          #(5.0);
          ring_reset();
        end
        begin
          // the caller keeps polling until the reset cuts it off
          repeat (2) @(posedge ring_clk);
          while (ring_rst_n === 1'b1)
            u_ring.send(u_ring.request(1'b1, REG_ELEMENT15, data), reply);
        end
      join
      u_ring.access(1'b0, REG_ELEMENT15, 32'h0, resp, value, first, polls);
      if (resp != OK)
        complain($sformatf("read after a ring reset at cycle %0d answered %0d", k, resp));
      else if (value != previous && value != data)
        complain($sformatf("ring reset at cycle %0d of a write of 0x%04h: ELEMENT15 reads 0x%08h, was 0x%08h",
                           k, data, value, previous));
      shadow[19] = value;
    end

    // an access in the first cycle after a ring reset
    reset_then_access(1'b0, 1'b1, 1'b1, REG_ELEMENT15, 32'h0000_6033, resp, value);
    if (resp != OK) complain($sformatf("write in the first cycle after a ring reset answered %0d", resp));
    register_expect(REG_ELEMENT15, 32'h6033, "write in the first cycle after a ring reset");

    // core reset alone at every core cycle of a split write
    for (int k = 0; k < 36; k++) begin
      logic [31:0] data;
      data = 32'h0000_7000 | k;
      u_ring.post(u_ring.request(1'b1, REG_ELEMENT15, data));
      fork
        begin
          repeat (k) @(posedge clk);
          #(3.0);
          core_reset();
        end
        begin
          repeat (2) @(posedge ring_clk);
          resp = RETRY;
          while (resp == RETRY) begin
            u_ring.send(u_ring.request(1'b1, REG_ELEMENT15, data), reply);
            resp = reply[49:48];
          end
        end
      join
      if (resp != OK && resp != ERROR)
        complain($sformatf("write cut by a core reset at cycle %0d ended with %0d", k, resp));
      register_read_settled(REG_ELEMENT15, value);
      if (value != 32'h0)
        complain($sformatf("core reset at cycle %0d of a write of 0x%04h: ELEMENT15 reads 0x%08h, not its reset value",
                           k, data, value));
    end

    // any access to a core register during a core reset is answered error at once
    fork
      core_reset(reset_min + 8.0 * ring_period);
      begin
        repeat (3) @(posedge ring_clk);
        u_ring.send(u_ring.request(1'b0, REG_RD_LATENCY, 32'h0), reply);
        if (reply[49:48] != ERROR)
          complain($sformatf("read during a core reset answered %s", u_ring.describe(reply)));
        u_ring.send(u_ring.request(1'b1, REG_ELEMENT15, 32'h55), reply);
        if (reply[49:48] != ERROR)
          complain($sformatf("write during a core reset answered %s", u_ring.describe(reply)));
        u_ring.send(u_ring.request(1'b0, REG_ID, 32'h0), reply);
        if (reply[49:48] != OK || reply[31:0] != ID_VALUE)
          complain($sformatf("ID during a core reset answered %s", u_ring.describe(reply)));
      end
    join

    // an access in the first cycle after a core reset
    reset_then_access(1'b1, 1'b0, 1'b0, REG_ELEMENT15, 32'h0, resp, value);
    if (resp == OK && value != 32'h0)
      complain($sformatf("read in the first cycle after a core reset gave 0x%08h", value));
    if (resp != OK && resp != ERROR)
      complain($sformatf("read in the first cycle after a core reset answered %0d", resp));
    register_read_settled(REG_ELEMENT15, value);
    if (value != 32'h0) complain($sformatf("ELEMENT15 reads 0x%08h after a core reset", value));
    register_expect(REG_RD_LATENCY, 32'd4, "RD_LATENCY after a core reset");

    u_ring.foreign = 1'b0;
    wait_cycles(100);
    if (u_ring.foreign_checked < 100)
      complain($sformatf("only %0d foreign frames checked", u_ring.foreign_checked));
    $display("ring: %0d requests and %0d foreign frames checked, %0d frames dropped at ring resets",
             u_ring.frames_checked, u_ring.foreign_checked, u_ring.dropped);
  endtask

  task automatic test_fuse();
    int   beat_points [4];
    logic [31:0] value;
    beat_points = '{1, 64, 101, 191};
    u_fuse.junk_while_idle = 1'b1;

    // core reset at several beats of the stream, then a full stream
    load_case("rand2");
    core_reset();
    foreach (beat_points[i]) begin
      longint waited;
      waited = 0;
      while (u_fuse.beats_taken < beat_points[i] || u_fuse.outcome != FUSE_RUNNING) begin
        @(posedge clk);
        if (++waited > 20000) begin
          complain($sformatf("fuse stream did not reach beat %0d", beat_points[i]));
          break;
        end
      end
      #(1.3 + 2.0 * i);
      core_reset();
    end
    wait_boot_start();
    if (u_fuse.outcome != FUSE_COMPLETE) complain("fuse phase did not complete");
    configure(case_config[0]);
    restart();
    wait_run_done(longint'(case_status[0][3]));
    check_case(0, 2);

    // a stream that stalls ends in the timeout and rc_fail
    load_case("fuse_fail");
    u_fuse.stall_after = 77;
    core_reset();
    wait_boot_start(10000);
    if (u_fuse.outcome != FUSE_TIMED_OUT) complain("stalled fuse stream did not time out");
    register_read(REG_STATUS, value);
    if (!value[3]) complain($sformatf("STATUS 0x%08h does not show the failed fuse phase", value));
    configure(case_config[0]);
    restart();
    wait_run_done(longint'(case_status[0][3]));
    check_case(0, 2, 1'b1);
    if (rc_fail !== 1'b1) complain("rc_fail low after a failed fuse phase");

    // a beat out of order
    u_fuse.stall_after = -1;
    u_fuse.bad_beat = 131;
    core_reset();
    wait_boot_start();
    if (u_fuse.outcome != FUSE_ORDER_FAILED) complain("beat out of order did not fail the fuse phase");
    configure(case_config[0]);
    restart();
    wait_run_done(longint'(case_status[0][3]));
    check_case(0, 2, 1'b1);
    u_fuse.bad_beat = -1;
  endtask

  // Each read is held to the timing rules at the edge at which the core
  // performs it (check_status_read).
  task automatic read_status_until(input int phase, input bit counts);
    logic [31:0] value;
    int reads;
    reads = 0;
    do begin
      if (counts && reads % 2 == 1) register_read(REG_RESULT_COUNT, value);
      register_read(REG_STATUS, value);
      reads++;
    end while (int'(value[2:0]) != phase && reads < 200);
    if (reads >= 200) complain($sformatf("STATUS never showed phase %0d", phase));
  endtask

  task automatic test_restart();
    logic [31:0] value;
    bit          held;
    longint      waited;

    // a restart while the merger copies the fused words of the masked slots
    // at the start of the March; the next run must count none of the words
    // left over, or its load would take slot 23 before it is merged
    load_case("restart");
    core_reset();
    wait_boot_start();
    configure(case_config[0]);
    restart();
    waited = 0;
    while (!(run_active && clear_cycle > restart_cycle)) begin
      @(posedge clk);
      if (++waited > 20000) begin
        complain("no March after the restart");
        break;
      end
    end
    restart();
    $display("restart answered %0d cycles into the March, after %0d operations",
             restart_cycle - clear_cycle, run_ops);
    read_run_edges(0, '{0, 1, 1, 0, 2, 1537});
    wait_run_done(longint'(case_status[0][3]));
    check_case(0, 3);

    // a completed run, then a restart that must clear the chains first,
    // because the repairs that the receivers hold would hide every fault;
    // STATUS and RESULT_COUNT are read back to back through the start and
    // the end of the run
    restart();
    read_status_until(PHASE_MARCH, 0);
    waited = 0;
    while (!stream_done || !march_open) begin
      @(posedge clk);
      if (++waited > 4 * longint'(case_status[0][3])) break;
    end
    read_status_until(PHASE_DONE, 1);
    wait_run_done(longint'(case_status[0][3]));
    check_case(0, 4);

    // a restart during the chain clear of the run that the last one started
    restart();
    waited = 0;
    while (!(shift_seen && !run_active)) begin
      @(posedge clk);
      if (++waited > 2000) begin
        complain("no chain clear after a restart");
        break;
      end
    end
    restart();
    read_run_edges(0, '{0, 0, 1, 0, 1, 0, 0, 2, 1536});
    wait_run_done(longint'(case_status[0][3]));
    check_case(0, 6);

    // a restart during the load
    restart();
    waited = 0;
    while (!(run_active && stream_done && shift_seen && clear_cycle > restart_cycle)) begin
      @(posedge clk);
      if (++waited > 4 * longint'(case_status[0][3]) + 20000) begin
        complain("no load after a restart");
        break;
      end
    end
    restart();
    if (rc_done === 1'b1) complain("load ended before the restart was answered; the restart did not land in it");
    read_run_edges(0, '{0, 0, 0, 0, 2, -10, 0, 2, 1537});
    wait_run_done(longint'(case_status[0][3]));
    check_case(0, 8);

    // a restart in the middle of the March, with instances open in the analyzers
    restart();
    wait_first_operation();
    wait_cycles(longint'(case_status[0][3]) / 2);
    if (!(march_open && run_ops > 0)) complain("run left its March before the restart in the middle of it");
    restart();
    read_run_edges(0, '{0, 2, -9});
    wait_run_done(longint'(case_status[0][3]));
    check_case(0, 10);

    // core reset alone: the receivers keep the image, so the next run must
    // clear them; the restart is written during a slow fuse phase
    u_fuse.gap_percent = 0;
    u_fuse.long_gap_percent = 100;
    u_fuse.long_gap_max = 120;
    core_reset();
    register_read_settled(REG_RD_LATENCY, value);
    configure(case_config[0]);
    register_read(REG_STATUS, value);
    if (value[2:0] != 3'(PHASE_FUSE))
      complain($sformatf("STATUS 0x%08h: not in the fuse phase while the stream runs", value));
    held = u_fuse.outcome == FUSE_RUNNING;
    restart();
    register_read(REG_STATUS, value);
    if (u_fuse.outcome != FUSE_RUNNING || !held)
      complain("fuse phase ended before the restart was written; the stream is too fast for this test");
    else if (value[2:0] != 3'(PHASE_FUSE) || !value[6])
      complain($sformatf("STATUS 0x%08h: restart written during the fuse phase is not held", value));
    u_fuse.gap_percent = 25;
    u_fuse.long_gap_percent = 2;
    u_fuse.long_gap_max = 200;
    read_status_until(PHASE_MARCH, 0);
    read_run_edges(0, '{1, 2, -10});
    wait_run_done(longint'(case_status[0][3]));
    check_case(0, 2);
    if (aimed_reads != 10) complain($sformatf("%0d of 10 aimed reads made", aimed_reads));
    if (phases_read[5:0] != 6'b111111)
      complain($sformatf("STATUS reads saw phases %b, not each of 0 to 5", phases_read));
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [1:0]  resp;
    int          clears_before;
    longint      ops_before;

    // after the random start and both resets together, the boot run starts
    u_fuse.junk_while_idle = 1'b1;
    load_case("rand0");
    wait_boot_start();
    wait_cycles(1700);
    if (!(march_open && run_ops > 0)) complain("boot run issues no operations after the first resets");

    // core reset alone in mid-traffic, with a ring write in flight
    fork
      begin
        logic [1:0] first;
        int polls;
        u_ring.access(1'b1, REG_ELEMENT15, 32'h0000_1077, resp, value, first, polls);
      end
      begin
        repeat (2) @(posedge ring_clk);
        #(7.0);
        core_reset();
      end
    join
    if (resp != OK && resp != ERROR) complain($sformatf("write cut by a core reset answered %0d", resp));
    reset_then_access(1'b1, 1'b0, 1'b0, REG_ELEMENT15, 32'h0, resp, value);
    if (resp == OK && value != 32'h0)
      complain($sformatf("read in the first cycle after a core reset gave 0x%08h", value));
    register_read_settled(REG_ELEMENT15, value);
    if (value != 32'h0) complain($sformatf("ELEMENT15 reads 0x%08h after a core reset in mid-traffic", value));

    // core reset alone in mid-stream of the fuse link
    begin
      longint waited;
      waited = 0;
      while (!(u_fuse.outcome == FUSE_RUNNING && u_fuse.beats_taken > 20)) begin
        @(posedge clk);
        if (++waited > 20000) begin
          complain("fuse stream did not run after the core reset");
          break;
        end
      end
      if (u_fuse.beats_taken > 180) complain("fuse stream too far on for a reset in mid-stream");
      #(2.1);
      core_reset();
    end

    // ring reset alone in mid-traffic while the March goes on
    wait_boot_start();
    wait_cycles(1700);
    clears_before = clears;
    ops_before = run_ops;
    fork
      begin
        logic [1:0] first;
        int polls;
        u_ring.access(1'b0, REG_STATUS, 32'h0, resp, value, first, polls);
      end
      begin
        @(posedge ring_clk);
        #(11.0);
        ring_reset();
      end
    join
    reset_then_access(1'b0, 1'b1, 1'b1, REG_ELEMENT15, 32'h0000_2088, resp, value);
    if (resp != OK) complain($sformatf("write in the first cycle after a ring reset answered %0d", resp));
    register_expect(REG_ELEMENT15, 32'h2088, "write in the first cycle after a ring reset");
    shadow[19] = 32'h2088;
    wait_cycles(50);
    if (clears != clears_before || !march_open || run_ops <= ops_before)
      complain("the run did not carry on through a ring reset");

    // both resets together in mid-traffic
    fork
      begin
        logic [1:0] first;
        int polls;
        u_ring.access(1'b1, REG_ELEMENT15, 32'h0000_3099, resp, value, first, polls);
      end
      begin
        repeat (3) @(posedge ring_clk);
        #(13.0);
        fork
          core_reset();
          ring_reset();
        join
      end
    join
    reset_then_access(1'b1, 1'b1, 1'b0, REG_ELEMENT15, 32'h0, resp, value);
    if (resp == OK && value != 32'h0)
      complain($sformatf("read in the first cycle after both resets gave 0x%08h", value));
    register_read_settled(REG_ELEMENT15, value);
    if (value != 32'h0) complain($sformatf("ELEMENT15 reads 0x%08h after both resets", value));

    // both resets together at every core cycle of a split write
    for (int k = 0; k < 36; k += 2) begin
      logic [31:0] data;
      logic [51:0] reply;
      data = 32'h0000_4000 | k;
      u_ring.post(u_ring.request(1'b1, REG_ELEMENT15, data));
      fork
        begin
          repeat (k) @(posedge clk);
          #(4.0);
          fork
            core_reset();
            ring_reset();
          join
        end
        begin
          repeat (2) @(posedge ring_clk);
          while (ring_rst_n === 1'b1)
            u_ring.send(u_ring.request(1'b1, REG_ELEMENT15, data), reply);
        end
      join
      register_read_settled(REG_ELEMENT15, value);
      if (value != 32'h0)
        complain($sformatf("both resets at cycle %0d of a write of 0x%04h: ELEMENT15 reads 0x%08h, not its reset value",
                           k, data, value));
    end

    // the engine still repairs exactly
    wait_boot_start();
    configure(case_config[0]);
    restart();
    wait_run_done(longint'(case_status[0][3]));
    check_case(0, 2);

    // test_mode takes the two synchronizer flops out of the core reset, so
    // fuse_req follows the release two edges sooner
    begin
      int synchronized;
      int direct;
      edges_to_fuse_req(synchronized);
      test_mode = 1'b1;
      edges_to_fuse_req(direct);
      wait_cycles(3);
      test_mode = 1'b0;
      $display("fuse_req %0d edges after the core reset's release, %0d in test_mode", synchronized, direct);
      if (synchronized - direct != 2)
        complain($sformatf("fuse_req %0d edges after the release, and %0d in test_mode: the bypass does not save two flops",
                           synchronized, direct));
      core_reset();
      wait_boot_start();
    end
  endtask

  // Core reset released 3 ns after a clock edge; counts the edges until
  // fuse_req is seen high just after one.
  task automatic edges_to_fuse_req(output int edges);
    @(posedge clk);
    #(3.0);
    core_reset();
    edges = 0;
    while (edges < 20) begin
      @(posedge clk);
      #(1.0);
      edges++;
      if (fuse_req === 1'b1) break;
    end
  endtask

  task automatic test_case(input string name);
    run_case(name);
  endtask

  // TEST PROCESSES
  // Each test runs in a process of its own after the first resets, which
  // keeps every process of the compiled bench small.
  localparam string TESTS [9] = '{"workload", "repair", "table_full", "reserve", "config", "ring",
                                  "fuse", "restart", "resets"};
  bit reset_done = 1'b0;
  bit known_test = 1'b0;
  bit test_done = 1'b0;

  initial begin
    wait (reset_done);
    if (test == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test == "repair") begin
      test_repair();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test == "table_full") begin
      test_table_full();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test == "reserve") begin
      test_reserve();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test == "config") begin
      test_config();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test == "ring") begin
      test_ring();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test == "fuse") begin
      test_fuse();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test == "restart") begin
      test_restart();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test == "resets") begin
      test_resets();
      test_done = 1'b1;
    end
  end

  initial begin
    string name;
    wait (reset_done);
    if (!known_test && $value$plusargs("case=%s", name)) begin
      test_case(name);
      test_done = 1'b1;
    end
  end

  // MAIN
  initial begin
    string  name;
    int     limit_cycles;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("case_root=%s", name)) case_root = {name, "/"};
    limit_cycles = 250000;
    void'($value$plusargs("watchdog_cycles=%d", limit_cycles));

    // both resets from the start, at their minimum length
    #(1.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_assert();
    #(reset_min);
    core_reset_release();
    ring_rst_n = 1'b1;

    fork
      begin
        repeat (limit_cycles) @(posedge clk);
        complain($sformatf("watchdog: test %s still running after %0d cycles", test, limit_cycles));
        stop_failed();
      end
    join_none

    foreach (TESTS[i])
      if (test == TESTS[i]) known_test = 1'b1;
    if (!known_test && !$value$plusargs("case=%s", name)) complain($sformatf("unknown test %s", test));
    reset_done = 1'b1;
    wait (test_done);

    wait_cycles(20);
    if (restarts_open != 0 || unexplained.size() != 0)
      complain($sformatf("%0d restarts and %0d chain bursts left without their edges", restarts_open, unexplained.size()));
    $display("boot timing: %0d fuse phases, %0d chain clears at their edges, %0d restarts pinned, %0d STATUS reads (phases %b) and %0d RESULT_COUNT reads checked",
             fuse_ends_seen, clears_checked, restarts_pinned, status_checked, phases_read, counts_checked);
    if (error_count() != 0) stop_failed();
    $display("test %s passed at %0.1f us", test, $realtime / 1000.0);
    $display("BENCH PASS");
    $finish;
  end

endmodule
