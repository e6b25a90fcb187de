{
  "top": "mbisr",
  "files": [
    "rtl/mbisr_pkg.sv",
    "rtl/mbisr_clock_gate.sv",
    "rtl/mbisr_sync.sv",
    "rtl/mbisr_reset_sync.sv",
    "rtl/mbisr_fail_buffer.sv",
    "rtl/mbisr_image_bank.sv",
    "rtl/mbisr_march_seq.sv",
    "rtl/mbisr_port_engine.sv",
    "rtl/mbisr_analyzer.sv",
    "rtl/mbisr_merger.sv",
    "rtl/mbisr_chain_loader.sv",
    "rtl/mbisr_ring_slave.sv",
    "rtl/mbisr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mbisr_tb",
    "files": ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
              "tb/hub_model.sv", "tb/fuse_model.sv", "tb/chain_receiver.sv", "tb/ring_master.sv", "tb/mbisr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=repair", "+test=table_full", "+test=reserve", "+test=config", "+test=ring",
                 "+test=fuse", "+test=restart", "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
                 "+test=rand +case=rand1", "+test=rand +case=rand3"]
  },
  "spec": "doc/specification.rst",
  "model": "model/mbisr_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/mbisr_func.sdc"]},
  "goal": {"figure": "bench_port_ops_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
