name,figure,value
irp,bench_flits_per_kcycle,1000
irp,bench_routes_per_kcycle,1000
irp,cell_area_um2,14807.9
irp,core_area_um2,34506.8
irp,die_area_um2,36130.4
irp,excepted_endpoints,6858
irp,exceptions,16
irp,hold_slack_ns,-0.003338
irp,max_delays_ns,11
irp,period_ns,1
irp,power_mw,125.109
irp,setup_slack_ns,-0.02293
irp,synth_cells,92651
irp,timed_endpoints,65560
irp,wire_length_um,760736
irp_a1,bench_flits_per_kcycle,1000
irp_a1,bench_routes_per_kcycle,1000
irp_a1,cell_area_um2,13840.1
irp_a1,core_area_um2,34506.8
irp_a1,die_area_um2,36130.4
irp_a1,excepted_endpoints,6344
irp_a1,exceptions,16
irp_a1,hold_slack_ns,0.006286
irp_a1,max_delays_ns,13
irp_a1,period_ns,1
irp_a1,power_mw,123.148
irp_a1,setup_slack_ns,0.007161
irp_a1,synth_cells,86473
irp_a1,timed_endpoints,63561
irp_a1,wire_length_um,708092
