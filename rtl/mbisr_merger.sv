// Fuse link, repair-image banks and merge of the analyzers' results with the fused image.
module mbisr_merger
  import mbisr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 run_clear,

  input  logic                 fuse_valid,
  input  logic [31:0]          fuse_data,
  output logic                 fuse_req,
  output logic                 fuse_ready,
  output logic                 fuse_done,
  output logic                 fuse_failed,

  input  logic                 copy_start,
  input  logic [NUM_SLOTS-1:0] run_slot_mask,
  output logic                 image_done,
  output logic                 run_fail,
  output logic [6:0]           repaired_count,
  output logic [6:0]           failed_count,

  input  logic [3:0]           seed_req,
  input  logic [3:0][6:0]      seed_inst,
  output logic [3:0]           seed_valid,
  output spare_set_t           seed_spares,
  input  logic [3:0]           result_req,
  input  logic [3:0][6:0]      result_inst,
  input  spare_set_t [3:0]     result_spares,
  input  logic [3:0]           result_unrepairable,
  output logic [3:0]           result_ack,

  input  logic                 load_rd_en,
  input  logic [6:0]           load_inst,
  output logic [63:0]          load_word,

  output logic                 bank0_wr_en,
  output logic [7:0]           bank0_wr_addr,
  output logic [31:0]          bank0_wr_data,
  output logic                 bank0_rd_en,
  output logic [7:0]           bank0_rd_addr,
  input  logic [31:0]          bank0_rd_data,
  output logic                 bank1_wr_en,
  output logic [7:0]           bank1_wr_addr,
  output logic [31:0]          bank1_wr_data,
  output logic                 bank1_rd_en,
  output logic [7:0]           bank1_rd_addr,
  input  logic [31:0]          bank1_rd_data
);

  localparam logic [7:0]  LAST_BEAT    = 8'(FUSE_BEATS - 1);
  localparam logic [11:0] LAST_IDLE    = 12'(FUSE_TIMEOUT - 1);
  localparam logic [6:0]  LAST_WORD    = 7'(NUM_INST - 1);
  localparam logic [4:0]  LAST_SLOT    = 5'(NUM_SLOTS - 1);
  localparam int          COPY_SOURCE  = 4;

  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_SELECT,
    JOB_READ,
    JOB_DATA,
    JOB_MERGE,
    JOB_ACK
  } job_state_t;

  // FUSE LINK
  logic [7:0]  beat_count;              // next expected {instance, half}
  logic [11:0] idle_count;              // cycles since the last beat
  logic [23:0] low_half;
  logic        beat_taken;
  logic        beat_in_order;
  logic        fuse_timeout;
  logic        fuse_error;
  logic        fuse_complete;
  logic        fuse_write;

  assign beat_taken = fuse_valid & fuse_ready;
  assign beat_in_order = (fuse_data[31:24] == beat_count);
  assign fuse_timeout = fuse_req & ~beat_taken & (idle_count == LAST_IDLE);
  assign fuse_error = (beat_taken & ~beat_in_order) | fuse_timeout;
  assign fuse_complete = beat_taken & beat_in_order & (beat_count == LAST_BEAT);
  // A beat out of order fails the phase, and the fused image then reads as zero, so the
  // write of half 1 needs no order check of its own.
  assign fuse_write = beat_taken & fuse_data[24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fuse_req <= 1'b0;
      fuse_ready <= 1'b0;
      fuse_done <= 1'b0;
      fuse_failed <= 1'b0;
      beat_count <= 8'd0;
      idle_count <= 12'd0;
    end else if (!fuse_req && !fuse_done) begin
      fuse_req <= 1'b1;
      fuse_ready <= 1'b1;
    end else if (fuse_req) begin
      if (fuse_error || fuse_complete) begin
        fuse_req <= 1'b0;
        fuse_ready <= 1'b0;
        fuse_done <= 1'b1;
        fuse_failed <= fuse_error;
      end
      if (beat_taken) begin
        beat_count <= beat_count + 8'd1;
        idle_count <= 12'd0;
      end else begin
        idle_count <= idle_count + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_taken && !fuse_data[24]) begin
      low_half <= fuse_data[23:0];
    end
  end

  // REQUESTS AND ROUND ROBIN
  // Sources 0 to 3 are the analyzers and source 4 is the masked-slot copy. The grant is
  // registered, and the granted request is read in the next cycle, which it holds until answered.
  job_state_t           job_state;
  logic [4:0]           request;
  logic [4:0]           upper_request;
  logic [4:0]           pick;
  logic [4:0]           grant;
  logic [4:0]           above_last;     // sources after the last one served
  logic [4:0]           job_grant;
  logic                 job_is_seed;
  logic [6:0]           job_inst;
  spare_set_t           job_soft;
  logic                 job_unrepairable;
  logic                 copy_req;
  logic                 copy_active;
  logic [NUM_SLOTS-1:0] copy_masked;    // slots still to visit, the one in hand at bit 0
  logic [4:0]           copy_slot;
  logic [1:0]           copy_port;
  logic [6:0]           copy_inst;
  logic                 copy_taken;

  assign request = {copy_req, seed_req | result_req};
  assign upper_request = request & above_last;
  assign pick = (upper_request != 5'd0) ? upper_request : request;
  assign grant = pick & (~pick + 5'd1);

  // JOB SEQUENCE
  // The select state has a flag register of its own, because it enables every job register.
  logic       select;
  logic [3:0] select_result;
  logic [6:0] select_inst;
  spare_set_t select_soft;
  logic       select_unrepairable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_state <= JOB_IDLE;
      job_grant <= 5'd0;
      above_last <= 5'd0;
      select <= 1'b0;
    end else if (run_clear) begin
      job_state <= JOB_IDLE;
      job_grant <= 5'd0;
      select <= 1'b0;
    end else begin
      select <= (job_state == JOB_IDLE) && (request != 5'd0);
      case (job_state)
        JOB_IDLE: begin
          if (request != 5'd0) begin
            job_state <= JOB_SELECT;
            job_grant <= grant;
            above_last <= ~((grant << 1) - 5'd1);
          end
        end
        JOB_SELECT: job_state <= JOB_READ;
        JOB_READ:   job_state <= JOB_DATA;
        JOB_DATA:   job_state <= JOB_MERGE;
        JOB_MERGE:  job_state <= JOB_ACK;
        default:    job_state <= JOB_IDLE;
      endcase
    end
  end

  // JOB SELECTION
  assign select_result = job_grant[3:0] & result_req;

  always_comb begin
    select_inst = job_grant[COPY_SOURCE] ? copy_inst : 7'd0;
    select_soft = '0;
    select_unrepairable = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (select_result[p]) begin
        select_inst = select_inst | result_inst[p];
        select_soft = select_soft | result_spares[p];
        select_unrepairable = select_unrepairable | result_unrepairable[p];
      end else if (job_grant[p]) begin
        select_inst = select_inst | seed_inst[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      job_is_seed <= (job_grant[3:0] != 4'd0) & (select_result == 4'd0);
      job_inst <= select_inst;
      job_soft <= select_soft;
      job_unrepairable <= select_unrepairable;
    end
  end

  // MASKED-SLOT COPY
  assign copy_req = copy_active & copy_masked[0];
  assign copy_inst = 7'(copy_port) * 7'd24 + 7'(copy_slot);
  assign copy_taken = select & job_grant[COPY_SOURCE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_active <= 1'b0;
      copy_masked <= '0;
      copy_slot <= 5'd0;
      copy_port <= 2'd0;
    end else if (run_clear) begin
      copy_active <= 1'b0;
    end else if (copy_start) begin
      copy_active <= 1'b1;
      copy_masked <= ~run_slot_mask;
      copy_slot <= 5'd0;
      copy_port <= 2'd0;
    end else if (copy_active) begin
      if (!copy_masked[0] || (copy_taken && copy_port == 2'd3)) begin
        copy_active <= (copy_slot != LAST_SLOT);
        copy_masked <= copy_masked >> 1;
        copy_slot <= copy_slot + 5'd1;
        copy_port <= 2'd0;
      end else if (copy_taken) begin
        copy_port <= copy_port + 2'd1;
      end
    end
  end

  // FUSED WORD READ
  // The banks give read data after the falling edge, so it is registered with no logic ahead.
  logic        fused_rd_en;
  logic [37:0] fused_raw;
  spare_set_t  fused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fused_rd_en <= 1'b0;
    end else begin
      fused_rd_en <= select & ~run_clear;
    end
  end

  always_ff @(posedge clk) begin
    fused_raw <= {bank1_rd_data[5:0], bank0_rd_data};
  end

  // A failed fuse phase leaves the fused image unknown, so it reads as zero.
  assign fused = fuse_failed ? '0 : spare_set_t'(fused_raw);

  // SOFT LINES IN ASCENDING ORDER
  spare_row_t row_first;
  spare_row_t row_second;
  spare_col_t col_first;
  spare_col_t col_second;

  always_comb begin
    if (job_soft.row0.enable && job_soft.row1.enable && job_soft.row1.row < job_soft.row0.row) begin
      row_first = job_soft.row1;
      row_second = job_soft.row0;
    end else if (job_soft.row0.enable) begin
      row_first = job_soft.row0;
      row_second = job_soft.row1;
    end else begin
      row_first = job_soft.row1;
      row_second = job_soft.row0;
    end
  end

  always_comb begin
    if (job_soft.col0.enable && job_soft.col1.enable && job_soft.col1.bit_pos < job_soft.col0.bit_pos) begin
      col_first = job_soft.col1;
      col_second = job_soft.col0;
    end else if (job_soft.col0.enable) begin
      col_first = job_soft.col0;
      col_second = job_soft.col1;
    end else begin
      col_first = job_soft.col1;
      col_second = job_soft.col0;
    end
  end

  // SLOT PLACEMENT
  // Fused lines keep their slots, and soft lines take the free slots lowest first.
  spare_row_t placed_row0;
  spare_row_t placed_row1;
  spare_col_t placed_col0;
  spare_col_t placed_col1;
  logic       row_overflow;
  logic       col_overflow;

  always_comb begin
    placed_row0 = fused.row0;
    placed_row1 = fused.row1;
    row_overflow = 1'b0;
    if (!fused.row0.enable) begin
      if (row_first.enable) begin
        placed_row0 = row_first;
      end
      if (!fused.row1.enable) begin
        if (row_second.enable) begin
          placed_row1 = row_second;
        end
      end else begin
        row_overflow = row_second.enable;
      end
    end else if (!fused.row1.enable) begin
      if (row_first.enable) begin
        placed_row1 = row_first;
      end
      row_overflow = row_second.enable;
    end else begin
      row_overflow = row_first.enable;
    end
  end

  always_comb begin
    placed_col0 = fused.col0;
    placed_col1 = fused.col1;
    col_overflow = 1'b0;
    if (!fused.col0.enable) begin
      if (col_first.enable) begin
        placed_col0 = col_first;
      end
      if (!fused.col1.enable) begin
        if (col_second.enable) begin
          placed_col1 = col_second;
        end
      end else begin
        col_overflow = col_second.enable;
      end
    end else if (!fused.col1.enable) begin
      if (col_first.enable) begin
        placed_col1 = col_first;
      end
      col_overflow = col_second.enable;
    end else begin
      col_overflow = col_first.enable;
    end
  end

  // MERGED WORD
  // An unrepairable result or a union beyond the spares keeps the fused lines and only sets its flag.
  spare_set_t merged;
  logic       out_of_spares;
  logic       job_failed;
  logic       job_repaired;
  logic       merge_write;

  assign out_of_spares = ~job_unrepairable & (row_overflow | col_overflow);
  assign job_failed = job_unrepairable | out_of_spares;
  assign job_repaired = ~job_failed & (row_first.enable | col_first.enable);
  assign merge_write = (job_state == JOB_MERGE) & ~job_is_seed;

  always_comb begin
    if (job_failed) begin
      merged = fused;
    end else begin
      merged.row0 = placed_row0;
      merged.row1 = placed_row1;
      merged.col0 = placed_col0;
      merged.col1 = placed_col1;
    end
  end

  // ANSWERS TO THE ANALYZERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_valid <= 4'd0;
      result_ack <= 4'd0;
    end else begin
      seed_valid <= 4'd0;
      result_ack <= 4'd0;
      if (job_state == JOB_MERGE && !run_clear) begin
        if (job_is_seed) begin
          seed_valid <= job_grant[3:0];
        end else begin
          result_ack <= job_grant[3:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_state == JOB_MERGE && job_is_seed) begin
      seed_spares <= fused;
    end
  end

  // IMAGE BANK WRITES
  // Fuse words go to addresses 0 to 95 and merged words to 128 to 223.
  logic        image_wr_en;
  logic [7:0]  image_wr_addr;
  logic [31:0] image_wr_low;
  logic [7:0]  image_wr_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      image_wr_en <= 1'b0;
    end else begin
      image_wr_en <= fuse_write | (merge_write & ~run_clear);
    end
  end

  // The write word follows the beat on the pins throughout the fuse phase, so that fuse_valid
  // reaches only the write enable.
  always_ff @(posedge clk) begin
    if (fuse_req) begin
      image_wr_addr <= {1'b0, fuse_data[31:25]};
      image_wr_low <= {fuse_data[7:0], low_half};
      image_wr_high <= {2'b00, fuse_data[13:8]};
    end else if (job_state == JOB_MERGE) begin
      image_wr_addr <= {1'b1, job_inst};
      image_wr_low <= merged[31:0];
      image_wr_high <= {job_unrepairable, out_of_spares, merged[37:32]};
    end
  end

  assign bank0_wr_en = image_wr_en;
  assign bank0_wr_addr = image_wr_addr;
  assign bank0_wr_data = image_wr_low;
  assign bank1_wr_en = image_wr_en;
  assign bank1_wr_addr = image_wr_addr;
  assign bank1_wr_data = {24'd0, image_wr_high};

  // IMAGE BANK READS
  // The loader's read register drives the banks directly, so its word comes straight back.
  logic [7:0] image_rd_addr;

  assign image_rd_addr = load_rd_en ? {1'b1, load_inst} : {1'b0, job_inst};
  assign bank0_rd_en = fused_rd_en | load_rd_en;
  assign bank0_rd_addr = image_rd_addr;
  assign bank1_rd_en = fused_rd_en | load_rd_en;
  assign bank1_rd_addr = image_rd_addr;
  assign load_word = {bank1_rd_data, bank0_rd_data};

  // The loader starts after image_done, when every job has ended.
  assert property (@(posedge clk) disable iff (!rst_n) !(fused_rd_en && load_rd_en));

  // RUN COUNTS
  logic [6:0] merged_count;
  logic [6:0] run_repaired;
  logic [6:0] run_failed;
  logic [6:0] repaired_next;
  logic [6:0] failed_next;

  assign repaired_next = run_repaired + 7'(job_repaired);
  assign failed_next = run_failed + 7'(job_failed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merged_count <= 7'd0;
      run_repaired <= 7'd0;
      run_failed <= 7'd0;
      run_fail <= 1'b0;
      image_done <= 1'b0;
      repaired_count <= 7'd0;
      failed_count <= 7'd0;
    end else if (run_clear) begin
      merged_count <= 7'd0;
      run_repaired <= 7'd0;
      run_failed <= 7'd0;
      run_fail <= 1'b0;
      image_done <= 1'b0;
    end else if (merge_write) begin
      merged_count <= merged_count + 7'd1;
      run_repaired <= repaired_next;
      run_failed <= failed_next;
      run_fail <= run_fail | job_failed;
      if (merged_count == LAST_WORD) begin
        image_done <= 1'b1;
        repaired_count <= repaired_next;
        failed_count <= failed_next;
      end
    end
  end

endmodule
