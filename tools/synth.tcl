set out $::env(SYNTH_DIR)
set top $::env(SYNTH_TOP)
set start [clock milliseconds]
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(SRAM_LEFS)

# SOURCES
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)

# Registers keep their names and stay even where constant or equal, so that the RTL check pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
# The constraints may source files from the folders that SYNTH_SDC_DIRS names, such as a revision's port budgets.
set sdc_dirs [list -read_dir /opt/signoff]
if {[info exists ::env(SYNTH_SDC_DIRS)]} {
    foreach dir $::env(SYNTH_SDC_DIRS) {
        lappend sdc_dirs -read_dir [file normalize $dir]
    }
}
read_sdc {*}$sdc_dirs $::env(SYNTH_SDC)

# Always-enabled clock gates would be swept without this.
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
synthesize -stages $out/stages
set elapsed [expr {([clock milliseconds] - $start) / 1000.0}]

# NETLIST AND RECORDS
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/timing.txt
report_check_types > $out/electrical.txt
report_cell_usage -flat > $out/cells.txt

# CELL COUNT
set cells 0
set macros 0
set buffers 0
set ties 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[get_property $cell is_macro] || [string match sky130_sram_* $master]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match *__conb_* $master] || [string match *__tie* $master]} {
        incr ties
    } elseif {[regexp {__(s?df|s?edf|dlx|dlr)} $master]} {
        incr flops
    }
}
set wns [worst_slack -max]

# The estimate counts wires, the clock tree and port buffers; report_checks takes ideal clocks and fan-out wires.
set estimate_slack ""
set handle [open $out/estimate.txt]
foreach line [split [read $handle] \n] {
    if {[regexp {slack (-?[0-9.]+)$} $line -> slack] && ($estimate_slack eq "" || $slack < $estimate_slack)} {
        set estimate_slack $slack
    }
}
close $handle
set stats [open $out/stats.txt w]
puts $stats "top $top"
puts $stats "parameters $::env(SYNTH_PARAMETERS)"
puts $stats "cells $cells"
puts $stats "logic_cells [expr {$cells - $buffers - $ties}]"
puts $stats "buffers $buffers"
puts $stats "ties $ties"
puts $stats "registers $flops"
puts $stats "macros $macros"
puts $stats "cell_area_um2 [format %.1f $cell_area]"
puts $stats "macro_area_um2 [format %.1f $macro_area]"
puts $stats "estimate_slack_ns $estimate_slack"
puts $stats "ideal_worst_slack_ns [format %.3f $wns]"
puts $stats "ideal_tns_ns [format %.3f [total_negative_slack -max]]"
puts $stats "seconds [format %.0f $elapsed]"
puts $stats "threads $::env(SYNTH_THREADS)"
close $stats
puts [read [set handle [open $out/stats.txt]]][close $handle]
