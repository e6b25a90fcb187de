# MBISR engine, 100 MHz speed grade: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 28000                    # planned size, the release 1.1 function at candidate-table depth 12

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"               # met5 belongs to the chip grid

[power]
macro_mw."sky130_sram_2kbyte_1rw1r_32x512_8" = 5.0
macro_mw."sky130_sram_1kbyte_1rw1r_32x256_8" = 5.0

[timing]
max_delay_ns = 10.0              # crossings and asynchronous inputs: one core period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.2]

# PORT BUDGETS
# The final chip floorplan's budgets, which cover the first ones.
[[timing.port]]
name = ["tp*"]
modes = ["func"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.25]

[[timing.port]]
name = ["fuse_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["rc_*"]
modes = ["func"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# THROUGHPUT
[[goal]]
figure = "bench_port_ops_per_cycle"
min = 3.96

# OUTLINE
# Revision A's die and revision B's pins, so the chip can take either grade in the same slot.
[[goal]]
figure = "die_area_um2"
min = 3975000
max = 4015000
