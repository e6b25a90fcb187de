source [file join [file dirname [info script]] setup.tcl]

read_db $results/2_place.odb
set mode [setting MODE func]
read_constraints [setting SDC_[string toupper $mode] $project/constraints/mbisr_$mode.sdc]

set handle [open $reports/unconstrained_$mode.txt w]
foreach endpoint [unconstrained_endpoints] {
    puts $handle $endpoint
}
close $handle
