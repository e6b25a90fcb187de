# CLOCK TREE SETTINGS
# Pads that even out branches, as {master delay}, the delay at the slow corner; each balancing
# pass measures the pads already in the tree.
set clock_pads {
    {sky130_fd_sc_hd__clkbuf_16 0.34}
    {sky130_fd_sc_hd__clkbuf_4 0.50}
    {sky130_fd_sc_hd__clkdlybuf4s15_2 0.60}
    {sky130_fd_sc_hd__clkdlybuf4s25_2 0.72}
    {sky130_fd_sc_hd__clkdlybuf4s50_2 1.12}
}
# Leaf sizes as {master most_registers}, from the strongest: only small leaves may take the small
# inverter, whose edge would be too slow for more.
set clock_leaf_sizes {
    {sky130_fd_sc_hd__clkinv_16 1000}
    {sky130_fd_sc_hd__clkinv_8 1000}
    {sky130_fd_sc_hd__clkinv_4 10}
}
# The edge at a register stays within 0.22 ns at the slow corner, which keeps it within the
# sign-off's 150 ps at the typical one.
set clock_max_slew 0.22
set clock_tolerance 0.04                      ;# lateness a branch may keep, ns

# CLOCK TREE CELLS
proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc input_term {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "[$inst getName] has no clock input"
}

# A clock cell centred on a point in dbu, driving a new net named after it. The net's name differs
# from the cell's, since a netlist cannot give both one name.
proc clock_cell {name master_name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [output_term $inst] connect $net
    return $inst
}

# Pins that a net drives, each with its place in dbu: {iterm x y}.
proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [location [$iterm getInst]] x y
        }
        lappend sinks [list $iterm $x $y]
    }
    return $sinks
}

proc group_extent {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc group_centre {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    return [list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]]
}

