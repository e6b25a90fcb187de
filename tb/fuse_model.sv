// Fuse controller: sends the fused image as 192 beats at every rise of fuse_req.
module fuse_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checking,
  input  logic        fuse_req,
  input  logic        fuse_ready,
  output logic        fuse_valid,
  output logic [31:0] fuse_data
);

  localparam int BEATS   = 192;
  localparam int TIMEOUT = 4096;

  int errors = 0;

  // SETTINGS
  logic [63:0] fused [96];
  int  gap_percent = 25;      // chance of an idle cycle between beats
  int  long_gap_percent = 2;  // chance of a gap of up to long_gap_max cycles
  int  long_gap_max = 200;
  int  stall_after = -1;      // beats taken before the stream stops for good
  int  bad_beat = -1;         // beat that is replaced by the one after it
  bit  junk_while_idle = 1'b0; // offer junk beats while fuse_req is low

  // STATE
  localparam int IDLE         = 0;
  localparam int RUNNING      = 1;
  localparam int COMPLETE     = 2;
  localparam int TIMED_OUT    = 3;
  localparam int ORDER_FAILED = 4;

  int  outcome = IDLE;
  int  streams = 0;           // rises of fuse_req since time 0
  int  beat = 0;              // next beat to offer
  int  beats_taken = 0;
  int  idle_cycles = 0;       // cycles with fuse_req high and no beat since the last one
  int  gap = 0;
  int  bad_taken_cycle = -1;
  int  cycle = 0;
  int  last_beat_cycle = 0;
  bit  req_seen = 1'b0;
  bit  ended = 1'b0;          // the phase ended since the last reset
  bit  valid_q = 1'b0;
  logic [31:0] data_q = '0;
  logic [31:0] junk = '0;
  logic [31:0] noise = 32'h1234_5679;

  initial begin
    for (int i = 0; i < 96; i++) fused[i] = '0;
  end

  assign fuse_valid = (junk_while_idle && fuse_req !== 1'b1) ? 1'b1 : valid_q;
  assign fuse_data  = (junk_while_idle && fuse_req !== 1'b1) ? junk : data_q;

  task automatic complain(input string text);
    errors++;
    $display("ERROR %0.3f ns fuse controller: %s", $realtime, text);
  endtask

  function automatic logic [31:0] next_noise();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return noise;
  endfunction

  task automatic load(input string path);
    logic [63:0] lines [0:95];
    for (int i = 0; i < 96; i++) lines[i] = '0;
    $readmemh(path, lines);
    for (int i = 0; i < 96; i++) fused[i] = lines[i];
  endtask

  // Bits 23:14 of a second half are ignored by the engine, so they carry noise.
  function automatic logic [31:0] beat_word(input int index);
    int          instance_number;
    logic [63:0] word;
    logic [31:0] noise_bits;
    instance_number = index / 2;
    word = fused[instance_number];
    noise_bits = next_noise();
    if (index % 2 == 0)
      return {7'(instance_number), 1'b0, word[23:0]};
    return {7'(instance_number), 1'b1, noise_bits[9:0], word[37:24]};
  endfunction

  // LINK
  always @(posedge clk) begin
    bit taken;
    cycle++;
    junk <= next_noise();
    if (!checking || rst_n !== 1'b1) begin
      if (rst_n !== 1'b1) begin
        ended = 1'b0;
        if (outcome == RUNNING) outcome = IDLE;
      end
      req_seen = 1'b0;
      valid_q <= 1'b0;
    end else begin
      if (fuse_ready !== fuse_req)
        complain($sformatf("fuse_ready %b differs from fuse_req %b", fuse_ready, fuse_req));
      taken = fuse_req === 1'b1 && fuse_ready === 1'b1 && valid_q;

      // a rise restarts the stream
      if (fuse_req === 1'b1 && !req_seen) begin
        if (ended)
          complain("fuse_req rose again after the fuse phase ended, without a reset");
        outcome = RUNNING;
        streams++;
        beat = 0;
        beats_taken = 0;
        idle_cycles = 0;
        gap = 0;
        bad_taken_cycle = -1;
        taken = 1'b0;
      end

      if (taken) begin
        if (beat == bad_beat) bad_taken_cycle = cycle;
        beat++;
        beats_taken++;
        idle_cycles = 0;
        last_beat_cycle = cycle;
      end else if (fuse_req === 1'b1) begin
        idle_cycles++;
      end

      // the fall of fuse_req ends the phase
      if (fuse_req !== 1'b1 && req_seen) begin
        ended = 1'b1;
        if (beats_taken == BEATS) begin
          outcome = COMPLETE;
          if (cycle - last_beat_cycle != 1)
            complain($sformatf("fuse_req fell %0d cycles after the last beat", cycle - last_beat_cycle));
        end else if (bad_taken_cycle >= 0) begin
          outcome = ORDER_FAILED;
          if (cycle - bad_taken_cycle != 1)
            complain($sformatf("fuse_req fell %0d cycles after the beat out of order", cycle - bad_taken_cycle));
        end else if (idle_cycles == TIMEOUT) begin
          outcome = TIMED_OUT;
        end else begin
          complain($sformatf("fuse_req fell after %0d beats and %0d idle cycles, with no cause",
                             beats_taken, idle_cycles));
          outcome = ORDER_FAILED;
        end
      end
      if (fuse_req === 1'b1) begin
        if (idle_cycles > TIMEOUT)
          complain($sformatf("no timeout after %0d cycles without a beat", idle_cycles));
        if (beats_taken == BEATS && cycle > last_beat_cycle)
          complain("fuse_req still high after the 192nd beat");
        if (bad_taken_cycle >= 0 && cycle > bad_taken_cycle)
          complain("the beat out of order did not end the fuse phase");
        if (beats_taken > BEATS)
          complain("more than 192 beats taken");
      end
      req_seen = fuse_req === 1'b1;

      // next beat
      valid_q <= 1'b0;
      if (fuse_req === 1'b1 && beat < BEATS && !(stall_after >= 0 && beats_taken >= stall_after)) begin
        if (gap > 0) begin
          gap--;
        end else if (int'(next_noise() % 100) < long_gap_percent) begin
          gap = 1 + int'(next_noise() % long_gap_max);
        end else if (int'(next_noise() % 100) >= gap_percent) begin
          valid_q <= 1'b1;
          data_q <= beat_word(beat == bad_beat ? beat + 1 : beat);
        end
      end
    end
  end

endmodule
