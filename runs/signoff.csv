name,figure,value
irp,bench_flits_per_kcycle,1000
irp,bench_routes_per_kcycle,1000
irp,cell_area_um2,14794.4
irp,core_area_um2,34506.8
irp,die_area_um2,36130.4
irp,excepted_endpoints,6860
irp,exceptions,16
irp,hold_slack_ns,0.002622
irp,max_delays_ns,11
irp,period_ns,1
irp,power_mw,125.104
irp,setup_slack_ns,0.006182
irp,synth_cells,92601
irp,timed_endpoints,65559
irp,wire_length_um,756934
irp_a1,bench_flits_per_kcycle,1000
irp_a1,bench_routes_per_kcycle,1000
irp_a1,cell_area_um2,14794.4
irp_a1,core_area_um2,34506.8
irp_a1,die_area_um2,36130.4
irp_a1,excepted_endpoints,6862
irp_a1,exceptions,16
irp_a1,hold_slack_ns,0.002622
irp_a1,max_delays_ns,11
irp_a1,period_ns,1
irp_a1,power_mw,125.103
irp_a1,setup_slack_ns,0.005357
irp_a1,synth_cells,92608
irp_a1,timed_endpoints,65561
irp_a1,wire_length_um,757078
