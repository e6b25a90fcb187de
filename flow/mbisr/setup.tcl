proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# PATHS
set flow_dir [file dirname [file normalize [info script]]]
set project [file dirname [file dirname $flow_dir]]
set results [file normalize [setting LAYOUT_DIR $project/build/mbisr]]
set reports $results/reports
set logs $results/logs
file mkdir $reports $logs
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lefs [lsort [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_{2kbyte_1rw1r_32x512,1kbyte_1rw1r_32x256}_8.lef]]
set sram_views [setting SRAM_VIEWS $project/build/mbisr/views]
set netlist [setting NETLIST $project/build/mbisr/synth/mbisr.v]
set sdc_func [setting SDC_FUNC $project/constraints/mbisr_func.sdc]

foreach library [lsort [glob $project/flow/lib/*.tcl]] {
    source $library
}
source $::env(PNR_HOOKS)

set_thread_count [setting THREADS 8]

# LIBRARIES
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $sram_lefs {
    read_lef $lef
}

define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
# The SRAMs have a typical view only; it serves both corners under the derate that the constraints give it.
foreach view [lsort [glob $sram_views/sky130_sram_*.lib]] {
    read_liberty -corner slow $view
    read_liberty -corner fast $view
}

# FLOORPLAN SETTINGS
set utilization [setting UTILIZATION 46]      ;# cells and macros over the core, percent
set aspect [setting ASPECT 1.2]               ;# core width over height
set core_margin 10.0                          ;# die edge to core edge, um
set macro_channel 60.0                        ;# least space on every macro side, core edge included
set west_strip 120.0                          ;# least logic strip west of the banks
set buffer_row_channel 250.0                  ;# between the two rows of fail buffers
set south_band 300.0                          ;# port registers and engines under the lower buffers
set macro_halo 5.0
set gcell_pitch 6.9
set macro_top_offset 0.8                      ;# top edge above a gcell line
set narrow_channel 100.0                      ;# channels narrower than this get soft blockages
set tap_distance 14.0                         ;# the kit's, for taps within 15 um of every cell

# PIN SETTINGS
set south_layer met2
set south_pitch 2.9
set south_slots 742
set south_spare_slots 35
set west_layer met3
set west_pitch 2.72

# POWER SETTINGS
set power_net vccd1
set ground_net vssd1
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 27.14
set strap5_width 1.6
set strap5_pitch 27.2

# ROUTING SETTINGS
set signal_layers met1-met4
set clock_layers met3-met4

# PLACEMENT SETTINGS
set place_density [setting PLACE_DENSITY 0.28]
set band_fill 0.5                             ;# share of each row in the port register band
set max_fanout 40
set scan_chains 8
set ring_chain 7

# PARASITICS
source $platform/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}

# CELLS KEPT OUT
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# GLOBAL ROUTE SETTINGS
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
