# SOUTH ROW
# Slots of the south row as the floorplan lays them out, centred on the core, and the ports that
# hold them: {x0 {slot port ...}}.
proc south_row_slots {pitch slots} {
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    set span [expr {($slots - 1) * $pitch}]
    set x0 [expr {round(($core_x0 + ($core_x1 - $core_x0 - $span) / 2.0) * 200) / 200.0}]
    set block [ord::get_db_block]
    set die_y0 [[$block getDieArea] yMin]
    set taken [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$bterm getBBox]
        if {[$box yMin] != $die_y0} {
            continue
        }
        set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set slot [expr {int(round(($x - $x0) / $pitch))}]
        if {abs($x - $x0 - $slot * $pitch) > 0.01 || $slot < 0 || $slot >= $slots} {
            error "south pin [$bterm getName] at x $x lies off the row's slots"
        }
        dict set taken $slot [$bterm getName]
    }
    return [list $x0 $taken]
}

# FUSE LINK CELLS
proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"}]
}

proc signal_iterms {inst direction} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$iterm getIoType] eq $direction} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# The cell on each port's pin net: the one load of an input, the driver of an output.
proc fuse_pin_cells {ports} {
    set block [ord::get_db_block]
    set cells {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        set wanted [expr {[$bterm getIoType] eq "INPUT" ? "INPUT" : "OUTPUT"}]
        set found {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm getIoType] eq $wanted} {
                lappend found [$iterm getInst]
            }
        }
        if {[llength $found] != 1} {
            error "port $port has [llength $found] cells where one was expected"
        }
        lappend cells {*}$found
    }
    return $cells
}

# Gates in the fan-in of the moved registers' data and enable pins and of the output pins' cells,
# back to the registers and ports that feed them.
proc fuse_link_gates {registers pin_cells} {
    set stop [dict create]
    foreach inst [concat $registers $pin_cells] {
        dict set stop [$inst getName] 1
    }
    set frontier {}
    foreach inst $registers {
        foreach iterm [signal_iterms $inst INPUT] {
            if {[[$iterm getMTerm] getName] ni {CLK SCD SCE RESET_B SET_B}} {
                lappend frontier [$iterm getNet]
            }
        }
    }
    foreach inst $pin_cells {
        if {[llength [[[lindex [signal_iterms $inst OUTPUT] 0] getNet] getBTerms]]} {
            foreach iterm [signal_iterms $inst INPUT] {
                lappend frontier [$iterm getNet]
            }
        }
    }
    set cone [dict create]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            set name [$inst getName]
            if {[dict exists $stop $name] || [dict exists $cone $name] || [is_register $inst] || [[$inst getMaster] isBlock]
                || [dict exists $::clock_cell_names $name] || [regexp {__conb_} [[$inst getMaster] getName]]} {
                continue
            }
            dict set cone $name $inst
            foreach iterm [signal_iterms $inst INPUT] {
                lappend next [$iterm getNet]
            }
        }
        set frontier $next
    }
    return [dict values $cone]
}

