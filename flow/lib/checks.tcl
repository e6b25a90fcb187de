# Reads constraints and stops on any command that matched nothing.
proc read_constraints {file} {
    tee -variable log [list read_sdc $file]
    set empty {}
    foreach line [split $log "\n"] {
        if {[regexp {not found|does nothing|names nothing} $line]} {
            lappend empty $line
        }
    }
    if {[llength $empty]} {
        error "constraints in $file match nothing:\n[join $empty \n]"
    }
}

proc unconstrained_endpoints {} {
    tee -quiet -variable log {check_setup -unconstrained_endpoints -verbose}
    set endpoints {}
    set listing 0
    foreach line [split $log "\n"] {
        if {[regexp {unconstrained endpoints} $line]} {
            set listing 1
        } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line - name]} {
            lappend endpoints $name
        } else {
            set listing 0
        }
    }
    return [lsort $endpoints]
}

# Every macro lies in the core, fixed in place, on the site grid, and clear of the others.
proc check_macros_legal {} {
    lassign [core_box] x0 y0 x1 y1
    lassign [site_size] site_width row_height
    set boxes {}
    set faults {}
    foreach inst [macro_instances] {
        set name [$inst getName]
        lassign [macro_box $inst] bx0 by0 bx1 by1
        if {$bx0 < $x0 || $by0 < $y0 || $bx1 > $x1 || $by1 > $y1} {
            lappend faults "$name lies outside the core"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        set column [expr {($bx0 - $x0) / $site_width}]
        set row [expr {($by0 - $y0) / $row_height}]
        if {abs($column - round($column)) > 1e-6 || abs($row - round($row)) > 1e-6} {
            lappend faults "$name is off the placement grid"
        }
        foreach other $boxes {
            lassign $other other_name ox0 oy0 ox1 oy1
            if {$bx0 < $ox1 && $ox0 < $bx1 && $by0 < $oy1 && $oy0 < $by1} {
                lappend faults "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name $bx0 $by0 $bx1 $by1]
    }
    if {[llength $faults]} {
        error "illegal macros:\n[join $faults \n]"
    }
}

# Every supply pin of every instance is on a net.
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
    }
}
