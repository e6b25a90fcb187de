proc is_pass_through {inst} {
    return [regexp {__(clk)?(buf|inv)[a-z0-9]*_|__dlygate} [[$inst getMaster] getName]]
}

proc single_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Loads of a net, followed through buffers and inverters.
proc loads_through_buffers {net} {
    set loads {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_pass_through $inst]} {
                lappend queue [[single_output $inst] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# The flop behind a net through buffers and inverters, or NULL.
proc driving_flop {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[is_scan_flop [[$inst getMaster] getName]]} {
            return $inst
        }
        if {![is_pass_through $inst]} {
            return NULL
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Registers at a port: the flop that drives an output, or the flops whose data pin an input reaches.
proc port_registers {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        set flop [driving_flop $net]
        return [expr {$flop eq "NULL" ? {} : [list $flop]}]
    }
    set flops {}
    foreach iterm [loads_through_buffers $net] {
        set inst [$iterm getInst]
        if {[is_scan_flop [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
            lappend flops $inst
        }
    }
    return $flops
}

# The one flop fed by a register's output through a single gate, such as a compare stage.
proc next_register {flop} {
    set found {}
    foreach iterm [loads_through_buffers [[$flop findITerm Q] getNet]] {
        set gate [$iterm getInst]
        if {[is_scan_flop [[$gate getMaster] getName]] || [[$gate getMaster] isBlock]} {
            continue
        }
        set output [single_output $gate]
        if {$output eq "NULL"} {
            continue
        }
        foreach load [loads_through_buffers [$output getNet]] {
            set inst [$load getInst]
            if {[is_scan_flop [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
                lappend found $inst
            }
        }
    }
    set found [lsort -unique $found]
    return [expr {[llength $found] == 1 ? [lindex $found 0] : "NULL"}]
}

# Packs cells into the lowest core rows, each at the x it asks for or as near after it as a row
# allows, filling each row to the given share; wanted is a list of {inst x} pairs in um. Returns the
# number of rows used.
proc pack_band {wanted fill} {
    lassign [core_box] x0 y0 x1 y1
    lassign [site_size] site_width row_height
    set next {}
    set used 0
    foreach pair [lsort -real -index 1 $wanted] {
        lassign $pair inst x
        set width [to_um [[$inst getMaster] getWidth]]
        set x [snap_down [expr {max($x0, min($x1 - $width, $x - $width / 2.0))}] $site_width $x0]
        set row -1
        for {set index 0} {$index < [llength $next]} {incr index} {
            if {[lindex $next $index] <= $x} {
                set row $index
                break
            }
        }
        if {$row < 0} {
            lappend next $x0
            set row [expr {[llength $next] - 1}]
        }
        set x [expr {max($x, [lindex $next $row])}]
        lset next $row [snap_up [expr {$x + $width / $fill}] $site_width $x0]
        set orient [expr {$row % 2 ? "MX" : "R0"}]
        $inst setOrient $orient
        $inst setLocation [to_dbu $x] [to_dbu [expr {$y0 + $row * $row_height}]]
        $inst setPlacementStatus PLACED
        set used [expr {max($used, $row + 1)}]
    }
    return $used
}
