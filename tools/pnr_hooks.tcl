# PLACE AND ROUTE HOOKS
# Commands of laypnr that OpenROAD lacks. The flow calls these procs, so that another
# place-and-route tool needs only its own version of this file.

proc pnr_failing_paths {prefix} {
    report_failing_paths -format tsv -slack_max 0.0 -file ${prefix}_failing.tsv
    report_failing_paths -format tsv -slack_max 2.0 -file ${prefix}_near.tsv
}

proc pnr_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

proc pnr_routability {report} {
    check_routability -allow_congestion -report_file $report
}

proc pnr_routed_repair {rounds setup_margin hold_margin rules drc_report} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -repair_args {-skip_pin_swap} -route_args [list -output_drc $drc_report]
}

proc pnr_check_wiring {} {
    return [check_wiring]
}

# Setup repair limited to the cells of failing paths, which takes out no buffer and shrinks no cell.
proc pnr_failing_path_repair {setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -few_cells -skip_buffer_removal -skip_size_down
}
