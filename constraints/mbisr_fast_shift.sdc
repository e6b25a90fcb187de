set mbisr_mode shift
set constraints [file dirname [file normalize [info script]]]

# Shift runs both clocks at 50 ns, but the crossings keep the 100 MHz grade's bound of one core period.
set func_period 10.0
source [file join $constraints clocks.tcl]

# Shift holds scan_en and test_mode high, so every clock gate is open and the reset pins act directly.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# The final chip floorplan's port budgets, those of revision B.
source [file join $constraints .. eco constraints ports_revb.tcl]
source [file join $constraints scan.tcl]
source [file join $constraints crossings.tcl]
source [file join $constraints derates.tcl]
