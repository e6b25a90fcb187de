proc port_exists {name} {
    return [expr {[[ord::get_db_block] findBTerm $name] ne "NULL"}]
}

proc require_ports {names} {
    set missing {}
    foreach name $names {
        if {$name ne "" && ![port_exists $name]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "ports missing from the netlist: [lrange $missing 0 9] ([llength $missing] in all)"
    }
}

# Pins in a row along the south edge, one slot per entry; an empty entry leaves its slot free.
proc place_south_row {slots layer x0 pitch width depth} {
    set index 0
    foreach name $slots {
        if {$name ne ""} {
            set x [expr {$x0 + $index * $pitch}]
            place_pin -pin_name $name -layer $layer -location [list $x [expr {$depth / 2.0}]] \
                -pin_size [list $width $depth]
        }
        incr index
    }
}

# Pins on the west edge: each takes the free slot nearest the height it asks for, in the order given.
# wanted is a list of {port y} pairs; slots lie at y0 + k * pitch up to y1.
proc place_west_column {wanted layer y0 y1 pitch width depth} {
    set count [expr {int(floor(($y1 - $y0) / $pitch)) + 1}]
    if {$count < [llength $wanted]} {
        error "west edge has $count slots for [llength $wanted] pins"
    }
    set taken [dict create]
    foreach pair $wanted {
        lassign $pair name y
        set slot [expr {int(round(($y - $y0) / $pitch))}]
        set slot [expr {max(0, min($count - 1, $slot))}]
        for {set step 0} {$step < 2 * $count} {incr step} {
            set offset [expr {($step % 2 == 0) ? $step / 2 : -($step + 1) / 2}]
            set candidate [expr {$slot + $offset}]
            if {$candidate >= 0 && $candidate < $count && ![dict exists $taken $candidate]} {
                break
            }
        }
        dict set taken $candidate $name
        set pin_y [expr {$y0 + $candidate * $pitch}]
        place_pin -pin_name $name -layer $layer -location [list [expr {$depth / 2.0}] $pin_y] \
            -pin_size [list $depth $width]
    }
}

# Bus bits centred on a height, bit 0 lowest.
proc stack_around {names centre pitch} {
    set pairs {}
    set count [llength $names]
    set index 0
    foreach name $names {
        lappend pairs [list $name [expr {$centre + ($index - ($count - 1) / 2.0) * $pitch}]]
        incr index
    }
    return $pairs
}

proc bus_bits {base width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "${base}\[$i\]"
    }
    return $bits
}

proc unplaced_ports {} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

# Ports whose net meets a cell other than a buffer: an input with any other load, an output with
# any other driver.
proc unbuffered_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        foreach iterm [$net getITerms] {
            set output [expr {[$iterm getIoType] eq "OUTPUT"}]
            if {$output == $input} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {__(clk)?buf_[0-9]+$|__diode_} $master]} {
                lappend ports [$bterm getName]
                break
            }
        }
    }
    return $ports
}

# A buffer between a port and the cells on its net, placed in the core beside the pin.
proc buffer_port {port master} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    lassign [core_box] x0 y0 x1 y1
    set x [expr {min(max([to_um [expr {([$box xMin] + [$box xMax]) / 2}]], $x0 + 2.0), $x1 - 2.0)}]
    set y [expr {min(max([to_um [expr {([$box yMin] + [$box yMax]) / 2}]], $y0 + 2.0), $y1 - 2.0)}]
    set name port_buffer_[regsub -all {[^A-Za-z0-9]+} $port _]
    return [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $master -location [list $x $y] \
                -buffer_name $name -net_name ${name}_net]
}
