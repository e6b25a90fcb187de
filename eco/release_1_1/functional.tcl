source [file join [file dirname [file normalize [info script]]] .. .. flow mbisr setup.tcl]
source [file join [file dirname [file normalize [info script]]] .. eco_lib.tcl]

set start [file normalize [setting ECO_START $project/build/mbisr/6_final.odb]]
set patch_file [file normalize [setting ECO_PATCH $project/build/release_1_1/patch/patch.tcl]]
read_db $start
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
set block [ord::get_db_block]
set db [ord::get_db]
source $patch_file

# Clock buffers keep their cells and places.
set clock_cell_names [clock_tree_cells]
set_dont_touch [dict keys $clock_cell_names]

# START POINT
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# SCAN CHAINS
# The next scan data pin on a chain net, through the buffers and inverter pairs that the repair put on
# long scan wires, or
# the scan output port where the chain ends there.
proc scan_successor {start} {
    set frontier [list $start]
    for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
        set next_frontier {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [list port $bterm]
                }
            }
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return [list flop $iterm]
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_} [[$inst getMaster] getName]]} {
                    foreach output [signal_iterms $inst OUTPUT] {
                        lappend next_frontier [$output getNet]
                    }
                }
            }
        }
        set frontier $next_frontier
    }
    error "no scan successor behind net [$start getName]"
}

# Each chain from its scan input to its scan output.
proc chain_members {chain} {
    set net [port_net "scan_in\[$chain\]"]
    set members {}
    for {set step 0} {$step < 20000} {incr step} {
        lassign [scan_successor $net] kind what
        if {$kind eq "port"} {
            if {[$what getName] ne "scan_out\[$chain\]"} {
                error "chain $chain ends at [$what getName]"
            }
            return $members
        }
        set flop [$what getInst]
        lappend members $flop
        set net [output_net $flop Q]
    }
    error "chain $chain does not end"
}

proc chain_report {file} {
    set handle [open $file w]
    set lengths {}
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set members [chain_members $chain]
        lappend lengths [llength $members]
        puts $handle "chain $chain [llength $members]"
    }
    close $handle
    return $lengths
}

set chains_before [chain_report $reports/eco_chains_before.txt]
puts "scan chains before: $chains_before"

remove_fillers
foreach {layer adjustment} {met1 0.2 met2 0.1 met3 0.0 met4 0.0} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# NETS OF THE PATCH
# A patch net is a new net, a port, a tie, or a net of the layout that computes the released net
# (found by the layout map). An input port is taken behind its port buffer and the hold cells in
# front of it.
set created [list]
set touched_nets [dict create]

proc patch_net {place} {
    global block db created touched_nets
    if {[dict exists $place new]} {
        set name "eco11_[regsub -all {[^A-Za-z0-9_]} [string trim [dict get $place new] _] _]"
        set net [find_or_create_net $name]
    } elseif {[dict exists $place port]} {
        set net [port_net [dict get $place port]]
        for {set depth 0} {$depth < 8} {incr depth} {
            set loads [$net getITerms]
            if {[llength $loads] != 1 || ![regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s)_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                break
            }
            set net [output_net [[lindex $loads 0] getInst] X]
        }
    } elseif {[dict exists $place tie]} {
        set pin [dict get $place tie]
        set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] "eco11_tie_[llength $created]"]
        lappend created $tie
        set net [odb::dbNet_create $block "eco11_tie_net_[llength $created]"]
        [$tie findITerm $pin] connect $net
    } else {
        # A released net, as the layout holds it; some are the complement, and get an inverter.
        set net [$block findNet [db_name [dict get $place layout]]]
        if {$net eq "NULL"} {
            error "patch net [dict get $place layout] is not in the layout"
        }
        if {[dict get $place invert]} {
            set inverter [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__inv_1] "eco11_inv_[llength $created]"]
            lappend created $inverter
            [$inverter findITerm A] connect $net
            set net [odb::dbNet_create $block "eco11_inv_net_[llength $created]"]
            [$inverter findITerm Y] connect $net
        }
    }
    dict set touched_nets [$net getName] $net
    return $net
}

