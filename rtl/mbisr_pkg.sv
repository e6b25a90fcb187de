// Shared constants, formats and the instance map of the MBISR engine.
package mbisr_pkg;

  // SIZES
  localparam int NUM_PORTS   = 4;
  localparam int NUM_SLOTS   = 24;
  localparam int NUM_INST    = 96;
  localparam int DATA_WIDTH  = 72;
  localparam int ADDR_WIDTH  = 15;
  localparam int ROW_WIDTH   = 10;
  localparam int BIT_WIDTH   = 7;
  localparam int INST_WIDTH  = 7;
  localparam int SLOT_WIDTH  = 5;
  localparam int CAND_DEPTH  = 12;  // candidate-table entries, 6 to 12 accepted

  localparam logic [BIT_WIDTH-1:0] NO_BIT = 7'd127;

  // FAIL BUFFER
  localparam int FBUF_DEPTH     = 512;
  localparam int FBUF_PTR_WIDTH = 10;   // one wrap bit above the 9-bit address
  localparam int FBUF_NEAR_FULL = 496;

  // RUN CONTROL
  localparam int DRAIN_CYCLES   = 16;
  localparam int FUSE_TIMEOUT   = 4096;
  localparam int FUSE_BEATS     = 2 * NUM_INST;
  localparam int CHAIN_BITS     = 64 * NUM_SLOTS;

  // REGISTER RING
  localparam logic [5:0]  RING_NODE = 6'd17;
  localparam logic [31:0] RING_ID   = 32'h4D42_0001;

  localparam logic [1:0] RESP_REQUEST = 2'd0;
  localparam logic [1:0] RESP_OK      = 2'd1;
  localparam logic [1:0] RESP_RETRY   = 2'd2;
  localparam logic [1:0] RESP_ERROR   = 2'd3;

  localparam logic [9:0] REG_ID           = 10'h000;
  localparam logic [9:0] REG_CONTROL      = 10'h001;
  localparam logic [9:0] REG_STATUS       = 10'h002;
  localparam logic [9:0] REG_RD_LATENCY   = 10'h003;
  localparam logic [9:0] REG_BACKGROUNDS  = 10'h004;
  localparam logic [9:0] REG_SLOT_MASK    = 10'h005;
  localparam logic [9:0] REG_ADDR_LIMIT   = 10'h006;
  localparam logic [9:0] REG_RESULT_COUNT = 10'h007;
  localparam logic [9:0] REG_ELEMENT0     = 10'h010;

  // MARCH C- RESET TABLE
  localparam logic [15:0] MARCH_C_MINUS [16] = '{
    16'h8000, 16'h9006, 16'h9003, 16'hD006, 16'hD003, 16'h8002,
    16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000,
    16'h0000, 16'h0000, 16'h0000, 16'h0000
  };

  // RUN PHASES
  typedef enum logic [2:0] {
    PHASE_FUSE  = 3'd0,
    PHASE_CLEAR = 3'd1,
    PHASE_MARCH = 3'd2,
    PHASE_WAIT  = 3'd3,
    PHASE_LOAD  = 3'd4,
    PHASE_DONE  = 3'd5,
    PHASE_DRAIN = 3'd6
  } phase_t;

  // COMPACT OPERATION
  typedef enum logic [1:0] {
    OP_IDLE  = 2'd0,
    OP_WRITE = 2'd1,
    OP_READ  = 2'd2,
    OP_END   = 2'd3    // end of slot: write the end record
  } op_kind_t;

  typedef struct packed {
    op_kind_t                kind;
    logic                    polarity;
    logic [1:0]              background;
    logic                    row_parity;
    logic                    col_parity;
    logic [ADDR_WIDTH-1:0]   addr;
    logic [SLOT_WIDTH-1:0]   slot;
    logic [ROW_WIDTH-1:0]    row;
  } march_op_t;

  // FAIL RECORD
  typedef struct packed {
    logic [INST_WIDTH-1:0] inst;
    logic [ROW_WIDTH-1:0]  row;
    logic [BIT_WIDTH-1:0]  first_bit;
    logic [BIT_WIDTH-1:0]  second_bit;
    logic                  multi;
  } fail_record_t;

  // REPAIR WORD
  typedef struct packed {
    logic                 enable;
    logic [ROW_WIDTH-1:0] row;
  } spare_row_t;

  typedef struct packed {
    logic                 enable;
    logic [BIT_WIDTH-1:0] bit_pos;
  } spare_col_t;

  typedef struct packed {
    logic [23:0]  zero;
    logic         unrepairable;
    logic         out_of_spares;
    spare_col_t   col1;
    spare_col_t   col0;
    spare_row_t   row1;
    spare_row_t   row0;
  } repair_word_t;

  // Spares of one instance without the flags, as the analyzers seed and report them.
  typedef struct packed {
    spare_col_t   col1;
    spare_col_t   col0;
    spare_row_t   row1;
    spare_row_t   row0;
  } spare_set_t;

  // INSTANCE MAP
  function automatic logic [2:0] slot_mux_log2(input logic [SLOT_WIDTH-1:0] slot);
    if (slot < 5'd4)
      return 3'd5;
    else if (slot < 5'd8)
      return 3'd4;
    else if (slot < 5'd16)
      return 3'd3;
    else
      return 3'd2;
  endfunction

  function automatic logic [ADDR_WIDTH-1:0] slot_last_addr(input logic [SLOT_WIDTH-1:0] slot);
    if (slot < 5'd4)
      return 15'h7FFF;
    else if (slot < 5'd8)
      return 15'h3FFF;
    else if (slot < 5'd12)
      return 15'h1FFF;
    else if (slot < 5'd16)
      return 15'h0FFF;
    else if (slot < 5'd20)
      return 15'h07FF;
    else
      return 15'h03FF;
  endfunction

  // DATA BACKGROUNDS
  function automatic logic [DATA_WIDTH-1:0] expand_data(input march_op_t op);
    logic [DATA_WIDTH-1:0] word;
    for (int i = 0; i < DATA_WIDTH; i++) begin
      case (op.background)
        2'd0:    word[i] = op.polarity;
        2'd1:    word[i] = op.polarity ^ op.row_parity ^ op.col_parity ^ i[0];
        2'd2:    word[i] = op.polarity ^ op.row_parity;
        default: word[i] = op.polarity ^ op.col_parity ^ i[0];
      endcase
    end
    return word;
  endfunction

endpackage
