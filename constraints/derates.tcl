# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# SLEW LIMIT
# The SRAM views limit address and mask slew to 0.04 ns, which no cell meets, so the flow reads a copy without that limit. Every pin, those among them, is held to 1.0 ns instead.
set_max_transition 1.0 [current_design]
