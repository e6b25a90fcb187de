proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set project [file dirname [file dirname [file normalize [info script]]]]
set def [file normalize [setting PATHS_DEF $project/build/mbisr/6_final.def]]
set sdc [file normalize [setting PATHS_SDC $project/constraints/mbisr_func.sdc]]
set spef [file normalize $::env(PATHS_SPEF)]
set corner $::env(PATHS_CORNER)
set out [file normalize $::env(PATHS_OUT)]

# One corner a session, with the sign-off run's parasitics of that corner.
set kit $::env(PDK_ROOT)/sky130A
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $kit/libs.ref/sky130_sram_macros/lef/sky130_sram_{2kbyte_1rw1r_32x512,1kbyte_1rw1r_32x256}_8.lef]] {
    read_lef $lef
}
read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach view [lsort [glob [setting SRAM_VIEWS $project/build/mbisr/views]/sky130_sram_*.lib]] {
    read_liberty $view
}
read_def $def
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# PATH GROUPS
# Each group names its start and end points; an empty side is left open.
set fuse_inputs [get_ports {fuse_valid fuse_data[*]}]
proc registers {pattern} {
    return [get_pins -of_objects [get_cells $pattern] -filter "direction == input"]
}
set groups [list \
    rdata_in [get_ports {tp*_rdata[*]}] {} \
    command_out {} [get_ports {tp*_we tp*_re tp*_sel[*] tp*_wdata[*]}] \
    fuse_to_handshake $fuse_inputs [registers {u_merge.fuse_req* u_merge.fuse_ready* u_merge.beat_count* u_merge.idle_count*}] \
    fuse_to_flags $fuse_inputs [registers {u_merge.fuse_done* u_merge.fuse_failed*}] \
    fuse_to_image $fuse_inputs [registers {u_merge.low_half* u_merge.image_wr_*}] \
    fuse_out {} [get_ports {fuse_req fuse_ready}] \
    request_to_image [get_pins -of_objects [get_cells u_merge.fuse_req*] -filter "direction == output"] \
        [registers {u_merge.image_wr_*}] \
    flags_out [get_pins -of_objects [get_cells {u_merge.fuse_done* u_merge.fuse_failed*}] -filter "direction == output"] {} \
]

set handle [open $out w]
foreach {name from to} $groups {
    set line [list $corner $name]
    foreach kind {max min} {
        set options [list -path_delay $kind -group_path_count 1]
        if {[llength $from]} {
            lappend options -from $from
        }
        if {[llength $to]} {
            lappend options -to $to
        }
        set paths [find_timing_paths {*}$options]
        if {[llength $paths] == 0} {
            error "group $name has no $kind path"
        }
        set path [lindex $paths 0]
        lappend line $kind [format %.3f [get_property $path slack]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
    }
    puts $handle [join $line " "]
    puts [join $line " "]
}
close $handle
