// Test port engine: drives one hub port, compares the read data and writes fail records.
module mbisr_port_engine
  import mbisr_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  march_op_t                 op,
  input  logic [3:0]                rd_latency,
  input  logic                      run_clear,
  input  logic [DATA_WIDTH-1:0]     tp_rdata,
  input  logic [FBUF_PTR_WIDTH-1:0] rd_ptr,
  output logic                      tp_we,
  output logic                      tp_re,
  output logic [21:0]               tp_sel,
  output logic [DATA_WIDTH-1:0]     tp_wdata,
  output logic                      fb_wr_en,
  output logic [8:0]                fb_wr_addr,
  output logic [31:0]               fb_wr_data,
  output logic [FBUF_PTR_WIDTH-1:0] wr_ptr,
  output logic                      near_full
);

  localparam int MAX_LATENCY = 8;
  localparam logic [INST_WIDTH-1:0] INST_BASE = INST_WIDTH'(NUM_SLOTS * PORT);

  // Operation as the compare needs it, without its kind and word address.
  typedef struct packed {
    logic                  polarity;
    logic [1:0]            background;
    logic                  row_parity;
    logic                  col_parity;
    logic [SLOT_WIDTH-1:0] slot;
    logic [ROW_WIDTH-1:0]  row;
  } expect_op_t;

  // Failing bits of a part of the word, in ascending bit order. The count is
  // kept as flags for one, two and three or more, so merging needs no adder.
  typedef struct packed {
    logic                 one;
    logic                 two;
    logic                 three;
    logic [BIT_WIDTH-1:0] first;
    logic [BIT_WIDTH-1:0] second;
  } fail_scan_t;

  function automatic fail_scan_t merge_scan(input fail_scan_t low, input fail_scan_t high);
    fail_scan_t result;
    result.one   = low.one || high.one;
    result.two   = low.two || high.two || (low.one && high.one);
    result.three = low.three || high.three || (low.two && high.one) || (low.one && high.two);
    result.first = low.one ? low.first : high.first;
    if (low.two)
      result.second = low.second;
    else if (low.one)
      result.second = high.first;
    else
      result.second = high.second;
    return result;
  endfunction

  // COMMAND REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tp_we    <= 1'b0;
      tp_re    <= 1'b0;
      tp_sel   <= '0;
      tp_wdata <= '0;
    end else begin
      tp_we    <= op.kind == OP_WRITE;
      tp_re    <= op.kind == OP_READ;
      tp_sel   <= {INST_BASE + INST_WIDTH'(op.slot), op.addr};
      tp_wdata <= expand_data(op);
    end
  end

  // EXPECTED-DATA PIPELINE
  // Stage 0 loads with the command register, so stage k lines up with read
  // data registered k edges after the command left its register.
  op_kind_t   expect_kind [MAX_LATENCY+1];
  expect_op_t expect_pipe [MAX_LATENCY+1];
  op_kind_t   tap_kind;
  expect_op_t tap_op;
  march_op_t  tap_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= MAX_LATENCY; k++) begin
        expect_kind[k] <= OP_IDLE;
      end
    end else if (run_clear) begin
      for (int k = 0; k <= MAX_LATENCY; k++) begin
        expect_kind[k] <= OP_IDLE;
      end
    end else begin
      expect_kind[0] <= op.kind;
      for (int k = 1; k <= MAX_LATENCY; k++) begin
        expect_kind[k] <= expect_kind[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    expect_pipe[0].polarity   <= op.polarity;
    expect_pipe[0].background <= op.background;
    expect_pipe[0].row_parity <= op.row_parity;
    expect_pipe[0].col_parity <= op.col_parity;
    expect_pipe[0].slot       <= op.slot;
    expect_pipe[0].row        <= op.row;
    for (int k = 1; k <= MAX_LATENCY; k++) begin
      expect_pipe[k] <= expect_pipe[k-1];
    end
  end

  // The run refuses latencies outside 2 to 8, so any other value takes the last tap.
  always_comb begin
    tap_kind = expect_kind[MAX_LATENCY];
    tap_op   = expect_pipe[MAX_LATENCY];
    for (int k = 2; k < MAX_LATENCY; k++) begin
      if (rd_latency == 4'(k)) begin
        tap_kind = expect_kind[k];
        tap_op   = expect_pipe[k];
      end
    end
  end

  always_comb begin
    tap_full            = '0;
    tap_full.polarity   = tap_op.polarity;
    tap_full.background = tap_op.background;
    tap_full.row_parity = tap_op.row_parity;
    tap_full.col_parity = tap_op.col_parity;
  end

  // STAGE 1: READ DATA REGISTER
  logic [DATA_WIDTH-1:0] read_data;

  always_ff @(posedge clk) begin
    read_data <= tp_rdata;
  end

  // STAGE 2: MISMATCH REGISTER
  logic [DATA_WIDTH-1:0] mismatch;
  op_kind_t              mismatch_kind;
  logic [SLOT_WIDTH-1:0] mismatch_slot;
  logic [ROW_WIDTH-1:0]  mismatch_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mismatch_kind <= OP_IDLE;
    else if (run_clear)
      mismatch_kind <= OP_IDLE;
    else
      mismatch_kind <= tap_kind;
  end

  always_ff @(posedge clk) begin
    mismatch      <= read_data ^ expand_data(tap_full);
    mismatch_slot <= tap_op.slot;
    mismatch_row  <= tap_op.row;
  end

  // STAGE 3: FAILING BITS
  // Binary tree over 128 leaves in heap order: node n merges nodes 2n+1 (lower
  // bits) and 2n+2. Leaves 72 to 127 are empty and fold away.
  localparam int LEAVES = 128;

  fail_scan_t scan_node [2*LEAVES-1];

  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      scan_node[LEAVES-1+i].one    = (i < DATA_WIDTH) ? mismatch[i % DATA_WIDTH] : 1'b0;
      scan_node[LEAVES-1+i].two    = 1'b0;
      scan_node[LEAVES-1+i].three  = 1'b0;
      scan_node[LEAVES-1+i].first  = BIT_WIDTH'(i);
      scan_node[LEAVES-1+i].second = NO_BIT;
    end
    for (int n = LEAVES - 2; n >= 0; n--) begin
      scan_node[n] = merge_scan(scan_node[2*n+1], scan_node[2*n+2]);
    end
  end

  logic                  scan_valid;
  logic                  scan_end;
  logic [BIT_WIDTH-1:0]  scan_first;
  logic [BIT_WIDTH-1:0]  scan_second;
  logic                  scan_multi;
  logic [SLOT_WIDTH-1:0] scan_slot;
  logic [ROW_WIDTH-1:0]  scan_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
      scan_end   <= 1'b0;
    end else if (run_clear) begin
      scan_valid <= 1'b0;
      scan_end   <= 1'b0;
    end else begin
      scan_valid <= (mismatch_kind == OP_READ && scan_node[0].one) || mismatch_kind == OP_END;
      scan_end   <= mismatch_kind == OP_END;
    end
  end

  always_ff @(posedge clk) begin
    scan_first  <= scan_node[0].first;
    scan_second <= scan_node[0].two ? scan_node[0].second : NO_BIT;
    scan_multi  <= scan_node[0].three;
    scan_slot   <= mismatch_slot;
    scan_row    <= mismatch_row;
  end

  // STAGE 4: RECORD AND WRITE POINTER
  fail_record_t                record;
  logic [FBUF_PTR_WIDTH-1:0]   write_count;
  logic [FBUF_PTR_WIDTH-1:0]   fill_level;

  always_comb begin
    record.inst       = INST_BASE + INST_WIDTH'(scan_slot);
    record.row        = scan_end ? '0 : scan_row;
    record.first_bit  = scan_end ? NO_BIT : scan_first;
    record.second_bit = scan_end ? NO_BIT : scan_second;
    record.multi      = scan_end ? 1'b0 : scan_multi;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_wr_en    <= 1'b0;
      write_count <= '0;
    end else if (run_clear) begin
      fb_wr_en    <= 1'b0;
      write_count <= '0;
    end else begin
      fb_wr_en <= scan_valid;
      if (scan_valid) begin
        no_write_into_full_buffer: assert (!fill_level[9]);
        write_count <= write_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_valid) begin
      fb_wr_addr <= write_count[8:0];
      fb_wr_data <= record;
    end
  end

  // The analyzer sees a record one edge after the buffer has captured it, so
  // its first read address is registered at edge 6 at the earliest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      wr_ptr <= '0;
    else if (run_clear)
      wr_ptr <= '0;
    else
      wr_ptr <= write_count;
  end

  // NEARLY FULL
  // Counted from the record register rather than the published pointer, which
  // raises the flag one cycle earlier than the reserve needs.
  assign fill_level = write_count - rd_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      near_full <= 1'b0;
    else if (run_clear)
      near_full <= 1'b0;
    else
      near_full <= fill_level >= FBUF_PTR_WIDTH'(FBUF_NEAR_FULL);
  end

endmodule
