source [file join [file dirname [file normalize [info script]]] .. flow mbisr setup.tcl]
source [file join [file dirname [file normalize [info script]]] eco_lib.tcl]

set start [file normalize [setting ECO_START $project/build/mbisr/6_final.odb]]
read_db $start
set ::clock_tree_built 1
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set_extraction_rules_file $rc_rules/rules.openrcx.sky130A.max.calibre
set_kit_via_resistances
foreach lef [lsort [glob $sram_views/sky130_sram_*.lef]] {
    puts "antenna areas: [read_antenna_gate_areas $lef] pins from [file tail $lef]"
}
set block [ord::get_db_block]

# Clock buffers keep their cells and places.
set clock_cell_names [clock_tree_cells]
set_dont_touch [dict keys $clock_cell_names]

# START POINT
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
foreach {layer adjustment} {met1 0.2 met2 0.1 met3 0.0 met4 0.0} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# FUSE PINS
# The fuse group takes the free slots at the east end of the south row, in the same order.
set fuse_ports [concat {fuse_req fuse_valid fuse_ready} [bus_bits fuse_data 32]]
lassign [south_row_slots $south_pitch $south_slots] south_x0 taken
set free {}
for {set slot 0} {$slot < $south_slots} {incr slot} {
    if {![dict exists $taken $slot]} {
        lappend free $slot
    }
}
if {[llength $free] != [llength $fuse_ports] || [lindex $free 0] != $south_slots - [llength $fuse_ports]} {
    error "the south row's free slots are not the [llength $fuse_ports] at its east end: $free"
}
set moved_nets {}
foreach port $fuse_ports slot $free {
    set x [expr {$south_x0 + $slot * $south_pitch}]
    place_pin -pin_name $port -layer $south_layer -location [list $x 1.0] -pin_size {0.6 2.0}
    lappend moved_nets [[$block findBTerm $port] getNet]
}
set fuse_x0 [expr {$south_x0 + [lindex $free 0] * $south_pitch}]
set fuse_x1 [expr {$south_x0 + [lindex $free end] * $south_pitch}]
puts [format "fuse pins: slots %d to %d, x %.2f to %.2f um" [lindex $free 0] [lindex $free end] $fuse_x0 $fuse_x1]

# FUSE LINK REGISTERS
# The handshake and order check move beside the new pins: the request and ready registers, the beat
# and idle counters, and the logic fed only by them and the pins. The done and failed flags, the low
# half and the image write registers stay by the banks and the merge logic that read them.
set registers [instances_matching {^u_merge\.(fuse_req|fuse_ready|beat_count|idle_count)[\\\[\]0-9]*\$_}]
if {[llength $registers] != 22} {
    error "expected 22 fuse link registers, found [llength $registers]"
}
set pin_cells [fuse_pin_cells $fuse_ports]
set gates [fuse_link_gates $registers $pin_cells]
puts "moved: [llength $registers] registers, [llength $gates] gates, [llength $pin_cells] cells on the pins"

# The pins' cells go beside their pins, and the rest gather at the wire centre of their nets, within
# the band between the pins and the fail buffer above them.
foreach port $fuse_ports inst $pin_cells {
    set box [[$block findBTerm $port] getBBox]
    place_centred $inst [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {[to_um [[$block getCoreArea] yMin]] + 3.0}]
}
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set region [list [expr {$fuse_x0 - 160.0}] [expr {$core_y0 + 6.0}] [expr {$core_x1 - 2.0}] [expr {$core_y0 + 120.0}]]
spread_at_centres [concat $registers $gates] $region 30

# CLOCK
# Each moved register joins the nearest leaf of its own clock branch, no leaf taking more than
# six of them.
set leaf_of [attach_to_leaves $registers 6]
foreach name [dict keys $leaf_of] {
    puts "clock: $name -> [dict get $leaf_of $name]"
}

# LEGALIZE
# Only the moved cells may move; every other cell is locked for the legalizer.
set moving [concat $registers $gates $pin_cells]
set locked [lock_all_but $moving]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
unlock $locked

# LONG NETS
# The moved cells' nets now cross the die; the slew and load repair buffers them, and setup repair
# mends what the buffering leaves.
# Scan enable and test mode are left free, as in the first layout's repair, so that the scan enable
# tree and the reset pin's test-mode bypass out to the moved registers are buffered and timed too.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
report_checks -path_delay max -through [get_pins -of_objects [get_cells [lmap inst $registers {$inst getName}]] -filter "direction == input"] \
    -format full -fields {fanout cap slew} -digits 3 > $reports/eco_fuse_before_repair.txt
repair_design
# Setup repair changes only cells of failing paths, so that the rest of the routed block stays as
# it was.
pnr_failing_path_repair 0.2
report_checks -path_delay max -through [get_pins -of_objects [get_cells [lmap inst $registers {$inst getName}]] -filter "direction == input"] \
    -format full -fields {fanout cap slew} -digits 3 > $reports/eco_fuse_after_repair.txt
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set locked [lock_unchanged $start_places]
detailed_placement
unlock $locked
check_placement -verbose

# ROUTE
destroy_changed_wires $start_places $moved_nets
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
report_touched $start_places $reports/eco_edit_touched.txt

write_db $results/4_eco_edit.odb
