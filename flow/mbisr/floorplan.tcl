source [file join [file dirname [info script]] setup.tcl]

read_verilog $netlist
link_design mbisr
read_constraints $sdc_func

# OUTLINE
# The core holds the synthesized cells and the six SRAMs at the starting utilization, with width over
# height at the aspect ratio, so the long south edge carries the test ports. It is never narrower than
# the row of macros and channels; a small netlist then gets a slightly wider aspect at the same area.
set cell_area [instance_area cell]
set macro_area [instance_area macro]
set core_area [expr {($cell_area + $macro_area) / ($utilization / 100.0)}]
set site_width 0.46
set row_height 2.72
set buffer_master [[unit_macro u_fbuf0 sky130_sram_2kbyte_*] getMaster]
set bank_master [[unit_macro u_bank0 sky130_sram_1kbyte_*] getMaster]
set macro_row [expr {2 * [to_um [$buffer_master getWidth]] + [to_um [$bank_master getWidth]] + 3 * $macro_channel + $west_strip}]
set core_width [snap_up [expr {max(sqrt($core_area * $aspect), $macro_row)}] $site_width]
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
set core_x0 [snap_up $core_margin $site_width]
set core_y0 [snap_up $core_margin $row_height]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_x0}]
set die_height [expr {$core_y1 + $core_y0}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um (aspect %.3f), die %.2f x %.2f um, utilization %.1f%%" \
          $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height \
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

# Columns from the east core edge: buffers, buffers, banks, then the west logic strip.
set east_column [snap_down [expr {$core_x1 - $macro_channel - $buffer_width}] $site_width $core_x0]
set west_column [snap_down [expr {$east_column - $macro_channel - $buffer_width}] $site_width $core_x0]
set bank_column [snap_down [expr {$west_column - $macro_channel - $bank_width}] $site_width $core_x0]
if {$bank_column - $core_x0 < $west_strip - 3 * $site_width} {
    error [format "core width %.1f um leaves %.1f um west of the banks" $core_width [expr {$bank_column - $core_x0}]]
}

# Rows: the lower buffers sit behind the south band with write port 0 facing it, the upper ones a
# channel further north; the banks line up with them, so the channel runs across the core.
set lower_row [macro_y [expr {$core_y0 + $south_band}] $buffer_height $core_y0 $row_height $gcell_pitch $macro_top_offset]
set upper_row [macro_y [expr {$lower_row + $buffer_height + $buffer_row_channel}] $buffer_height \
                   $core_y0 $row_height $gcell_pitch $macro_top_offset]
set lower_bank [macro_y $lower_row $bank_height $core_y0 $row_height $gcell_pitch $macro_top_offset]
set upper_bank [macro_y $upper_row $bank_height $core_y0 $row_height $gcell_pitch $macro_top_offset]
if {$core_y1 - ($upper_row + $buffer_height) < $macro_channel} {
    error [format "core height %.1f um leaves too little north of the upper buffers" $core_height]
}

place_macro_r0 [lindex $buffers 0] $west_column $lower_row
place_macro_r0 [lindex $buffers 1] $east_column $lower_row
place_macro_r0 [lindex $buffers 2] $west_column $upper_row
place_macro_r0 [lindex $buffers 3] $east_column $upper_row
place_macro_r0 [lindex $banks 0] $bank_column $lower_bank
place_macro_r0 [lindex $banks 1] $bank_column $upper_bank

# HALOS AND CHANNELS
# Rows are cut around each macro and its halo, and the narrow channels are kept free for the
# placer, because logic there crowds the SRAM pins and overflows the channel mouths.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set channel_count [channel_blockages $narrow_channel]
puts "soft blockages: $channel_count"

# TAPS
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join $flow_dir pins.tcl]
source [file join $flow_dir pdn.tcl]

# RECORDS
set handle [open $reports/floorplan.txt w]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "core_um %.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $handle [format "die_um %.2f %.2f" $die_width $die_height]
puts $handle [format "starting_utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst [macro_instances] {
    puts $handle "macro [$inst getName] [$inst getOrient] [macro_box $inst]"
}
close $handle

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
