// Replays the fail records of a case into the four analyzers at a reduced table depth and compares them with the model.
module analyzer_tb;
  import mbisr_pkg::*;

  parameter int DEPTH = 6;

  localparam int MAX_RECORDS = 16384;
  localparam int SEED_DELAY = 3;
  localparam int RESULT_DELAY = 2;
  localparam int SHOWN_ERRORS = 10;

  typedef struct packed {
    logic [DEPTH-1:0][DEPTH-1:0]           map;            // [row entry][column entry]
    logic [DEPTH-1:0]                      column_used;
    logic [DEPTH-1:0][BIT_WIDTH-1:0]       column_value;
    logic [DEPTH-1:0]                      row_used;
    logic [DEPTH-1:0][ROW_WIDTH-1:0]       row_value;
    logic [1:0]                            column_valid;   // committed columns, lower value first
    logic [1:0][BIT_WIDTH-1:0]             columns;
    logic [1:0]                            row_valid;      // committed rows, lower value first
    logic [1:0][ROW_WIDTH-1:0]             rows;
    logic                                  unrepairable;
  } state_t;

  typedef struct packed {
    logic [INST_WIDTH-1:0]     inst;
    logic                      unrepairable;
    logic [1:0]                column_valid;               // soft columns, lower value first
    logic [1:0][BIT_WIDTH-1:0] columns;
    logic [1:0]                row_valid;                  // soft rows, lower value first
    logic [1:0][ROW_WIDTH-1:0] rows;
  } result_t;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.25 clk = ~clk;

  initial begin
    repeat (3) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
  end

  string expect_dir;
  int    error_total = 0;
  wire   [3:0] port_done;

  initial begin
    if (!$value$plusargs("expect_dir=%s", expect_dir)) begin
      $error("no +expect_dir");
      $finish;
    end
  end

  // LINE SORTING
  function automatic logic [1 + 2 * ROW_WIDTH:0] sorted_rows(input logic [1:0] valid,
                                                            input logic [1:0][ROW_WIDTH-1:0] value);
    logic [1:0]                out_valid;
    logic [1:0][ROW_WIDTH-1:0] out_value;
    out_valid = '0;
    out_value = '0;
    if (valid == 2'b11) begin
      out_valid = 2'b11;
      out_value[0] = value[0] < value[1] ? value[0] : value[1];
      out_value[1] = value[0] < value[1] ? value[1] : value[0];
    end else if (valid[0]) begin
      out_valid = 2'b01;
      out_value[0] = value[0];
    end else if (valid[1]) begin
      out_valid = 2'b01;
      out_value[0] = value[1];
    end
    return {out_valid, out_value};
  endfunction

  function automatic logic [1 + 2 * BIT_WIDTH:0] sorted_columns(input logic [1:0] valid,
                                                               input logic [1:0][BIT_WIDTH-1:0] value);
    logic [1:0]                out_valid;
    logic [1:0][BIT_WIDTH-1:0] out_value;
    out_valid = '0;
    out_value = '0;
    if (valid == 2'b11) begin
      out_valid = 2'b11;
      out_value[0] = value[0] < value[1] ? value[0] : value[1];
      out_value[1] = value[0] < value[1] ? value[1] : value[0];
    end else if (valid[0]) begin
      out_valid = 2'b01;
      out_value[0] = value[0];
    end else if (valid[1]) begin
      out_valid = 2'b01;
      out_value[0] = value[1];
    end
    return {out_valid, out_value};
  endfunction

  function automatic string describe_state(input state_t state);
    string text;
    text = $sformatf("unrepairable %b, rows %b %0d %0d, columns %b %0d %0d, row entries",
                     state.unrepairable, state.row_valid, state.rows[0], state.rows[1],
                     state.column_valid, state.columns[0], state.columns[1]);
    for (int k = 0; k < DEPTH; k++) text = {text, state.row_used[k] ? $sformatf(" %0d", state.row_value[k]) : " -"};
    text = {text, ", column entries"};
    for (int k = 0; k < DEPTH; k++)
      text = {text, state.column_used[k] ? $sformatf(" %0d", state.column_value[k]) : " -"};
    text = {text, ", map rows"};
    for (int i = 0; i < DEPTH; i++) text = {text, $sformatf(" %b", state.map[i])};
    return text;
  endfunction

  function automatic string describe_record(input logic [31:0] word);
    fail_record_t record;
    record = word;
    if (record.first_bit == NO_BIT) return $sformatf("end of instance %0d", record.inst);
    return $sformatf("instance %0d row %0d bits %0d,%s%s", record.inst, record.row, record.first_bit,
                     record.second_bit == NO_BIT ? "-" : $sformatf("%0d", record.second_bit), record.multi ? " multi" : "");
  endfunction

  function automatic string describe_result(input result_t result);
    string text;
    text = $sformatf("instance %0d", result.inst);
    if (result.unrepairable) return {text, " unrepairable"};
    text = {text, " rows"};
    for (int k = 0; k < 2; k++) if (result.row_valid[k]) text = {text, $sformatf(" %0d", result.rows[k])};
    text = {text, " columns"};
    for (int k = 0; k < 2; k++) if (result.column_valid[k]) text = {text, $sformatf(" %0d", result.columns[k])};
    return text;
  endfunction

  // PORTS
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic [31:0] records [MAX_RECORDS];
    state_t      states [MAX_RECORDS];
    result_t     results [NUM_SLOTS];
    logic [31:0] counts [3];
    logic [63:0] fused [NUM_INST];
    int          record_count;
    int          result_count;

    initial begin
      string folder;
      #0.1;
      folder = expect_dir;
      for (int k = 0; k < 3; k++) counts[k] = 'x;
      $readmemh($sformatf("%s/records_p%0d.hex", folder, p), records);
      $readmemh($sformatf("%s/states_p%0d.hex", folder, p), states);
      $readmemh($sformatf("%s/results_p%0d.hex", folder, p), results);
      $readmemh($sformatf("%s/counts_p%0d.hex", folder, p), counts);
      $readmemh($sformatf("%s/fused.hex", folder), fused);
      if ($isunknown(counts[2]) || counts[2] != DEPTH) begin
        $error("port %0d: expected files for CAND_DEPTH %0d, the bench runs %0d", p, counts[2], DEPTH);
        $finish;
      end
      record_count = int'(counts[0]);
      result_count = int'(counts[1]);
      if (record_count > MAX_RECORDS || result_count > NUM_SLOTS) begin
        $error("port %0d: %0d records and %0d results, more than the bench holds", p, record_count, result_count);
        $finish;
      end
    end

    // FAIL BUFFER AND ANALYZER
    logic                      wr_en;
    logic [8:0]                wr_addr;
    logic [31:0]               wr_data;
    logic [FBUF_PTR_WIDTH-1:0] wr_ptr;
    logic [FBUF_PTR_WIDTH-1:0] rd_ptr;
    logic                      fb_rd_en;
    logic [8:0]                fb_rd_addr;
    logic [31:0]               fb_rd_data;
    logic                      seed_req;
    logic [INST_WIDTH-1:0]     seed_inst;
    logic                      seed_valid;
    spare_set_t                seed_spares;
    logic                      result_req;
    logic [INST_WIDTH-1:0]     result_inst;
    spare_set_t                result_spares;
    logic                      result_unrepairable;
    logic                      result_ack;
    logic                      busy;

    mbisr_fail_buffer u_buffer (
      .clk     (clk),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .rd_en   (fb_rd_en),
      .rd_addr (fb_rd_addr),
      .rd_data (fb_rd_data)
    );

    mbisr_analyzer #(.PORT(p), .CAND_DEPTH(DEPTH)) u_analyzer (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (1'b0),
      .run_clear           (1'b0),
      .fb_rd_en            (fb_rd_en),
      .fb_rd_addr          (fb_rd_addr),
      .fb_rd_data          (fb_rd_data),
      .wr_ptr              (wr_ptr),
      .rd_ptr              (rd_ptr),
      .seed_req            (seed_req),
      .seed_inst           (seed_inst),
      .seed_valid          (seed_valid),
      .seed_spares         (seed_spares),
      .result_req          (result_req),
      .result_inst         (result_inst),
      .result_spares       (result_spares),
      .result_unrepairable (result_unrepairable),
      .result_ack          (result_ack),
      .busy                (busy)
    );

    // RECORD WRITES
    // Writes follow the port engine: the pointer is published one edge after the write, and the
    // buffer is kept below the nearly-full mark so that no unread record is overwritten.
    int written;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        written <= 0;
        wr_en <= 1'b0;
        wr_ptr <= '0;
      end else begin
        wr_en <= 1'b0;
        if (written < record_count && FBUF_PTR_WIDTH'(FBUF_PTR_WIDTH'(written) - rd_ptr) < FBUF_PTR_WIDTH'(FBUF_NEAR_FULL)) begin
          wr_en <= 1'b1;
          wr_addr <= written[8:0];
          wr_data <= records[written];
          written <= written + 1;
        end
        wr_ptr <= FBUF_PTR_WIDTH'(written);
      end
    end

    // SEEDS
    int seed_wait;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        seed_wait <= SEED_DELAY;
        seed_valid <= 1'b0;
        seed_spares <= '0;
      end else begin
        seed_valid <= 1'b0;
        if (!seed_req) begin
          seed_wait <= SEED_DELAY;
        end else if (seed_wait != 0) begin
          seed_wait <= seed_wait - 1;
        end
        if (seed_req && seed_wait == 1) begin
          seed_valid <= 1'b1;
          seed_spares <= fused[seed_inst][37:0];
        end
      end
    end

    // RESULTS
    int      result_wait;
    int      result_index;
    int      port_errors;
    result_t got_result;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        result_wait <= RESULT_DELAY;
        result_ack <= 1'b0;
        result_index <= 0;
      end else begin
        result_ack <= 1'b0;
        if (!result_req) begin
          result_wait <= RESULT_DELAY;
        end else if (result_wait != 0) begin
          result_wait <= result_wait - 1;
        end
        if (result_req && result_wait == 1) begin
          result_ack <= 1'b1;
          result_index <= result_index + 1;
        end
      end
    end

    always @(posedge clk) begin
      if (rst_n && result_req && result_wait == 1) begin
        got_result.inst = result_inst;
        got_result.unrepairable = result_unrepairable;
        {got_result.row_valid, got_result.rows} =
          sorted_rows({result_spares.row1.enable, result_spares.row0.enable}, {result_spares.row1.row, result_spares.row0.row});
        {got_result.column_valid, got_result.columns} =
          sorted_columns({result_spares.col1.enable, result_spares.col0.enable},
                         {result_spares.col1.bit_pos, result_spares.col0.bit_pos});
        if (result_index >= result_count) begin
          port_errors++;
          $error("port %0d: result %0d (%s) beyond the %0d expected", p, result_index, describe_result(got_result),
                 result_count);
        end else if (got_result !== results[result_index]) begin
          port_errors++;
          $error("port %0d instance %0d: result %s, expected %s", p, results[result_index].inst,
                 describe_result(got_result), describe_result(results[result_index]));
        end else begin
          $display("port %0d: %s", p, describe_result(got_result));
        end
      end
    end

    // STATE BEFORE EACH RECORD
    // Sampled at the falling edge, when the head that the analyzer takes at the next rising edge is stable.
    int     state_index;
    state_t got_state;
    state_t want_state;
    state_t compared;

    initial begin
      state_index = 0;
      port_errors = 0;
    end

    always @(negedge clk) begin
      if (rst_n && u_analyzer.head_pop) begin
        got_state.unrepairable = u_analyzer.unrepairable;
        {got_state.row_valid, got_state.rows} = sorted_rows(u_analyzer.spare_row_valid, u_analyzer.spare_row);
        {got_state.column_valid, got_state.columns} = sorted_columns(u_analyzer.spare_col_valid, u_analyzer.spare_col);
        got_state.row_used = u_analyzer.row_used;
        got_state.column_used = u_analyzer.col_used;
        for (int k = 0; k < DEPTH; k++) begin
          got_state.row_value[k] = u_analyzer.row_used[k] ? u_analyzer.row_table[k] : '0;
          got_state.column_value[k] = u_analyzer.col_used[k] ? u_analyzer.column_table[k] : '0;
        end
        got_state.map = u_analyzer.fail_map;
        want_state = states[state_index];
        // After the flag is set the tables are left as they are, so only the flag is compared.
        compared = got_state;
        if (want_state.unrepairable) begin
          compared = '0;
          compared.unrepairable = got_state.unrepairable;
        end
        if (state_index >= record_count) begin
          port_errors++;
          $error("port %0d: record %0d taken beyond the %0d written", p, state_index, record_count);
        end else if (compared !== want_state) begin
          port_errors++;
          if (port_errors <= SHOWN_ERRORS) begin
            $error("port %0d: state before record %0d (%s) differs, the record before it is %s", p, state_index,
                   describe_record(records[state_index]),
                   state_index == 0 ? "none" : describe_record(records[state_index - 1]));
            $display("    analyzer %s", describe_state(got_state));
            $display("    model    %s", describe_state(want_state));
          end
        end
        state_index++;
      end
    end

    assign port_done[p] = rst_n && state_index == record_count && result_index == result_count && !busy
                          && !result_req && record_count > 0;
  end

  // END OF RUN
  initial begin
    int limit;
    limit = 200000;
    wait (rst_n);
    while (port_done !== 4'b1111 && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    repeat (10) @(posedge clk);
    error_total = g_port[0].port_errors + g_port[1].port_errors + g_port[2].port_errors + g_port[3].port_errors;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!port_done[p]) begin
        error_total++;
        $error("port %0d did not finish", p);
      end
    end
    $display("records %0d %0d %0d %0d, results %0d %0d %0d %0d at CAND_DEPTH %0d",
             g_port[0].state_index, g_port[1].state_index, g_port[2].state_index, g_port[3].state_index,
             g_port[0].result_index, g_port[1].result_index, g_port[2].result_index, g_port[3].result_index, DEPTH);
    if (error_total == 0) begin
      $display("ANALYZER PASS");
    end else begin
      $error("%0d mismatches", error_total);
      $display("ANALYZER FAIL");
    end
    $finish;
  end

endmodule
