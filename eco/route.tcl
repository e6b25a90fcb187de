source [file join [file dirname [file normalize [info script]]] .. flow mbisr setup.tcl]
source [file join [file dirname [file normalize [info script]]] eco_lib.tcl]

set shift_sdc [file normalize [setting SDC_SHIFT $project/eco/constraints/mbisr_revb_shift.sdc]]
read_db $results/4_eco_edit.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set_extraction_rules_file $rc_rules/rules.openrcx.sky130A.max.calibre
set_kit_via_resistances
foreach lef [lsort [glob $sram_views/sky130_sram_*.lef]] {
    puts "antenna areas: [read_antenna_gate_areas $lef] pins from [file tail $lef]"
}
set clock_cell_names [clock_tree_cells]
set_dont_touch [dict keys $clock_cell_names]
# Scan enable and test mode stay free through the repair, as in the edit.
unset_case_analysis [get_ports {test_mode scan_en}]

# ROUTED REPAIR
# Setup, slew and hold are mended on extracted wires, with the route redone around each change. The
# setup margin is 0.5 ns, since the slack of the long fuse nets moved by over a nanosecond between
# the placement estimate and the extracted wires. The hold margin lies just under zero: with any
# margin the repair pads every endpoint that meets hold
# narrowly, about 570 in this block, which the ECO's cell budget cannot take.
pnr_routed_repair 3 0.5 -0.001 $rc_rules/rules.openrcx.sky130A.max.calibre $reports/5_route_drc.rpt

# CHECKS
detailed_route -check_only -output_drc $reports/5_route_drc_check.rpt
set router_violations [route_markers $reports/5_route_drc_check.rpt]
set antenna_violations [check_antennas -report_file $reports/5_route_antennas.rpt]
set wiring_faults [pnr_check_wiring]
check_placement -verbose

write_db $results/5_route.odb
write_def $results/5_route.def

# TIMING ON EXTRACTED WIRES
# The functional figures hold scan enable and test mode low again.
read_constraints $sdc_func
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rc_rules/rules.openrcx.sky130A.$rules.calibre
    write_spef $results/5_route_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $results/5_route_$corner.spef
}
report_clock_latency -digits 3 > $reports/5_route_latency.txt
report_stage 5_route [concat [list router_violations $router_violations antenna_violations $antenna_violations \
    wiring_faults $wiring_faults] [routed_figures slow] [routed_figures fast]]
# Fuse link paths from the new pins and to them.
report_checks -path_delay max -corner slow -from [get_ports {fuse_valid fuse_data[*]}] -fields {fanout cap slew} \
    -digits 3 > $reports/5_route_fuse_in.txt
report_checks -path_delay max -corner slow -to [get_ports {fuse_req fuse_ready}] -fields {fanout cap slew} \
    -digits 3 > $reports/5_route_fuse_out.txt

# Shift mode on the same wires.
read_constraints $shift_sdc
set handle [open $reports/5_route_shift.txt w]
foreach {key value} [concat [routed_figures slow] [routed_figures fast]] {
    puts $handle "$key $value"
}
close $handle
