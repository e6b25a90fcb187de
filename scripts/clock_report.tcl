proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set project [file dirname [file dirname [file normalize [info script]]]]
set def [file normalize [setting CLOCK_DEF $project/build/mbisr/6_final.def]]
set spef_dir [setting CLOCK_SPEF_DIR ""]
set out_dir [file normalize [setting CLOCK_OUT $project/build/mbisr/clock]]
set sdc [file normalize [setting CLOCK_SDC $project/constraints/mbisr_func.sdc]]
set max_latency [setting CLOCK_MAX_LATENCY 3.5]
set max_skew [setting CLOCK_MAX_SKEW 0.6]
set max_port_offset [setting CLOCK_MAX_PORT_OFFSET 0.5]  ;# port registers from their mean
set clock clk
file mkdir $out_dir

# CORNERS
# Each corner takes its own Liberty and RC rules; the SRAMs have a typical view only.
set kit $::env(PDK_ROOT)/sky130A
set cell_libs $kit/libs.ref/sky130_fd_sc_hd/lib
set rules $kit/libs.tech/openlane
set corners {
    ss_100C_1v60 sky130_fd_sc_hd__ss_100C_1v60.lib max
    tt_025C_1v80 sky130_fd_sc_hd__tt_025C_1v80.lib nom
    ff_n40C_1v95 sky130_fd_sc_hd__ff_n40C_1v95.lib min
}
set corner_names [lmap {corner lib rc} $corners {set corner}]
set sram_views [glob [setting SRAM_VIEWS $project/build/mbisr/views]/sky130_sram_*.lib]

foreach library [lsort [glob $project/flow/lib/*.tcl]] {
    source $library
}

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $kit/libs.ref/sky130_sram_macros/lef/sky130_sram_{2kbyte_1rw1r_32x512,1kbyte_1rw1r_32x256}_8.lef]] {
    read_lef $lef
}
define_corners {*}$corner_names
foreach {corner lib rc} $corners {
    read_liberty -corner $corner $cell_libs/$lib
    foreach view $sram_views {
        read_liberty -corner $corner $view
    }
}
read_def $def
set ::clock_tree_built 1
read_sdc $sdc

# PARASITICS
# Given files are named by corner, as sign-off names them (ss_100C_1v60.spef and so on); otherwise
# the layout is extracted here, with the kit's cut resistances.
set_kit_via_resistances
foreach {corner lib rc} $corners {
    if {$spef_dir ne ""} {
        set spef [file join $spef_dir $corner.spef]
    } else {
        set spef $out_dir/$corner.spef
        extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$rc.calibre
        write_spef $spef
    }
    read_spef -corner $corner $spef
}

# SINKS
# Register clock pins of the core clock; macros and clock gates are reported apart, as sign-off
# leaves them out of the mean arrival.
set registers {}
foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![regexp {dlclkp} [get_property $cell ref_name]]} {
        lappend registers $pin
    }
}
set macros {}
foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" || [regexp {^clk[0-9]*$} [[$iterm getMTerm] getName]]} {
            lappend macros [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}

# Registers at the ports of the south edge, found through buffers as the placement finds them.
set block [ord::get_db_block]
set die_bottom [[$block getDieArea] yMin]
set port_registers [dict create]
foreach bterm [$block getBTerms] {
    if {[[$bterm getBBox] yMin] > $die_bottom || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach flop [port_registers [$bterm getName]] {
        set pin [get_pins [$flop getName]/CLK]
        if {[lsearch -exact $registers $pin] >= 0} {
            dict set port_registers [$flop getName] $pin
        }
    }
}

# A group of registers whose arrival is reported apart: by default the fuse link's, whose place the
# revision B ECO changes; release 1.1 names its new registers.
set group_pattern [setting CLOCK_GROUP_PATTERN {^u_merge\.(fuse_|beat_count|idle_count)}]
set group_label [setting CLOCK_GROUP_LABEL fuse]
set fuse_registers {}
foreach pin $registers {
    if {[regexp $group_pattern [get_full_name $pin]]} {
        lappend fuse_registers $pin
    }
}

proc latency {pin corner clock} {
    with_output_to_variable text {report_arrival -scene $corner -digits 5 $pin}
    set number {-?[0-9]+\.[0-9]+}
    if {[regexp "\\($clock \\^\\) r ($number):($number)" $text - early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set off [expr {max($high - $mean, $mean - $low)}]
    return [list $low $high $mean $off]
}

# FIGURES
set failures {}
set table [open $out_dir/clock_report.txt w]
set header [format "%-13s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s" corner min_ns max_ns skew_ns \
                port_regs port_min port_max port_off macro_min macro_max ${group_label}_min ${group_label}_max]
puts $header
puts $table $header
foreach corner $corner_names {
    set values {}
    set unclocked 0
    foreach pin $registers {
        set value [latency $pin $corner $clock]
        if {$value eq ""} {
            incr unclocked
        } else {
            lappend values $value
        }
    }
    if {$unclocked} {
        lappend failures "$corner: $unclocked register clock pins see no rising edge of $clock"
    }
    lassign [spread $values] low high
    set port_values [lmap pin [dict values $port_registers] {latency $pin $corner $clock}]
    lassign [spread $port_values] port_low port_high port_mean port_off
    set macro_values [lmap pin $macros {latency $pin $corner $clock}]
    lassign [spread $macro_values] macro_low macro_high
    lassign [spread [lmap pin $fuse_registers {latency $pin $corner $clock}]] fuse_low fuse_high
    set line [format "%-13s %9.3f %9.3f %9.3f %9d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $corner $low $high \
                  [expr {$high - $low}] [llength $port_values] $port_low $port_high $port_off $macro_low $macro_high \
                  $fuse_low $fuse_high]
    puts $line
    puts $table $line
    if {$high > $max_latency} {
        lappend failures [format "%s: insertion delay %.3f ns over %.3f ns" $corner $high $max_latency]
    }
    if {$high - $low > $max_skew} {
        lappend failures [format "%s: skew %.3f ns over %.3f ns" $corner [expr {$high - $low}] $max_skew]
    }
    if {$port_off > $max_port_offset} {
        lappend failures [format "%s: a port register %.3f ns from the mean, over %.3f ns" $corner $port_off $max_port_offset]
    }
}
puts $table "registers [llength $registers], macro clock pins [llength $macros], port registers [dict size $port_registers], $group_label registers [llength $fuse_registers]"
puts $table "limits: insertion delay $max_latency ns, skew $max_skew ns, port registers $max_port_offset ns from their mean"
foreach failure $failures {
    puts "clock_report: FAIL $failure"
    puts $table "FAIL $failure"
}
close $table
if {[llength $failures]} {
    exit 1
}
puts "clock_report: PASS, [llength $registers] registers within $max_latency ns and $max_skew ns, port registers within $max_port_offset ns of their mean, at every corner"
