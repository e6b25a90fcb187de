name,figure,value
mbisr,bench_port_ops_per_cycle,3.9985
mbisr,cell_area_um2,395230
mbisr,cells_touched,55
mbisr,core_area_um2,3.91056e+06
mbisr,die_area_um2,3.99467e+06
mbisr,excepted_endpoints,4888
mbisr,exceptions,9
mbisr,hold_slack_ns,0.077484
mbisr,max_delays_ns,12.5
mbisr,period_ns,12.5
mbisr,power_mw,89.6166
mbisr,setup_slack_ns,1.17489
mbisr,synth_cells,28093
mbisr,timed_endpoints,32511
mbisr,wire_length_um,2.73759e+06
mbisr_a1,bench_port_ops_per_cycle,3.9985
mbisr_a1,cell_area_um2,400651
mbisr_a1,cells_touched,52
mbisr_a1,core_area_um2,3.91056e+06
mbisr_a1,die_area_um2,3.99467e+06
mbisr_a1,excepted_endpoints,4976
mbisr_a1,exceptions,9
mbisr_a1,hold_slack_ns,0.062791
mbisr_a1,max_delays_ns,12.5
mbisr_a1,period_ns,12.5
mbisr_a1,power_mw,89.8865
mbisr_a1,setup_slack_ns,0.848101
mbisr_a1,synth_cells,27518
mbisr_a1,timed_endpoints,32777
mbisr_a1,wire_length_um,2.89515e+06
mbisr_b1,bench_port_ops_per_cycle,3.9985
mbisr_b1,cell_area_um2,405465
mbisr_b1,cells_touched,53
mbisr_b1,core_area_um2,3.91056e+06
mbisr_b1,die_area_um2,3.99467e+06
mbisr_b1,excepted_endpoints,4976
mbisr_b1,exceptions,9
mbisr_b1,hold_slack_ns,0.064028
mbisr_b1,max_delays_ns,12.5
mbisr_b1,period_ns,12.5
mbisr_b1,power_mw,90.0554
mbisr_b1,setup_slack_ns,0.88727
mbisr_b1,synth_cells,27518
mbisr_b1,timed_endpoints,32777
mbisr_b1,wire_length_um,3.15927e+06
mbisr_compact,bench_port_ops_per_cycle,3.9985
mbisr_compact,cell_area_um2,387769
mbisr_compact,cells_touched,64
mbisr_compact,core_area_um2,2.92114e+06
mbisr_compact,die_area_um2,2.996e+06
mbisr_compact,excepted_endpoints,4978
mbisr_compact,exceptions,9
mbisr_compact,hold_slack_ns,0.096932
mbisr_compact,max_delays_ns,12.5
mbisr_compact,period_ns,12.5
mbisr_compact,power_mw,88.5043
mbisr_compact,setup_slack_ns,0.323968
mbisr_compact,synth_cells,27643
mbisr_compact,timed_endpoints,32778
mbisr_compact,wire_length_um,2.65184e+06
mbisr_fast,bench_port_ops_per_cycle,3.9985
mbisr_fast,cell_area_um2,422862
mbisr_fast,cells_touched,254
mbisr_fast,core_area_um2,3.91056e+06
mbisr_fast,die_area_um2,3.99467e+06
mbisr_fast,excepted_endpoints,4978
mbisr_fast,exceptions,9
mbisr_fast,hold_slack_ns,0.094451
mbisr_fast,max_delays_ns,10
mbisr_fast,period_ns,10
mbisr_fast,power_mw,105.484
mbisr_fast,setup_slack_ns,0.190267
mbisr_fast,synth_cells,28172
mbisr_fast,timed_endpoints,32783
mbisr_fast,wire_length_um,2.99759e+06
mbisr_revb,bench_port_ops_per_cycle,3.9985
mbisr_revb,cell_area_um2,399579
mbisr_revb,cells_touched,56
mbisr_revb,core_area_um2,3.91056e+06
mbisr_revb,die_area_um2,3.99467e+06
mbisr_revb,excepted_endpoints,4888
mbisr_revb,exceptions,9
mbisr_revb,hold_slack_ns,0.079223
mbisr_revb,max_delays_ns,12.5
mbisr_revb,period_ns,12.5
mbisr_revb,power_mw,89.7829
mbisr_revb,setup_slack_ns,0.808563
mbisr_revb,synth_cells,28093
mbisr_revb,timed_endpoints,32511
mbisr_revb,wire_length_um,2.99647e+06