# The database keeps the brackets of a name escaped, as the netlist writer expects.
proc db_name {name} {
    return [regsub -all {([][])} $name {\\\1}]
}

proc connect_pins {inst pins} {
    dict for {pin place} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
        }
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect [patch_net $place]
    }
}

# NEW REGISTERS
# Scan flops of the same function, under the names of the RTL's registers.
set new_registers {}
dict for {name entry} [dict get $patch new_registers] {
    set master [$db findMaster [scan_twin [dict get $entry cell]]]
    if {$master eq "NULL"} {
        error "no scan flop for [dict get $entry cell]"
    }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    connect_pins $inst [dict get $entry pins]
    lappend new_registers $inst
    lappend created $inst
}

# PATCH CELLS
set patch_cells {}
dict for {name entry} [dict get $patch patch_cells] {
    set inst [odb::dbInst_create $block [$db findMaster [dict get $entry cell]] "eco11[string trimright $name _]"]
    connect_pins $inst [dict get $entry pins]
    lappend patch_cells $inst
    lappend created $inst
}

# CHANGED REGISTERS
# Only the pins whose function changed are moved to the patch; the nets they leave are swept below.
set left_nets {}
set changed_registers {}
dict for {name entry} [dict get $patch changed_endpoints] {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "changed register $name is not in the layout"
    }
    regsub {_[0-9]+$} [dict get $entry cell] {} new_function
    regsub {_[0-9]+$} [dict get $entry old_cell] {} old_function
    if {$new_function ne $old_function} {
        error "register $name changes from $old_function to $new_function"
    }
    dict for {pin place} [dict get $entry pins] {
        set iterm [$inst findITerm $pin]
        lappend left_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect [patch_net $place]
    }
    lappend changed_registers $inst
}

# DEAD LOGIC
# Cells of the released design that now drive nothing are removed, back to the registers, ports and
# clock cells.
set removed {}
proc sweep {net} {
    global removed clock_cell_names
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
        return
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register $inst] || [dict exists $clock_cell_names [$inst getName]]} {
        return
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set other [$iterm getNet]
            if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} {
                return
            }
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    foreach input $inputs {
        sweep $input
    }
}
foreach net $left_nets {
    sweep $net
}
puts "patch: [llength $new_registers] registers and [llength $patch_cells] cells added, [llength $changed_registers] registers changed, [llength $removed] cells removed"
set handle [open $reports/eco_removed.txt w]
puts $handle [join $removed \n]
close $handle

# PLACEMENT
# A new register goes beside the registers of its own unit that feed it through the patch, such as a
# peak beside its port's write count. The patch cells then gather at the wire centre of their nets.
proc feeding_registers {inst new_names} {
    set found [dict create]
    set frontier [list $inst]
    set seen [dict create]
    for {set depth 0} {$depth < 24 && [llength $frontier]} {incr depth} {
        set next {}
        foreach cell $frontier {
            foreach iterm [signal_iterms $cell INPUT] {
                if {[[$iterm getMTerm] getName] in {CLK SCD SCE RESET_B SET_B}} {
                    continue
                }
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set source [$driver getInst]
                set name [$source getName]
                if {[dict exists $seen $name]} {
                    continue
                }
                dict set seen $name 1
                if {[is_register $source] && ![dict exists $new_names $name]} {
                    dict set found $name $source
                } elseif {[dict exists $new_names $name] && ![is_register $source]} {
                    lappend next $source
                }
            }
        }
        set frontier $next
    }
    return [dict values $found]
}

