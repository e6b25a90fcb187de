# Antenna gate areas of a LEF's macro pins, put on the masters of the design read from another
# LEF; returns the number of pins.
proc read_antenna_gate_areas {lef} {
    set handle [open $lef]
    set master NULL
    set pin ""
    set count 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line - name]} {
            set master [[ord::get_db] findMaster $name]
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line - pin]} {
        } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line - area] && $master ne "NULL"} {
            set mterm [$master findMTerm $pin]
            if {$mterm eq "NULL"} {
                error "$lef: [$master getName] has no pin $pin"
            }
            [$mterm createDefaultAntennaModel] addGateAreaEntry $area
            incr count
        }
    }
    close $handle
    return $count
}

# Figures of the extracted layout at a corner, for the run table.
proc routed_figures {corner} {
    return [list \
        setup_worst_slack_${corner}_ns [format %.3f [worst_slack -max -corner $corner]] \
        setup_tns_${corner}_ns [format %.3f [total_negative_slack -max -corner $corner]] \
        hold_worst_slack_${corner}_ns [format %.3f [worst_slack -min -corner $corner]] \
        hold_tns_${corner}_ns [format %.3f [total_negative_slack -min -corner $corner]]]
}

# Markers in a report of the router's checker.
proc route_markers {report} {
    set count 0
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $handle
    return $count
}

# Cut resistances of the kit, in ohms a cut, from its typical parasitic models, put on the
# technology's via layers for extraction and on the estimates' vias; the LEF gives none.
proc set_kit_via_resistances {} {
    set models $::env(PDK_ROOT)/sky130A/libs.tech/ngspice/r+c/res_typical__cap_typical.spice
    set handle [open $models]
    set text [read $handle]
    close $handle
    set tech [ord::get_db_tech]
    foreach {layer parameter} {mcon rcl1 via rcvia via2 rcvia2 via3 rcvia3 via4 rcvia4} {
        if {![regexp "\\m${parameter}=(\[0-9.\]+)" $text - ohms]} {
            error "$models gives no $parameter"
        }
        [$tech findLayer $layer] setResistance $ohms
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
}
