source [file join [file dirname [info script]] setup.tcl]

read_db $results/2_1_stitch.odb
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# PORT REGISTER BAND
# Each south port's register sits over its pin in the lowest rows, with the register that a read-data
# register feeds through one gate (the compare stage) beside it. They are fixed for the placer, so the
# hub's pins and these registers stay together through the later steps.
set band {}
set taken [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] > [[[ord::get_db_block] getDieArea] yMin] || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    foreach flop [port_registers [$bterm getName]] {
        set members [list $flop]
        if {[$bterm getIoType] eq "INPUT"} {
            lappend members [next_register $flop]
        }
        foreach member $members {
            if {$member ne "NULL" && ![dict exists $taken [$member getName]]} {
                dict set taken [$member getName] 1
                lappend band [list $member $x]
            }
        }
    }
}
set band_rows [pack_band $band $band_fill]
puts "port register band: [llength $band] registers in $band_rows rows"
detailed_placement
foreach pair $band {
    [lindex $pair 0] setPlacementStatus FIRM
}

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density -skip_initial_place

# DESIGN REPAIR
# The fanout bound also builds the scan enable into a tree.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# LEGALIZATION
# conb_1 beside some cells breaks npc.2, so it keeps a site free on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# CONGESTION
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable route_log {global_route -allow_congestion -verbose -congestion_report_file $reports/2_place_congestion.rpt}
set overflow [route_overflow $route_log]
pnr_routability $reports/2_place_crowded.rpt

# CHECKS
check_macros_legal
check_supplies

# REPORTS
estimate_parasitics -placement
report_stage 2_place [list overflow $overflow]

write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
