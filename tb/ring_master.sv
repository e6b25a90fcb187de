// Register ring master: sends frames into the node and checks every frame that comes out.
module ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        checking,
  output logic        ring_in_valid,
  output logic        ring_in_write,
  output logic [1:0]  ring_in_resp,
  output logic [5:0]  ring_in_node,
  output logic [9:0]  ring_in_addr,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic        ring_out_write,
  input  logic [1:0]  ring_out_resp,
  input  logic [5:0]  ring_out_node,
  input  logic [9:0]  ring_out_addr,
  input  logic [31:0] ring_out_data
);

  localparam logic [5:0] NODE  = 6'd17;
  localparam logic [1:0] REQUEST = 2'd0;
  localparam logic [1:0] OK    = 2'd1;
  localparam logic [1:0] RETRY = 2'd2;
  localparam logic [1:0] ERROR = 2'd3;
  localparam int POLL_LIMIT = 200;
  localparam int DROP_LIMIT = 6;

  // Frame bits: valid 51, write 50, resp 49:48, node 47:42, addr 41:32, data 31:0.
  typedef logic [51:0] frame_t;

  int errors = 0;
  int frames_checked = 0;
  int foreign_checked = 0;
  int dropped = 0;
  bit foreign = 1'b0;          // fill idle cycles with frames for other nodes

  // SCHEDULE
  frame_t next_frame = '0;
  bit     next_pending = 1'b0;
  int     next_tag = 0;
  int     tag_count = 0;
  frame_t driven = '0;         // on ring_in during this cycle
  int     driven_tag = 0;
  frame_t sampled = '0;        // taken by the node at the last edge
  int     sampled_tag = 0;
  bit     sampled_in_reset = 1'b0;
  bit     sampled_near_reset = 1'b0;
  frame_t answer = '0;
  int     answer_tag = 0;
  int     edges_since_reset = 100;
  longint unsigned edges = 0;
  longint unsigned sent_edge = 0;   // edge at which the last tagged frame was taken
  realtime sent_time = 0.0;
  realtime first_time = 0.0;        // time at which the node took the last access's first answered frame
  int      first_drops = 0;         // frames of the last access dropped before that one
  logic [31:0] noise = 32'h2545_F491;

  initial begin
    {ring_in_valid, ring_in_write, ring_in_resp, ring_in_node, ring_in_addr, ring_in_data} = '0;
  end

  task automatic complain(input string text);
    errors++;
    $display("ERROR %0.3f ns ring master: %s", $realtime, text);
  endtask

  function automatic logic [31:0] next_noise();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return noise;
  endfunction

  function automatic frame_t request(input logic write, input logic [9:0] addr, input logic [31:0] data);
    return {1'b1, write, REQUEST, NODE, addr, data};
  endfunction

  function automatic bit is_request(input frame_t frame);
    return frame[51] && frame[49:48] == REQUEST && frame[47:42] == NODE;
  endfunction

  function automatic string describe(input frame_t frame);
    return $sformatf("{valid %b write %b resp %0d node %0d addr 0x%03h data 0x%08h}",
                     frame[51], frame[50], frame[49:48], frame[47:42], frame[41:32], frame[31:0]);
  endfunction

  // Foreign frames: requests to other nodes, answers passing back, and idle
  // frames with noise in their fields, all of which must pass unchanged.
  function automatic frame_t foreign_frame();
    frame_t frame;
    logic [31:0] a;
    logic [31:0] b;
    a = next_noise();
    b = next_noise();
    frame = {a[19:0], b};
    if (is_request(frame)) frame[47:42] = 6'd18;
    return frame;
  endfunction

  // CHECK AND DRIVE
  always @(posedge ring_clk) begin
    frame_t out;
    out = {ring_out_valid, ring_out_write, ring_out_resp, ring_out_node, ring_out_addr, ring_out_data};
    edges++;

    if (checking) begin
      if (ring_rst_n !== 1'b1) begin
        if (out[51] !== 1'b0)
          complain($sformatf("ring_out_valid high during the ring reset: %s", describe(out)));
      end else if (sampled_in_reset) begin
        if (out[51] !== 1'b0)
          complain($sformatf("frame taken during the ring reset came out: %s", describe(out)));
      end else if (sampled_near_reset && out[51] !== 1'b1) begin
        dropped++;
      end else if (is_request(sampled)) begin
        frames_checked++;
        if (out[51] !== 1'b1 || out[50] !== sampled[50] || out[47:42] !== NODE
            || out[41:32] !== sampled[41:32] || out[49:48] === REQUEST || $isunknown(out[49:48]))
          complain($sformatf("answer %s to request %s", describe(out), describe(sampled)));
        else if (out[49:48] == OK && sampled[50] && out[31:0] !== sampled[31:0])
          complain($sformatf("write answered OK with data 0x%08h instead of its own 0x%08h",
                             out[31:0], sampled[31:0]));
      end else begin
        foreign_checked++;
        if (out !== sampled)
          complain($sformatf("frame %s came out as %s", describe(sampled), describe(out)));
      end
    end
    if (sampled_tag != 0) begin
      answer = out;
      answer_tag = sampled_tag;
    end

    // the node takes the driven frame at this edge
    sampled = driven;
    sampled_tag = driven_tag;
    sampled_in_reset = ring_rst_n !== 1'b1;
    sampled_near_reset = edges_since_reset < 3;
    if (driven_tag != 0) begin
      sent_edge = edges;
      sent_time = $realtime;
    end
    if (ring_rst_n !== 1'b1)
      edges_since_reset = 0;
    else if (edges_since_reset < 100)
      edges_since_reset++;

    if (next_pending) begin
      driven = next_frame;
      driven_tag = next_tag;
      next_pending = 1'b0;
    end else begin
      driven = foreign ? foreign_frame() : '0;
      driven_tag = 0;
    end
    {ring_in_valid, ring_in_write, ring_in_resp, ring_in_node, ring_in_addr, ring_in_data} <= driven;
  end

  // FRAMES
  // The frame is driven after the next edge, taken by the node at the one
  // after it, and its answer is seen at the edge after that.
  task automatic send(input frame_t frame, output frame_t reply);
    int tag;
    tag_count++;
    tag = tag_count;
    next_frame = frame;
    next_tag = tag;
    next_pending = 1'b1;
    wait (answer_tag == tag);
    reply = answer;
  endtask

  // Queue a frame without waiting for its answer.
  task automatic post(input frame_t frame);
    tag_count++;
    next_frame = frame;
    next_tag = tag_count;
    next_pending = 1'b1;
    wait (next_pending == 1'b0);
  endtask

  // One access, repeated while it is answered with retry or dropped.
  task automatic access(input logic write, input logic [9:0] addr, input logic [31:0] data,
                        output logic [1:0] resp, output logic [31:0] value,
                        output logic [1:0] first_resp, output int polls);
    frame_t reply;
    int     drops;
    drops = 0;
    polls = 0;
    first_resp = REQUEST;
    forever begin
      send(request(write, addr, data), reply);
      if (reply[51] !== 1'b1) begin
        drops++;
        if (drops > DROP_LIMIT) begin
          complain($sformatf("access to 0x%03h dropped %0d times", addr, drops));
          resp = ERROR;
          value = '0;
          return;
        end
        continue;
      end
      polls++;
      if (polls == 1) begin
        first_resp = reply[49:48];
        first_time = sent_time;
        first_drops = drops;
      end
      if (reply[49:48] != RETRY) begin
        resp = reply[49:48];
        value = reply[31:0];
        return;
      end
      if (polls >= POLL_LIMIT) begin
        complain($sformatf("access %s to 0x%03h still answered retry after %0d frames",
                           write ? "write" : "read", addr, polls));
        resp = ERROR;
        value = '0;
        return;
      end
    end
  endtask

endmodule