# PLACEMENT
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc place_centred {inst x y} {
    set master [$inst getMaster]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[to_dbu $x] - [$master getWidth] / 2}] [expr {[to_dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Cells gather at the mean of their nets' centres, counting the other cells where they stand now,
# and are held inside region {x0 y0 x1 y1}. Clock, scan and reset nets and nets of many pins do not
# pull.
proc spread_at_centres {insts region passes} {
    lassign $region rx0 ry0 rx1 ry1
    set where [dict create]
    foreach inst $insts {
        dict set where [$inst getName] [list [expr {($rx0 + $rx1) / 2.0}] [expr {($ry0 + $ry1) / 2.0}]]
    }
    for {set pass 0} {$pass < $passes} {incr pass} {
        foreach inst $insts {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            set nets {}
            foreach iterm [concat [signal_iterms $inst INPUT] [signal_iterms $inst OUTPUT]] {
                if {[[$iterm getMTerm] getName] ni {CLK SCD SCE RESET_B SET_B}} {
                    lappend nets [$iterm getNet]
                }
            }
            foreach net $nets {
                if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 40} {
                    continue
                }
                set net_x 0.0
                set net_y 0.0
                set pins 0
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} {
                        continue
                    }
                    if {[dict exists $where [$other_inst getName]]} {
                        lassign [dict get $where [$other_inst getName]] x y
                    } else {
                        lassign [inst_centre $other_inst] x y
                    }
                    set net_x [expr {$net_x + $x}]
                    set net_y [expr {$net_y + $y}]
                    incr pins
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    set net_x [expr {$net_x + [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
                    set net_y [expr {$net_y + [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
                    incr pins
                }
                if {$pins} {
                    set sum_x [expr {$sum_x + $net_x / $pins}]
                    set sum_y [expr {$sum_y + $net_y / $pins}]
                    incr count
                }
            }
            if {$count} {
                set x [expr {min(max($sum_x / $count, $rx0), $rx1)}]
                set y [expr {min(max($sum_y / $count, $ry0), $ry1)}]
                dict set where [$inst getName] [list $x $y]
            }
        }
    }
    foreach inst $insts {
        place_centred $inst {*}[dict get $where [$inst getName]]
    }
}

proc lock_all_but {insts} {
    set moving [dict create]
    foreach inst $insts {
        dict set moving [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM} && ![dict exists $moving [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked [list $inst $status]
        }
    }
    return $locked
}

# Cells with the cell and place that they had at the start are locked, with their status kept; new, resized and moved ones
# stay free.
proc lock_unchanged {start_places} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        if {$status ni {PLACED FIRM} || ![dict exists $start_places $name]} {
            continue
        }
        if {[dict get $start_places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked [list $inst $status]
        }
    }
    return $locked
}

# Each locked cell gets back the status it had.
proc unlock {locked} {
    foreach pair $locked {
        lassign $pair inst status
        $inst setPlacementStatus $status
    }
}

# CLOCK LEAVES
# The clock gate above a clock cell, or "" where the path to the port has none.
proc clock_gate_above {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[input_term $inst] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
    }
    error "clock path above [$inst getName] does not end"
}

# Leaves of the clock trees: cells that drive register clock pins, as {name {x y gate root}}.
proc clock_leaves {} {
    set leaves [dict create]
    foreach name [dict keys $::clock_cell_names] {
        set inst [[ord::get_db_block] findInst $name]
        set net [[output_term $inst] getNet]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]] && ![dict exists $::clock_cell_names [[$iterm getInst] getName]]} {
                incr registers
            }
        }
        if {$registers} {
            dict set leaves $name [list {*}[inst_centre $inst] [clock_gate_above $inst] [clock_root [input_term $inst]]]
        }
    }
    return $leaves
}

# Moves each register's clock pin to the nearest leaf with the same gate and root as its own.
proc attach_to_leaves {registers most} {
    set leaves [clock_leaves]
    set added [dict create]
    set result [dict create]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
        set clock_pin [$inst findITerm CLK]
        set old_leaf [[[$clock_pin getNet] getFirstOutput] getInst]
        lassign [dict get $leaves [$old_leaf getName]] - - gate root
        lassign [inst_centre $inst] x y
        set best ""
        set best_distance 1e9
        dict for {name leaf} $leaves {
            lassign $leaf leaf_x leaf_y leaf_gate leaf_root
            if {$leaf_gate ne $gate || $leaf_root ne $root} {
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
            error "no leaf of gate '$gate' and root $root for [$inst getName]"
        }
        set new_net [[output_term [[ord::get_db_block] findInst $best]] getNet]
        $clock_pin disconnect
        $clock_pin connect $new_net
        dict incr added $best
        dict set result [$inst getName] [format "%s (from %s, %.0f um)" $best [$old_leaf getName] $best_distance]
    }
    return $result
}

# WIRES AND RECORDS
proc changed_insts {start_places} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        if {![dict exists $start_places $name] || [dict get $start_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            lappend changed $inst
        }
    }
    return $changed
}

proc destroy_changed_wires {start_places nets} {
    set names [dict create]
    foreach net $nets {
        dict set names [$net getName] $net
    }
    foreach inst [changed_insts $start_places] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$iterm getSigType] ni {POWER GROUND}} {
                dict set names [$net getName] $net
            }
        }
    }
    set count 0
    foreach net [dict values $names] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "wires taken off: $count nets"
}

# Cells added, removed, resized and moved against the start, fill left out.
proc report_touched {start_places file} {
    set block [ord::get_db_block]
    set now [dict create]
    set added {}
    set resized {}
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        dict set now $name 1
        if {![dict exists $start_places $name]} {
            lappend added "$name $master"
            continue
        }
        lassign [dict get $start_places $name] start_master start_x start_y
        if {$master ne $start_master} {
            lappend resized "$name $start_master $master"
        }
        if {[list {*}[$inst getLocation]] ne [list $start_x $start_y]} {
            lappend moved "$name [to_um $start_x] [to_um $start_y]"
        }
    }
    set removed {}
    dict for {name place} $start_places {
        if {![dict exists $now $name] && ![regexp {__fill_|__decap_} [lindex $place 0]]} {
            lappend removed "$name [lindex $place 0]"
        }
    }
    set handle [open $file w]
    puts $handle "added [llength $added]"
    puts $handle "resized [llength $resized]"
    puts $handle "moved [llength $moved]"
    puts $handle "removed [llength $removed]"
    foreach {kind items} [list added $added resized $resized moved $moved removed $removed] {
        foreach item $items {
            puts $handle "$kind $item"
        }
    }
    close $handle
    puts "touched: [llength $added] added, [llength $resized] resized, [llength $moved] moved, [llength $removed] removed"
}
