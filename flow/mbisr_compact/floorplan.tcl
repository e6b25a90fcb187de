source [file join [file dirname [info script]] setup.tcl]

read_verilog $netlist
link_design mbisr
read_constraints $sdc_func

# OUTLINE
# Revision A's width, and as many rows as the area limit allows.
set cell_area [instance_area cell]
set macro_area [instance_area macro]
set site_width 0.46
set row_height 2.72
set core_x0 [snap_up $core_margin $site_width]
set core_y0 [snap_up $core_margin $row_height]
set core_x1 [expr {$die_width - $core_x0}]
set rows [expr {int(floor(($max_die_area / $die_width - 2 * $core_y0) / $row_height))}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
set die_height [expr {$core_y1 + $core_y0}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
if {$die_width * $die_height > $max_die_area} {
    error [format "die %.2f x %.2f um is over %.0f um2" $die_width $die_height $max_die_area]
}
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

# Columns from the east core edge, as in revision A: buffers 1 and 3, buffers 0 and 2, the banks,
# then the west logic strip for the loader, ring slave and sequencer.
set east_column [snap_down [expr {$core_x1 - $macro_channel - $buffer_width}] $site_width $core_x0]
set west_column [snap_down [expr {$east_column - $macro_channel - $buffer_width}] $site_width $core_x0]
# The width left over goes to the column between the banks and buffers 0 and 2, not to the west
# strip as in revision A: that column carries the side pins of both macros and the west half's
# wires between the south band and the channel, and was the tightest place of the first routes.
set bank_column [snap_up [expr {$core_x0 + $west_strip}] $site_width $core_x0]
if {$west_column - ($bank_column + $bank_width) < $macro_channel} {
    error [format "the column between the banks and the buffers is %.1f um" [expr {$west_column - $bank_column - $bank_width}]]
}

# Rows: the lower row stands on the south band with its write ports facing the port engines. The
# upper row is mirrored, so its read ports face the channel and the four analyzers share it.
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
place_macro [lindex $buffers 2] $west_column $upper_row $upper_orient
place_macro [lindex $buffers 3] $east_column $upper_row $upper_orient
place_macro [lindex $banks 0] $bank_column $lower_bank R0
place_macro [lindex $banks 1] $bank_column $upper_bank R0
puts [format "heights: south band %.1f, channel %.1f, north strip %.1f um" [expr {$lower_row - $core_y0}] \
          [expr {$upper_row - $lower_row - $buffer_height}] $north_strip]

# HALOS AND CHANNELS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set channel_count [channel_blockages $narrow_channel]
puts "soft blockages: $channel_count"

# The north strip, under 100 um, is kept free of cells like the narrow channels. With cells
# allowed there, the loader and parts of analyzers 2 and 3 filled it, and their wires to the
# channel overflowed the 60 um columns by up to 48%. The strip west of the upper bank leads
# nowhere but round the bank's corners, and logic placed there overflowed the corner by the
# channel by up to 63%, so it is kept free as well.
lassign [macro_box [lindex $banks 1]] bank_x0 - - -
[odb::dbBlockage_create [ord::get_db_block] [to_dbu $core_x0] [to_dbu $upper_row] [to_dbu $bank_x0] [to_dbu $core_y1]] setSoft
puts [format "soft blockage %9.3f %9.3f %9.3f %9.3f" $core_x0 $upper_row $bank_x0 $core_y1]

# The lower row's write ports face the south band, whose top rows also carry the port data along
# the edge. A strip under each lower macro is kept free of cells for the wires to those pins; with
# cells up to the halo, the gcells under buffer 1's write port reached 124% of their tracks.
# The edges that face the channel carry the read ports, and the first routes overflowed only in
# the gcells just above the lower buffers' read pins, so a narrower strip stays free there too.
set strips {}
foreach inst [macro_instances] {
    lassign [macro_box $inst] x0 y0 x1 y1
    if {abs($y0 - $lower_row) < $row_height * 8} {
        lappend strips [list $x0 [expr {$y0 - $pin_strip}] $x1 $y0] [list $x0 $y1 $x1 [expr {$y1 + $read_strip}]]
    } else {
        lappend strips [list $x0 [expr {$y0 - $read_strip}] $x1 $y0]
    }
}
foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    [odb::dbBlockage_create [ord::get_db_block] [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]] setSoft
    puts [format "soft blockage %9.3f %9.3f %9.3f %9.3f" $x0 $y0 $x1 $y1]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SOUTH PINS
# Revision B's row: the command group, the data group, then the fuse group at the east end in
# its bit order. Slot positions are those of revision A, so the hub's wiring is unchanged.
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

# Clock and test controls at the middle, where the trunk starts.
set wanted [list [list clk $middle]]
lappend wanted {*}[stack_around [west_group {^(rst_n|test_mode|scan_en)$}] $middle [expr {4 * $west_pitch}]]
# Repair chains at the lower bank, beside the loader.
lappend wanted {*}[stack_around [west_group {^rc_}] [expr {($lower_bank_y0 + $lower_bank_y1) / 2.0}] $west_pitch]
# The ring group starts at the south end of the edge. The ring slave's registers load the
# sequencer's element table and read the port engines, so the placer keeps it in the south-west;
# with its pins at the upper bank, 100 of the 170 nets across the lower row were ring nets.
set west_y0 [expr {[snap_up [expr {$core_y0 + 20.0}] 0.68 0.34]}]
set ring [concat [west_group {^ring_(clk|rst_n)$}] [west_group {^ring_in_}] [west_group {^ring_out_}]]
set ring_centre [expr {$west_y0 + ([llength $ring] / 2.0 + 1) * $west_pitch}]
lappend wanted {*}[stack_around $ring $ring_centre $west_pitch]
# Core chains in bands of equal flop count from south to north, the ring chain above the ring group.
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
