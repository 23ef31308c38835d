name,figure,value
spinebill_rast,bench_active_edges_per_row,7.028
spinebill_rast,bench_cycles,13128
spinebill_rast,bench_fill_columns,32
spinebill_rast,bench_gpixel_per_s,3.856
spinebill_rast,bench_stall_cycles,8338
spinebill_rast,cell_area_um2,9142.86
spinebill_rast,core_area_um2,28702.5
spinebill_rast,die_area_um2,29459.4
spinebill_rast,excepted_endpoints,0
spinebill_rast,exceptions,4
spinebill_rast,gpixel_per_s_at_64_columns,7.712
spinebill_rast,hold_slack_ns,0.00349
spinebill_rast,period_ns,1
spinebill_rast,power_mw,57.0258
spinebill_rast,setup_slack_ns,0.008524
spinebill_rast,synth_cells,60553
spinebill_rast,timed_endpoints,41086
spinebill_rast,wire_length_um,352650
spinebill_rast_eco1,bench_active_edges_per_row,7.028
spinebill_rast_eco1,bench_cycles,13154
spinebill_rast_eco1,bench_fill_columns,32
spinebill_rast_eco1,bench_gpixel_per_s,3.857
spinebill_rast_eco1,bench_light_job_cycles_empty,176
spinebill_rast_eco1,bench_light_job_cycles_inside,176
spinebill_rast_eco1,bench_light_job_cycles_one_run,176
spinebill_rast_eco1,bench_light_job_cycles_two_runs,196
spinebill_rast_eco1,bench_stall_cycles,8338
spinebill_rast_eco1,cell_area_um2,9581.77
spinebill_rast_eco1,core_area_um2,28702.5
spinebill_rast_eco1,die_area_um2,29459.4
spinebill_rast_eco1,excepted_endpoints,0
spinebill_rast_eco1,exceptions,4
spinebill_rast_eco1,gpixel_per_s_at_64_columns,7.714
spinebill_rast_eco1,hold_slack_ns,0.007581
spinebill_rast_eco1,period_ns,1
spinebill_rast_eco1,power_mw,58.1036
spinebill_rast_eco1,setup_slack_ns,0.028938
spinebill_rast_eco1,synth_cells,63700
spinebill_rast_eco1,timed_endpoints,42482
spinebill_rast_eco1,wire_length_um,376330
