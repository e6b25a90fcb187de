proc placed_utilization {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
    lassign [core_box] x0 y0 x1 y1
    return [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
}

proc cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
            incr count
        }
    }
    return $count
}

# Timing reports of a stage, and a file of figures for the run table.
proc report_stage {stage figures} {
    global reports
    report_checks -path_delay max -corner slow -group_path_count 30 -fields {slew cap fanout} \
        -digits 3 > $reports/${stage}_setup.txt
    report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
    pnr_failing_paths $reports/${stage}
    set handle [open $reports/${stage}_figures.txt w]
    puts $handle [format "setup_wns_ns %.3f" [expr {min(0.0, [worst_slack -max -corner slow])}]]
    puts $handle [format "setup_worst_slack_ns %.3f" [worst_slack -max -corner slow]]
    puts $handle [format "setup_tns_ns %.3f" [total_negative_slack -max -corner slow]]
    puts $handle [format "hold_worst_slack_ns %.3f" [worst_slack -min -corner fast]]
    puts $handle [format "utilization_pct %.2f" [placed_utilization]]
    puts $handle [format "cells %d" [cell_count]]
    foreach {key value} $figures {
        puts $handle "$key $value"
    }
    close $handle
    puts [read [set in [open $reports/${stage}_figures.txt]]][close $in]
}

# Total overflow from the final congestion table of a global route.
proc route_overflow {log} {
    set final [string first "Final congestion report" $log]
    if {$final < 0} {
        error "no congestion table in the global route's output"
    }
    foreach line [split [string range $log $final end] "\n"] {
        if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line - horizontal vertical total]} {
            return $total
        }
    }
    error "no total in the congestion table"
}
