name,figure,value
mbisr,bench_port_ops_per_cycle,3.9985
mbisr,cell_area_um2,394910
mbisr,core_area_um2,3.91056e+06
mbisr,die_area_um2,3.99467e+06
mbisr,excepted_endpoints,4872
mbisr,exceptions,9
mbisr,hold_slack_ns,0.077476
mbisr,max_delays_ns,12.5
mbisr,period_ns,12.5
mbisr,power_mw,89.6103
mbisr,setup_slack_ns,1.17419
mbisr,synth_cells,27902
mbisr,timed_endpoints,32487
mbisr,wire_length_um,2.73413e+06
mbisr_a1,bench_port_ops_per_cycle,3.9985
mbisr_a1,cell_area_um2,400359
mbisr_a1,cells_touched,820
mbisr_a1,core_area_um2,3.91056e+06
mbisr_a1,die_area_um2,3.99467e+06
mbisr_a1,excepted_endpoints,4960
mbisr_a1,exceptions,9
mbisr_a1,hold_slack_ns,0.062785
mbisr_a1,max_delays_ns,12.5
mbisr_a1,period_ns,12.5
mbisr_a1,power_mw,89.8801
mbisr_a1,setup_slack_ns,0.847289
mbisr_a1,synth_cells,27216
mbisr_a1,timed_endpoints,32753
mbisr_a1,wire_length_um,2.89367e+06
mbisr_b1,bench_port_ops_per_cycle,3.9985
mbisr_b1,cell_area_um2,405174
mbisr_b1,cells_touched,892
mbisr_b1,core_area_um2,3.91056e+06
mbisr_b1,die_area_um2,3.99467e+06
mbisr_b1,excepted_endpoints,4960
mbisr_b1,exceptions,9
mbisr_b1,hold_slack_ns,0.063296
mbisr_b1,max_delays_ns,12.5
mbisr_b1,period_ns,12.5
mbisr_b1,power_mw,90.0487
mbisr_b1,setup_slack_ns,0.886267
mbisr_b1,synth_cells,27216
mbisr_b1,timed_endpoints,32753
mbisr_b1,wire_length_um,3.15772e+06
mbisr_compact,bench_port_ops_per_cycle,3.9985
mbisr_compact,cell_area_um2,387387
mbisr_compact,core_area_um2,2.92114e+06
mbisr_compact,die_area_um2,2.996e+06
mbisr_compact,excepted_endpoints,4960
mbisr_compact,exceptions,9
mbisr_compact,hold_slack_ns,0.096244
mbisr_compact,max_delays_ns,12.5
mbisr_compact,period_ns,12.5
mbisr_compact,power_mw,88.4966
mbisr_compact,setup_slack_ns,0.249918
mbisr_compact,synth_cells,27193
mbisr_compact,timed_endpoints,32753
mbisr_compact,wire_length_um,2.6493e+06
mbisr_fast,bench_port_ops_per_cycle,3.9985
mbisr_fast,cell_area_um2,421791
mbisr_fast,cells_touched,6
mbisr_fast,core_area_um2,3.91056e+06
mbisr_fast,die_area_um2,3.99467e+06
mbisr_fast,excepted_endpoints,4962
mbisr_fast,exceptions,9
mbisr_fast,hold_slack_ns,0.097585
mbisr_fast,max_delays_ns,10
mbisr_fast,period_ns,10
mbisr_fast,power_mw,105.363
mbisr_fast,setup_slack_ns,0.190267
mbisr_fast,synth_cells,28044
mbisr_fast,timed_endpoints,32759
mbisr_fast,wire_length_um,2.99377e+06
mbisr_revb,bench_port_ops_per_cycle,3.9985
mbisr_revb,cell_area_um2,399259
mbisr_revb,cells_touched,709
mbisr_revb,core_area_um2,3.91056e+06
mbisr_revb,die_area_um2,3.99467e+06
mbisr_revb,excepted_endpoints,4872
mbisr_revb,exceptions,9
mbisr_revb,hold_slack_ns,0.079209
mbisr_revb,max_delays_ns,12.5
mbisr_revb,period_ns,12.5
mbisr_revb,power_mw,89.7765
mbisr_revb,setup_slack_ns,0.808771
mbisr_revb,synth_cells,27902
mbisr_revb,timed_endpoints,32487
mbisr_revb,wire_length_um,2.99296e+06
