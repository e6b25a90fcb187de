// Repair-chain loader that clears the four chains and shifts the merged image into them.
module mbisr_chain_loader
  import mbisr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run_clear,
  input  logic        clear_start,
  input  logic        load_start,
  input  logic        image_fail,
  input  logic [63:0] load_word,
  output logic        load_rd_en,
  output logic [6:0]  load_inst,
  output logic [3:0]  rc_data,
  output logic        rc_shift,
  output logic        rc_update,
  output logic        rc_done,
  output logic        rc_fail,
  output logic        chain_done
);

  localparam logic [4:0] LAST_GROUP = 5'(NUM_SLOTS - 1);

  typedef enum logic [2:0] {
    CHAIN_IDLE,
    CHAIN_FETCH,
    CHAIN_SHIFT,
    CHAIN_UPDATE,
    CHAIN_FINISH
  } chain_state_t;

  chain_state_t state;
  logic         load_mode;              // 1 for a load, 0 for a chain clear
  logic [5:0]   bit_count;
  logic [4:0]   word_count;
  logic         word_end;
  logic         last_shift;

  // WORD READS
  // A group is one word per chain, chain p reading instance 24p + 23 - group.
  logic [4:0] read_group;
  logic       read_more;
  logic [1:0] read_chain;
  logic [3:0] fill;                     // buffer that takes the bank word at the next edge
  logic       buffer_claimed;
  logic       buffer_ready;
  logic       group_start;
  logic       shift_load;

  assign group_start = load_mode & read_more & ~buffer_claimed & ((state == CHAIN_FETCH) | (state == CHAIN_SHIFT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_group <= 5'd0;
      read_more <= 1'b0;
      read_chain <= 2'd0;
      load_rd_en <= 1'b0;
      load_inst <= 7'd0;
      fill <= 4'd0;
      buffer_claimed <= 1'b0;
      buffer_ready <= 1'b0;
    end else if (run_clear) begin
      read_more <= 1'b0;
      load_rd_en <= 1'b0;
      fill <= 4'd0;
      buffer_claimed <= 1'b0;
      buffer_ready <= 1'b0;
    end else begin
      fill <= load_rd_en ? (4'd1 << read_chain) : 4'd0;
      buffer_ready <= (buffer_ready & ~shift_load) | fill[3];
      if (load_start && state == CHAIN_IDLE) begin
        read_group <= 5'd0;
        read_more <= 1'b1;
        buffer_claimed <= 1'b0;
      end else if (group_start) begin
        load_rd_en <= 1'b1;
        read_chain <= 2'd0;
        load_inst <= 7'(LAST_GROUP - read_group);
        buffer_claimed <= 1'b1;
        read_more <= (read_group != LAST_GROUP);
        read_group <= read_group + 5'd1;
      end else begin
        if (load_rd_en) begin
          load_rd_en <= (read_chain != 2'd3);
          read_chain <= read_chain + 2'd1;
          load_inst <= load_inst + 7'd24;
        end
        if (shift_load) begin
          buffer_claimed <= 1'b0;
        end
      end
    end
  end

  // WORD BUFFERS AND SHIFT REGISTERS
  // Each buffer takes its word straight from the banks under its own clock gate, and the shift
  // registers are clocked only while a load runs.
  logic       shift_enable;
  logic       shift_clk;
  logic [3:0] chain_bit;

  assign word_end = (bit_count == 6'd63);
  assign last_shift = word_end & (word_count == LAST_GROUP);
  assign shift_load = ((state == CHAIN_FETCH) & buffer_ready) | ((state == CHAIN_SHIFT) & load_mode & word_end & ~last_shift);
  assign shift_enable = shift_load | ((state == CHAIN_SHIFT) & load_mode);

  mbisr_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_chain
    logic        buffer_clk;
    logic [63:0] buffer_word;
    logic [63:0] shift_word;

    mbisr_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (fill[p]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_word <= load_word;
    end

    always_ff @(posedge shift_clk) begin
      if (shift_load) begin
        shift_word <= buffer_word;
      end else begin
        shift_word <= {shift_word[62:0], 1'b0};
      end
    end

    assign chain_bit[p] = shift_word[63];
  end

  // Each group is in its buffers before the words ahead of it have been shifted out.
  assert property (@(posedge clk) disable iff (!rst_n) !((state == CHAIN_SHIFT) && load_mode && word_end && !last_shift && !buffer_ready));

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CHAIN_IDLE;
      load_mode <= 1'b0;
      bit_count <= 6'd0;
      word_count <= 5'd0;
    end else if (run_clear) begin
      state <= CHAIN_IDLE;
    end else begin
      case (state)
        CHAIN_IDLE: begin
          bit_count <= 6'd0;
          word_count <= 5'd0;
          if (clear_start) begin
            state <= CHAIN_SHIFT;
            load_mode <= 1'b0;
          end else if (load_start) begin
            state <= CHAIN_FETCH;
            load_mode <= 1'b1;
          end
        end
        CHAIN_FETCH: begin
          if (buffer_ready) begin
            state <= CHAIN_SHIFT;
          end
        end
        CHAIN_SHIFT: begin
          bit_count <= bit_count + 6'd1;
          if (word_end) begin
            word_count <= word_count + 5'd1;
          end
          if (last_shift) begin
            state <= CHAIN_UPDATE;
          end
        end
        CHAIN_UPDATE: begin
          state <= load_mode ? CHAIN_FINISH : CHAIN_IDLE;
        end
        default: begin
          state <= CHAIN_IDLE;
        end
      endcase
    end
  end

  // CHAIN OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rc_data <= 4'd0;
      rc_shift <= 1'b0;
      rc_update <= 1'b0;
      rc_done <= 1'b0;
      rc_fail <= 1'b0;
      chain_done <= 1'b0;
    end else if (run_clear) begin
      rc_data <= 4'd0;
      rc_shift <= 1'b0;
      rc_update <= 1'b0;
      rc_done <= 1'b0;
      rc_fail <= 1'b0;
      chain_done <= 1'b0;
    end else begin
      rc_shift <= (state == CHAIN_SHIFT);
      rc_data <= ((state == CHAIN_SHIFT) && load_mode) ? chain_bit : 4'd0;
      rc_update <= (state == CHAIN_UPDATE);
      chain_done <= (state == CHAIN_UPDATE);
      if (state == CHAIN_FINISH) begin
        rc_done <= 1'b1;
        rc_fail <= image_fail;
      end
    end
  end

endmodule
