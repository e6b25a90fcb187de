source [file join $::env(PATHS_FLOW) setup.tcl]

set database [file normalize $::env(PATHS_DB)]
set out [file normalize $::env(PATHS_OUT)]
set built [expr {[string match *2_place* [file tail $database]] ? 0 : 1}]
# Routed layouts are timed on their extracted wires, PATHS_SPEF naming the file with CORNER in it.
read_db $database
set ::clock_tree_built $built
file mkdir [file dirname $out]

# CLASSES
# A path belongs to its interface when it starts or ends at a port or an SRAM pin, to the
# crossings when its clocks differ, to the reset when it ends on an asynchronous pin, and else to
# the unit of its endpoint.
proc path_class {start end launch capture} {
    if {[regexp {^u_(fbuf|bank)[0-9]\.u_sram/} $end]} {
        return sram_inputs
    }
    if {[regexp {^u_(fbuf|bank)[0-9]\.u_sram/} $start]} {
        return sram_outputs
    }
    if {[regexp {/(RESET_B|SET_B)$} $end]} {
        return reset
    }
    foreach {pattern class} {
        ^tp[0-3]_rdata test_read_data ^fuse_ fuse_inputs ^ring_in_ ring_inputs ^scan_in scan_inputs
        ^(rst_n|ring_rst_n)$ reset_pins
    } {
        if {[regexp $pattern $start]} {
            return $class
        }
    }
    foreach {pattern class} {
        ^tp[0-3]_ test_commands ^fuse_ fuse_outputs ^rc_ repair_chains ^ring_out_ ring_outputs ^scan_out scan_outputs
    } {
        if {[regexp $pattern $end]} {
            return $class
        }
    }
    if {$launch ne $capture} {
        return crossings
    }
    if {[regexp {^(u_[a-z]+)[0-9]?\.} $end -> unit]} {
        return $unit
    }
    return top
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return none
    }
    return [get_name $clock]
}

# PATHS
set handle [open $out w]
puts $handle "mode\tcheck\tcorner\tclass\tslack_ns\tendpoints\tnear_ns\tstartpoint\tendpoint"
foreach {mode sdc} [list func $sdc_func shift $sdc_shift] {
    read_constraints $sdc
    if {$built} {
        set_propagated_clock [all_clocks]
    }
    if {[info exists ::env(PATHS_SPEF)]} {
        foreach corner {slow fast} {
            read_spef -corner $corner [string map [list CORNER $corner] $::env(PATHS_SPEF)]
        }
    } else {
        estimate_parasitics -placement
    }
    foreach {check corner} {max slow min fast} {
        set worst [dict create]
        foreach path_end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -corner $corner] {
            set slack [get_property $path_end slack]
            set start [get_full_name [get_property $path_end startpoint]]
            set end [get_full_name [get_property $path_end endpoint]]
            set class [path_class $start $end [clock_name [get_property $path_end startpoint_clock]] \
                           [clock_name [get_property $path_end endpoint_clock]]]
            if {![dict exists $worst $class]} {
                dict set worst $class [list $slack 0 0 $start $end]
            }
            lassign [dict get $worst $class] best count near best_start best_end
            incr count
            if {$slack < 0.5} {
                incr near
            }
            if {$slack < $best} {
                set best $slack
                set best_start $start
                set best_end $end
            }
            dict set worst $class [list $best $count $near $best_start $best_end]
        }
        foreach class [lsort [dict keys $worst]] {
            lassign [dict get $worst $class] best count near best_start best_end
            puts $handle [format "%s\t%s\t%s\t%s\t%.3f\t%d\t%d\t%s\t%s" $mode $check $corner $class $best $count $near \
                              $best_start $best_end]
        }
    }
}
close $handle
puts "unit paths: $out"
