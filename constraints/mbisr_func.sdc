set mbisr_mode func
set constraints [file dirname [file normalize [info script]]]

source [file join $constraints clocks.tcl]

# The chip ties test_mode and scan_en low in functional operation.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# scan_in is read only while scan_en is 1, so its value is free here and it is held at 0.
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join $constraints ports.tcl]
source [file join $constraints crossings.tcl]
source [file join $constraints derates.tcl]

# The chain ends carry data only while scan_en is 1, so in this mode nothing outside reads scan_out.
set_false_path -to [get_ports {scan_out[*]}]
