set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*.lef]] {
    read_lef $lef
}
read_def [file normalize $::env(PICTURE_DEF)]

# Cells under a pixel are not drawn, so a row is never less than a pixel high.
proc picture_resolution {} {
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 1000}]
    return [expr {min($height / $pixels, 2.5)}]
}

proc draw_pictures {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    # Cells listed in PICTURE_HIGHLIGHT ("added NAME" or "changed NAME" a line) are highlighted:
    # added ones in group 0, resized or moved ones in group 1, with nets and other standard cells hidden.
    if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Instances/StdCells/*" visible false
        set block [ord::get_db_block]
        set handle [open $::env(PICTURE_HIGHLIGHT)]
        set count 0
        foreach line [split [read $handle] \n] {
            if {$line eq ""} {
                continue
            }
            # The name keeps the DEF's escapes, so the line is split, not read as a list.
            set kind [lindex [split $line " "] 0]
            set name [string range $line [expr {[string length $kind] + 1}] end]
            if {[$block findInst $name] eq "NULL"} {
                error "layout_picture: no cell $name in [file tail $::env(PICTURE_DEF)]"
            }
            gui::highlight_inst $name [expr {$kind eq "added" ? 0 : 1}]
            incr count
        }
        close $handle
        if {$count == 0} {
            error "layout_picture: no cell listed in $::env(PICTURE_HIGHLIGHT)"
        }
        puts "layout_picture: $count cells highlighted"
    }
    save_image -resolution [picture_resolution] [file normalize $::env(PICTURE_PNG)]

    # Wire density estimated from the placement, over the cells alone
    if {[info exists ::env(PICTURE_CONGESTION_PNG)]} {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
        gui::set_heatmap RUDY ShowLegend 1
        save_image -resolution [picture_resolution] [file normalize $::env(PICTURE_CONGESTION_PNG)]
    }
}

gui::show draw_pictures false
