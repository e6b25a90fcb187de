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
# Arrivals (report_arrival) or slacks (report_slack) at a port for a rising clock edge:
# {clock rise_early rise_late fall_early fall_late}, empty if none.
proc rising_times {command port {scene ""}} {
    set options [list -digits 6]
    if {$scene ne ""} {
        lappend options -scene $scene
    }
    tee -quiet -variable text [list $command {*}$options $port]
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

# Input ports of a written SDC with the clocks of their delays, and the ports that a path exception
# names.
proc input_clocks {file} {
    set handle [open $file]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    set clocks [dict create]
    set excepted {}
    foreach line [split $text \n] {
        if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $line - clock port]} {
            if {![dict exists $clocks $port] || $clock ni [dict get $clocks $port]} {
                dict lappend clocks $port $clock
            }
        } elseif {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path) } $line]} {
            foreach {- port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
                lappend excepted $port
            }
        }
    }
    return [list $clocks [lsort -unique $excepted]]
}

# Holds a model's times at a port, {clock early late early late}, to the flat ones. The model may
# be lower by up to below and higher by up to above, in ns.
proc compare_times {label edges port corner model reference below above} {
    upvar faults faults worst_gap worst_gap
    if {[lindex $model 0] ne [lindex $reference 0]} {
        lappend faults "$port $label is clocked by [lindex $model 0] in the model and [lindex $reference 0] in the layout at $corner"
        return
    }
    foreach index {1 2 3 4} edge $edges {
        set model_value [lindex $model $index]
        set flat_value [lindex $reference $index]
        if {![string is double -strict $model_value] || ![string is double -strict $flat_value]} {
            if {$model_value ne $flat_value} {
                lappend faults "$port $label $edge at $corner: model $model_value, flat $flat_value"
            }
            continue
        }
        set gap [expr {$model_value - $flat_value}]
        dict set worst_gap $label [expr {max([dict get $worst_gap $label], abs($gap))}]
        if {$gap < -$below || $gap > $above} {
            lappend faults [format "%s %s %s at %s: model %.3f ns, flat %.3f ns" $port $label $edge $corner $model_value $flat_value]
        }
    }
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

if {$step eq "constraints"} {
    set mode $::env(HANDOFF_MODE)
    source $flow_dir/setup.tcl
    read_db $database

    # The layout is final, so the constraints see the built tree and the port budgets count from the
    # registers' mean clock arrival, as at sign-off.
    set ::clock_tree_built 1
    read_constraints $::env(HANDOFF_SDC)
    write_sdc $work/${mode}_written.sdc

    # The written drivers name the slow library, which a session of another corner lacks, so the
    # integration copy keeps them without it. The timing views get none, because the model can count
    # the clock port's driver into every arc.
    set in [open $work/${mode}_written.sdc]
    set integration [open $handoff/mbisr_$mode.sdc w]
    set views [open $work/views_$mode.sdc w]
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
    lappend check_lines "sdc $mode: [file tail $::env(HANDOFF_SDC)], $drivers driving cells, kept without their library in mbisr_$mode.sdc, left out of the views' constraints"
    finish_checks $mode $faults $work/constraints_$mode.txt
}

if {$step eq "block"} {
    source $flow_dir/setup.tcl
    read_db $database

    # NETLISTS
    # The logical netlist leaves out the cells without logic, found by their LEF class, and so holds
    # the instances of the final netlist. The physical one holds every instance of the layout with
    # its supply pins.
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $handoff/mbisr.v
    write_verilog -include_pwr_gnd $handoff/mbisr_pg.v
    set physical_count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $physical_only} {
            incr physical_count
        }
    }
    lappend check_lines "netlist: [llength [[ord::get_db_block] getInsts]] instances in mbisr_pg.v, of which $physical_count fill and tap cells are left out of mbisr.v"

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
    finish_checks block $faults $work/block.txt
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
    read_constraints $work/views_func.sdc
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

    # FLAT SETUP AND HOLD
    # The budgets count from a register's clock pin, which the model hides, so both sides take each
    # input at its clock's source with no delay. The model's setup and hold arcs carry the derates of
    # the constraints, so these slacks are taken before the derates are cleared.
    lassign [input_clocks $work/views_func.sdc] clocks excepted
    set inputs {}
    dict for {port clock} $clocks {
        if {$port ni $excepted && [llength $clock] == 1} {
            unset_input_delay [get_ports [list $port]]
            set_input_delay 0.0 -clock [get_clocks $clock] [get_ports [list $port]]
            lappend inputs $port
        }
    }
    set handle [open $work/flat_slack_$corner.txt w]
    set compared 0
    foreach port [lsort $inputs] {
        set slack [rising_times report_slack [get_ports [list $port]]]
        if {[llength $slack]} {
            puts $handle "$port $slack"
            incr compared
        }
    }
    close $handle
    lappend check_lines "flat $corner: setup and hold at $compared of [dict size $clocks] inputs with a budget, $excepted left out for their path exceptions"

    # FLAT CLOCK TO OUTPUT
    # The model's clock-to-output arcs hold delays without derates, so the flat arrivals that the
    # check compares them with are taken without them too.
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set_timing_derate -cell_delay -early 1.0 [get_lib_cells *]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells *]
    set handle [open $work/flat_arrival_$corner.txt w]
    foreach port [lsort [lmap output [all_outputs] {get_full_name $output}]] {
        set arrival [rising_times report_arrival [get_ports [list $port]]]
        if {[llength $arrival]} {
            puts $handle "$port $arrival"
        }
    }
    close $handle
    finish_checks $corner $faults $work/corner_$corner.txt
}

