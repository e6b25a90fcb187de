// Top level of the MBISR engine: four test ports, the fuse link, the repair chains and the register ring.
module mbisr
  import mbisr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  output logic        tp0_we,
  output logic        tp0_re,
  output logic [21:0] tp0_sel,
  output logic [71:0] tp0_wdata,
  input  logic [71:0] tp0_rdata,
  output logic        tp1_we,
  output logic        tp1_re,
  output logic [21:0] tp1_sel,
  output logic [71:0] tp1_wdata,
  input  logic [71:0] tp1_rdata,
  output logic        tp2_we,
  output logic        tp2_re,
  output logic [21:0] tp2_sel,
  output logic [71:0] tp2_wdata,
  input  logic [71:0] tp2_rdata,
  output logic        tp3_we,
  output logic        tp3_re,
  output logic [21:0] tp3_sel,
  output logic [71:0] tp3_wdata,
  input  logic [71:0] tp3_rdata,

  output logic        fuse_req,
  input  logic        fuse_valid,
  input  logic [31:0] fuse_data,
  output logic        fuse_ready,

  output logic [3:0]  rc_data,
  output logic        rc_shift,
  output logic        rc_update,
  output logic        rc_done,
  output logic        rc_fail,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [1:0]  ring_in_resp,
  input  logic [5:0]  ring_in_node,
  input  logic [9:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [1:0]  ring_out_resp,
  output logic [5:0]  ring_out_node,
  output logic [9:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */  // the chains are stitched after placement
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // RESETS

  logic core_rst_n;
  logic ring_rst_sync_n;

  mbisr_reset_sync u_core_rst (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  mbisr_reset_sync u_ring_rst (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // NETS BETWEEN UNITS

  // Configuration and run control
  logic [3:0]       cfg_rd_latency;
  logic [3:0]       cfg_backgrounds;
  logic [23:0]      cfg_slot_mask;
  logic [14:0]      cfg_addr_limit;
  logic [255:0]     cfg_elements;
  logic             restart_req;
  march_op_t        op;
  logic [3:0]       run_rd_latency;
  logic [23:0]      run_slot_mask;
  logic             run_clear;
  logic             copy_start;
  logic             chain_clear_start;
  logic             chain_load_start;
  logic             chain_done;
  phase_t           phase;
  logic             restart_pending;
  logic [7:0]       run_count;

  // Port engines, fail buffers and analyzers
  logic [3:0]       near_full;
  logic [3:0]       fb_wr_en;
  logic [3:0][8:0]  fb_wr_addr;
  logic [3:0][31:0] fb_wr_data;
  logic [3:0]       fb_rd_en;
  logic [3:0][8:0]  fb_rd_addr;
  logic [3:0][31:0] fb_rd_data;
  logic [3:0][9:0]  wr_ptr;
  logic [3:0][9:0]  rd_ptr;

  // Analyzers and merger
  logic [3:0]       seed_req;
  logic [3:0][6:0]  seed_inst;
  logic [3:0]       seed_valid;
  spare_set_t       seed_spares;
  logic [3:0]       result_req;
  logic [3:0][6:0]  result_inst;
  spare_set_t [3:0] result_spares;
  logic [3:0]       result_unrepairable;
  logic [3:0]       result_ack;

  // Merger, image banks and loader
  logic             fuse_done;
  logic             fuse_failed;
  logic             image_done;
  logic             run_fail;
  logic             image_fail;
  logic [6:0]       repaired_count;
  logic [6:0]       failed_count;
  logic             load_rd_en;
  logic [6:0]       load_inst;
  logic [63:0]      load_word;
  logic             bank0_wr_en;
  logic [7:0]       bank0_wr_addr;
  logic [31:0]      bank0_wr_data;
  logic             bank0_rd_en;
  logic [7:0]       bank0_rd_addr;
  logic [31:0]      bank0_rd_data;
  logic             bank1_wr_en;
  logic [7:0]       bank1_wr_addr;
  logic [31:0]      bank1_wr_data;
  logic             bank1_rd_en;
  logic [7:0]       bank1_rd_addr;
  logic [31:0]      bank1_rd_data;

  // MARCH SEQUENCER

  mbisr_march_seq u_seq (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_rd_latency    (cfg_rd_latency),
    .cfg_backgrounds   (cfg_backgrounds),
    .cfg_slot_mask     (cfg_slot_mask),
    .cfg_addr_limit    (cfg_addr_limit),
    .cfg_elements      (cfg_elements),
    .restart_req       (restart_req),
    .fuse_done         (fuse_done),
    .near_full         (near_full),
    .image_done        (image_done),
    .chain_done        (chain_done),
    .op                (op),
    .run_rd_latency    (run_rd_latency),
    .run_slot_mask     (run_slot_mask),
    .run_clear         (run_clear),
    .copy_start        (copy_start),
    .chain_clear_start (chain_clear_start),
    .chain_load_start  (chain_load_start),
    .phase             (phase),
    .restart_pending   (restart_pending),
    .run_count         (run_count)
  );

  // PORT ENGINES

  mbisr_port_engine #(.PORT(0)) u_port0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .op         (op),
    .rd_latency (run_rd_latency),
    .run_clear  (run_clear),
    .tp_rdata   (tp0_rdata),
    .rd_ptr     (rd_ptr[0]),
    .tp_we      (tp0_we),
    .tp_re      (tp0_re),
    .tp_sel     (tp0_sel),
    .tp_wdata   (tp0_wdata),
    .fb_wr_en   (fb_wr_en[0]),
    .fb_wr_addr (fb_wr_addr[0]),
    .fb_wr_data (fb_wr_data[0]),
    .wr_ptr     (wr_ptr[0]),
    .near_full  (near_full[0])
  );

  mbisr_port_engine #(.PORT(1)) u_port1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .op         (op),
    .rd_latency (run_rd_latency),
    .run_clear  (run_clear),
    .tp_rdata   (tp1_rdata),
    .rd_ptr     (rd_ptr[1]),
    .tp_we      (tp1_we),
    .tp_re      (tp1_re),
    .tp_sel     (tp1_sel),
    .tp_wdata   (tp1_wdata),
    .fb_wr_en   (fb_wr_en[1]),
    .fb_wr_addr (fb_wr_addr[1]),
    .fb_wr_data (fb_wr_data[1]),
    .wr_ptr     (wr_ptr[1]),
    .near_full  (near_full[1])
  );

  mbisr_port_engine #(.PORT(2)) u_port2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .op         (op),
    .rd_latency (run_rd_latency),
    .run_clear  (run_clear),
    .tp_rdata   (tp2_rdata),
    .rd_ptr     (rd_ptr[2]),
    .tp_we      (tp2_we),
    .tp_re      (tp2_re),
    .tp_sel     (tp2_sel),
    .tp_wdata   (tp2_wdata),
    .fb_wr_en   (fb_wr_en[2]),
    .fb_wr_addr (fb_wr_addr[2]),
    .fb_wr_data (fb_wr_data[2]),
    .wr_ptr     (wr_ptr[2]),
    .near_full  (near_full[2])
  );

  mbisr_port_engine #(.PORT(3)) u_port3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .op         (op),
    .rd_latency (run_rd_latency),
    .run_clear  (run_clear),
    .tp_rdata   (tp3_rdata),
    .rd_ptr     (rd_ptr[3]),
    .tp_we      (tp3_we),
    .tp_re      (tp3_re),
    .tp_sel     (tp3_sel),
    .tp_wdata   (tp3_wdata),
    .fb_wr_en   (fb_wr_en[3]),
    .fb_wr_addr (fb_wr_addr[3]),
    .fb_wr_data (fb_wr_data[3]),
    .wr_ptr     (wr_ptr[3]),
    .near_full  (near_full[3])
  );

  // FAIL BUFFERS

  mbisr_fail_buffer u_fbuf0 (
    .clk     (clk),
    .wr_en   (fb_wr_en[0]),
    .wr_addr (fb_wr_addr[0]),
    .wr_data (fb_wr_data[0]),
    .rd_en   (fb_rd_en[0]),
    .rd_addr (fb_rd_addr[0]),
    .rd_data (fb_rd_data[0])
  );

  mbisr_fail_buffer u_fbuf1 (
    .clk     (clk),
    .wr_en   (fb_wr_en[1]),
    .wr_addr (fb_wr_addr[1]),
    .wr_data (fb_wr_data[1]),
    .rd_en   (fb_rd_en[1]),
    .rd_addr (fb_rd_addr[1]),
    .rd_data (fb_rd_data[1])
  );

  mbisr_fail_buffer u_fbuf2 (
    .clk     (clk),
    .wr_en   (fb_wr_en[2]),
    .wr_addr (fb_wr_addr[2]),
    .wr_data (fb_wr_data[2]),
    .rd_en   (fb_rd_en[2]),
    .rd_addr (fb_rd_addr[2]),
    .rd_data (fb_rd_data[2])
  );

  mbisr_fail_buffer u_fbuf3 (
    .clk     (clk),
    .wr_en   (fb_wr_en[3]),
    .wr_addr (fb_wr_addr[3]),
    .wr_data (fb_wr_data[3]),
    .rd_en   (fb_rd_en[3]),
    .rd_addr (fb_rd_addr[3]),
    .rd_data (fb_rd_data[3])
  );

  // REDUNDANCY ANALYZERS

  // busy stays open: run control waits on the merger's image_done instead.
  /* verilator lint_off PINCONNECTEMPTY */

  mbisr_analyzer #(.PORT(0)) u_ana0 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .run_clear           (run_clear),
    .fb_rd_en            (fb_rd_en[0]),
    .fb_rd_addr          (fb_rd_addr[0]),
    .fb_rd_data          (fb_rd_data[0]),
    .wr_ptr              (wr_ptr[0]),
    .rd_ptr              (rd_ptr[0]),
    .seed_req            (seed_req[0]),
    .seed_inst           (seed_inst[0]),
    .seed_valid          (seed_valid[0]),
    .seed_spares         (seed_spares),
    .result_req          (result_req[0]),
    .result_inst         (result_inst[0]),
    .result_spares       (result_spares[0]),
    .result_unrepairable (result_unrepairable[0]),
    .result_ack          (result_ack[0]),
    .busy                ()
  );

  mbisr_analyzer #(.PORT(1)) u_ana1 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .run_clear           (run_clear),
    .fb_rd_en            (fb_rd_en[1]),
    .fb_rd_addr          (fb_rd_addr[1]),
    .fb_rd_data          (fb_rd_data[1]),
    .wr_ptr              (wr_ptr[1]),
    .rd_ptr              (rd_ptr[1]),
    .seed_req            (seed_req[1]),
    .seed_inst           (seed_inst[1]),
    .seed_valid          (seed_valid[1]),
    .seed_spares         (seed_spares),
    .result_req          (result_req[1]),
    .result_inst         (result_inst[1]),
    .result_spares       (result_spares[1]),
    .result_unrepairable (result_unrepairable[1]),
    .result_ack          (result_ack[1]),
    .busy                ()
  );

  mbisr_analyzer #(.PORT(2)) u_ana2 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .run_clear           (run_clear),
    .fb_rd_en            (fb_rd_en[2]),
    .fb_rd_addr          (fb_rd_addr[2]),
    .fb_rd_data          (fb_rd_data[2]),
    .wr_ptr              (wr_ptr[2]),
    .rd_ptr              (rd_ptr[2]),
    .seed_req            (seed_req[2]),
    .seed_inst           (seed_inst[2]),
    .seed_valid          (seed_valid[2]),
    .seed_spares         (seed_spares),
    .result_req          (result_req[2]),
    .result_inst         (result_inst[2]),
    .result_spares       (result_spares[2]),
    .result_unrepairable (result_unrepairable[2]),
    .result_ack          (result_ack[2]),
    .busy                ()
  );

  mbisr_analyzer #(.PORT(3)) u_ana3 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .run_clear           (run_clear),
    .fb_rd_en            (fb_rd_en[3]),
    .fb_rd_addr          (fb_rd_addr[3]),
    .fb_rd_data          (fb_rd_data[3]),
    .wr_ptr              (wr_ptr[3]),
    .rd_ptr              (rd_ptr[3]),
    .seed_req            (seed_req[3]),
    .seed_inst           (seed_inst[3]),
    .seed_valid          (seed_valid[3]),
    .seed_spares         (seed_spares),
    .result_req          (result_req[3]),
    .result_inst         (result_inst[3]),
    .result_spares       (result_spares[3]),
    .result_unrepairable (result_unrepairable[3]),
    .result_ack          (result_ack[3]),
    .busy                ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // REPAIR MERGER AND IMAGE BANKS

  mbisr_merger u_merge (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .run_clear           (run_clear),
    .fuse_valid          (fuse_valid),
    .fuse_data           (fuse_data),
    .fuse_req            (fuse_req),
    .fuse_ready          (fuse_ready),
    .fuse_done           (fuse_done),
    .fuse_failed         (fuse_failed),
    .copy_start          (copy_start),
    .run_slot_mask       (run_slot_mask),
    .image_done          (image_done),
    .run_fail            (run_fail),
    .repaired_count      (repaired_count),
    .failed_count        (failed_count),
    .seed_req            (seed_req),
    .seed_inst           (seed_inst),
    .seed_valid          (seed_valid),
    .seed_spares         (seed_spares),
    .result_req          (result_req),
    .result_inst         (result_inst),
    .result_spares       (result_spares),
    .result_unrepairable (result_unrepairable),
    .result_ack          (result_ack),
    .load_rd_en          (load_rd_en),
    .load_inst           (load_inst),
    .load_word           (load_word),
    .bank0_wr_en         (bank0_wr_en),
    .bank0_wr_addr       (bank0_wr_addr),
    .bank0_wr_data       (bank0_wr_data),
    .bank0_rd_en         (bank0_rd_en),
    .bank0_rd_addr       (bank0_rd_addr),
    .bank0_rd_data       (bank0_rd_data),
    .bank1_wr_en         (bank1_wr_en),
    .bank1_wr_addr       (bank1_wr_addr),
    .bank1_wr_data       (bank1_wr_data),
    .bank1_rd_en         (bank1_rd_en),
    .bank1_rd_addr       (bank1_rd_addr),
    .bank1_rd_data       (bank1_rd_data)
  );

  mbisr_image_bank u_bank0 (
    .clk     (clk),
    .wr_en   (bank0_wr_en),
    .wr_addr (bank0_wr_addr),
    .wr_data (bank0_wr_data),
    .rd_en   (bank0_rd_en),
    .rd_addr (bank0_rd_addr),
    .rd_data (bank0_rd_data)
  );

  mbisr_image_bank u_bank1 (
    .clk     (clk),
    .wr_en   (bank1_wr_en),
    .wr_addr (bank1_wr_addr),
    .wr_data (bank1_wr_data),
    .rd_en   (bank1_rd_en),
    .rd_addr (bank1_rd_addr),
    .rd_data (bank1_rd_data)
  );

  // REPAIR-CHAIN LOADER

  assign image_fail = run_fail || fuse_failed;

  mbisr_chain_loader u_load (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .run_clear   (run_clear),
    .clear_start (chain_clear_start),
    .load_start  (chain_load_start),
    .image_fail  (image_fail),
    .load_word   (load_word),
    .load_rd_en  (load_rd_en),
    .load_inst   (load_inst),
    .rc_data     (rc_data),
    .rc_shift    (rc_shift),
    .rc_update   (rc_update),
    .rc_done     (rc_done),
    .rc_fail     (rc_fail),
    .chain_done  (chain_done)
  );

  // REGISTER RING SLAVE

  mbisr_ring_slave u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_resp    (ring_in_resp),
    .ring_in_node    (ring_in_node),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .scan_en         (scan_en),
    .phase           (phase),
    .fuse_failed     (fuse_failed),
    .rc_done         (rc_done),
    .rc_fail         (rc_fail),
    .restart_pending (restart_pending),
    .run_count       (run_count),
    .repaired_count  (repaired_count),
    .failed_count    (failed_count),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_resp   (ring_out_resp),
    .ring_out_node   (ring_out_node),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .cfg_rd_latency  (cfg_rd_latency),
    .cfg_backgrounds (cfg_backgrounds),
    .cfg_slot_mask   (cfg_slot_mask),
    .cfg_addr_limit  (cfg_addr_limit),
    .cfg_elements    (cfg_elements),
    .restart_req     (restart_req)
  );

  // SCAN

  assign scan_out = '0;

endmodule
