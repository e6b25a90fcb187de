source [file join [file dirname [info script]] setup.tcl]

read_verilog $netlist
link_design mbisr
read_constraints $sdc_func

# OUTLINE
set cell_area [instance_area cell]
set macro_area [instance_area macro]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set site_width 0.46
set row_height 2.72
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.0f um2), utilization %.1f%%" \
          $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/make_tracks.tcl

# MACROS
set buffers {}
foreach index {0 1 2 3} {
    lappend buffers [unit_macro u_fbuf$index sky130_sram_2kbyte_*]
}
set banks [list [unit_macro u_bank0 sky130_sram_1kbyte_*] [unit_macro u_bank1 sky130_sram_1kbyte_*]]
lassign [master_size [lindex $buffers 0]] buffer_width buffer_height
lassign [master_size [lindex $banks 0]] bank_width bank_height

# Columns from the east core edge: buffers 1 and 3, buffers 0 and 2, the banks, then the west strip.
# The width left over is shared between the column beside buffers 0 and 2 and the west strip. With
# a 60 um column the first routes overflowed beside buffer 0's west pins (run fast_route_first),
# and with a 120 um strip beside bank 1, where the ring group's pins meet the ring slave.
set east_column [snap_down [expr {$core_x1 - $macro_channel - $buffer_width}] $site_width $core_x0]
set west_column [snap_down [expr {$east_column - $macro_channel - $buffer_width}] $site_width $core_x0]
set bank_column [snap_up [expr {$core_x0 + $west_strip}] $site_width $core_x0]
if {$west_column - ($bank_column + $bank_width) < $macro_channel} {
    error [format "the column between the banks and the buffers is %.1f um" [expr {$west_column - $bank_column - $bank_width}]]
}

# Rows: the lower buffers stand on the south band with write port 0 facing it, the upper ones a
# channel further north; the banks line up with them.
set lower_row [macro_y [expr {$core_y0 + $south_band}] $buffer_height $core_y0 $row_height $gcell_pitch $macro_top_offset]
set upper_row [macro_y [expr {$lower_row + $buffer_height + $row_channel}] $buffer_height \
                   $core_y0 $row_height $gcell_pitch $macro_top_offset]
set lower_bank [macro_y $lower_row $bank_height $core_y0 $row_height $gcell_pitch $macro_top_offset]
set upper_bank [macro_y $upper_row $bank_height $core_y0 $row_height $gcell_pitch $macro_top_offset]
set north_strip [expr {$core_y1 - ($upper_row + $buffer_height)}]
if {$north_strip < $macro_channel} {
    error [format "the north strip is %.1f um" $north_strip]
}

place_macro [lindex $buffers 0] $west_column $lower_row R0
place_macro [lindex $buffers 1] $east_column $lower_row R0
place_macro [lindex $buffers 2] $west_column $upper_row R0
place_macro [lindex $buffers 3] $east_column $upper_row R0
place_macro [lindex $banks 0] $bank_column $lower_bank R0
place_macro [lindex $banks 1] $bank_column $upper_bank R0
puts [format "heights: south band %.1f, channel %.1f, north strip %.1f um" [expr {$lower_row - $core_y0}] \
          [expr {$upper_row - $lower_row - $buffer_height}] $north_strip]

# HALOS AND CHANNELS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set channel_count [channel_blockages $narrow_channel]
puts "soft blockages: $channel_count"

# TAPS
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SOUTH PINS
# Revision B's row: the command group, the data group, then the fuse group at the east end in
# its bit order, at revision A's slot positions.
set south {}
for {set slot 0} {$slot < $south_free_slots} {incr slot} {
    lappend south ""
}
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
lappend south fuse_req fuse_valid fuse_ready {*}[bus_bits fuse_data 32]
if {[llength $south] != $south_slots} {
    error "south edge has [llength $south] slots, not $south_slots"
}
require_ports $south
set south_span [expr {($south_slots - 1) * $south_pitch}]
set south_x0 [expr {round(($core_x0 + ($core_width - $south_span) / 2.0) * 200) / 200.0}]
place_south_row $south $south_layer $south_x0 $south_pitch 0.6 2.0

# WEST PINS
# Revision A's column, whose group centres are fixed in the settings so that they stay put when
# the macros move.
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

set middle [expr {$die_height / 2.0}]
set wanted [list [list clk $middle]]
lappend wanted {*}[stack_around [west_group {^(rst_n|test_mode|scan_en)$}] $middle [expr {4 * $west_pitch}]]
lappend wanted {*}[stack_around [west_group {^rc_}] $chain_pins_y $west_pitch]
set ring [concat [west_group {^ring_(clk|rst_n)$}] [west_group {^ring_in_}] [west_group {^ring_out_}]]
lappend wanted {*}[stack_around $ring $ring_pins_y $west_pitch]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain == $ring_chain} {
        set y [expr {$ring_pins_y + ([llength $ring] / 2.0 + 4) * $west_pitch}]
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

source [file join $flow_dir pdn.tcl]

# RECORDS
set handle [open $reports/floorplan.txt w]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "core_um %.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $handle [format "die_um %.2f %.2f" $die_width $die_height]
puts $handle [format "die_area_um2 %.1f" [expr {$die_width * $die_height}]]
puts $handle [format "starting_utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst [macro_instances] {
    puts $handle "macro [$inst getName] [$inst getOrient] [macro_box $inst]"
}
close $handle

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
