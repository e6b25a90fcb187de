source [file join [file dirname [info script]] setup.tcl]

read_db $results/2_1_stitch.odb
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# PORT REGISTER BAND
# Registers of the south pins in the lowest rows over their pins, each read-data register with the
# compare register that it feeds. The fuse link's registers land at the east end with their pins.
set band {}
set taken [dict create]
set die_y0 [[$block getDieArea] yMin]
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] > $die_y0 || [$bterm getSigType] in {POWER GROUND}} {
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
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# LEGALIZATION
# conb_1 keeps a free site on either side, against npc.2.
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
