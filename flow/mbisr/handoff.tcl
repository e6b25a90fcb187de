set flow_dir [file dirname [file normalize [info script]]]
set project [file dirname [file dirname $flow_dir]]
set step $::env(HANDOFF_STEP)
set database [file normalize $::env(HANDOFF_DB)]
set handoff [file normalize $::env(HANDOFF_DIR)]
set work $handoff/work
file mkdir $work
source $project/flow/lib/checks.tcl

# PORT LISTS
# Port declarations of a flat Verilog module: {direction name msb lsb}, msb and lsb empty for a scalar.
proc verilog_ports {file} {
    set handle [open $file]
    set ports {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line - direction msb lsb name]} {
            lappend ports [list $direction $name $msb $lsb]
        } elseif {[llength $ports] && [string trim $line] ne ""} {
            break
        }
    }
    close $handle
    return $ports
}

proc port_bits {ports} {
    set bits {}
    foreach port $ports {
        lassign $port direction name msb lsb
        if {$msb eq ""} {
            lappend bits $name
            continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            lappend bits "$name\[$bit\]"
        }
    }
    return [lsort $bits]
}

# CHECK HELPERS
proc same_sets {label first second} {
    set only_first {}
    set only_second {}
    foreach name $first {
        if {$name ni $second} {
            lappend only_first $name
        }
    }
    foreach name $second {
        if {$name ni $first} {
            lappend only_second $name
        }
    }
    if {[llength $only_first] || [llength $only_second]} {
        return [list "$label: [llength $first] against [llength $second], only in the first [lrange $only_first 0 4], only in the second [lrange $only_second 0 4]"]
    }
    return {}
}

# Writes the step's findings beside the views and stops the step on any fault.
proc finish_checks {step faults report} {
    set lines $::check_lines
    foreach fault $faults {
        lappend lines "FAIL: $fault"
    }
    lappend lines [expr {[llength $faults] ? "HANDOFF $step FAIL" : "HANDOFF $step PASS"}]
    set handle [open $report w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
    if {[llength $faults]} {
        error "hand-off $step: [llength $faults] checks failed, see $report"
    }
}

set check_lines {}
set faults {}

if {$step eq "block"} {
    source $flow_dir/setup.tcl
    read_db $database

    # CONSTRAINTS
    # The layout is final, so the constraints see the built tree and the port budgets count from the
    # registers' mean clock arrival, as at sign-off.
    set ::clock_tree_built 1
    read_constraints $sdc_func
    write_sdc $work/func_written.sdc

    # The written drivers name the slow library, which a session of another corner lacks, so the
    # integration copy keeps them without it. The timing views get none, because the model can count
    # the clock port's driver into every arc.
    set in [open $work/func_written.sdc]
    set integration [open $handoff/mbisr.sdc w]
    set views [open $work/views.sdc w]
    set drivers 0
    while {[gets $in line] >= 0} {
        if {[string match "set_driving_cell *" $line]} {
            incr drivers
            regsub { -library \S+} $line {} line
            puts $integration $line
            continue
        }
        puts $integration $line
        puts $views $line
    }
    foreach handle [list $in $integration $views] {
        close $handle
    }
    lappend check_lines "sdc: $drivers driving cells, kept without their library in mbisr.sdc, left out of the views' constraints"

    # NETLISTS
    write_verilog $handoff/mbisr.v
    write_verilog -include_pwr_gnd $handoff/mbisr_pg.v

    # ABSTRACT
    write_abstract_lef -bloat_occupied_layers $work/abstract.lef

    # met5 belongs to the chip grid, and the block's met5 straps are its supply pins. The abstract
    # blocks every layer in use, so the met5 obstruction is taken out, and the chip grid can run
    # over the block and drop onto the straps.
    set in [open $work/abstract.lef]
    set out [open $handoff/mbisr.lef w]
    set obstruction 0
    set dropped 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set obstruction 1
        } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
            set obstruction 0
        }
        if {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line - layer]} {
            set dropped [expr {$layer eq "met5"}]
        }
        if {$obstruction && $dropped} {
            continue
        }
        puts $out $line
    }
    close $in
    close $out

    # ABSTRACT CHECKS
    set pins [dict create]
    set obstruction_layers {}
    set in [open $handoff/mbisr.lef]
    set section ""
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line - name]} {
            set section $name
            dict set pins $name [dict create use "" layers {} shapes 0]
        } elseif {[regexp {^\s*OBS\s*$} $line]} {
            set section OBS
        } elseif {$section ne "" && [regexp {^\s*END\s+(\S+)} $line - name] && $name eq $section} {
            set section ""
        } elseif {$section eq "OBS" && [regexp {^\s*END\s*$} $line]} {
            set section ""
        } elseif {$section eq "OBS" && [regexp {^\s*LAYER\s+(\S+)} $line - layer]} {
            lappend obstruction_layers $layer
        } elseif {$section ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line - use]} {
            dict set pins $section use $use
        } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)} $line - layer]} {
            if {$layer ni [dict get $pins $section layers]} {
                dict set pins $section layers [lsort [concat [dict get $pins $section layers] $layer]]
            }
        } elseif {$section ni {"" OBS} && [regexp {^\s*RECT\s} $line]} {
            dict set pins $section shapes [expr {[dict get $pins $section shapes] + 1}]
        }
    }
    close $in

    set block [ord::get_db_block]
    set signal_pins {}
    set supply_pins {}
    dict for {name pin} $pins {
        if {[dict get $pin use] in {POWER GROUND}} {
            lappend supply_pins $name
        } else {
            lappend signal_pins $name
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend faults "LEF pin $name is no port of the block"
            continue
        }
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        if {[lsort -unique $layers] ne [dict get $pin layers]} {
            lappend faults "LEF pin $name lies on [dict get $pin layers], its port on [lsort -unique $layers]"
        }
    }

    set block_signals {}
    set block_supplies {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            lappend block_supplies [$bterm getName]
        } else {
            lappend block_signals [$bterm getName]
        }
    }
    set netlist_ports [port_bits [verilog_ports $handoff/mbisr.v]]
    set netlist_pg_ports [port_bits [verilog_ports $handoff/mbisr_pg.v]]
    set synthesized_ports [port_bits [verilog_ports [setting SYNTH_NETLIST $project/build/mbisr/synth/mbisr.v]]]
    lappend faults {*}[same_sets "LEF pins against the block's ports" [lsort [dict keys $pins]] [lsort [concat $block_signals $block_supplies]]]
    lappend faults {*}[same_sets "LEF pins against the ports of mbisr_pg.v" [lsort [dict keys $pins]] $netlist_pg_ports]
    lappend faults {*}[same_sets "LEF signal pins against the ports of mbisr.v" [lsort $signal_pins] $netlist_ports]
    lappend faults {*}[same_sets "LEF signal pins against the synthesized netlist's ports" [lsort $signal_pins] $synthesized_ports]

    # Every supply pin is a set of met5 straps, one shape for each strap of its net.
    foreach name $supply_pins {
        set straps 0
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "met5"} {
                    incr straps
                }
            }
        }
        if {[dict get $pins $name layers] ne "met5"} {
            lappend faults "supply pin $name lies on [dict get $pins $name layers], not on met5 alone"
        }
        if {[dict get $pins $name shapes] != $straps || $straps == 0} {
            lappend faults "supply pin $name has [dict get $pins $name shapes] shapes for $straps met5 straps"
        }
        lappend check_lines "lef: supply pin $name, [dict get $pins $name use], [dict get $pins $name shapes] shapes on [dict get $pins $name layers]"
    }
    if {[llength $supply_pins] != 2} {
        lappend faults "LEF has supply pins [list $supply_pins], not one power and one ground"
    }
    foreach layer {met1 met2 met3 met4} {
        if {$layer ni $obstruction_layers} {
            lappend faults "LEF leaves $layer unobstructed"
        }
    }
    if {"met5" in $obstruction_layers} {
        lappend faults "LEF obstructs met5"
    }
    set by_layer [dict create]
    foreach name $signal_pins {
        dict incr by_layer [dict get $pins $name layers]
    }
    lappend check_lines "lef: [dict size $pins] pins for [llength [concat $block_signals $block_supplies]] ports, signal pins by layer: $by_layer"
    lappend check_lines "lef: obstructions on [lsort -unique $obstruction_layers]"
    lappend check_lines "netlist: mbisr.v [llength $netlist_ports] ports, mbisr_pg.v [llength $netlist_pg_ports], synthesized [llength $synthesized_ports]"
    finish_checks block $faults $work/block_checks.txt
}