# Groups of at most count items, none wider or taller than span (dbu). A group is cut across its
# longer side, at the share of items that leaves the fewest groups as full as they can be.
proc bisect_groups {items count span} {
    set done {}
    set open [list $items]
    while {[llength $open]} {
        set group [lindex $open end]
        set open [lrange $open 0 end-1]
        set size [llength $group]
        lassign [group_extent $group] x0 y0 x1 y1
        if {$size <= $count && $x1 - $x0 <= $span && $y1 - $y0 <= $span || $size == 1} {
            lappend done $group
            continue
        }
        set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
        set parts [expr {max(2, ($size + $count - 1) / $count)}]
        set cut [expr {max(1, min($size - 1, round(double($size) * ($parts / 2) / $parts)))}]
        set sorted [lsort -integer -index $axis $group]
        lappend open [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
    }
    return $done
}

# One cell for each group, at the group's centre, driving the group's pins. Returns the new cells'
# inputs as items for the level above.
proc drive_groups {groups master_name prefix} {
    set inputs {}
    set index 0
    foreach group $groups {
        lassign [group_centre $group] x y
        set inst [clock_cell ${prefix}_$index $master_name $x $y]
        set net [[output_term $inst] getNet]
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        lappend inputs [list [input_term $inst] $x $y]
        incr index
    }
    return $inputs
}

proc connect_items {items net} {
    foreach item $items {
        set iterm [lindex $item 0]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

# CLOCK TREE TIMING
# Arrival of a rising clock edge at a pin at a scene, midway between early and late, as sign-off
# takes the mean clock arrival; the transition is the pin's own (r or f), empty when it has none.
proc pin_latency {pin clock scene {transition r}} {
    with_output_to_variable text {report_arrival -scene $scene -digits 5 $pin}
    set number {-?[0-9]+\.[0-9]+}
    if {[regexp "\\($clock \\^\\) $transition ($number):($number)" $text - early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Clock cells below an instance of the tree, each with the sinks it reaches, are added to a dict
# from cell name to sink pin names (instance/pin); returns the instance's own sinks.
proc tree_cells {inst cells_var} {
    upvar $cells_var cells
    set reached {}
    set net [[output_term $inst] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {__(clkinv|clkbuf|clkdlybuf4s[0-9]+|s?dlclkp)_} $master] && [[$load getMaster] isBlock] == 0 &&
            [[$iterm getMTerm] getName] in {A CLK}} {
            lappend reached {*}[tree_cells $load cells]
        } else {
            lappend reached "[$load getName]/[[$iterm getMTerm] getName]"
        }
    }
    dict set cells [$inst getName] $reached
    return $reached
}

# Latency of each sink pin, by name; a pin that sees no rising edge is left out.
proc sink_latencies {sinks clock scene} {
    set latencies [dict create]
    foreach name $sinks {
        set value [pin_latency [get_pins $name] $clock $scene]
        if {$value ne ""} {
            dict set latencies $name $value
        }
    }
    return $latencies
}

# A cell put in front of a clock cell's input, beside it, so that the cell's branch comes later.
proc pad_input {inst master_name} {
    set iterm [input_term $inst]
    set parent [$iterm getNet]
    set count 0
    while {[[ord::get_db_block] findInst [$inst getName]_pad$count] ne "NULL"} {
        incr count
    }
    lassign [location $inst] x y
    set pad [clock_cell [$inst getName]_pad$count $master_name $x $y]
    $iterm disconnect
    $iterm connect [[output_term $pad] getNet]
    [input_term $pad] connect $parent
    return $pad
}

# BALANCING
# Each pass times the tree and walks it from the top. The target is the latest sink that no pad
# delays. A branch earlier than the target by more than a pad's delay gets the largest such pad in
# front of it, and a leaf early by less is slowed by the next smaller of the sizes. A branch that a
# pad has made later than the target by more than the tolerance gets the next smaller pad, or
# loses it, and a slowed leaf gets the next larger size back. Pads are told as {master delay};
# each pass replaces the delay by the mean of that master's pads in the tree. Sizes are told as
# {master most_sinks}, from the strongest. A leaf whose registers see a slower edge than max_slew
# takes the next larger size, and one within half of it only may take a smaller size. The
# parasitics script runs before each timing.
proc balance_clock_tree {tops clock scene pads sizes passes tolerance parasitics max_slew} {
    set delays [dict create {*}[concat {*}$pads]]
    set total 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set cells [dict create]
        set sinks {}
        foreach top $tops {
            lappend sinks {*}[tree_cells $top cells]
        }
        uplevel #0 $parasitics
        set latencies [sink_latencies $sinks $clock $scene]
        if {[dict size $latencies] < [llength $sinks]} {
            error "[expr {[llength $sinks] - [dict size $latencies]}] sinks of $clock see no rising edge"
        }
        set values [dict values $latencies]
        set latest [tcl::mathfunc::max {*}$values]
        set earliest [tcl::mathfunc::min {*}$values]
        set delays [pad_delays $cells $clock $scene $delays]
        puts "balance pass $pass: pad delays [lmap {master delay} $delays {format {%s %.3f} [regsub {^sky130_fd_sc_hd__} $master {}] $delay}]"
        set padded_sinks [dict create]
        dict for {name below} $cells {
            if {[regexp {_pad[0-9]+$} $name]} {
                foreach sink $below {
                    dict set padded_sinks $sink 1
                }
            }
        }
        set target $latest
        set natural [lmap sink [dict keys $latencies] {
            expr {[dict exists $padded_sinks $sink] ? [continue] : [dict get $latencies $sink]}
        }]
        if {[llength $natural]} {
            set target [tcl::mathfunc::max {*}$natural]
        }
        puts [format "balance pass %d: %d sinks, latency %.3f to %.3f ns, skew %.3f ns, target %.3f ns" \
                  $pass [dict size $latencies] $earliest $latest [expr {$latest - $earliest}] $target]
        set changes 0
        set open [lmap top $tops {list $top 0.0}]
        while {[llength $open]} {
            lassign [lindex $open 0] inst added
            set open [lrange $open 1 end]
            set late {}
            foreach sink [dict get $cells [$inst getName]] {
                if {[dict exists $latencies $sink]} {
                    lappend late [dict get $latencies $sink]
                }
            }
            if {[llength $late] && [lsearch -exact $tops $inst] < 0 && ![regexp {_pad[0-9]+$} [$inst getName]]} {
                set early [expr {$target - [tcl::mathfunc::max {*}$late] - $added}]
                set leaf_sizes {}
                set slew 0.0
                if {[is_leaf $inst $cells]} {
                    foreach {master most} [concat {*}$sizes] {
                        if {[llength [dict get $cells [$inst getName]]] <= $most} {
                            lappend leaf_sizes $master
                        }
                    }
                    foreach sink [dict get $cells [$inst getName]] {
                        set slew [expr {max($slew, [get_property [get_pins $sink] slew_max])}]
                    }
                }
                set size [lsearch -exact $leaf_sizes [[$inst getMaster] getName]]
                if {$slew > $max_slew && $size > 0} {
                    $inst swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes [expr {$size - 1}]]]
                    incr changes
                } else {
                    if {$slew > $max_slew / 2.0} {
                        set leaf_sizes [lrange $leaf_sizes 0 [expr {max(0, $size)}]]
                    }
                    set added [expr {$added + [adjust_branch $inst $early $delays $leaf_sizes $tolerance changes]}]
                }
            }
            foreach iterm [[[output_term $inst] getNet] getITerms] {
                set load [$iterm getInst]
                if {[$iterm getIoType] ne "OUTPUT" && [dict exists $cells [$load getName]]} {
                    lappend open [list $load $added]
                }
            }
        }
        puts "balance pass $pass: $changes changes"
        if {$changes == 0} {
            break
        }
        incr total $changes
        global_connect
        detailed_placement
    }
    return $total
}

# Cells of both clock trees below their tops, as a dict from cell name to the sinks it reaches.
proc clock_tree_cells {} {
    set cells [dict create]
    foreach clock {clk ring_clk} {
        foreach top [clock_tree_tops $clock] {
            tree_cells $top cells
        }
    }
    return $cells
}

# Nets of the clock trees above their leaves, to be kept on the upper layers.
proc clock_tree_inner_nets {} {
    set cells [clock_tree_cells]
    set nets {}
    foreach name [dict keys $cells] {
        set inst [[ord::get_db_block] findInst $name]
        if {![is_leaf $inst $cells]} {
            lappend nets [[output_term $inst] getNet]
        }
    }
    foreach name {clk_trunk} {
        lappend nets [[ord::get_db_block] findNet $name]
    }
    return [lmap net $nets {$net getName}]
}

# Top cells of the clock trees: the roots at the centre and the ring clock's entry.
proc clock_tree_tops {clock} {
    set pattern [expr {$clock eq "clk" ? {^clk_root_(gated_)?[0-9]+$} : {^ring_clk_entry$}}]
    return [instances_matching $pattern]
}

# One change to a branch that is early (or late, below 0) by the given time; returns the delay
# that it adds, as the pads' table and half a step of size estimate it. Sizes are those that the
# cell may take, from the strongest, and none for a cell that is not a leaf.
proc adjust_branch {inst early delays sizes tolerance changes_var} {
    upvar $changes_var changes
    set block [ord::get_db_block]
    set pad [[[input_term $inst] getNet] getFirstOutput]
    set pad [expr {$pad eq "NULL" ? "NULL" : [$pad getInst]}]
    if {$pad ne "NULL" && ![string match "[$inst getName]_pad*" [$pad getName]]} {
        set pad NULL
    }
    set masters [lsort -real -stride 2 -index 1 [concat {*}[lmap {master delay} $delays {list $master $delay}]]]
    set size [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$early < -$tolerance} {
        if {$pad ne "NULL"} {
            set at [lsearch -exact $masters [[$pad getMaster] getName]]
            set now [lindex $masters [expr {$at + 1}]]
            incr changes
            if {$at == 0} {
                remove_pad $pad
                return [expr {-$now}]
            }
            set smaller [lindex $masters [expr {$at - 2}]]
            $pad swapMaster [[ord::get_db] findMaster $smaller]
            return [expr {[lindex $masters [expr {$at - 1}]] - $now}]
        }
        if {$size > 0} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size - 1}]]]
            incr changes
            return [expr {$early / 2.0}]
        }
        return 0.0
    }
    set chosen ""
    foreach {master delay} $masters {
        if {$delay <= $early} {
            set chosen $master
        }
    }
    if {$chosen ne ""} {
        pad_input $inst $chosen
        incr changes
        return [dict get $delays $chosen]
    }
    if {$early > 2 * $tolerance && $size >= 0 && $size < [llength $sizes] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
        incr changes
        return [expr {$early / 2.0}]
    }
    return 0.0
}

