// Test hub of one port: 24 faulty memories behind the port, repaired by the chain image.
module hub_model (
  input  logic          clk,
  input  logic [1:0]    port,
  input  logic          checking,     // outputs of the engine are judged
  input  logic [3:0]    rd_latency,   // latency of the run in progress
  input  logic          tp_we,
  input  logic          tp_re,
  input  logic [21:0]   tp_sel,
  input  logic [71:0]   tp_wdata,
  output logic [71:0]   tp_rdata,
  input  logic [1535:0] repair        // repair registers of this port's chain
);

  localparam logic [71:0] ALL_ONES = {72{1'b1}};

  int errors = 0;
  int reads = 0;
  int writes = 0;
  longint unsigned cycle = 0;

  // MEMORIES AND FAULTS
  // Keys: slot * 32768 + word address for words and cells, slot * 1024 + row for rows.
  // Read a map only inside an if on exists(). The simulator evaluates both arms
  // of a ?:, and a read of a missing key adds that key with the random fill.
  logic [71:0] words [int];
  logic [71:0] cell_mask [int];
  logic [71:0] cell_value [int];
  logic        row_value [int];
  logic [71:0] column_mask [24];
  logic [71:0] column_value [24];
  int          fault_count = 0;

  // READ DATA SCHEDULE
  logic [71:0]     due_value [16];
  longint unsigned due_cycle [16];
  logic            due_valid [16];

  logic [63:0] noise = 64'h9E37_79B9_7F4A_7C15;

  initial begin
    tp_rdata = '0;
    for (int s = 0; s < 24; s++) begin
      column_mask[s] = '0;
      column_value[s] = '0;
    end
    for (int i = 0; i < 16; i++) begin
      due_value[i] = '0;
      due_cycle[i] = 0;
      due_valid[i] = 1'b0;
    end
  end

  task automatic complain(input string text);
    errors++;
    $display("ERROR %0.3f ns hub %0d: %s", $realtime, port, text);
  endtask

  function automatic int mux_log2(input int slot);
    if (slot < 4) return 5;
    if (slot < 8) return 4;
    if (slot < 16) return 3;
    return 2;
  endfunction

  function automatic int slot_words(input int slot);
    if (slot < 4) return 32768;
    if (slot < 8) return 16384;
    if (slot < 12) return 8192;
    if (slot < 16) return 4096;
    if (slot < 20) return 2048;
    return 1024;
  endfunction

  function automatic logic [63:0] next_noise();
    noise ^= noise << 13;
    noise ^= noise >> 7;
    noise ^= noise << 17;
    return noise;
  endfunction

  // CASE LOADING
  task automatic clear_faults();
    cell_mask.delete();
    cell_value.delete();
    row_value.delete();
    for (int s = 0; s < 24; s++) begin
      column_mask[s] = '0;
      column_value[s] = '0;
    end
    fault_count = 0;
  endtask

  task automatic load_faults(input string path);
    logic [47:0] lines [0:8192];
    int          count;
    for (int i = 0; i <= 8192; i++) lines[i] = '0;
    $readmemh(path, lines);
    count = int'(lines[0][31:0]);
    if (count > 8192) begin
      complain($sformatf("%s holds %0d faults, more than the bench takes", path, count));
      count = 8192;
    end
    clear_faults();
    for (int i = 1; i <= count; i++) begin
      int          instance_number;
      int          kind;
      int          place;
      int          bit_index;
      logic        value;
      int          slot;
      instance_number  = int'(lines[i][47:41]);
      kind      = int'(lines[i][40:39]);
      place     = int'(lines[i][38:24]);
      bit_index = int'(lines[i][23:17]);
      value     = lines[i][16];
      if (instance_number / 24 != int'(port)) continue;
      slot = instance_number % 24;
      fault_count++;
      case (kind)
        0: begin
          int          key;
          logic [71:0] mask;
          logic [71:0] stuck;
          key = slot * 32768 + place;
          mask = '0;
          stuck = '0;
          if (cell_mask.exists(key)) begin
            mask = cell_mask[key];
            stuck = cell_value[key];
          end
          mask[bit_index] = 1'b1;
          stuck[bit_index] = value;
          cell_mask[key] = mask;
          cell_value[key] = stuck;
        end
        1: begin
          column_mask[slot][bit_index] = 1'b1;
          column_value[slot][bit_index] = value;
        end
        2: row_value[slot * 1024 + (place & 1023)] = value;
        default: complain($sformatf("fault %0d of %s has undefined kind %0d", i, path, kind));
      endcase
    end
  endtask

  // Every run starts from memories that have never been written, as the
  // reference model does, so an element that reads first sees zeros.
  task automatic clear_words();
    words.delete();
  endtask

  // READ VALUE
  function automatic logic [71:0] read_word(input int slot, input int address);
    logic [71:0] stored;
    logic [71:0] faulty;
    logic [71:0] repaired;
    logic [63:0] spares;
    int          key;
    int          row;
    key = slot * 32768 + address;
    row = address >> mux_log2(slot);
    stored = '0;
    if (words.exists(key)) stored = words[key];
    faulty = (stored & ~column_mask[slot]) | (column_value[slot] & column_mask[slot]);
    if (row_value.exists(slot * 1024 + row))
      faulty = row_value[slot * 1024 + row] ? ALL_ONES : '0;
    if (cell_mask.exists(key))
      faulty = (faulty & ~cell_mask[key]) | (cell_value[key] & cell_mask[key]);

    // repairs held by the chain receiver
    spares = repair[64 * slot +: 64];
    repaired = '0;
    if ((spares[10] && int'(spares[9:0]) == row) || (spares[21] && int'(spares[20:11]) == row))
      repaired = ALL_ONES;
    if (spares[29] && spares[28:22] < 72)
      repaired[spares[28:22]] = 1'b1;
    if (spares[37] && spares[36:30] < 72)
      repaired[spares[36:30]] = 1'b1;
    return (faulty & ~repaired) | (stored & repaired);
  endfunction

  // COMMANDS
  always @(posedge clk) begin
    int       slot;
    int       address;
    int       index;
    int       latency;
    logic [63:0] low;
    logic [63:0] high;
    cycle++;
    if (checking) begin
      if (tp_we === 1'b1 && tp_re === 1'b1)
        complain("write and read strobes high together");
      if (tp_we === 1'b1 || tp_re === 1'b1) begin
        slot = int'(tp_sel[21:15]) - 24 * int'(port);
        address = int'(tp_sel[14:0]);
        if (slot < 0 || slot > 23) begin
          complain($sformatf("instance %0d does not sit on this port", tp_sel[21:15]));
        end else if (address >= slot_words(slot)) begin
          complain($sformatf("address %0d beyond the %0d words of instance %0d",
                             address, slot_words(slot), tp_sel[21:15]));
        end else if (tp_we === 1'b1) begin
          words[slot * 32768 + address] = tp_wdata;
          writes++;
        end else begin
          latency = int'(rd_latency);
          if (latency < 2 || latency > 8) begin
            complain($sformatf("read with run latency %0d", latency));
          end else begin
            index = int'((cycle + latency - 1) % 16);
            due_value[index] = read_word(slot, address);
            due_cycle[index] = cycle + latency - 1;
            due_valid[index] = 1'b1;
          end
          reads++;
        end
      end
    end

    // Read data is stable only at the edge where the engine must sample it,
    // and the bus carries noise in every other cycle.
    index = int'((cycle + 1) % 16);
    if (due_valid[index] && due_cycle[index] == cycle + 1) begin
      tp_rdata <= due_value[index];
      due_valid[index] = 1'b0;
    end else begin
      low = next_noise();
      high = next_noise();
      tp_rdata <= {high[7:0], low};
    end
  end

endmodule
