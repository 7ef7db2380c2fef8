name,figure,value
parity_delta_engine,bench_cycles,13949
parity_delta_engine,bench_ingress_gbps,34.152
parity_delta_engine,bench_patch_gbps,17.076
parity_delta_engine,bench_workload_window_end_ns,10494.9
parity_delta_engine,bench_workload_window_start_ns,1859.48
parity_delta_engine,cell_area_um2,13275.3
parity_delta_engine,core_area_um2,77132.2
parity_delta_engine,die_area_um2,79559.7
parity_delta_engine,excepted_endpoints,34303
parity_delta_engine,exceptions,20
parity_delta_engine,hold_slack_ns,0.005236
parity_delta_engine,max_delays_ns,10.937
parity_delta_engine,period_ns,0.937
parity_delta_engine,power_mw,110.329
parity_delta_engine,setup_slack_ns,0.021424
parity_delta_engine,synth_cells,51868
parity_delta_engine,timed_endpoints,74688
parity_delta_engine,wire_length_um,761141
