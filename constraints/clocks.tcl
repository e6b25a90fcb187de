# CORE CLOCK
# The 100 MHz grade sets func_period before this file is read.
if {![info exists func_period]} {
    set func_period 12.5
}
set core_period [expr {$mbisr_mode eq "shift" ? 50.0 : $func_period}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.38 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# RING CLOCK
set ring_period [expr {$mbisr_mode eq "shift" ? 50.0 : 40.0}]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
