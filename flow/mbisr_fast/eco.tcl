source [file join [file dirname [info script]] setup.tcl]

read_db $results/5_route.odb
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set_extraction_rules_file $rc_rules/rules.openrcx.sky130A.max.calibre
set_kit_via_resistances
foreach lef [lsort [glob $sram_views/sky130_sram_*.lef]] {
    read_antenna_gate_areas $lef
}
set block [ord::get_db_block]
set cells_before [cell_count]

# ROUTED TIMING
# Each mode is timed on the extracted wires of both corners: slow rules for setup, fast for hold.
proc extracted_timing {} {
    global results rc_rules
    foreach {corner rules} {slow max fast min} {
        extract_parasitics -ext_model_file $rc_rules/rules.openrcx.sky130A.$rules.calibre
        write_spef $results/5_eco_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $results/5_eco_$corner.spef
    }
}

proc misses {} {
    set setup [worst_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    return [list $setup $hold $limits]
}

set before {}
foreach {mode sdc} [list func $sdc_func shift $sdc_shift] {
    read_constraints $sdc
    extracted_timing
    lappend before $mode [misses]
}
puts "before the ECO: $before"

# REPAIR
# Only where a mode misses or comes within the margins: repairs of the routed design with the route
# redone around each change. The margins cover the difference between this extraction and the
# sign-off's. The clock tree keeps its cells.
set setup_margin 0.1
set hold_margin 0.03
set_dont_touch [dict keys [clock_tree_cells]]
set rounds 0
foreach {mode sdc} [list func $sdc_func shift $sdc_shift] {
    lassign [dict get $before $mode] setup hold limits
    if {$setup < $setup_margin || $hold < $hold_margin || $limits > 0} {
        read_constraints $sdc
        pnr_routed_repair 3 $setup_margin $hold_margin $rc_rules/rules.openrcx.sky130A.max.calibre $reports/5_eco_drc.rpt
        incr rounds
    }
}

# CHECKS
detailed_route -check_only -output_drc $reports/5_eco_drc_check.rpt
set router_violations [route_markers $reports/5_eco_drc_check.rpt]
set antenna_violations [check_antennas -report_file $reports/5_eco_antennas.rpt]
set wiring_faults [pnr_check_wiring]
check_placement -verbose
write_db $results/5_eco.odb
write_def $results/5_eco.def

set after {}
foreach {mode sdc} [list func $sdc_func shift $sdc_shift] {
    read_constraints $sdc
    extracted_timing
    lappend after $mode [misses]
}
puts "after the ECO: $after"

# RECORDS
set handle [open $reports/5_eco.txt w]
foreach {mode figures} $before {
    puts $handle "before_$mode [join $figures { }]"
}
foreach {mode figures} $after {
    puts $handle "after_$mode [join $figures { }]"
}
puts $handle "repaired_modes $rounds"
puts $handle "cells_added [expr {[cell_count] - $cells_before}]"
puts $handle "router_violations $router_violations"
puts $handle "antenna_violations $antenna_violations"
puts $handle "wiring_faults $wiring_faults"
close $handle
