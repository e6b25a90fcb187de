# SOUTH EDGE
# The hub's order, west to east: the fuse link, then each command signal for ports 0 to 3, then each
# data bit as four write bits and four read bits, then spare slots for the revision B fuse group.
set south {fuse_req fuse_valid fuse_ready}
lappend south {*}[bus_bits fuse_data 32]
foreach signal [concat {we re} [bus_bits sel 22]] {
    foreach port {0 1 2 3} {
        lappend south tp${port}_$signal
    }
}
for {set bit 0} {$bit < 72} {incr bit} {
    foreach kind {wdata rdata} {
        foreach port {0 1 2 3} {
            lappend south "tp${port}_${kind}\[$bit\]"
        }
    }
}
for {set slot 0} {$slot < $south_spare_slots} {incr slot} {
    lappend south ""
}
if {[llength $south] != $south_slots} {
    error "south edge has [llength $south] slots, not $south_slots"
}
require_ports $south

set south_span [expr {($south_slots - 1) * $south_pitch}]
set south_x0 [expr {round(($core_x0 + ($core_width - $south_span) / 2.0) * 200) / 200.0}]
# Pins are 0.6 um wide, so each covers one met2 track whatever its offset from the track grid.
place_south_row $south $south_layer $south_x0 $south_pitch 0.6 2.0

# WEST EDGE
set west {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name ni $south && [$bterm getSigType] ni {POWER GROUND}} {
        lappend west $name
    }
}

proc west_group {pattern} {
    upvar west west
    set names {}
    foreach name $west {
        if {[regexp -- $pattern $name]} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

lassign [macro_box [lindex $banks 0]] - lower_bank_y0 - lower_bank_y1
lassign [macro_box [lindex $banks 1]] - upper_bank_y0 - upper_bank_y1
set middle [expr {$die_height / 2.0}]

# The core clock enters at the middle, and the tree's trunk runs east from there.
set wanted [list [list clk $middle]]
lappend wanted {*}[stack_around [west_group {^(rst_n|test_mode|scan_en)$}] $middle [expr {4 * $west_pitch}]]
# Repair chains beside the loader, at the lower bank.
lappend wanted {*}[stack_around [west_group {^rc_}] [expr {($lower_bank_y0 + $lower_bank_y1) / 2.0}] $west_pitch]
# Ring beside the ring slave, at the upper bank.
set ring [concat [west_group {^ring_(clk|rst_n)$}] [west_group {^ring_in_}] [west_group {^ring_out_}]]
set ring_centre [expr {($upper_bank_y0 + $upper_bank_y1) / 2.0}]
lappend wanted {*}[stack_around $ring $ring_centre $west_pitch]
# Core scan chains run in bands of equal flop count from south to north, each starting and ending at
# its pair of pins; the ring chain's pins sit above the ring group.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain == $ring_chain} {
        set y [expr {$ring_centre + ([llength $ring] / 2.0 + 4) * $west_pitch}]
    } else {
        set band [expr {$chain < $ring_chain ? $chain : $chain - 1}]
        set y [expr {$core_y0 + $core_height * ($band + 0.5) / ($scan_chains - 1)}]
    }
    lappend wanted [list "scan_in\[$chain\]" $y] [list "scan_out\[$chain\]" [expr {$y + $west_pitch}]]
}

set assigned {}
foreach pair $wanted {
    lappend assigned [lindex $pair 0]
}
set left_over {}
foreach name $west {
    if {$name ni $assigned} {
        lappend left_over $name
    }
}
if {[llength $left_over]} {
    error "ports with no place in the pin plan: $left_over"
}
set west_y0 [expr {[snap_up [expr {$core_y0 + 20.0}] 0.68 0.34]}]
place_west_column $wanted $west_layer $west_y0 [expr {$core_y1 - 20.0}] $west_pitch 0.6 2.0

if {[llength [unplaced_ports]]} {
    error "unplaced ports: [unplaced_ports]"
}
