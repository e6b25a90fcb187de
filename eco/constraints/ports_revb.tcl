# DRIVE AND LOAD
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# TEST PORTS
# Revision B: the hub's registers sit farther from the block in the chip's final floorplan.
set test_inputs [get_ports {tp*_rdata[*]}]
set test_outputs [get_ports {tp*_we tp*_re tp*_sel[*] tp*_wdata[*]}]
set_input_delay {*}$core -max 6.8 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max 6.25 $test_outputs
set_output_delay {*}$core -min 0.0 $test_outputs

# FUSE LINK
set fuse_inputs [get_ports {fuse_valid fuse_data[*]}]
set fuse_outputs [get_ports {fuse_req fuse_ready}]
set_input_delay {*}$core -max 4.4 $fuse_inputs
set_input_delay {*}$core -min 0.0 $fuse_inputs
set_output_delay {*}$core -max 4.4 $fuse_outputs
set_output_delay {*}$core -min 0.0 $fuse_outputs

# REPAIR CHAINS
set chain_outputs [get_ports {rc_data[*] rc_shift rc_update rc_done rc_fail}]
set_output_delay {*}$core -max 5.6 $chain_outputs
set_output_delay {*}$core -min 0.0 $chain_outputs

# REGISTER RING
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$ring -max 16.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 16.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs
