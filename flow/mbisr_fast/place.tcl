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
# over groups of nearby pins, the way the clock tree's register levels are, from the places of the
# first placement and ahead of the timing-driven one, whose own repair would buffer the nets first.
set reset_cells {}
set reset_nets {}
foreach net [$block getNets] {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] <= $max_fanout} {
        continue
    }
    set items {}
    foreach item [net_sinks $net] {
        if {[lindex $item 0] in $sinks} {
            lappend items $item
        }
    }
    set prefix reset_tree_[llength [instances_matching {^reset_tree_.*_top_0$}]]
    set level [drive_groups [bisect_groups $items $reset_leaf_count [to_dbu $reset_leaf_span]] $reset_leaf_master ${prefix}_leaf]
    set depth 1
    while {[llength $level] > $reset_node_count} {
        set level [drive_groups [bisect_groups $level $reset_node_count [to_dbu 1e5]] $reset_node_master ${prefix}_node$depth]
        incr depth
    }
    set level [drive_groups [list $level] $reset_node_master ${prefix}_top]
    connect_items $level $net
    foreach inst [instances_matching "^${prefix}_"] {
        [[output_term $inst] getNet] setSigType SIGNAL
        lappend reset_cells [$inst getName]
        lappend reset_nets [[[output_term $inst] getNet] getName]
    }
    puts "reset tree $prefix: [llength $sinks] pins of [$net getName], [expr {$depth + 1}] levels"
}

# The timing-driven placement drops inner buffers and the repairs rebuild nets, so the trees are
# kept from both.
global_connect
set_dont_touch $reset_cells
set_dont_touch [get_nets $reset_nets]

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density -skip_initial_place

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
