// March sequencer and run control: steps the run through its phases and issues one operation per cycle.
module mbisr_march_seq
  import mbisr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            cfg_rd_latency,
  input  logic [3:0]            cfg_backgrounds,
  input  logic [NUM_SLOTS-1:0]  cfg_slot_mask,
  input  logic [ADDR_WIDTH-1:0] cfg_addr_limit,
  input  logic [255:0]          cfg_elements,
  input  logic                  restart_req,
  input  logic                  fuse_done,
  input  logic [NUM_PORTS-1:0]  near_full,
  input  logic                  image_done,
  input  logic                  chain_done,
  output march_op_t             op,
  output logic [3:0]            run_rd_latency,
  output logic [NUM_SLOTS-1:0]  run_slot_mask,
  output logic                  run_clear,
  output logic                  copy_start,
  output logic                  chain_clear_start,
  output logic                  chain_load_start,
  output phase_t                phase,
  output logic                  restart_pending,
  output logic [7:0]            run_count
);

  localparam int NUM_ELEMENTS = 16;

  // Stored part of an element: valid, descending, operations minus one, operations.
  typedef struct packed {
    logic       valid;
    logic       descending;
    logic [1:0] last_op;
    logic [7:0] ops;
  } element_t;

  // Phase codes where they exist, and the spare code for the start cycle.
  typedef enum logic [2:0] {
    ST_FUSE  = 3'd0,
    ST_CLEAR = 3'd1,
    ST_MARCH = 3'd2,
    ST_WAIT  = 3'd3,
    ST_LOAD  = 3'd4,
    ST_DONE  = 3'd5,
    ST_DRAIN = 3'd6,
    ST_START = 3'd7
  } run_state_t;

  // Bits 11:8 of an element read as 0 and are not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic element_t stored_element(input logic [15:0] value);
    element_t result;
    result.valid      = value[15];
    result.descending = value[14];
    result.last_op    = value[13:12];
    result.ops        = value[7:0];
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // The last word address of a slot is all ones, so the limit exceeds it
  // exactly when the limit has a bit set above it.
  function automatic logic limit_above_slot(input logic [SLOT_WIDTH-1:0] slot,
                                            input logic [ADDR_WIDTH-1:0] limit);
    return (limit & ~slot_last_addr(slot)) != '0;
  endfunction

  function automatic logic [ROW_WIDTH-1:0] addr_row(input logic [ADDR_WIDTH-1:0] addr,
                                                    input logic [SLOT_WIDTH-1:0] slot);
    return ROW_WIDTH'(addr >> slot_mux_log2(slot));
  endfunction

  // Lowest enabled slot above the given one, or the lowest of all.
  function automatic logic [SLOT_WIDTH:0] next_slot(input logic [NUM_SLOTS-1:0] mask,
                                                   input logic [SLOT_WIDTH-1:0] slot,
                                                   input logic                  from_first);
    logic [SLOT_WIDTH:0] result;
    result = '0;
    for (int s = NUM_SLOTS - 1; s >= 0; s--) begin
      if (mask[s] && (from_first || SLOT_WIDTH'(s) > slot))
        result = {1'b1, SLOT_WIDTH'(s)};
    end
    return result;
  endfunction

  // RUN STATE
  run_state_t state;
  run_state_t state_next;
  logic [3:0] drain_count;
  logic       restart_now;
  logic       walk_done;
  logic       issue;

  assign restart_now = (restart_req || restart_pending)
                    && state != ST_FUSE && state != ST_START && state != ST_DRAIN;

  always_comb begin
    state_next = state;
    case (state)
      ST_FUSE:
        if (fuse_done)
          state_next = ST_START;
      ST_START:
        state_next = ST_CLEAR;
      ST_CLEAR:
        if (chain_done)
          state_next = ST_MARCH;
      ST_MARCH:
        if (walk_done)
          state_next = ST_WAIT;
      ST_WAIT:
        if (image_done)
          state_next = ST_LOAD;
      ST_LOAD:
        if (chain_done)
          state_next = ST_DONE;
      ST_DONE:
        state_next = ST_DONE;
      default:
        if (drain_count == 4'd15)
          state_next = ST_START;
    endcase
    if (restart_now)
      state_next = ST_DRAIN;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= ST_FUSE;
      drain_count       <= '0;
      restart_pending   <= 1'b0;
      run_count         <= '0;
      run_clear         <= 1'b0;
      chain_clear_start <= 1'b0;
      copy_start        <= 1'b0;
      chain_load_start  <= 1'b0;
    end else begin
      state             <= state_next;
      drain_count       <= (state == ST_DRAIN) ? drain_count + 1'b1 : 4'd0;
      run_clear         <= state_next == ST_START;
      chain_clear_start <= state == ST_START;
      copy_start        <= state == ST_CLEAR && state_next == ST_MARCH;
      chain_load_start  <= state == ST_WAIT && state_next == ST_LOAD;
      if (restart_now)
        restart_pending <= 1'b0;
      else if (restart_req)
        restart_pending <= 1'b1;
      if (state == ST_START)
        run_count <= run_count + 1'b1;
    end
  end

  assign phase = (state == ST_START) ? PHASE_CLEAR : phase_t'(state);

  // RUN COPY
  // Loaded only in the start cycle, so the copy sits behind a clock gate.
  logic                  run_gclk;
  logic [3:0]            run_backgrounds;
  logic [ADDR_WIDTH-1:0] run_addr_limit;
  element_t              run_elements [NUM_ELEMENTS];

  mbisr_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (state == ST_START),
    .test_enable (scan_en),
    .gated_clk   (run_gclk)
  );

  always_ff @(posedge run_gclk or negedge rst_n) begin
    if (!rst_n) begin
      run_rd_latency  <= 4'd4;
      run_backgrounds <= 4'hF;
      run_slot_mask   <= '1;
      run_addr_limit  <= '1;
      for (int e = 0; e < NUM_ELEMENTS; e++) begin
        run_elements[e] <= stored_element(MARCH_C_MINUS[e]);
      end
    end else begin
      run_rd_latency  <= cfg_rd_latency;
      run_backgrounds <= cfg_backgrounds;
      run_slot_mask   <= cfg_slot_mask;
      run_addr_limit  <= cfg_addr_limit;
      for (int e = 0; e < NUM_ELEMENTS; e++) begin
        run_elements[e] <= stored_element(cfg_elements[16*e +: 16]);
      end
    end
  end

  // WALK PRIMING
  // The first slot is looked up during the chain clear: its number at step 0,
  // its limits at step 1, and the cursor enters it at step 2.
  logic [1:0] prime_step;
  logic       prime_seek;
  logic       prime_enter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prime_step <= '0;
    end else begin
      if (state == ST_START)
        prime_step <= '0;
      else if (state == ST_CLEAR && prime_step != 2'd3)
        prime_step <= prime_step + 1'b1;
      if (state == ST_CLEAR && chain_done)
        primed_before_march: assert (prime_step == 2'd3);
    end
  end

  assign prime_seek  = state == ST_CLEAR && prime_step == 2'd0;
  assign prime_enter = state == ST_CLEAR && prime_step == 2'd2;

  // NEXT SLOT
  // Its limits are registered one cycle after the slot number changes. A slot
  // with operations lasts two cycles at least, so they are ready when needed.
  logic [SLOT_WIDTH-1:0] ahead_slot;
  logic                  ahead_valid;
  logic [ADDR_WIDTH-1:0] ahead_end;
  logic [ADDR_WIDTH-1:0] ahead_penult;
  logic [ROW_WIDTH-1:0]  ahead_end_row;
  logic                  ahead_end_zero;
  logic                  ahead_saturated;
  logic [ADDR_WIDTH-1:0] ahead_last;
  logic [ADDR_WIDTH-1:0] ahead_end_comb;
  logic [SLOT_WIDTH:0]   ahead_search;
  logic [ADDR_WIDTH-1:0] limit_penult;
  logic                  enter_slot;

  assign ahead_search    = next_slot(run_slot_mask, ahead_slot, prime_seek);
  assign ahead_last      = slot_last_addr(ahead_slot);
  assign ahead_saturated = limit_above_slot(ahead_slot, run_addr_limit);
  assign ahead_end_comb  = ahead_saturated ? ahead_last : run_addr_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_slot  <= '0;
      ahead_valid <= 1'b0;
    end else if (prime_seek || enter_slot) begin
      ahead_slot  <= ahead_search[SLOT_WIDTH-1:0];
      ahead_valid <= ahead_search[SLOT_WIDTH];
    end
  end

  // The limit is constant during a run, so its predecessor is formed once
  // here and not after the slot lookup.
  always_ff @(posedge clk) begin
    limit_penult   <= run_addr_limit - 1'b1;
    ahead_end      <= ahead_end_comb;
    ahead_penult   <= ahead_saturated ? {ahead_last[ADDR_WIDTH-1:1], 1'b0} : limit_penult;
    ahead_end_row  <= addr_row(ahead_end_comb, ahead_slot);
    ahead_end_zero <= ahead_end_comb == '0;
  end

  // CURSOR
  // The cursor holds the next operation to issue, with flags that tell where
  // it stands, so the step to its successor needs no wide compare.
  typedef struct packed {
    logic                  end_op;          // the end-of-slot operation
    logic [SLOT_WIDTH-1:0] slot;
    logic [ADDR_WIDTH-1:0] slot_end;        // last address tested in the slot
    logic [ADDR_WIDTH-1:0] slot_penult;     // the address before it
    logic [ROW_WIDTH-1:0]  slot_end_row;
    logic                  slot_end_zero;
    logic [1:0]            background;
    logic [3:0]            index;
    element_t              element;
    element_t              following;       // next element, valid only if it exists
    logic [1:0]            op_index;
    logic [ADDR_WIDTH-1:0] addr;
    logic [ROW_WIDTH-1:0]  row;
    logic                  last_addr;
  } cursor_t;

  // The current element is valid by construction, so its valid bit is never read.
  /* verilator lint_off UNUSEDSIGNAL */
  cursor_t               cur;
  /* verilator lint_on UNUSEDSIGNAL */
  cursor_t               cur_next;
  logic                  cur_valid;

  logic                  slot_has_ops;
  logic [1:0]            first_background;
  logic [3:0]            backgrounds_above;
  logic [1:0]            following_background;
  logic                  last_op;
  logic                  last_background;
  logic [ADDR_WIDTH-1:0] step_addr;
  logic [ADDR_WIDTH-1:0] penult_addr;
  logic [3:0]            lookup_index;
  element_t              lookup_element;

  assign slot_has_ops = run_elements[0].valid && run_backgrounds != 4'd0;

  always_comb begin
    first_background = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (run_backgrounds[b])
        first_background = 2'(b);
    end
  end

  always_comb begin
    following_background = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      backgrounds_above[b] = run_backgrounds[b] && 2'(b) > cur.background;
      if (backgrounds_above[b])
        following_background = 2'(b);
    end
  end

  assign last_background = backgrounds_above == 4'd0;
  assign last_op         = cur.op_index == cur.element.last_op;
  assign step_addr       = cur.element.descending ? cur.addr - 1'b1 : cur.addr + 1'b1;
  assign penult_addr     = cur.element.descending ? ADDR_WIDTH'(1) : cur.slot_penult;
  assign lookup_index    = cur.index + 4'd2;

  // An element past the end of the table does not exist.
  always_comb begin
    lookup_element       = run_elements[lookup_index];
    lookup_element.valid = run_elements[lookup_index].valid && cur.index < 4'd14;
  end

  // SUCCESSOR
  // The successor does not depend on the stall flags, which only enable the
  // cursor register.
  logic enter_select;
  logic advance;

  assign enter_select = prime_enter || cur.end_op;

  always_comb begin
    cur_next = cur;
    if (enter_select) begin
      cur_next.slot          = ahead_slot;
      cur_next.slot_end      = ahead_end;
      cur_next.slot_penult   = ahead_penult;
      cur_next.slot_end_row  = ahead_end_row;
      cur_next.slot_end_zero = ahead_end_zero;
      cur_next.end_op        = !slot_has_ops;
      cur_next.background    = first_background;
      cur_next.index         = '0;
      cur_next.element       = run_elements[0];
      cur_next.following     = run_elements[1];
      cur_next.op_index      = '0;
      cur_next.addr          = run_elements[0].descending ? ahead_end : '0;
      cur_next.row           = run_elements[0].descending ? ahead_end_row : '0;
      cur_next.last_addr     = ahead_end_zero;
    end else if (!last_op) begin
      cur_next.op_index = cur.op_index + 1'b1;
    end else if (!cur.last_addr) begin
      cur_next.op_index  = '0;
      cur_next.addr      = step_addr;
      cur_next.row       = addr_row(step_addr, cur.slot);
      cur_next.last_addr = cur.addr == penult_addr;
    end else if (cur.following.valid) begin
      cur_next.index     = cur.index + 1'b1;
      cur_next.element   = cur.following;
      cur_next.following = lookup_element;
      cur_next.op_index  = '0;
      cur_next.addr      = cur.following.descending ? cur.slot_end : '0;
      cur_next.row       = cur.following.descending ? cur.slot_end_row : '0;
      cur_next.last_addr = cur.slot_end_zero;
    end else if (!last_background) begin
      cur_next.background = following_background;
      cur_next.index      = '0;
      cur_next.element    = run_elements[0];
      cur_next.following  = run_elements[1];
      cur_next.op_index   = '0;
      cur_next.addr       = run_elements[0].descending ? cur.slot_end : '0;
      cur_next.row        = run_elements[0].descending ? cur.slot_end_row : '0;
      cur_next.last_addr  = cur.slot_end_zero;
    end else begin
      cur_next.end_op = 1'b1;
    end
  end

  // ISSUE
  assign issue      = state == ST_MARCH && cur_valid && near_full == '0;
  assign advance    = prime_enter || issue;
  assign enter_slot = advance && enter_select;
  assign walk_done  = !cur_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
    end else if (state == ST_START) begin
      cur_valid <= 1'b0;
    end else if (enter_slot) begin
      cur_valid <= ahead_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance)
      cur <= cur_next;
  end

  // OPERATION REGISTER
  // Only the kind returns to idle in a cycle without issue. The other fields
  // hold, so the command pins do not toggle while the ports rest.
  logic [1:0] cur_op_code;

  assign cur_op_code = cur.element.ops[2*cur.op_index +: 2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op <= '0;
    end else begin
      if (!issue)
        op.kind <= OP_IDLE;
      else if (cur.end_op)
        op.kind <= OP_END;
      else
        op.kind <= cur_op_code[1] ? OP_READ : OP_WRITE;
      if (issue) begin
        op.polarity   <= cur_op_code[0];
        op.background <= cur.background;
        op.row_parity <= cur.row[0];
        op.col_parity <= cur.addr[0];
        op.addr       <= cur.addr;
        op.slot       <= cur.slot;
        op.row        <= cur.row;
      end
    end
  end

endmodule
