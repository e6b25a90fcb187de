include = ["signoff/mbisr.limits.toml", "signoff/mbisr_power.toml"]
name = "mbisr_a1"
design = "build/designs/mbisr_16a1.json"
# The mutant proofs of the analyzer tables need about twice the default time at this size.
patience = 2

[files]
synth = "build/release_1_6/synth_11/mbisr.v"
def = "build/mbisr_16a1/6_final.def"
gds = "build/mbisr_16a1/6_final.gds"

# ECO START
# Release 1.6 is a functional ECO on this level's routed layout of release 1.5. The patch adds the
# ring channel's keep count and changes the channel's next-state logic, so logic and placement are
# not kept; the ports, pins, outline and clock tree are, but for the four new registers, which join
# an existing leaf of the ring clock.
[frozen]
start = "build/mbisr_a1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_ring.keep_count*"]
reason = "the functional ECO of release 1.6 adds the 4-bit count that keeps a held ring result for its owner; each new register is a sink that joins an existing leaf buffer of the ring clock, whose cell and place stay"

# TOUCHED CELLS
[[goal]]
figure = "cells_touched"
value = "cells_added + cells_resized + cells_moved"
max = 1500

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mbisr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbisr_shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/mbisr/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/mbisr/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# SHIFT-MODE PORT BUDGETS
# The specification gives budgets for the functional mode only. In shift mode
# the functional ports keep their functional delays, and the scan ports get
# 40% of the 50 ns shift period.
[[timing.port]]
name = ["tp*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["fuse_*"]
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["rc_*"]
modes = ["shift"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.6]

# SRAM PINS
[[timing.macro_pin]]
name = ["u_fbuf*.u_sram/addr0*", "u_fbuf*.u_sram/addr1*", "u_fbuf*.u_sram/wmask0*", "u_bank*.u_sram/addr0*", "u_bank*.u_sram/addr1*", "u_bank*.u_sram/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no cell of the kit meets; the constraints hold these pins to the design's slew limit"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through two-flop synchronizers in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the pins drive the resets directly in scan test"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req", "u_ring.ack", "u_ring.core_up"]
reason = "request and acknowledge of the four-phase register channel, and the core-alive flag"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_write", "u_ring.hold_addr", "u_ring.hold_data"]
reason = "holding registers load only while the handshake is idle and are read by the core after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring.result_data", "u_ring.result_error"]
reason = "result registers change only while the core holds the acknowledge, and the ring side reads them after the synchronized acknowledge falls"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after placement"

# POWER
[power]
workload = "test=workload"
