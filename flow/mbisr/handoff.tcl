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

# TIMING AND CHECK HELPERS
# Rising-edge arrival at a port: {clock rise_early rise_late fall_early fall_late}, empty if none.
proc rising_arrival {port {scene ""}} {
    set options [list -digits 6]
    if {$scene ne ""} {
        lappend options -scene $scene
    }
    tee -quiet -variable text [list report_arrival {*}$options $port]
    if {[regexp {\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $text - clock rise_early rise_late fall_early fall_late]} {
        return [list $clock $rise_early $rise_late $fall_early $fall_late]
    }
    return {}
}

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
    # Fill and tap cells carry no logic and no devices that LVS compares, so both netlists leave them out.
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $handoff/mbisr.v
    write_verilog -include_pwr_gnd -remove_cells $physical_only $handoff/mbisr_pg.v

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

    # FLAT CLOCK TO OUTPUT
    # The model holds delays without derates, so the flat arrivals that the check compares it with are
    # taken without them too.
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set_timing_derate -cell_delay -early 1.0 [get_lib_cells *]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells *]
    set handle [open $work/flat_arrival_$corner.txt w]
    foreach port [lsort [lmap output [all_outputs] {get_full_name $output}]] {
        set arrival [rising_arrival [get_ports [list $port]]]
        if {[llength $arrival]} {
            puts $handle "$port $arrival"
        }
    }
    close $handle

    # INTEGRATION CONSTRAINTS
    # The integration copy must resolve with this corner's library alone. It is read last, so that
    # its drivers stay out of the model and the flat arrivals.
    read_constraints $handoff/mbisr.sdc
    lappend check_lines "sdc $corner: mbisr.sdc reads with this corner's library alone, [llength $untimed] endpoints unconstrained"
    finish_checks $corner $faults $work/corner_checks_$corner.txt
}

if {$step eq "check"} {
    set_thread_count $::env(THREADS)
    set corners $::env(HANDOFF_CORNERS)

    # READ BACK
    # The views are read as a chip would read them: the abstract beside the technology LEF, and the
    # three models, each as its own corner, under a wrapper that instantiates the block.
    read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
    read_lef $handoff/mbisr.lef
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $handoff/mbisr_$corner.lib
        set cells [get_lib_cells -quiet mbisr_$corner/mbisr]
        if {[llength $cells] != 1} {
            lappend faults "mbisr_$corner.lib holds no cell mbisr"
        }
    }

    set ports [verilog_ports $handoff/mbisr.v]
    set names [lmap port $ports {lindex $port 1}]
    set handle [open $work/handoff_check.v w]
    puts $handle "module handoff_check ([join $names {, }]);"
    foreach port $ports {
        lassign $port direction name msb lsb
        puts $handle [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
    }
    puts $handle "  mbisr block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $work/handoff_check.v
    link_design handoff_check

    set bits [port_bits $ports]
    set pins [lsort [lmap pin [get_pins block/*] {get_full_name $pin}]]
    set expected [lmap bit $bits {string cat block/ $bit}]
    lappend faults {*}[same_sets "model pins against the ports of mbisr.v" $pins $expected]

    # Clocks, propagated, and loads as the views were written with; no driver, as there.
    set in [open $work/views.sdc]
    foreach line [split [read $in] \n] {
        if {[regexp {^(create_clock|set_propagated_clock|set_load) } $line]} {
            eval $line
        }
    }
    close $in

    # CLOCK TO OUTPUT
    # Each output's clock-to-output in each model matches the flat timing of its own corner, and the
    # corners are ordered, slow over typical over fast. Table interpolation leaves gaps under 10 ps,
    # and a clock driver counted in, or another corner's delays, leave 0.1 ns or more.
    set tolerance 0.015
    foreach corner $corners {
        set flat($corner) [dict create]
        set in [open $work/flat_arrival_$corner.txt]
        foreach line [split [read $in] \n] {
            if {[llength $line] == 6} {
                dict set flat($corner) [lindex $line 0] [lrange $line 1 end]
            }
        }
        close $in
    }
    set compared 0
    set worst_gap 0.0
    set table {}
    foreach port [lsort [lmap output [all_outputs] {get_full_name $output}]] {
        set row {}
        foreach corner $corners {
            set model [rising_arrival [get_ports [list $port]] $corner]
            set known [dict exists $flat($corner) $port]
            if {![llength $model] && !$known} {
                continue
            }
            if {![llength $model] || !$known} {
                lappend faults "$port has a clock-to-output in [expr {$known ? "the flat timing" : "the model"}] alone at $corner"
                continue
            }
            set reference [dict get $flat($corner) $port]
            if {[lindex $model 0] ne [lindex $reference 0]} {
                lappend faults "$port is clocked by [lindex $model 0] in the model and [lindex $reference 0] in the layout at $corner"
            }
            foreach index {1 2 3 4} {
                set gap [expr {abs([lindex $model $index] - [lindex $reference $index])}]
                set worst_gap [expr {max($worst_gap, $gap)}]
                if {$gap > $tolerance} {
                    lappend faults [format "%s at %s: model %.3f ns, flat %.3f ns" $port $corner [lindex $model $index] [lindex $reference $index]]
                }
            }
            lappend row [lindex $model 2]
        }
        if {[llength $row] == [llength $corners]} {
            incr compared
            dict set table $port $row
            if {!([lindex $row 0] > [lindex $row 1] && [lindex $row 1] > [lindex $row 2])} {
                lappend faults "$port clock-to-output is not ordered slow over typical over fast: $row"
            }
        }
    }
    # PARASITICS BY CORNER
    # Every corner's file holds the same nets, and the total capacitance follows the RC rules, maximum
    # at the slow corner and minimum at the fast one.
    set totals {}
    set counts {}
    foreach corner $corners {
        set in [open $handoff/mbisr_$corner.spef]
        set count 0
        set total 0.0
        while {[gets $in line] >= 0} {
            if {[string match {\*D_NET *} $line]} {
                incr count
                set total [expr {$total + [lindex $line 2]}]
            }
        }
        close $in
        lappend counts $count
        lappend totals $total
    }
    if {[llength [lsort -unique $counts]] != 1} {
        lappend faults "the SPEF files hold different numbers of nets: $counts"
    }
    if {!([lindex $totals 0] > [lindex $totals 1] && [lindex $totals 1] > [lindex $totals 2])} {
        lappend faults "total net capacitance is not ordered slow over typical over fast: $totals"
    }
    lappend check_lines "spef: [lindex $counts 0] nets in each file, total capacitance [join [lmap total $totals {format %.2f $total}] {, }] pF"

    if {$compared == 0} {
        lappend faults "no output has a clock-to-output to compare"
    }
    lappend check_lines "models: [llength $pins] pins, $compared clocked outputs compared at [join $corners {, }], worst gap to flat timing [format %.4f $worst_gap] ns"
    lappend check_lines "clock-to-output, late rise, ns: [join $corners {, }]"
    foreach port {tp0_we tp3_wdata[71] fuse_req rc_done ring_out_valid} {
        if {[dict exists $table $port]} {
            lappend check_lines [format "  %-16s %s" $port [join [lmap value [dict get $table $port] {format %.3f $value}] "  "]]
        }
    }
    finish_checks check $faults $work/checks.txt
}
