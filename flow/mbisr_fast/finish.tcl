source [file join [file dirname [info script]] setup.tcl]

read_db $results/5_eco.odb

# FILL
set fillers {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
check_macros_legal

# RECORDS
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
}
set die [[ord::get_db_block] getDieArea]
set handle [open $reports/6_final.txt w]
puts $handle [format "utilization_pct %.2f" [placed_utilization]]
puts $handle [format "cells %d" [cell_count]]
puts $handle [format "macro_area_um2 %.1f" [instance_area macro]]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "die_area_um2 %.1f" [expr {[to_um [$die dx]] * [to_um [$die dy]]}]]
close $handle

write_db $results/6_final.odb
write_def $results/6_final.def
# Fill and tap cells have no signal pins and stay out of the netlist.
write_verilog -remove_cells [concat $fillers sky130_fd_sc_hd__tapvpwrvgnd_1] $results/6_final.v
