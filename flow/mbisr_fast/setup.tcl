proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# PATHS
set flow_dir [file dirname [file normalize [info script]]]
set project [file dirname [file dirname $flow_dir]]
set results [file normalize [setting LAYOUT_DIR $project/build/mbisr_fast]]
set reports $results/reports
set logs $results/logs
file mkdir $reports $logs
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lefs [lsort [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_{2kbyte_1rw1r_32x512,1kbyte_1rw1r_32x256}_8.lef]]
set sram_views [setting SRAM_VIEWS $project/build/mbisr/views]
set netlist [setting NETLIST $results/synth/mbisr.v]
set sdc_func [setting SDC_FUNC $project/constraints/mbisr_fast_func.sdc]
set sdc_shift [setting SDC_SHIFT $project/constraints/mbisr_fast_shift.sdc]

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

# OUTLINE SETTINGS
# Revision A's die and core, so that the grade fits revision A's slot with revision B's pins.
set core_box {10.12 10.88 2175.34 1816.96}
set die_width 2185.46
set die_height 1827.84

# MACRO SETTINGS
set macro_channel 60.0                        ;# least space on every macro side, core edge included
set west_strip [setting WEST_STRIP 129.0]     ;# logic strip west of the banks, ring slave at the ring pins
set south_band [setting SOUTH_BAND 300.0]     ;# port registers, engines and sequencer under the lower row
set row_channel [setting ROW_CHANNEL 360.0]   ;# between the two rows of fail buffers, analyzers 0 and 1
set macro_halo 5.0
set gcell_pitch 6.9
set macro_top_offset 0.8                      ;# top edge above a gcell line
set narrow_channel 100.0                      ;# channels narrower than this get soft blockages
set tap_distance 14.0

# PIN SETTINGS
# Revision B's rows: the fuse group in the 35 slots at the east end of the south edge, slots 0 to 34
# empty, and the west edge as revision A laid it out.
set south_layer met2
set south_pitch 2.9
set south_slots 742
set south_free_slots 35
set west_layer met3
set west_pitch 2.72
set chain_pins_y 519.71                       ;# repair chains, at revision A's lower bank
set ring_pins_y 1175.23                       ;# ring group, at revision A's upper bank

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
set band_fill 0.5
set fuse_link_registers {^u_merge\.(fuse_req|fuse_ready|fuse_done|fuse_failed|beat_count|idle_count|low_half)}
set max_fanout 40
set reset_leaf_master sky130_fd_sc_hd__buf_8
set reset_node_master sky130_fd_sc_hd__buf_16
set reset_leaf_count 30                       ;# asynchronous pins a leaf buffer drives
set reset_leaf_span 200.0                     ;# um
set reset_node_count 4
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
