// Register ring node with the core-domain register file behind a request and acknowledge crossing.
module mbisr_ring_slave
  import mbisr_pkg::*;
(
  input  logic         ring_clk,
  /* verilator lint_off SYNCASYNCNET */  // the synchronized reset also qualifies the frame decode
  input  logic         ring_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic [1:0]   ring_in_resp,
  input  logic [5:0]   ring_in_node,
  input  logic [9:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  input  logic         scan_en,

  input  phase_t       phase,
  input  logic         fuse_failed,
  input  logic         rc_done,
  input  logic         rc_fail,
  input  logic         restart_pending,
  input  logic [7:0]   run_count,
  input  logic [6:0]   repaired_count,
  input  logic [6:0]   failed_count,

  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic [1:0]   ring_out_resp,
  output logic [5:0]   ring_out_node,
  output logic [9:0]   ring_out_addr,
  output logic [31:0]  ring_out_data,

  output logic [3:0]   cfg_rd_latency,
  output logic [3:0]   cfg_backgrounds,
  output logic [23:0]  cfg_slot_mask,
  output logic [14:0]  cfg_addr_limit,
  output logic [255:0] cfg_elements,
  output logic         restart_req
);

  // RING SIDE

  logic        request;
  logic        id_access;
  logic        core_access;
  logic        same_access;
  logic        collect;
  logic        fresh;
  logic        start;
  logic        load;

  logic        req;
  logic        releasing;
  logic        held;
  logic        aborted;
  logic        req_next;
  logic        releasing_next;
  logic        held_next;
  logic        aborted_next;
  logic        channel_open;
  logic        ack_sync;
  logic        core_up_sync;

  logic        hold_clk;
  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [31:0] hold_data;

  logic [1:0]  resp_next;
  logic [31:0] data_next;

  logic        ack;
  logic        core_up;
  logic [23:0] result_data;    // no register reads back more than 24 bits
  logic        result_error;

  // Synchronizers into the ring domain
  mbisr_sync u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // The flag synchronizer runs through a ring reset, so the first frame after it sees the true state of the core.
  mbisr_sync u_core_up_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (core_up),
    .sync_out (core_up_sync)
  );

  // Frame decode
  // The ring reset takes part in the decode as data, so a reset in mid-access blocks a holding-register load at once.
  // Its release is synchronous to ring_clk, so the path is timed like any other.
  assign request     = ring_rst_n && ring_in_valid && ring_in_resp == RESP_REQUEST && ring_in_node == RING_NODE;
  assign id_access   = ring_in_addr == REG_ID;
  assign core_access = request && !id_access;
  assign same_access = ring_in_write == hold_write && ring_in_addr == hold_addr && (!ring_in_write || ring_in_data == hold_data);
  assign collect     = core_access && held && same_access;
  assign fresh       = core_access && !req && !releasing && !collect;
  assign start       = fresh && core_up_sync;

  // Channel state
  always_comb begin
    req_next       = req;
    releasing_next = releasing;
    held_next      = held;
    aborted_next   = aborted || !core_up_sync;

    if (req && (ack_sync || !core_up_sync)) begin
      req_next       = 1'b0;
      releasing_next = 1'b1;
    end

    if (releasing && !ack_sync) begin
      releasing_next = 1'b0;
      held_next      = 1'b1;
    end

    if (collect || fresh) begin
      held_next = 1'b0;
    end

    if (start) begin
      req_next     = 1'b1;
      aborted_next = 1'b0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      req       <= 1'b0;
      releasing <= 1'b0;
      held      <= 1'b0;
      aborted   <= 1'b0;
    end else begin
      req       <= req_next;
      releasing <= releasing_next;
      held      <= held_next;
      aborted   <= aborted_next;
    end
  end

  // A copy of the idle state without reset. When the ring reset is asserted it keeps its value, so the
  // load enable below can only fall and the holding registers never take a glitch while the core reads them.
  always_ff @(posedge ring_clk) begin
    channel_open <= !req_next && !releasing_next;
  end

  // Holding registers
  assign load = core_access && channel_open;

  mbisr_clock_gate u_hold_gate (
    .clk         (ring_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= ring_in_write;
    hold_addr  <= ring_in_addr;
    hold_data  <= ring_in_data;
  end

  // Response
  always_comb begin
    resp_next = ring_in_resp;
    data_next = ring_in_data;

    if (request) begin
      if (id_access) begin
        if (ring_in_write) begin
          resp_next = RESP_ERROR;
        end else begin
          resp_next = RESP_OK;
          data_next = RING_ID;
        end
      end else if (collect) begin
        if (aborted || result_error) begin
          resp_next = RESP_ERROR;
        end else begin
          resp_next = RESP_OK;
          if (!ring_in_write) begin
            data_next = {8'd0, result_data};
          end
        end
      end else if (fresh && !core_up_sync) begin
        resp_next = RESP_ERROR;
      end else begin
        resp_next = RESP_RETRY;
      end
    end
  end

  // Frame register
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_resp  <= RESP_REQUEST;
      ring_out_node  <= '0;
      ring_out_addr  <= '0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_write <= ring_in_write;
      ring_out_resp  <= resp_next;
      ring_out_node  <= ring_in_node;
      ring_out_addr  <= ring_in_addr;
      ring_out_data  <= data_next;
    end
  end

  // CORE SIDE

  logic        req_sync;
  logic        core_settled;
  logic        armed;
  logic        perform;
  logic        write_access;
  logic        element_access;
  logic        latency_ok;
  logic [23:0] read_data;
  logic        access_error;
  logic        result_clk;

  logic        write_rd_latency;
  logic        write_backgrounds;
  logic        write_slot_mask;
  logic        write_addr_limit;

  mbisr_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req),
    .sync_out (req_sync)
  );

  // Handshake
  // The request synchronizer shows its reset value for two cycles after release, so the core arms
  // only on a low request seen after that. A request raised before a core reset is never performed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up      <= 1'b0;
      core_settled <= 1'b0;
      armed        <= 1'b0;
      ack          <= 1'b0;
    end else begin
      core_up      <= 1'b1;
      core_settled <= core_up;
      if (core_settled && !req_sync) begin
        armed <= 1'b1;
      end
      if (perform) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  assign perform = armed && req_sync && !ack;

  // Register decode
  assign write_access   = perform && hold_write;
  assign element_access = hold_addr[9:4] == REG_ELEMENT0[9:4];
  assign latency_ok     = hold_data[3:0] >= 4'd2 && hold_data[3:0] <= 4'd8;

  always_comb begin
    read_data    = '0;
    access_error = 1'b0;

    case (hold_addr)
      REG_CONTROL: begin
        read_data = '0;
      end
      REG_STATUS: begin
        read_data[2:0]  = phase;
        read_data[3]    = fuse_failed;
        read_data[4]    = rc_done;
        read_data[5]    = rc_fail;
        read_data[6]    = restart_pending;
        read_data[15:8] = run_count;
        access_error    = hold_write;
      end
      REG_RD_LATENCY: begin
        read_data[3:0] = cfg_rd_latency;
        access_error   = hold_write && !latency_ok;
      end
      REG_BACKGROUNDS: begin
        read_data[3:0] = cfg_backgrounds;
      end
      REG_SLOT_MASK: begin
        read_data[23:0] = cfg_slot_mask;
      end
      REG_ADDR_LIMIT: begin
        read_data[14:0] = cfg_addr_limit;
      end
      REG_RESULT_COUNT: begin
        read_data[6:0]  = repaired_count;
        read_data[14:8] = failed_count;
        access_error    = hold_write;
      end
      default: begin
        if (element_access) begin
          read_data[15:0] = cfg_elements[{hold_addr[3:0], 4'd0} +: 16];
        end else begin
          access_error = 1'b1;
        end
      end
    endcase
  end

  // Result registers
  mbisr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data  <= read_data;
    result_error <= access_error;
  end

  // Restart command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_req <= 1'b0;
    end else begin
      restart_req <= write_access && hold_addr == REG_CONTROL && hold_data[0];
    end
  end

  // Configuration registers
  assign write_rd_latency  = write_access && hold_addr == REG_RD_LATENCY && latency_ok;
  assign write_backgrounds = write_access && hold_addr == REG_BACKGROUNDS;
  assign write_slot_mask   = write_access && hold_addr == REG_SLOT_MASK;
  assign write_addr_limit  = write_access && hold_addr == REG_ADDR_LIMIT;

  // Register enables rather than clock gates: a gated register with an asynchronous reset sees no
  // reset edge in a two-state simulation that starts with the reset already low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rd_latency  <= 4'd4;
      cfg_backgrounds <= 4'hF;
      cfg_slot_mask   <= 24'hFF_FFFF;
      cfg_addr_limit  <= 15'h7FFF;
    end else begin
      if (write_rd_latency) begin
        cfg_rd_latency <= hold_data[3:0];
      end
      if (write_backgrounds) begin
        cfg_backgrounds <= hold_data[3:0];
      end
      if (write_slot_mask) begin
        cfg_slot_mask <= hold_data[23:0];
      end
      if (write_addr_limit) begin
        cfg_addr_limit <= hold_data[14:0];
      end
    end
  end

  // Element table, bits 11:8 not stored
  for (genvar i = 0; i < 16; i++) begin : g_element
    logic       write_element;
    logic [3:0] element_control;
    logic [7:0] element_operations;

    assign write_element = write_access && element_access && hold_addr[3:0] == 4'(i);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        element_control    <= MARCH_C_MINUS[i][15:12];
        element_operations <= MARCH_C_MINUS[i][7:0];
      end else if (write_element) begin
        element_control    <= hold_data[15:12];
        element_operations <= hold_data[7:0];
      end
    end

    assign cfg_elements[16*i +: 16] = {element_control, 4'd0, element_operations};
  end

endmodule
