name,figure,value
ivy_sft,bench_descriptors_per_cycle,0.921
ivy_sft,bench_epoch_descriptors_per_cycle,0.851
ivy_sft,bench_fill_flows_at_first_full,1303
ivy_sft,bench_fill_table_full,125
ivy_sft,cell_area_um2,8335.56
ivy_sft,core_area_um2,42273.3
ivy_sft,die_area_um2,43503.7
ivy_sft,excepted_endpoints,350
ivy_sft,exceptions,15
ivy_sft,hold_slack_ns,0.001531
ivy_sft,max_delays_ns,0.909
ivy_sft,period_ns,0.909
ivy_sft,power_mw,111.3
ivy_sft,setup_slack_ns,0.01039
ivy_sft,synth_cells,42178
ivy_sft,timed_endpoints,38161
ivy_sft,wire_length_um,728049
