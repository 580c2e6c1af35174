name,figure,value
irp,bench_flits_per_kcycle,1000
irp,bench_routes_per_kcycle,1000
irp,cell_area_um2,13934.5
irp,core_area_um2,34506.8
irp,die_area_um2,36130.4
irp,excepted_endpoints,6342
irp,exceptions,16
irp,hold_slack_ns,0.000998
irp,max_delays_ns,13
irp,period_ns,1
irp,power_mw,123.501
irp,setup_slack_ns,-0.311019
irp,synth_cells,86991
irp,timed_endpoints,63567
irp,wire_length_um,724968
