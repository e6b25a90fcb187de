// Redundancy analyzer of one port, which turns its fail records into spare rows and columns per instance.
module mbisr_analyzer
  import mbisr_pkg::spare_set_t;
  import mbisr_pkg::fail_record_t;
  import mbisr_pkg::FBUF_DEPTH;
  import mbisr_pkg::FBUF_PTR_WIDTH;
  import mbisr_pkg::INST_WIDTH;
  import mbisr_pkg::ROW_WIDTH;
  import mbisr_pkg::BIT_WIDTH;
  import mbisr_pkg::NUM_SLOTS;
  import mbisr_pkg::NO_BIT;
#(
  parameter int PORT       = 0,
  parameter int CAND_DEPTH = mbisr_pkg::CAND_DEPTH
) (
  input  logic                      clk,
  // The assertions read rst_n to disable themselves, which lint counts as a synchronous use.
  // verilator lint_off SYNCASYNCNET
  input  logic                      rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic                      scan_en,
  input  logic                      run_clear,

  output logic                      fb_rd_en,
  output logic [8:0]                fb_rd_addr,
  input  logic [31:0]               fb_rd_data,
  input  logic [FBUF_PTR_WIDTH-1:0] wr_ptr,
  output logic [FBUF_PTR_WIDTH-1:0] rd_ptr,

  output logic                      seed_req,
  output logic [INST_WIDTH-1:0]     seed_inst,
  input  logic                      seed_valid,
  input  spare_set_t                seed_spares,

  output logic                      result_req,
  output logic [INST_WIDTH-1:0]     result_inst,
  output spare_set_t                result_spares,
  output logic                      result_unrepairable,
  input  logic                      result_ack,

  output logic                      busy
);

  function automatic int index_width(input int depth);
    int width;
    width = 1;
    for (int k = 1; k < 8; k++) begin
      if ((1 << k) < depth) begin
        width = k + 1;
      end
    end
    return width;
  endfunction

  localparam int DEPTH       = CAND_DEPTH;
  localparam int INDEX_WIDTH = index_width(DEPTH);

  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX      = INDEX_WIDTH'(DEPTH - 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_PAIR_FIRST = INDEX_WIDTH'(DEPTH - 2);
  localparam logic [INST_WIDTH-1:0]  FIRST_INST      = INST_WIDTH'(NUM_SLOTS * PORT);
  localparam logic [INST_WIDTH-1:0]  LAST_INST       = INST_WIDTH'(NUM_SLOTS * PORT + NUM_SLOTS - 1);

  typedef logic [DEPTH-1:0] entry_set_t;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SEED,
    STATE_OPEN,
    STATE_SEARCH,
    STATE_RESULT
  } state_t;

  // BIT-VECTOR HELPERS
  // Lowest set bit, with a prefix OR of log depth over the bits below.
  function automatic entry_set_t lowest_one(input entry_set_t value);
    entry_set_t below;
    below = value << 1;
    for (int stride = 1; stride < DEPTH; stride = stride * 2) begin
      below = below | (below << stride);
    end
    return value & ~below;
  endfunction

  // Bits set, saturated at three, by a balanced tree of pairwise sums: {at least three, at least two, at least one}.
  function automatic logic [2:0] count_to_three(input entry_set_t value);
    entry_set_t one;
    entry_set_t two;
    entry_set_t three;
    one = value;
    two = '0;
    three = '0;
    for (int stride = 1; stride < DEPTH; stride = stride * 2) begin
      for (int k = 0; k + stride < DEPTH; k = k + 2 * stride) begin
        three[k] = three[k] | three[k + stride] | (two[k] & one[k + stride]) | (one[k] & two[k + stride]);
        two[k] = two[k] | two[k + stride] | (one[k] & one[k + stride]);
        one[k] = one[k] | one[k + stride];
      end
    end
    return {three[0], two[0], one[0]};
  endfunction

  function automatic logic [ROW_WIDTH-1:0] pick_row(input entry_set_t pick,
                                                    input logic [DEPTH-1:0][ROW_WIDTH-1:0] table_rows);
    logic [ROW_WIDTH-1:0] value;
    value = '0;
    for (int k = 0; k < DEPTH; k++) begin
      value = value | ({ROW_WIDTH{pick[k]}} & table_rows[k]);
    end
    return value;
  endfunction

  function automatic logic [BIT_WIDTH-1:0] pick_column(input entry_set_t pick,
                                                       input logic [DEPTH-1:0][BIT_WIDTH-1:0] table_bits);
    logic [BIT_WIDTH-1:0] value;
    value = '0;
    for (int k = 0; k < DEPTH; k++) begin
      value = value | ({BIT_WIDTH{pick[k]}} & table_bits[k]);
    end
    return value;
  endfunction

  // CONTROL STATE
  state_t                    state;
  logic [INST_WIDTH-1:0]     open_inst;
  logic                      table_enable;
  logic                      table_clk;

  // RECORD FETCH
  logic [FBUF_PTR_WIDTH-1:0] write_ptr_copy;      // wr_ptr one cycle late, so a new record is already in the macro
  logic [FBUF_PTR_WIDTH-1:0] fetch_ptr;
  logic [FBUF_PTR_WIDTH-1:0] read_ptr;            // records before it are applied
  logic                      sample_valid;        // macro samples the read at this edge
  logic                      record_valid;
  fail_record_t              record;
  logic                      head_valid;
  logic [INST_WIDTH-1:0]     head_inst;
  logic [ROW_WIDTH-1:0]      head_row;
  logic [BIT_WIDTH-1:0]      head_first;
  logic [BIT_WIDTH-1:0]      head_second;
  logic                      head_multi;
  logic                      head_end;
  logic                      head_single;         // second bit is 127
  logic                      head_pop;
  logic                      head_hold;
  logic                      record_take;
  logic                      record_drop;
  logic                      fetch_issue;

  // CANDIDATE TABLES
  logic [DEPTH-1:0][DEPTH-1:0]     fail_map;      // [row entry][column entry]
  logic [DEPTH-1:0][DEPTH-1:0]     map_column;    // transposed view
  logic [DEPTH-1:0][ROW_WIDTH-1:0] row_table;
  logic [DEPTH-1:0][BIT_WIDTH-1:0] column_table;
  logic [1:0]                      spare_row_valid;
  logic [1:0]                      spare_row_soft;
  logic [1:0][ROW_WIDTH-1:0]       spare_row;
  logic [1:0]                      spare_col_valid;
  logic [1:0]                      spare_col_soft;
  logic [1:0][BIT_WIDTH-1:0]       spare_col;
  logic                            unrepairable;

  // SEARCH STATE
  logic [1:0]                      search_size;
  logic [INDEX_WIDTH-1:0]          search_first;
  logic [INDEX_WIDTH-1:0]          search_second;

  // ENTRY COUNTS
  entry_set_t row_used;
  entry_set_t row_two;
  entry_set_t row_three;
  entry_set_t col_used;
  entry_set_t col_two;
  entry_set_t col_three;
  logic       rows_none_left;
  logic       rows_two_left;
  logic       cols_none_left;
  logic       cols_two_left;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        map_column[j][i] = fail_map[i][j];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      {row_three[k], row_two[k], row_used[k]} = count_to_three(fail_map[k]);
      {col_three[k], col_two[k], col_used[k]} = count_to_three(map_column[k]);
    end
  end

  assign rows_none_left = spare_row_valid[0] & spare_row_valid[1];
  assign rows_two_left = ~spare_row_valid[0] & ~spare_row_valid[1];
  assign cols_none_left = spare_col_valid[0] & spare_col_valid[1];
  assign cols_two_left = ~spare_col_valid[0] & ~spare_col_valid[1];

  // MUST-REPAIR SETTLING
  entry_set_t           row_over;
  entry_set_t           col_over;
  entry_set_t           settle_row_pick;
  entry_set_t           settle_col_pick;
  logic                 row_settle;
  logic                 col_settle;
  logic                 settle_needed;
  logic [ROW_WIDTH-1:0] settle_row_value;
  logic [BIT_WIDTH-1:0] settle_col_value;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      if (cols_none_left) begin
        row_over[k] = row_used[k];
      end else if (cols_two_left) begin
        row_over[k] = row_three[k];
      end else begin
        row_over[k] = row_two[k];
      end
      if (rows_none_left) begin
        col_over[k] = col_used[k];
      end else if (rows_two_left) begin
        col_over[k] = col_three[k];
      end else begin
        col_over[k] = col_two[k];
      end
    end
  end

  assign row_settle = |row_over;
  assign col_settle = |col_over;
  assign settle_needed = ~unrepairable & (row_settle | col_settle);
  assign settle_row_pick = lowest_one(row_over);
  assign settle_col_pick = lowest_one(col_over);
  assign settle_row_value = pick_row(settle_row_pick, row_table);
  assign settle_col_value = pick_column(settle_col_pick, column_table);

  // RECORD MATCH
  logic       row_on_spare;
  logic       first_on_spare;
  logic       second_on_spare;
  logic       first_open;
  logic       second_open;
  entry_set_t row_match;
  entry_set_t first_col_match;
  entry_set_t second_col_match;
  logic       row_found;
  logic       first_found;
  logic       second_found;
  entry_set_t head_map_row;
  logic       first_set;
  logic       second_set;
  logic       first_new;
  logic       second_new;

  assign row_on_spare = (spare_row_valid[0] & (spare_row[0] == head_row)) | (spare_row_valid[1] & (spare_row[1] == head_row));
  assign first_on_spare = (spare_col_valid[0] & (spare_col[0] == head_first)) | (spare_col_valid[1] & (spare_col[1] == head_first));
  assign second_on_spare = (spare_col_valid[0] & (spare_col[0] == head_second)) | (spare_col_valid[1] & (spare_col[1] == head_second));
  assign first_open = ~first_on_spare;
  assign second_open = ~head_single & ~second_on_spare;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      row_match[k] = row_used[k] & (row_table[k] == head_row);
      first_col_match[k] = col_used[k] & (column_table[k] == head_first);
      second_col_match[k] = col_used[k] & (column_table[k] == head_second);
    end
  end

  assign row_found = |row_match;
  assign first_found = |first_col_match;
  assign second_found = |second_col_match;

  always_comb begin
    head_map_row = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_map_row = head_map_row | ({DEPTH{row_match[k]}} & fail_map[k]);
    end
  end

  assign first_set = |(head_map_row & first_col_match);
  assign second_set = |(head_map_row & second_col_match);
  assign first_new = first_open & ~first_set;
  assign second_new = second_open & ~second_set;

  // ROW AND COLUMN TESTS
  logic row_two_hit;
  logic row_three_hit;
  logic first_two_hit;
  logic second_two_hit;
  logic any_new;
  logic both_new;
  logic row_total_one;
  logic row_total_two;
  logic row_total_three;
  logic row_must;
  logic row_commit_by_record;
  logic first_col_must;
  logic second_col_must;
  logic first_commit;
  logic second_commit;
  logic first_place;
  logic second_place;
  logic first_alloc;
  logic second_alloc;
  logic row_needed;

  assign row_two_hit = |(row_match & row_two);
  assign row_three_hit = |(row_match & row_three);
  assign first_two_hit = |(first_col_match & col_two);
  assign second_two_hit = |(second_col_match & col_two);
  assign any_new = first_new | second_new;
  assign both_new = first_new & second_new;

  // Counts saturate at three, which is all that a budget of two spares can test.
  assign row_total_one = row_found | any_new;
  assign row_total_two = row_two_hit | (row_found & any_new) | both_new;
  assign row_total_three = row_three_hit | (row_two_hit & any_new) | (row_found & both_new);

  always_comb begin
    if (cols_none_left) begin
      row_must = row_total_one;
    end else if (cols_two_left) begin
      row_must = row_total_three;
    end else begin
      row_must = row_total_two;
    end
    if (rows_none_left) begin
      first_col_must = first_new;
      second_col_must = second_new;
    end else if (rows_two_left) begin
      first_col_must = first_new & first_two_hit;
      second_col_must = second_new & second_two_hit;
    end else begin
      first_col_must = first_new & first_found;
      second_col_must = second_new & second_found;
    end
  end

  assign row_commit_by_record = head_multi | ((first_open | second_open) & row_must);
  assign first_commit = ~row_commit_by_record & first_col_must;
  assign second_commit = ~row_commit_by_record & second_col_must;
  assign first_place = ~row_commit_by_record & first_new & ~first_col_must;
  assign second_place = ~row_commit_by_record & second_new & ~second_col_must;
  assign first_alloc = first_place & ~first_found;
  assign second_alloc = second_place & ~second_found;
  assign row_needed = (first_place | second_place) & ~row_found;

  // ENTRY ALLOCATION
  // A column committed by this record frees its entry and the rows whose only fail it held, before the other bit is placed.
  // The new bit may land in the freed column entry, so setting a bit wins over clearing it.
  entry_set_t row_free_plain;
  entry_set_t row_free_first;
  entry_set_t row_free_second;
  entry_set_t row_pick_plain;
  entry_set_t row_pick_first;
  entry_set_t row_pick_second;
  entry_set_t row_pick;
  entry_set_t row_select;
  entry_set_t col_pick_low;
  entry_set_t col_pick_next;
  entry_set_t col_pick_first;
  entry_set_t col_pick_second;
  entry_set_t first_pick;
  entry_set_t second_pick;
  entry_set_t first_select;
  entry_set_t second_select;
  logic       row_room_plain;
  logic       row_room_first;
  logic       row_room_second;
  logic       col_room_one;
  logic       col_room_two;
  logic       col_room_first;
  logic       col_room_second;
  logic       row_room;
  logic       first_room;
  logic       second_room;
  logic       table_overflow;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      row_free_plain[k] = ~row_used[k];
      row_free_first[k] = ~|(fail_map[k] & ~first_col_match);
      row_free_second[k] = ~|(fail_map[k] & ~second_col_match);
    end
  end

  assign row_pick_plain = lowest_one(row_free_plain);
  assign row_pick_first = lowest_one(row_free_first);
  assign row_pick_second = lowest_one(row_free_second);
  assign col_pick_low = lowest_one(~col_used);
  assign col_pick_next = lowest_one(~col_used & ~col_pick_low);
  assign col_pick_first = lowest_one(~col_used | first_col_match);
  assign col_pick_second = lowest_one(~col_used | second_col_match);

  always_comb begin
    if (first_commit) begin
      row_pick = row_pick_first;
    end else if (second_commit) begin
      row_pick = row_pick_second;
    end else begin
      row_pick = row_pick_plain;
    end
    if (second_commit) begin
      first_pick = col_pick_second;
    end else begin
      first_pick = col_pick_low;
    end
    if (first_commit) begin
      second_pick = col_pick_first;
    end else if (first_alloc) begin
      second_pick = col_pick_next;
    end else begin
      second_pick = col_pick_low;
    end
  end

  assign row_select = row_found ? row_match : row_pick;
  assign first_select = first_found ? first_col_match : first_pick;
  assign second_select = second_found ? second_col_match : second_pick;
  // Whether an entry is free is known from the free vectors, ahead of the late pick selection.
  assign row_room_plain = |row_free_plain;
  assign row_room_first = |row_free_first;
  assign row_room_second = |row_free_second;
  assign col_room_one = |(~col_used);
  assign col_room_two = |(~col_used & ~col_pick_low);
  assign col_room_first = |(~col_used | first_col_match);
  assign col_room_second = |(~col_used | second_col_match);

  always_comb begin
    if (first_commit) begin
      row_room = row_room_first;
    end else if (second_commit) begin
      row_room = row_room_second;
    end else begin
      row_room = row_room_plain;
    end
    if (second_commit) begin
      first_room = col_room_second;
    end else begin
      first_room = col_room_one;
    end
    if (first_commit) begin
      second_room = col_room_first;
    end else if (first_alloc) begin
      second_room = col_room_two;
    end else begin
      second_room = col_room_one;
    end
  end

  assign table_overflow = (row_needed & ~row_room) | (first_alloc & ~first_room) | (second_alloc & ~second_room);

  // COMMITS
  logic                 record_apply;
  logic                 settle_apply;
  logic                 row_commit;
  logic [ROW_WIDTH-1:0] row_commit_value;
  entry_set_t           row_clear;
  logic                 col_commit_a;
  logic                 col_commit_b;
  logic [BIT_WIDTH-1:0] col_value_a;
  entry_set_t           col_clear;
  logic                 row_slot0;
  logic                 row_slot1;
  logic                 row_no_slot;
  logic                 col_a_slot0;
  logic                 col_a_slot1;
  logic                 col_a_no_slot;
  logic                 col_b_slot0;
  logic                 col_b_slot1;
  logic                 col_b_no_slot;
  logic                 record_unrepairable;

  assign settle_apply = (state == STATE_OPEN) & settle_needed;
  assign record_apply = (state == STATE_OPEN) & head_valid & ~settle_needed & ~head_end & ~unrepairable & ~row_on_spare;

  always_comb begin
    if (settle_apply) begin
      row_commit = row_settle;
      row_commit_value = settle_row_value;
      row_clear = settle_row_pick;
      col_commit_a = ~row_settle;
      col_commit_b = 1'b0;
      col_value_a = settle_col_value;
      col_clear = row_settle ? '0 : settle_col_pick;
    end else begin
      row_commit = record_apply & row_commit_by_record;
      row_commit_value = head_row;
      row_clear = {DEPTH{row_commit}} & row_match;
      col_commit_a = record_apply & first_commit;
      col_commit_b = record_apply & second_commit;
      col_value_a = head_first;
      col_clear = ({DEPTH{col_commit_a}} & first_col_match) | ({DEPTH{col_commit_b}} & second_col_match);
    end
  end

  assign row_slot0 = row_commit & ~spare_row_valid[0];
  assign row_slot1 = row_commit & spare_row_valid[0] & ~spare_row_valid[1];
  assign row_no_slot = row_commit & rows_none_left;
  assign col_a_slot0 = col_commit_a & ~spare_col_valid[0];
  assign col_a_slot1 = col_commit_a & spare_col_valid[0] & ~spare_col_valid[1];
  assign col_a_no_slot = col_commit_a & cols_none_left;
  assign col_b_slot0 = col_commit_b & ~spare_col_valid[0] & ~col_a_slot0;
  assign col_b_slot1 = col_commit_b & ~spare_col_valid[1] & ~col_a_slot1 & ~col_b_slot0;
  assign col_b_no_slot = col_commit_b & ~col_b_slot0 & ~col_b_slot1;
  assign record_unrepairable = record_apply & table_overflow;

  // SEARCH
  entry_set_t           search_first_set;
  entry_set_t           search_second_set;
  entry_set_t           search_in_set;
  entry_set_t           outside;
  entry_set_t           outside_a;
  entry_set_t           outside_b;
  logic [2:0]           outside_count;
  logic                 search_used;
  logic                 search_covers;
  logic                 search_hit;
  logic                 search_last;
  logic                 search_fail;
  logic [ROW_WIDTH-1:0] set_row_a;
  logic [ROW_WIDTH-1:0] set_row_b;
  logic                 set_has_a;
  logic                 set_has_b;
  logic [BIT_WIDTH-1:0] out_col_a;
  logic [BIT_WIDTH-1:0] out_col_b;
  logic                 out_has_a;
  logic                 out_has_b;
  spare_set_t           found_spares;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      search_first_set[k] = (search_size != 2'd0) & (search_first == INDEX_WIDTH'(k));
      search_second_set[k] = (search_size == 2'd2) & (search_second == INDEX_WIDTH'(k));
    end
  end

  assign search_in_set = search_first_set | search_second_set;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      outside[k] = |(map_column[k] & ~search_in_set);
    end
  end

  assign outside_count = count_to_three(outside);
  assign search_used = ((search_size == 2'd0) | |(search_first_set & row_used)) & ((search_size != 2'd2) | |(search_second_set & row_used));

  always_comb begin
    if (cols_none_left) begin
      search_covers = ~outside_count[0];
    end else if (cols_two_left) begin
      search_covers = ~outside_count[2];
    end else begin
      search_covers = ~outside_count[1];
    end
    case (search_size)
      2'd0:    search_last = rows_none_left;
      2'd1:    search_last = (search_first == LAST_INDEX) & ~rows_two_left;
      default: search_last = (search_second == LAST_INDEX) & (search_first == LAST_PAIR_FIRST);
    endcase
  end

  // The search stops at the sets that the spare rows left can hold, so a set never exceeds the budget.
  assign search_hit = (state == STATE_SEARCH) & ~unrepairable & search_used & search_covers;
  assign search_fail = (state == STATE_SEARCH) & ~search_hit & (unrepairable | search_last);

  // FOUND REPAIR
  // Soft lines go to the slots that the fused lines leave free, and the merger sorts them.
  // An empty slot carries a zero value, because a pick with no bit set gives zero.
  assign set_row_a = pick_row(search_first_set, row_table);
  assign set_row_b = pick_row(search_second_set, row_table);
  assign set_has_a = search_size != 2'd0;
  assign set_has_b = search_size == 2'd2;
  assign outside_a = lowest_one(outside);
  assign outside_b = lowest_one(outside & ~outside_a);
  assign out_col_a = pick_column(outside_a, column_table);
  assign out_col_b = pick_column(outside_b, column_table);
  assign out_has_a = |outside_a;
  assign out_has_b = |outside_b;

  always_comb begin
    found_spares = '0;
    if (spare_row_valid[0]) begin
      found_spares.row0.enable = spare_row_soft[0];
      found_spares.row0.row = spare_row_soft[0] ? spare_row[0] : '0;
    end else begin
      found_spares.row0.enable = set_has_a;
      found_spares.row0.row = set_row_a;
    end
    if (spare_row_valid[1]) begin
      found_spares.row1.enable = spare_row_soft[1];
      found_spares.row1.row = spare_row_soft[1] ? spare_row[1] : '0;
    end else if (spare_row_valid[0]) begin
      found_spares.row1.enable = set_has_a;
      found_spares.row1.row = set_row_a;
    end else begin
      found_spares.row1.enable = set_has_b;
      found_spares.row1.row = set_row_b;
    end
    if (spare_col_valid[0]) begin
      found_spares.col0.enable = spare_col_soft[0];
      found_spares.col0.bit_pos = spare_col_soft[0] ? spare_col[0] : '0;
    end else begin
      found_spares.col0.enable = out_has_a;
      found_spares.col0.bit_pos = out_col_a;
    end
    if (spare_col_valid[1]) begin
      found_spares.col1.enable = spare_col_soft[1];
      found_spares.col1.bit_pos = spare_col_soft[1] ? spare_col[1] : '0;
    end else if (spare_col_valid[0]) begin
      found_spares.col1.enable = out_has_a;
      found_spares.col1.bit_pos = out_col_a;
    end else begin
      found_spares.col1.enable = out_has_b;
      found_spares.col1.bit_pos = out_col_b;
    end
  end

  // RECORD FETCH
  // A record that reaches a held head is dropped with every read behind it, and the fetch restarts after the head.
  // The read data register has no enable because the macro output is only valid for one cycle.
  assign head_pop = head_valid & (state == STATE_OPEN) & ~settle_needed;
  assign head_hold = head_valid & ~head_pop;
  assign record_take = record_valid & ~head_hold;
  assign record_drop = record_valid & head_hold;
  assign fetch_issue = ~head_hold & (fetch_ptr != write_ptr_copy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_copy <= '0;
      fetch_ptr <= '0;
      read_ptr <= '0;
      fb_rd_en <= 1'b0;
      fb_rd_addr <= '0;
      sample_valid <= 1'b0;
      record_valid <= 1'b0;
      head_valid <= 1'b0;
    end else if (run_clear) begin
      write_ptr_copy <= '0;
      fetch_ptr <= '0;
      read_ptr <= '0;
      fb_rd_en <= 1'b0;
      sample_valid <= 1'b0;
      record_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      write_ptr_copy <= wr_ptr;
      if (record_drop) begin
        fetch_ptr <= read_ptr + 1'b1;
      end else if (fetch_issue) begin
        fetch_ptr <= fetch_ptr + 1'b1;
      end
      if (head_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      fb_rd_en <= fetch_issue;
      if (fetch_issue) begin
        fb_rd_addr <= fetch_ptr[8:0];
      end
      sample_valid <= fb_rd_en & ~record_drop;
      record_valid <= sample_valid & ~record_drop;
      head_valid <= record_take | head_hold;
    end
  end

  always_ff @(posedge clk) begin
    record <= fb_rd_data;
  end

  always_ff @(posedge clk) begin
    if (record_take) begin
      head_inst <= record.inst;
      head_row <= record.row;
      head_first <= record.first_bit;
      head_second <= record.second_bit;
      head_multi <= record.multi;
      head_end <= record.first_bit == NO_BIT;
      head_single <= record.second_bit == NO_BIT;
    end
  end

  assign rd_ptr = read_ptr;

  // INSTANCE CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      open_inst <= '0;
      seed_req <= 1'b0;
      result_req <= 1'b0;
      result_spares <= '0;
      result_unrepairable <= 1'b0;
    end else if (run_clear) begin
      state <= STATE_IDLE;
      seed_req <= 1'b0;
      result_req <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (head_valid) begin
            state <= STATE_SEED;
            open_inst <= head_inst;
            seed_req <= 1'b1;
          end
        end
        STATE_SEED: begin
          if (seed_valid) begin
            state <= STATE_OPEN;
            seed_req <= 1'b0;
          end
        end
        STATE_OPEN: begin
          if (head_pop && head_end) begin
            state <= STATE_SEARCH;
          end
        end
        STATE_SEARCH: begin
          if (search_hit) begin
            state <= STATE_RESULT;
            result_req <= 1'b1;
            result_spares <= found_spares;
            result_unrepairable <= 1'b0;
          end else if (search_fail) begin
            state <= STATE_RESULT;
            result_req <= 1'b1;
            result_spares <= '0;
            result_unrepairable <= 1'b1;
          end
        end
        default: begin
          if (result_ack) begin
            state <= STATE_IDLE;
            result_req <= 1'b0;
          end
        end
      endcase
    end
  end

  assign seed_inst = open_inst;
  assign result_inst = open_inst;
  assign busy = (state != STATE_IDLE) | (read_ptr != write_ptr_copy);

  // TABLE CLOCK
  // The tables only change while an instance is open or a run is cleared.
  assign table_enable = (state != STATE_IDLE) | run_clear;

  mbisr_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // TABLE UPDATE
  logic seed_load;

  assign seed_load = (state == STATE_SEED) & seed_valid;

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_row_valid <= '0;
      spare_row_soft <= '0;
      spare_col_valid <= '0;
      spare_col_soft <= '0;
      unrepairable <= 1'b0;
    end else if (run_clear) begin
      spare_row_valid <= '0;
      spare_row_soft <= '0;
      spare_col_valid <= '0;
      spare_col_soft <= '0;
      unrepairable <= 1'b0;
    end else if (seed_load) begin
      spare_row_valid <= {seed_spares.row1.enable, seed_spares.row0.enable};
      spare_row_soft <= '0;
      spare_col_valid <= {seed_spares.col1.enable, seed_spares.col0.enable};
      spare_col_soft <= '0;
      unrepairable <= 1'b0;
    end else begin
      if (row_slot0) begin
        spare_row_valid[0] <= 1'b1;
        spare_row_soft[0] <= 1'b1;
      end
      if (row_slot1) begin
        spare_row_valid[1] <= 1'b1;
        spare_row_soft[1] <= 1'b1;
      end
      if (col_a_slot0 || col_b_slot0) begin
        spare_col_valid[0] <= 1'b1;
        spare_col_soft[0] <= 1'b1;
      end
      if (col_a_slot1 || col_b_slot1) begin
        spare_col_valid[1] <= 1'b1;
        spare_col_soft[1] <= 1'b1;
      end
      if (row_no_slot || col_a_no_slot || col_b_no_slot || record_unrepairable || search_fail) begin
        unrepairable <= 1'b1;
      end
    end
  end

  // The bitmap has no reset, because every instance starts with a seed that empties it.
  always_ff @(posedge table_clk) begin
    if (run_clear || seed_load) begin
      fail_map <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        for (int j = 0; j < DEPTH; j++) begin
          if (record_apply && row_select[i] && ((first_place && first_select[j]) || (second_place && second_select[j]))) begin
            fail_map[i][j] <= 1'b1;
          end else if (row_clear[i] || col_clear[j]) begin
            fail_map[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge table_clk) begin
    if (seed_load) begin
      spare_row[0] <= seed_spares.row0.row;
      spare_row[1] <= seed_spares.row1.row;
      spare_col[0] <= seed_spares.col0.bit_pos;
      spare_col[1] <= seed_spares.col1.bit_pos;
    end else begin
      if (row_slot0) begin
        spare_row[0] <= row_commit_value;
      end
      if (row_slot1) begin
        spare_row[1] <= row_commit_value;
      end
      if (col_a_slot0) begin
        spare_col[0] <= col_value_a;
      end else if (col_b_slot0) begin
        spare_col[0] <= head_second;
      end
      if (col_a_slot1) begin
        spare_col[1] <= col_value_a;
      end else if (col_b_slot1) begin
        spare_col[1] <= head_second;
      end
    end
    for (int k = 0; k < DEPTH; k++) begin
      if (record_apply && row_needed && row_pick[k]) begin
        row_table[k] <= head_row;
      end
      if (record_apply && first_alloc && first_pick[k]) begin
        column_table[k] <= head_first;
      end else if (record_apply && second_alloc && second_pick[k]) begin
        column_table[k] <= head_second;
      end
    end
  end

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_size <= 2'd0;
      search_first <= '0;
      search_second <= INDEX_WIDTH'(1);
    end else if (state != STATE_SEARCH) begin
      search_size <= 2'd0;
      search_first <= '0;
      search_second <= INDEX_WIDTH'(1);
    end else if (search_size == 2'd0) begin
      search_size <= 2'd1;
    end else if (search_size == 2'd1) begin
      if (search_first == LAST_INDEX) begin
        search_size <= 2'd2;
        search_first <= '0;
        search_second <= INDEX_WIDTH'(1);
      end else begin
        search_first <= search_first + 1'b1;
      end
    end else if (search_second == LAST_INDEX) begin
      search_first <= search_first + 1'b1;
      search_second <= search_first + INDEX_WIDTH'(2);
    end else begin
      search_second <= search_second + 1'b1;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) head_valid |-> (head_inst >= FIRST_INST) && (head_inst <= LAST_INST));
  assert property (@(posedge clk) disable iff (!rst_n) head_pop |-> head_inst == open_inst);
  assert property (@(posedge clk) disable iff (!rst_n) head_valid && !head_end && !head_single |-> head_first != head_second);
  assert property (@(posedge clk) disable iff (!rst_n) seed_valid |-> seed_req);
  assert property (@(posedge clk) disable iff (!rst_n) result_ack |-> result_req);
  assert property (@(posedge clk) disable iff (!rst_n) FBUF_PTR_WIDTH'(write_ptr_copy - fetch_ptr) <= FBUF_PTR_WIDTH'(FBUF_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) FBUF_PTR_WIDTH'(fetch_ptr - read_ptr) <= FBUF_PTR_WIDTH'(FBUF_DEPTH));

  // The tables hold power-up values until the first seed, so entries are only compared while an instance is open.
  logic table_live;

  assign table_live = !unrepairable && (state == STATE_OPEN || state == STATE_SEARCH);

  for (genvar i = 0; i < DEPTH; i++) begin : g_unique
    for (genvar k = i + 1; k < DEPTH; k++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n) table_live && row_used[i] && row_used[k] |-> row_table[i] != row_table[k]);
      assert property (@(posedge clk) disable iff (!rst_n) table_live && col_used[i] && col_used[k] |-> column_table[i] != column_table[k]);
    end
  end

endmodule