proc remove_pad {pad} {
    set input [[input_term $pad] getNet]
    set output [[output_term $pad] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $pad} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
}

# A clock cell that drives no other clock cell.
proc is_leaf {inst cells} {
    foreach iterm [[[output_term $inst] getNet] getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" && [dict exists $cells [[$iterm getInst] getName]]} {
            return 0
        }
    }
    return 1
}

# Mean delay of the pads of each master in the tree, from input to output; masters without a pad
# keep the delay given.
proc pad_delays {cells clock scene delays} {
    set sums [dict create]
    foreach name [dict keys $cells] {
        if {![regexp {_pad[0-9]+$} $name]} {
            continue
        }
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        foreach transition {r f} {
            set in [pin_latency [get_pins $name/[[[input_term $inst] getMTerm] getName]] $clock $scene $transition]
            set out [pin_latency [get_pins $name/[[[output_term $inst] getMTerm] getName]] $clock $scene $transition]
            if {$in ne "" && $out ne ""} {
                dict lappend sums $master [expr {$out - $in}]
            }
        }
    }
    dict for {master values} $sums {
        dict set delays $master [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $delays
}

# GATED BRANCHES
# Below a clock gate: leaves over its registers, splits over the leaves and a buffer beside the
# gate that drives them, so that the branch inverts twice. Returns the gate's clock pin as an item.
proc build_gated_branch {gate prefix leaf_master node_master drive_master leaf_count leaf_span split_count} {
    set net [[$gate findITerm GCLK] getNet]
    set leaves [drive_groups [bisect_groups [net_sinks $net] $leaf_count $leaf_span] $leaf_master ${prefix}_leaf]
    set splits [drive_groups [bisect_groups $leaves $split_count [to_dbu 1e5]] $node_master ${prefix}_split]
    lassign [location $gate] x y
    set drive [clock_cell ${prefix}_drive $drive_master $x $y]
    connect_items $splits [[output_term $drive] getNet]
    [input_term $drive] connect $net
    return [list [$gate findITerm CLK] $x $y]
}

# Clock gates whose clock pin traces back to the port.
proc clock_gates {port} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]] && [clock_root [$inst findITerm CLK]] eq $port} {
            lappend gates $inst
        }
    }
    return $gates
}

proc prefix_of {inst} {
    return clk_[string trim [regsub -all {[^A-Za-z0-9]+} [$inst getName] _] _]
}