set new_names [dict create]
foreach inst $created {
    dict set new_names [$inst getName] 1
}
set anchored {}
foreach inst $new_registers {
    regsub {\.[^.]*$} [$inst getName] {} unit
    set feeders [feeding_registers $inst $new_names]
    set own [lmap feeder $feeders {expr {[string match "$unit.*" [$feeder getName]] ? $feeder : [continue]}}]
    if {![llength $own]} {
        set own $feeders
    }
    if {[llength $own]} {
        set sum_x 0.0
        set sum_y 0.0
        foreach feeder $own {
            lassign [inst_centre $feeder] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        place_centred $inst [expr {$sum_x / [llength $own]}] [expr {$sum_y / [llength $own]}]
        lappend anchored $inst
        puts [format "place: %s beside %d registers such as %s" [$inst getName] [llength $own] [[lindex $own 0] getName]]
    }
}
set moving $created
set spreading [lmap inst $created {expr {$inst in $anchored ? [continue] : $inst}}]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
spread_at_centres $spreading [list [expr {$core_x0 + 2.0}] [expr {$core_y0 + 2.0}] [expr {$core_x1 - 2.0}] [expr {$core_y1 - 2.0}]] 30

# LEGALIZE
set locked [lock_all_but $moving]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
unlock $locked

# CLOCK
# Each new register joins the nearest leaf of an ungated branch of its clock, no leaf taking more than
# four of them.
proc attach_new_registers {registers clocks most} {
    set leaves [clock_leaves]
    set added [dict create]
    set result [dict create]
    foreach inst $registers {
        set clock [dict get $clocks [$inst getName]]
        lassign [inst_centre $inst] x y
        set best ""
        set best_distance 1e9
        dict for {name leaf} $leaves {
            lassign $leaf leaf_x leaf_y leaf_gate leaf_root
            if {$leaf_gate ne "" || $leaf_root ne $clock} {
                continue
            }
            if {[dict exists $added $name] && [dict get $added $name] >= $most} {
                continue
            }
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no ungated leaf of $clock for [$inst getName]"
        }
        [$inst findITerm CLK] connect [[output_term [[ord::get_db_block] findInst $best]] getNet]
        dict incr added $best
        dict set result [$inst getName] [format "%s (%.0f um)" $best $best_distance]
    }
    return $result
}
set clocks [dict create]
dict for {name entry} [dict get $patch new_registers] {
    dict set clocks [db_name $name] [dict get $entry clock]
}
set leaf_of [attach_new_registers $new_registers $clocks 4]
dict for {name leaf} $leaf_of {
    puts "clock: $name -> $leaf"
}

# SCAN
# Each new register goes into the chain right after the nearest scan flop of its clock that is not
# the last of its chain, and takes that flop's scan enable.
set chain_of [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [chain_members $chain]
    foreach member [lrange $members 0 end-1] {
        dict set chain_of [$member getName] $chain
    }
}
set stitched {}
foreach inst $new_registers {
    set clock [dict get $clocks [$inst getName]]
    lassign [inst_centre $inst] x y
    set best ""
    set best_distance 1e9
    foreach name [dict keys $chain_of] {
        set flop [$block findInst $name]
        if {[clock_root [$flop findITerm CLK]] ne $clock} {
            continue
        }
        lassign [inst_centre $flop] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no scan flop of $clock near [$inst getName]"
    }
    set q_net [output_net $best Q]
    lassign [scan_successor $q_net] kind successor
    if {$kind ne "flop"} {
        error "scan flop [$best getName] ends its chain"
    }
    set new_q [output_net $inst Q]
    set old_scan_net [$successor getNet]
    $successor disconnect
    $successor connect $new_q
    sweep $old_scan_net
    [$inst findITerm SCD] connect $q_net
    [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
    dict set chain_of [$inst getName] [dict get $chain_of [$best getName]]
    lappend stitched "[$inst getName] after [$best getName] in chain [dict get $chain_of [$best getName]]"
    dict set touched_nets [$q_net getName] $q_net
    dict set touched_nets [$new_q getName] $new_q
}
set handle [open $reports/eco_stitched.txt w]
puts $handle [join $stitched \n]
close $handle
set chains_after [chain_report $reports/eco_chains_after.txt]
puts "scan chains after: $chains_after"
global_connect

# REPAIR
# Scan enable and test mode are left free, as in the first layout's repair, so that shift paths
# into the new registers are timed too. Setup repair changes only cells of failing paths.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design
pnr_failing_path_repair 0.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set locked [lock_unchanged $start_places]
detailed_placement
unlock $locked
check_placement -verbose

# ROUTE
destroy_changed_wires $start_places [dict values $touched_nets]
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
report_touched $start_places $reports/eco_edit_touched.txt

write_db $results/4_eco_edit.odb