if {$step eq "sdc"} {
    set mode $::env(HANDOFF_MODE)
    set corner $::env(HANDOFF_CORNER)
    set_thread_count $::env(THREADS)

    # The integration copy must resolve with one corner's library alone and time every endpoint.
    read_liberty $::env(HANDOFF_LIB)
    foreach view [lsort [glob $::env(SRAM_VIEWS)/sky130_sram_*.lib]] {
        read_liberty $view
    }
    read_db $database
    if {[catch {read_constraints $handoff/mbisr_$mode.sdc} message]} {
        lappend faults "mbisr_$mode.sdc does not read at $corner: [string range [join [split $message \n] { }] 0 240]"
    } else {
        set untimed [unconstrained_endpoints]
        if {[llength $untimed]} {
            lappend faults "mbisr_$mode.sdc leaves [llength $untimed] endpoints unconstrained at $corner, such as [lrange $untimed 0 4]"
        }
        set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
        lappend check_lines "sdc $mode $corner: mbisr_$mode.sdc reads with this corner's library alone, clocks $clocks, [llength $untimed] endpoints unconstrained"
    }
    finish_checks "$mode $corner" $faults $work/sdc_${mode}_$corner.txt
}

if {$step eq "models"} {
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

    # Clocks, propagated, with their uncertainty, and loads as the views were written with; no
    # driver, as there.
    set in [open $work/views_func.sdc]
    foreach line [split [read $in] \n] {
        if {[regexp {^(create_clock|set_propagated_clock|set_clock_uncertainty|set_load) } $line]} {
            eval $line
        }
    }
    close $in

    # FLAT TIMING
    foreach corner $corners {
        foreach kind {arrival slack} {
            set flat($kind,$corner) [dict create]
            set in [open $work/flat_${kind}_$corner.txt]
            foreach line [split [read $in] \n] {
                if {[llength $line] == 6} {
                    dict set flat($kind,$corner) [lindex $line 0] [lrange $line 1 end]
                }
            }
            close $in
        }
    }

    # Inputs at their clock's source with no delay, as the flat slacks were taken.
    set inputs [lsort [dict keys $flat(slack,[lindex $corners 0])]]
    foreach port $inputs {
        set_input_delay 0.0 -clock [get_clocks [lindex [dict get $flat(slack,[lindex $corners 0]) $port] 0]] [get_ports [list $port]]
    }

    # CLOCK TO OUTPUT
    # Each output's clock-to-output in each model matches the flat timing of its own corner, and the
    # corners are ordered, slow over typical over fast. Table interpolation leaves gaps under 10 ps,
    # and a clock driver counted in, or another corner's delays, leave 0.1 ns or more.
    set worst_gap [dict create clock-to-output 0.0 slack 0.0]
    set compared 0
    set table {}
    foreach port [lsort [lmap output [all_outputs] {get_full_name $output}]] {
        set row {}
        foreach corner $corners {
            set model [rising_times report_arrival [get_ports [list $port]] $corner]
            set known [dict exists $flat(arrival,$corner) $port]
            if {![llength $model] && !$known} {
                continue
            }
            if {![llength $model] || !$known} {
                lappend faults "$port has a clock-to-output in [expr {$known ? "the flat timing" : "the model"}] alone at $corner"
                continue
            }
            compare_times clock-to-output {"rise early" "rise late" "fall early" "fall late"} $port $corner $model [dict get $flat(arrival,$corner) $port] 0.015 0.015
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
    if {$compared == 0} {
        lappend faults "no output has a clock-to-output to compare"
    }

    # SETUP AND HOLD
    # Each input's setup and hold slack in each model matches the flat slack of its own corner. Most
    # agree to 2 ps. The model may be tighter by up to 0.15 ns, because it can pair one edge's path
    # with the other edge's setup time; fuse_valid's rising setup comes out 70 to 100 ps tighter so.
    # A model looser than the layout fails beyond 15 ps, as for the outputs.
    foreach port $inputs {
        foreach corner $corners {
            set model [rising_times report_slack [get_ports [list $port]] $corner]
            if {![dict exists $flat(slack,$corner) $port]} {
                lappend faults "$port has setup and hold slacks at [lindex $corners 0] and none at $corner in the flat timing"
                continue
            }
            if {![llength $model]} {
                lappend faults "$port has no setup or hold slack in the model at $corner"
                continue
            }
            compare_times slack {"rise hold" "rise setup" "fall hold" "fall setup"} $port $corner $model [dict get $flat(slack,$corner) $port] 0.15 0.015
        }
    }
    if {[llength $inputs] == 0} {
        lappend faults "no input has a setup or hold slack to compare"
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

    lappend check_lines "models: [llength $pins] pins at [join $corners {, }]"
    lappend check_lines [format "models: %d clocked outputs, worst clock-to-output gap to flat timing %.4f ns" $compared [dict get $worst_gap clock-to-output]]
    lappend check_lines [format "models: %d inputs, worst setup or hold slack gap to flat timing %.4f ns" [llength $inputs] [dict get $worst_gap slack]]
    lappend check_lines "clock-to-output, late rise, ns: [join $corners {, }]"
    foreach port {tp0_we tp3_wdata[71] fuse_req rc_done ring_out_valid} {
        if {[dict exists $table $port]} {
            lappend check_lines [format "  %-16s %s" $port [join [lmap value [dict get $table $port] {format %.3f $value}] "  "]]
        }
    }
    finish_checks models $faults $work/models.txt
}
