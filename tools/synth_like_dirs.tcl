set out $::env(SYNTH_DIR)
set top $::env(SYNTH_TOP)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(SRAM_LEFS)

# SOURCES
read_rtl -top $top {*}$::env(SYNTH_FILES)

# Same settings as the block's synthesis script, so that the frozen RTL gives the released netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
# As in the block's synthesis script, the constraints may source files from the folders of SYNTH_SDC_DIRS.
set sdc_dirs [list -read_dir /opt/signoff]
foreach dir $::env(SYNTH_SDC_DIRS) {
    lappend sdc_dirs -read_dir [file normalize $dir]
}
read_sdc {*}$sdc_dirs $::env(SYNTH_SDC)

set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
set like {}
if {$::env(SYNTH_LIKE) ne ""} {
    set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -stages $out/stages {*}$like

# NETLIST AND RECORDS
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_choices > $out/choices.txt
report_results > $out/results.txt
report_checks -path_count 20 > $out/timing.txt
report_cell_usage -flat > $out/cells.txt
