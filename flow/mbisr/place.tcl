source [file join [file dirname [info script]] setup.tcl]

read_db $results/2_1_stitch.odb
read_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density -skip_initial_place

# DESIGN REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
# conb_1 beside some cells breaks npc.2, so it keeps a site free on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# CONGESTION
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable route_log {global_route -allow_congestion -verbose -congestion_report_file $reports/2_place_congestion.rpt}
set overflow [route_overflow $route_log]
check_routability -allow_congestion -report_file $reports/2_place_crowded.rpt

# REPORTS
estimate_parasitics -placement
report_stage 2_place [list overflow $overflow]

write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
