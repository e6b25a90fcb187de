source [file join [file dirname [info script]] setup.tcl]

read_db $results/2_1_stitch.odb
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# PORT REGISTER BAND
# Registers of the south pins in the lowest rows over their pins, each read-data register with the
# compare register that it feeds. The fuse link's registers land at the east end with their pins.
set band {}
set taken [dict create]
set die_y0 [[$block getDieArea] yMin]
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] > $die_y0 || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    foreach flop [port_registers [$bterm getName]] {
        set members [list $flop]
        if {[$bterm getIoType] eq "INPUT"} {
            lappend members [next_register $flop]
        }
        foreach member $members {
            if {$member ne "NULL" && ![dict exists $taken [$member getName]]} {
                dict set taken [$member getName] 1
                lappend band [list $member $x]
            }
        }
    }
}

# FUSE LINK
# The merger's fuse-link registers join the band at the east end beside the fuse pins. Their inputs
# have 5.22 ns from the pins at 10 ns, and with the registers beside the merger in the west, the
# 2 mm from the pins and back took 2.5 ns of buffers (run fast_place_first).
set fuse_pins {}
foreach bterm [$block getBTerms] {
    if {[string match fuse_* [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend fuse_pins [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
set fuse_x [expr {([tcl::mathfunc::min {*}$fuse_pins] + [tcl::mathfunc::max {*}$fuse_pins]) / 2.0}]
set fuse_registers [instances_matching $fuse_link_registers]
foreach flop $fuse_registers {
    if {![dict exists $taken [$flop getName]]} {
        dict set taken [$flop getName] 1
        lappend band [list $flop $fuse_x]
    }
}
puts [format "fuse link: %d registers at x %.1f um" [llength $fuse_registers] $fuse_x]

set band_rows [pack_band $band $band_fill]
puts "port register band: [llength $band] registers in $band_rows rows"
detailed_placement
foreach pair $band {
    [lindex $pair 0] setPlacementStatus FIRM
}

# RESET TREES
# Each reset net reaches about 1,800 asynchronous pins across the die in one period. Left to
# design repair it became a chain of up to 20 buffers, 7.9 ns long, and the pin's bound in shift
# mode failed by 0.155 ns (run fast_place_first). It is built instead as a tree of strong buffers
# over groups of nearby pins, the way the clock tree's register levels are.
proc reset_pins {net} {
    set pins {}
    foreach item [net_sinks $net] {
        if {[[[lindex $item 0] getMTerm] getName] in {RESET_B SET_B}} {
            lappend pins $item
        }
    }
    return $pins
}

# A tree on the pins, fed from the net; returns its cells. The cells and the nets of the leaves are
# kept from the repairs, and so are the upper nets unless open is set.
proc build_reset_tree {net pins prefix open} {
    global reset_leaf_count reset_leaf_span reset_leaf_master reset_node_count reset_node_master
    set level [drive_groups [bisect_groups $pins $reset_leaf_count [to_dbu $reset_leaf_span]] $reset_leaf_master ${prefix}_leaf]
    set depth 1
    while {[llength $level] > $reset_node_count} {
        set level [drive_groups [bisect_groups $level $reset_node_count [to_dbu 1e5]] $reset_node_master ${prefix}_node$depth]
        incr depth
    }
    set level [drive_groups [list $level] $reset_node_master ${prefix}_top]
    connect_items $level $net
    set cells {}
    set kept_nets {}
    foreach inst [instances_matching "^${prefix}_"] {
        set tree_net [[output_term $inst] getNet]
        $tree_net setSigType SIGNAL
        lappend cells [$inst getName]
        if {!$open || [string match *_leaf_* [$inst getName]]} {
            lappend kept_nets [$tree_net getName]
        }
    }
    global_connect
    set_dont_touch $cells
    set_dont_touch [get_nets $kept_nets]
    puts "reset tree $prefix: [llength $pins] pins of [$net getName], [expr {$depth + 1}] levels"
    return $cells
}

# A first tree from the places of the first placement, because the timing-driven placement would
# buffer the nets itself, and drops inner buffers that are not kept.
set reset_roots {}
foreach net [$block getNets] {
    set pins [reset_pins $net]
    if {[llength $pins] > $max_fanout} {
        set prefix reset_tree_[llength $reset_roots]
        lappend reset_roots [list [$net getName] $prefix [build_reset_tree $net $pins $prefix 0]]
    }
}

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density -skip_initial_place

# The placement moves the registers away from the groups that the first tree was built on: 11 of
# its 145 leaf nets spanned over 400 um, one 1,213 um, and the upper nets up to 1.8 mm without a
# repeater, so their far buffers saw 1.05 ns of slew (design review, FR3). The tree is built again
# on the placed pins, and design repair may buffer its upper nets.
foreach root $reset_roots {
    lassign $root net_name prefix cells
    set net [$block findNet $net_name]
    set pins {}
    foreach cell $cells {
        set inst [$block findInst $cell]
        if {[string match *_leaf_* $cell]} {
            lappend pins {*}[reset_pins [[output_term $inst] getNet]]
        }
    }
    unset_dont_touch $cells
    unset_dont_touch [get_nets [lmap cell $cells {[[output_term [$block findInst $cell]] getNet] getName}]]
    foreach item $pins {
        [lindex $item 0] disconnect
    }
    foreach cell $cells {
        set inst [$block findInst $cell]
        set tree_net [[output_term $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $tree_net
    }
    build_reset_tree $net $pins ${prefix}p 1
}
detailed_placement

# DESIGN REPAIR
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# LEGALIZATION
# conb_1 keeps a free site on either side, against npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# CONGESTION
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable route_log {global_route -allow_congestion -verbose -congestion_report_file $reports/2_place_congestion.rpt}
set overflow [route_overflow $route_log]
pnr_routability $reports/2_place_crowded.rpt

# CHECKS
check_macros_legal
check_supplies

# REPORTS
estimate_parasitics -placement
report_stage 2_place [list overflow $overflow]

write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
