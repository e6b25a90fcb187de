set mbisr_mode func
set constraints [file dirname [file normalize [info script]]]

# The 100 MHz grade: the core clock and every crossing bound at 10.0 ns.
set func_period 10.0
source [file join $constraints clocks.tcl]

# The chip ties test_mode and scan_en low in functional operation.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# scan_in is read only while scan_en is 1, so its value is free here and it is held at 0.
set_case_analysis 0 [get_ports {scan_in[*]}]

# The final chip floorplan's port budgets, those of revision B.
source [file join $constraints .. eco constraints ports_revb.tcl]
source [file join $constraints crossings.tcl]
source [file join $constraints derates.tcl]

# CHAIN ENDS
# scan_out is not read in functional operation, but each chain end stays timed on its own clock, with the budget of the repair chains beside it on the west edge.
set chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 5.6 $chain_ends
set_output_delay {*}$core -min 0.0 $chain_ends
set_output_delay {*}$ring -max 5.6 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]
