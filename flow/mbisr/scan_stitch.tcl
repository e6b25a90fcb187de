source [file join [file dirname [info script]] setup.tcl]

read_db $results/1_scan.odb
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
# Only the flops' places matter here, so the placement is not timing driven.
global_placement -density $place_density

# CLOCK DOMAINS
set domains [dict create]
set by_clock [dict create clk {} ring_clk {}]
foreach flop [scan_flops] {
    set root [clock_root [$flop findITerm CLK]]
    if {![dict exists $by_clock $root]} {
        error "flop [$flop getName] is clocked from '$root', not from clk or ring_clk"
    }
    if {[regexp {__sdf[a-z]*n_} [[$flop getMaster] getName]]} {
        error "flop [$flop getName] takes the falling edge and needs a lockup latch"
    }
    dict set domains $flop $root
    dict lappend by_clock $root $flop
}
set allowed [dict create]
foreach flop [dict keys $domains] {
    dict set allowed $flop [chain_end_allowed $flop $domains]
}
puts "scan flops: [llength [dict get $by_clock clk]] on clk, [llength [dict get $by_clock ring_clk]] on ring_clk"

# CHAIN PLAN
# Core flops go in bands of equal count from south to north, one chain each; the band's chain is the
# one whose pins lie in the same order along the west edge.
lassign [core_box] core_x0 - core_x1 -
set core_width [to_dbu [expr {$core_x1 - $core_x0}]]
set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain != $ring_chain} {
        set pin [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getBBox]
        lappend core_chains [list $chain [$pin yMin]]
    }
}
set core_chains [lsort -integer -index 1 $core_chains]

set core_flops {}
foreach flop [dict get $by_clock clk] {
    lassign [location $flop] x y
    lappend core_flops [list $flop $y]
}
set core_flops [lsort -integer -index 1 $core_flops]
set bands [llength $core_chains]
set count [llength $core_flops]
set plan [dict create]
for {set band 0} {$band < $bands} {incr band} {
    set members {}
    foreach pair [lrange $core_flops [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]] {
        lappend members [lindex $pair 0]
    }
    dict set plan [lindex $core_chains $band 0] [fix_chain_end [serpentine $members $core_width] $allowed]
}
dict set plan $ring_chain [fix_chain_end [serpentine [dict get $by_clock ring_clk] $core_width] $allowed]

# CONNECT
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [dict get $plan $chain]
    set previous [port_net "scan_in\[$chain\]"]
    set length 0
    set last_place {}
    foreach flop $order {
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop Q]
        set place [location $flop]
        if {[llength $last_place]} {
            incr length [expr {abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
        }
        set last_place $place
    }
    connect_scan_out "scan_out\[$chain\]" [lindex $order end] sky130_fd_sc_hd__buf_2
    puts [format "chain %d: %5d flops, %s on clock %s, %.0f um flop to flop, last %s" $chain [llength $order] \
              [expr {$chain == $ring_chain ? "ring" : "core"}] [dict get $domains [lindex $order 0]] \
              [to_um $length] [[lindex $order end] getName]]
    lappend chains $order
}
write_chains $reports/scan_chains.txt $chains
global_connect

write_db $results/2_1_stitch.odb