if {$step eq "corner"} {
    set corner $::env(HANDOFF_CORNER)
    set_thread_count $::env(THREADS)

    # One corner a session, because with several loaded a view can take the slow corner's
    # clock-to-output. The SRAMs have a typical view only, which the constraints derate.
    read_liberty $::env(HANDOFF_LIB)
    foreach view [lsort [glob $::env(SRAM_VIEWS)/sky130_sram_*.lib]] {
        read_liberty $view
    }
    read_db $database
    read_constraints $work/views.sdc
    set untimed [unconstrained_endpoints]
    if {[llength $untimed]} {
        lappend faults "[llength $untimed] endpoints are unconstrained, such as [lrange $untimed 0 4]"
    }

    # PARASITICS
    extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
    write_spef $handoff/mbisr_$corner.spef
    read_spef $handoff/mbisr_$corner.spef

    # Unread outputs, such as the SRAMs' unused read port and the idle side of a tie cell, drive no
    # wire and get no parasitics. Any other driver without them fails.
    tee -variable annotation {report_parasitic_annotation -report_unannotated}
    set section ""
    set dangling 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line - count partial]} {
            set section [expr {$partial eq "" ? "unannotated" : "partial"}]
            if {$partial ne "" && $count > 0} {
                lappend faults "$count drivers are partly annotated"
            }
            continue
        }
        set name [string trim $line]
        if {$section ne "unannotated" || $name eq ""} {
            continue
        }
        set pin [get_pins -quiet [list $name]]
        if {$pin eq ""} {
            lappend faults "unannotated driver $name is not found in the design"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        set loads {}
        if {$net ni {"" NULL}} {
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                           [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        if {[llength $loads]} {
            lappend faults "driver $name has [llength $loads] loads and no parasitics"
        } else {
            incr dangling
        }
    }
    set nets [llength [get_nets *]]
    lappend check_lines "spef $corner: [file tail $::env(HANDOFF_RC_RULES)], $nets nets, $dangling unannotated drivers without a load"

    # TIMING MODEL
    write_timing_model -library_name mbisr_$corner $handoff/mbisr_$corner.lib

    # INTEGRATION CONSTRAINTS
    # The integration copy must resolve with this corner's library alone. It is read last, so that
    # its drivers stay out of the model.
    read_constraints $handoff/mbisr.sdc
    lappend check_lines "sdc $corner: mbisr.sdc reads with this corner's library alone, [llength $untimed] endpoints unconstrained"
    finish_checks $corner $faults $work/corner_checks_$corner.txt
}
