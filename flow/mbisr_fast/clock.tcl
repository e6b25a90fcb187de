source [file join [file dirname [info script]] setup.tcl]

read_db $results/2_place.odb
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set_extraction_rules_file $rc_rules/rules.openrcx.sky130A.max.calibre
set_kit_via_resistances
set block [ord::get_db_block]

# PORT BUFFERS
# A buffer beside every pin that meets logic or a register directly, kept out of the later repairs.
set port_buffers {}
foreach port [unbuffered_ports] {
    if {$port ni {clk ring_clk}} {
        lappend port_buffers [[buffer_port $port sky130_fd_sc_hd__buf_4] getName]
    }
}
set_dont_touch $port_buffers
puts "port buffers: [llength $port_buffers]"

# TIE CELLS
foreach tie {sky130_fd_sc_hd__conb_1/HI sky130_fd_sc_hd__conb_1/LO} {
    repair_tie_fanout -separation 1 $tie
}

# TREE CELLS AND SIZES
# Inverter levels, as in revision A: clkinv_16 at every level, with an even count of inversions
# from each port to every register and clock gate.
set node_master sky130_fd_sc_hd__clkinv_16
set leaf_master sky130_fd_sc_hd__clkinv_16
set buffer_master sky130_fd_sc_hd__clkbuf_16
set leaf_count 30
set leaf_span [to_dbu 200.0]
set node_count 4
set gate_count 6
set gate_span [to_dbu 1000.0]
set root_count 2
set far [to_dbu 1e5]
set row [to_dbu 2.72]

# CLOCK GATES
set core_gates [clock_gates clk]
set ring_gates [clock_gates ring_clk]
foreach gate [concat $core_gates $ring_gates] {
    $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
}
puts "clock gates: [llength $core_gates] on clk, [llength $ring_gates] on ring_clk"

# TRUNK
# From the pin at the middle of the west edge along the channel between the rows to the die centre,
# which lies in that channel.
set clock_net [[$block findBTerm clk] getNet]
set core_sinks {}
foreach item [net_sinks $clock_net] {
    if {[[lindex $item 0] getInst] ni $core_gates} {
        lappend core_sinks $item
    }
}
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set pin [[$block findBTerm clk] getBBox]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set entry [clock_cell clk_entry $node_master [to_dbu 14.0] $pin_y]
[input_term $entry] connect $clock_net
set trunk [[output_term $entry] getNet]
$trunk rename clk_trunk

# GATED BRANCHES
set gate_items {}
foreach gate $core_gates {
    lappend gate_items [build_gated_branch $gate [prefix_of $gate] $leaf_master $node_master $buffer_master \
                            $leaf_count $leaf_span $node_count]
}
set gated_roots {}
foreach group [bisect_groups $gate_items $gate_count $gate_span] {
    set inst [clock_cell clk_root_gated_[llength $gated_roots] $node_master $centre_x \
                  [expr {$pin_y + ([llength $gated_roots] + 1) * $row}]]
    [input_term $inst] connect $trunk
    connect_items $group [[output_term $inst] getNet]
    lappend gated_roots $inst
}

# REGISTER LEVELS
set leaves [drive_groups [bisect_groups $core_sinks $leaf_count $leaf_span] $leaf_master clk_leaf]
set level3 [drive_groups [bisect_groups $leaves $node_count $far] $node_master clk_t]
set level2 [drive_groups [bisect_groups $level3 $node_count $far] $node_master clk_s]
set level1 [drive_groups [bisect_groups $level2 $node_count $far] $node_master clk_q]
set roots {}
foreach group [bisect_groups $level1 $root_count $far] {
    set inst [clock_cell clk_root_[llength $roots] $node_master $centre_x [expr {$pin_y - [llength $roots] * $row}]]
    [input_term $inst] connect $trunk
    connect_items $group [[output_term $inst] getNet]
    lappend roots $inst
}
puts "core clock: [llength $core_sinks] sinks, [llength $leaves] leaves, [llength $level3] + [llength $level2] +\
      [llength $level1] inner cells, [llength $core_gates] gates"

# RING CLOCK
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_sinks {}
foreach item [net_sinks $ring_net] {
    if {[[lindex $item 0] getInst] ni $ring_gates} {
        lappend ring_sinks $item
    }
}
set pin [[$block findBTerm ring_clk] getBBox]
set ring_entry [clock_cell ring_clk_entry $buffer_master [to_dbu 14.0] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
[input_term $ring_entry] connect $ring_net
set ring_leaves [drive_groups [bisect_groups $ring_sinks $leaf_count $leaf_span] $leaf_master ring_clk_leaf]
set ring_items [drive_groups [bisect_groups $ring_leaves $node_count $far] $node_master ring_clk_t]
foreach gate $ring_gates {
    lappend ring_items [build_gated_branch $gate [prefix_of $gate] $leaf_master $node_master $buffer_master \
                            $leaf_count $leaf_span $node_count]
}
connect_items $ring_items [[output_term $ring_entry] getNet]

# TRUNK RULE
# Double width and spacing on the trunk alone.
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
assign_ndr -ndr clock_trunk -net [$trunk getName]

global_connect
detailed_placement
pnr_net_layers $clock_layers [clock_tree_inner_nets]

# BALANCING
# Against the slow corner on global routes; the route stage balances again on extracted wires.
set ::clock_tree_built 1
read_constraints $sdc_func
set global_routes {
    global_route -allow_congestion
    estimate_parasitics -global_routing
}
foreach clock {clk ring_clk} {
    balance_clock_tree [clock_tree_tops $clock] $clock slow $clock_pads $clock_leaf_sizes 8 $clock_tolerance \
        $global_routes $clock_max_slew
}

foreach gate [concat $core_gates $ring_gates] {
    set clock [expr {$gate in $core_gates ? "clk" : "ring_clk"}]
    if {[pin_latency [get_pins [$gate getName]/CLK] $clock slow] eq ""} {
        error "clock gate [$gate getName] sees an inverted $clock"
    }
}

set clock_cells [concat [dict keys [clock_tree_cells]] [$entry getName] [$ring_entry getName]]
set_dont_touch $clock_cells
puts "clock cells: [llength $clock_cells]"

# TIMING REPAIR
# Test mode and scan enable are left free, so that the shift paths and the reset bypass are
# repaired as well. No logic cone is rebuilt, which keeps the netlist close to synthesis.
set setup_margin 0.2
set hold_margin 0.1
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/3_cts_before_repair.txt
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
unset_case_analysis [get_ports {scan_in[*]}]
read_constraints $sdc_shift
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# REPORTS
read_constraints $sdc_func
estimate_parasitics -placement
report_clock_latency -digits 3 > $reports/3_cts_latency.txt
report_stage 3_cts [list clock_cells [llength $clock_cells]]

write_db $results/3_cts.odb
write_def $results/3_cts.def
