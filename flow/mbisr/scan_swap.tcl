source [file join [file dirname [info script]] setup.tcl]

read_db $results/1_floorplan.odb

# SCAN SWAP
set swapped [swap_to_scan [port_net scan_en]]
puts "scan swap: $swapped flops"
global_connect

set left {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[is_plain_flop [[$inst getMaster] getName]]} {
        lappend left [$inst getName]
    }
}
if {[llength $left]} {
    error "flops left without scan: [lrange $left 0 9]"
}

write_db $results/1_scan.odb
