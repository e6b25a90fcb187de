--timescale 1ns/1ps
--top mbisr_tb
-DFUNCTIONAL
-DUNIT_DELAY=
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/mbisr_pkg.sv
rtl/mbisr_clock_gate.sv
rtl/mbisr_sync.sv
rtl/mbisr_reset_sync.sv
rtl/mbisr_fail_buffer.sv
rtl/mbisr_image_bank.sv
rtl/mbisr_march_seq.sv
rtl/mbisr_port_engine.sv
rtl/mbisr_analyzer.sv
rtl/mbisr_merger.sv
rtl/mbisr_chain_loader.sv
rtl/mbisr_ring_slave.sv
rtl/mbisr.sv
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
tb/hub_model.sv
tb/fuse_model.sv
tb/chain_receiver.sv
tb/ring_master.sv
tb/mbisr_tb.sv
