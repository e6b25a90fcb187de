proc is_plain_flop {master_name} {
    return [regexp {__e?df[a-z]+_[0-9]+$} $master_name]
}

proc is_scan_flop {master_name} {
    return [regexp {__se?df[a-z]+_[0-9]+$} $master_name]
}

proc scan_twin {master_name} {
    regsub {__(e?df)} $master_name {__s\1} twin
    return $twin
}

proc find_or_create_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Net on an output pin, made when the pin has none.
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [find_or_create_net $port]
        $bterm connect $net
    }
    return $net
}

# SWAP
# Each plain flop is replaced in place by its scan twin under the same name, with every pin
# reconnected; scan enable goes to the given net and scan data to the flop's own output until the
# chains are stitched.
proc swap_to_scan {scan_enable_net} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set count 0
    set kinds [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {![is_plain_flop $master_name]} {
            continue
        }
        set twin [$db findMaster [scan_twin $master_name]]
        if {$twin eq "NULL"} {
            error "no scan twin for $master_name ([$inst getName])"
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $scan_enable_net
        [$inst findITerm SCD] connect [output_net $inst Q]
        dict incr kinds "$master_name -> [$twin getName]"
        incr count
    }
    dict for {kind number} $kinds {
        puts [format "scan swap %6d  %s" $number $kind]
    }
    return $count
}

# CLOCK TRACING
# The port that clocks a pin, followed back through buffers, inverters and clock gates.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {__(s?dlclkp)_} $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv|dlybuf4s[0-9]+|dlygate4sd[0-9])[a-z0-9]*_} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return "?[$inst getName]"
        }
    }
    return ""
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_scan_flop [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# The flop or port behind a net, through buffers and inverters; a tie cell counts as a constant.
proc data_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {none {}}
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[is_scan_flop $master_name] || [is_plain_flop $master_name]} {
            return [list flop $inst]
        }
        if {[regexp {__conb_} $master_name]} {
            return {constant {}}
        }
        if {[regexp {__(clk)?(buf|inv)[a-z0-9]*_} $master_name]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list logic $inst]
    }
    return {none {}}
}

# STITCHING
# Flops that must not end a chain: the first stage of a synchronizer (data from another clock, or a
# constant behind an asynchronous reset), and flops whose output already drives a port.
proc chain_end_allowed {inst domains} {
    set source [data_source [[$inst findITerm D] getNet]]
    lassign $source kind what
    if {$kind eq "constant"} {
        return 0
    }
    if {$kind eq "flop" && [dict get $domains $what] ne [dict get $domains $inst]} {
        return 0
    }
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL" && [llength [$q getBTerms]]} {
        return 0
    }
    return 1
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order in a band: strips of equal count from south to north, west to east in the first and turning
# back in each next one; an even number of strips brings the chain back to the west edge.
proc serpentine {flops width} {
    set count [llength $flops]
    if {$count == 0} {
        return {}
    }
    set placed {}
    foreach inst $flops {
        lassign [location $inst] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 2 $placed]
    set height [expr {[lindex $placed end 2] - [lindex $placed 0 2] + 1}]
    set strips [expr {int(round(sqrt($count * double($height) / (3.0 * $width)) / 2.0)) * 2}]
    set strips [expr {max(2, min($strips, 2 * (($count + 1) / 2)))}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last [expr {($strip + 1) * $count / $strips - 1}]
        set members [lsort -integer -index 1 [lrange $placed $first $last]]
        if {$strip % 2} {
            set members [lreverse $members]
        }
        foreach member $members {
            lappend order [lindex $member 0]
        }
    }
    return $order
}

# Moves an allowed flop to the end of the chain, the nearest to it in chain order.
proc fix_chain_end {order allowed} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $order $index]
        if {[dict get $allowed $inst]} {
            if {$index == [llength $order] - 1} {
                return $order
            }
            set order [lreplace $order $index $index]
            lappend order $inst
            return $order
        }
    }
    error "no flop may end this chain"
}

# Drives a scan output from the last flop of its chain through a new buffer, after taking off the
# tie-off that the RTL left on it.
proc connect_scan_out {port last buffer_master} {
    set block [ord::get_db_block]
    set net [port_net $port]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_if_unused $driver
        }
    }
    set master [[ord::get_db] findMaster $buffer_master]
    set name "scan_out_buffer_[regsub -all {[^0-9]} $port {}]"
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect [output_net $last Q]
    [$buffer findITerm X] connect $net
    lassign [location $last] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Removes a cell that drives nothing, and then the tie cells and buffers that fed only it.
proc remove_if_unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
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
    puts "scan: removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            remove_if_unused [$driver getInst]
        }
    }
}

proc write_chains {file chains} {
    set handle [open $file w]
    set index 0
    foreach chain $chains {
        foreach inst $chain {
            lassign [location $inst] x y
            puts $handle "$index [$inst getName] [to_um $x] [to_um $y]"
        }
        incr index
    }
    close $handle
}
