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
