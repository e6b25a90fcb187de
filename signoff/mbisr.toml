include = "signoff/mbisr.limits.toml"
design = "design.json"

[files]
synth = "build/mbisr/synth/mbisr.v"
def = "build/mbisr/6_final.def"
gds = "build/mbisr/6_final.gds"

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
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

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
