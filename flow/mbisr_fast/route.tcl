source [file join [file dirname [info script]] setup.tcl]

read_db $results/3_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set_extraction_rules_file $rc_rules/rules.openrcx.sky130A.max.calibre
set_kit_via_resistances

# SRAM ANTENNA AREAS
# The run-time SRAM LEFs give every input a gate area, so the antenna check sees the nets into them.
foreach lef [lsort [glob $sram_views/sky130_sram_*.lef]] {
    puts "antenna areas: [read_antenna_gate_areas $lef] pins from [file tail $lef]"
}

# CLOCK LAYERS
pnr_net_layers $clock_layers [clock_tree_inner_nets]

# The reset trees' upper nets span up to 2 mm, so they take the clock's layers too.
set reset_inner_nets {}
foreach inst [instances_matching {^reset_tree_[0-9]+p?_(node[0-9]+|top)_[0-9]+$}] {
    lappend reset_inner_nets [[[output_term $inst] getNet] getName]
}
pnr_net_layers $clock_layers $reset_inner_nets
puts "reset tree nets on $clock_layers: [llength $reset_inner_nets]"

# GLOBAL ROUTE
set route_adjustments {met1 0.2 met2 0.1 met3 0.0 met4 0.0}
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable route_log {global_route -allow_congestion -verbose -congestion_iterations 300 -critical_nets_percentage 0 \
                             -congestion_report_file $reports/4_groute_congestion.rpt}
set overflow [route_overflow $route_log]
estimate_parasitics -global_routing
report_stage 4_groute [list overflow $overflow]
# Detailed routing only from a global route without overflow and with setup nearly met.
set setup_floor -0.1
if {$overflow > 0} {
    error "global route leaves $overflow tracks of overflow"
}
if {[worst_slack -max -corner slow] < $setup_floor} {
    error [format "setup slack %.3f ns at global route, under %.2f ns" [worst_slack -max -corner slow] $setup_floor]
}

# ANTENNAS
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1

# CLOCK BALANCE ON EXTRACTED WIRES
set extracted [list extract_parasitics -ext_model_file $rc_rules/rules.openrcx.sky130A.max.calibre -for_timing]
unset_dont_touch [dict keys [clock_tree_cells]]
for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    set changes 0
    foreach clock {clk ring_clk} {
        incr changes [balance_clock_tree [clock_tree_tops $clock] $clock slow $clock_pads $clock_leaf_sizes 1 \
                          $clock_tolerance $extracted $clock_max_slew]
    }
    global_route -end_incremental
    if {$changes == 0} {
        break
    }
    detailed_route -output_drc $reports/5_route_drc.rpt -verbose 0
}
set_dont_touch [dict keys [clock_tree_cells]]

# ROUTED REPAIR
pnr_routed_repair 3 0.1 0.05 $rc_rules/rules.openrcx.sky130A.max.calibre $reports/5_route_drc.rpt

# CHECKS
detailed_route -check_only -output_drc $reports/5_route_drc_check.rpt
set router_violations [route_markers $reports/5_route_drc_check.rpt]
set antenna_violations [check_antennas -report_file $reports/5_route_antennas.rpt]
set wiring_faults [pnr_check_wiring]
check_placement -verbose

# Written ahead of extraction, which drops the router's patches.
write_db $results/5_route.odb
write_def $results/5_route.def

# EXTRACTED TIMING
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rc_rules/rules.openrcx.sky130A.$rules.calibre
    write_spef $results/5_route_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $results/5_route_$corner.spef
}
report_clock_latency -digits 3 > $reports/5_route_latency.txt
report_stage 5_route [concat [list overflow $overflow router_violations $router_violations \
    antenna_violations $antenna_violations wiring_faults $wiring_faults] [routed_figures slow] [routed_figures fast]]

read_constraints $sdc_shift
set handle [open $reports/5_route_shift.txt w]
foreach {key value} [concat [routed_figures slow] [routed_figures fast]] {
    puts $handle "$key $value"
}
close $handle
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $reports/5_route_shift_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/5_route_shift_hold.txt
