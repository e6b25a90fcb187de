proc dbu_per_um {} {
    return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc to_dbu {um} {
    return [expr {round($um * [dbu_per_um])}]
}

proc to_um {dbu} {
    return [expr {$dbu / double([dbu_per_um])}]
}

proc snap_down {value grid {origin 0.0}} {
    return [expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid {origin 0.0}} {
    return [expr {$origin + ceil(($value - $origin) / $grid - 1e-9) * $grid}]
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [list [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]]]
}

proc site_size {} {
    set row [lindex [[ord::get_db_block] getRows] 0]
    set site [$row getSite]
    return [list [to_um [$site getWidth]] [to_um [$site getHeight]]]
}

# INSTANCE QUERIES
proc instances_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp -- $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Macro instance whose name holds the unit instance, such as u_fbuf2, with the master's name matching.
proc unit_macro {unit master_pattern} {
    set found {}
    foreach inst [macro_instances] {
        if {[regexp -- "(^|\[./\])${unit}(\[./\]|$)" [$inst getName]] &&
            [string match $master_pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro in $unit matching $master_pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc master_size {inst} {
    set master [$inst getMaster]
    return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

proc instance_area {kind} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set is_block [$master isBlock]
        if {($kind eq "macro" && $is_block) || ($kind eq "cell" && !$is_block && [$master isCore])} {
            set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        }
    }
    return $area
}

# MACRO PLACEMENT
# The y on the row grid nearest the target whose top edge lies within a tolerance of the given offset
# above a gcell line; failing that, the nearest to it within the search.
proc macro_y {target height row_origin row_height pitch offset {tolerance 0.3} {search_rows 40}} {
    set best {}
    set best_cost 1e9
    set first [snap_up $target $row_height $row_origin]
    for {set step 0} {$step <= 2 * $search_rows} {incr step} {
        set rows [expr {($step % 2 == 0) ? $step / 2 : -($step + 1) / 2}]
        set y [expr {$first + $rows * $row_height}]
        set top [expr {$y + $height}]
        set residue [expr {$top - floor($top / $pitch) * $pitch}]
        set cost [expr {abs($residue - $offset)}]
        if {$cost <= $tolerance} {
            return $y
        }
        if {$cost < $best_cost - 1e-6} {
            set best $y
            set best_cost $cost
        }
    }
    return $best
}

proc place_macro_r0 {inst x y} {
    $inst setOrient R0
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    lassign [master_size $inst] width height
    puts [format "macro %-40s %-36s at %9.3f %9.3f  top %9.3f" [$inst getName] \
              [[$inst getMaster] getName] $x $y [expr {$y + $height}]]
}

proc macro_box {inst} {
    set box [$inst getBBox]
    return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# CHANNEL BLOCKAGES
# Soft blockage over every gap narrower than the limit between two facing macro edges, or between a
# macro edge and the core edge, along the length the two edges share.
proc channel_blockages {limit} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [macro_instances] {
        lappend boxes [macro_box $inst]
    }
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    set strips {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        # east neighbour or core edge
        set east $core_x1
        foreach other $boxes {
            lassign $other ox0 oy0 ox1 oy1
            if {$ox0 >= $x1 && $oy0 < $y1 && $oy1 > $y0 && $ox0 < $east} {
                set east $ox0
            }
        }
        if {$east - $x1 < $limit} {
            lappend strips [channel_span $x1 $east $y0 $y1 $boxes y]
        }
        # north neighbour or core edge
        set north $core_y1
        foreach other $boxes {
            lassign $other ox0 oy0 ox1 oy1
            if {$oy0 >= $y1 && $ox0 < $x1 && $ox1 > $x0 && $oy0 < $north} {
                set north $oy0
            }
        }
        if {$north - $y1 < $limit} {
            lappend strips [channel_span $y1 $north $x0 $x1 $boxes x]
        }
        if {$x0 - $core_x0 < $limit} {
            lappend strips [list $core_x0 $y0 $x0 $y1]
        }
        if {$y0 - $core_y0 < $limit} {
            lappend strips [list $x0 $core_y0 $x1 $y0]
        }
    }
    foreach strip $strips {
        lassign $strip sx0 sy0 sx1 sy1
        if {$sx1 - $sx0 < 1.0 || $sy1 - $sy0 < 1.0} {
            continue
        }
        set blockage [odb::dbBlockage_create $block [to_dbu $sx0] [to_dbu $sy0] [to_dbu $sx1] [to_dbu $sy1]]
        $blockage setSoft
        puts [format "soft blockage %9.3f %9.3f %9.3f %9.3f" $sx0 $sy0 $sx1 $sy1]
    }
    return [llength $strips]
}

# The part of a macro's side that faces the neighbour, as a box across the gap.
proc channel_span {gap_low gap_high side_low side_high boxes axis} {
    set low $side_low
    set high $side_high
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$axis eq "y" && $ox0 == $gap_high && $oy0 < $side_high && $oy1 > $side_low} {
            set low [expr {max($low, $oy0)}]
            set high [expr {min($high, $oy1)}]
        } elseif {$axis eq "x" && $oy0 == $gap_high && $ox0 < $side_high && $ox1 > $side_low} {
            set low [expr {max($low, $ox0)}]
            set high [expr {min($high, $ox1)}]
        }
    }
    if {$axis eq "y"} {
        return [list $gap_low $low $gap_high $high]
    }
    return [list $low $gap_low $high $gap_high]
}

# Places a macro with the given orientation, its bounding box's lower-left corner at x y.
proc place_macro {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    lassign [macro_box $inst] x0 y0 x1 y1
    if {abs($x0 - $x) > 0.001 || abs($y0 - $y) > 0.001} {
        error [format "macro %s lies at %.3f %.3f, not at %.3f %.3f" [$inst getName] $x0 $y0 $x $y]
    }
    puts [format "macro %-40s %-36s %-2s at %9.3f %9.3f  top %9.3f" [$inst getName] \
              [[$inst getMaster] getName] $orient $x0 $y0 $y1]
}
